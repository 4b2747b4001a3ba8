run-53: hold repaired again after the balance, and the scan-enable repair on the global route's wires
========================================================================================================

Run-53 is ``make signoff THREADS=8`` in one clean clone, made in steps in
that clone: ``make place-repair`` and ``make tree`` at 736d535, whose inputs
to those stages are the same as 7d70d27's; the tree stage's ``cts.odb`` in
a build folder copied from the clone's after ``make tree``, at 4 threads
beside two trials, with the flow files of 6390622 in the clone's working
tree; then ``make signoff THREADS=8`` with that build folder, whose global
route stopped at 6390622 and ran again at 7d70d27. No stage was carried over
from another clone, and every stage that finished ran once on the inputs
that 7d70d27 holds. The tree stage's hold sessions and balance ran at 4
threads, not 8, so a clean ``make signoff THREADS=8`` need not repeat that
stage's figures exactly.

Synthesis to placement repair
-----------------------------

::

  synthesis             147 s
  floorplan             75 s
  global placement      497 s
  detailed placement    109 s
  placement repair      139 s; 106,315 cells, west 67.8 %

The cells and the west region's figure equal run-52's.

Where clk_core's late arrivals come from on this tree
-----------------------------------------------------

The tree database (``tree.odb``, before the hold repairs and the balance)
was routed globally and timed at SS in func on the global route's wires, by
hand with a script outside the repository. Of 26,652 clk_core register clock
pins, 19,117 hang on clock-gate clones and 7,535 on group buffers::

  tap            pins     arrival (min, mean, max)   slew max   last stage (mean, max)
  ICGx5 clone    19,117   356.2  405.6  472.2        126.5      49.3  82.2
  BUFx8 group     7,535   349.4  379.5  457.6         41.9      39.3  59.2

  region (x)         pins    leaf input   leaf to tap   tap to register   arrival (mean, max)
  west, below 72 um  8,592   310.1        58.0          52.0              420.1  470.4
  centre             15,471  289.1        56.0          44.4              389.5  472.2
  east, from 212 um  2,589   283.8        53.9          40.5              378.2  413.9

The west's registers are late by 21 to 26 ps at the leaves' inputs, from
the tree above them, and by 8 to 12 ps more in the clones' last stage.
1,521 pins (the count over 60 ps at TT in signoff-52) have 77.9 ps of slew
or more here, all behind clones.

The tree stage
--------------

``tree.odb`` (the tree and its scan order) took 578 s; its setup and hold
repair at SS put in 298 buffers and 4,009 hold buffers (4,014 endpoints
under 15 ps), as in run-52. ``cts.odb`` took 4,034 s at 4 threads beside the
trials below::

  hold func FF, placement wires (5 ps)     1,016 endpoints, -23.4 ps; 968 buffers
  hold shift FF, placement wires (10 ps)   5,835 endpoints, -89.2 ps; 5,955 buffers
  hold shift SS, placement wires (10 ps)   no endpoint under the margin (17.7 ps)
  balance                                  registers 339.2-464.4 ps, target 436.3 ps;
                                           203 buffers in round 0 (403.8-467.2 ps), 10 in
                                           round 1 (404.4-467.2 ps); macro pins 361.2-440.1
                                           ps before, 434.3-467.2 ps after
  hold func FF, global route (5 ps)        2,024 endpoints, -33.5 ps, TNS -4,589.0 ps;
                                           1,906 buffers, then 5.0 ps
  hold shift FF, global route (5 ps)       971 endpoints, -50.2 ps, TNS -7,515.1 ps;
                                           969 buffers, then 5.0 ps
  shift SS, global route                   repair_design: 498 slew and 11 capacitance
                                           violations, 875 buffers in 481 nets, 20 resized;
                                           hold: 2 endpoints, -5.7 ps; 2 buffers, then 7.1 ps

The own floorplan check on ``cts.odb`` (``make layout-floorplan``): core
68.7 %, west 71.9 % (5,310 of 7,384 um2), centre 64.4 %, east 63.4 %. Of
the west's 5,310 um2, 409.4 um2 are hold buffers (all HB4xp67) and 198.6
um2 clock gates and their clones, against 4,614 um2 in all after placement
repair.

Trials on the same tree, stopped
--------------------------------

Both ran in build folders copied from the clone's after ``make tree``, at 4
threads, and are not part of the result.

- The shift session at FF before the balance at a 5 ps margin
  (``HOLD_MARGIN_SHIFT=5``) padded 223 paths against 5,955, but the balance's
  route then read the registers at 341.9-498.6 ps, its target rose to 475.0
  ps (322 buffers in round 0, 438.9-508.9 ps after), and the func session
  at FF after it found 4,561 endpoints (-109.5 ps, TNS -9,615.5 ps) and
  stood at -70.3 ps on ``u_ingress.port_toggle_q``'s scan input after about
  4,300 iterations and 2,518 buffers. Stopped.
- The slowest clock gates made ICGx8DC before the balance
  (``CLOCK_GATE_STRONG_CELL=ICGx8DC_ASAP7_75t_SL CLOCK_GATE_SLEW_LIMIT=78``,
  on top of the 5 ps shift margin): 172 gates with 2,409 register pins; the
  registers then read 346.6-527.2 ps, the target 488.5 ps, and 369 buffers
  in round 0 left them at 448.0-543.6 ps. Stopped in the func session after
  the balance.

Neither cause was traced further this session.

Global route (7d70d27)
----------------------

The stage's first try at 6390622 stopped in its first detailed placement
(DPL-0036): two registers of the read-word file found no site once every
cell took the stage's padding of one site on each side, since the tree
stage's sessions legalize without it. 7d70d27 leaves the hold delay cells
unpadded there, and the stage ran again on the same ``cts.odb``.

No overflow (41.16 %, 1,411,259 um). repair_design: 81 slew violations,
106 buffers in 79 nets. The setup repair at SS started at -494.4 ps on 1,646
endpoints, worst at bank 3's ``wd_in[43]`` (run-52: -239.7 ps on 1,737), and
ended at -48.1 ps on 204, worst at a write-queue clone's enable (run-52:
-15.1 ps on 14), with 558 buffers, 2,951 resized cells (1,858 of them to
another Vt), 23 clones and 8 hold buffers. The stage took 1,474 s. The hold
sessions after the balance see FF alone, so they cannot see what their
buffers cost setup at SS; the worse start is read as theirs, but the paths
were not compared one by one.

Detailed route
--------------

::

  pass 0  55,493   pass 1  11,443   pass 2  10,134   pass 3  497
  pass 4  13       pass 5  5        pass 6  5        pass 7  0
  5,856 s at 8 threads, peak 42.7 GB

The final stage on the routed database took 383 s.

Sign-off's slack check before the ECO
-------------------------------------

::

  check            run-53                                       run-52
  setup func SS    -180.8 ps on 554 endpoints                   -80.5 ps on 247
  setup func TT    +70.7 ps
  hold func SS     +8.7 ps
  hold func TT     -1.7 ps
  hold func FF     -11.0 ps                                     -20.9 ps on 401
  hold shift TT    -1.7 ps                                      -29.4 ps on 66
  hold shift FF    -11.0 ps                                     -33.9 ps on 483

The worst setup path runs from the write queue's ``port_select[17]`` into
bank 2's ``wd_in[55]``: 347 ps in one placement buffer of the select's
fanout tree (``place17007``, 16 loads) and 81 ps in an HB4xp67 that a hold
session put in front of the bank's input. The hold sessions after the
balance see FF alone, so they pad the banks' data inputs, which need hold at
FF, without seeing setup at SS. The global-route stage had ended at -48.1 ps
on its own wire model, against sign-off's -180.8 ps; the paths of the two
were not compared.

The swap ECO
------------

The ECO round's sessions on sign-off's SPEF, one corner and mode each,
before and after their swaps (their own timing, not sign-off's)::

  session          before       after       swaps
  hold func FF     -11.0 ps     +1.3 ps     242 cells to RVT
  hold shift FF    +1.3 ps      +1.3 ps     none
  setup func SS    -180.8 ps    -87.3 ps    825 cells to SLVT (614, 197, 142 and 131 endpoints
                                            under 5 ps in its four rounds)
  slew func SS     44 nets listed, 14 drivers to SLVT, 30 nets left over the limit
  slew func FF     21 nets left over the limit
  plan func FF     8 hold endpoints under 3 ps (for the route round, not run)
  clock func TT    183 clock nets with a register pin over 60 ps (the same)

The ECO round with its final stage took 1,813 s.

Sign-off (signoff-53)
---------------------

The sign-off run of the same ``make signoff`` after the swap ECO, with
``--record`` (runs/signoff.csv)::

  SIGNOFF FAIL agadez_sdm (not signed off): 24 passed; failed: rebuilt; open: slack, clocks, electrical
  setup      func -87.3 ps SS on 114 endpoints (s3_word_q[1] to g_entry[106]'s clone 5 ENA), +84.1 ps TT,
             +172.7 ps FF; shift +4,328.7 ps SS
  hold       met: func +15.8 ps SS, +7.4 ps TT, +1.3 ps FF; shift +8.5 ps SS, +7.4 ps TT, +1.3 ps FF
  output hold and removal: met in both modes at every corner
  clock slew TT 109.5 ps (at most 60) on 1,495 of 27,271 register clock pins, g_entry[21].data_q[13] worst
  signal slew 101 pins over at SS, 85 at TT, 76 at FF in both modes, worst 0.674 ns at place17007/A
  rebuilt    the two timing models in views/ were still run-52's when the check read them

views/ took run-53's views as the sign-off started (make views-commit in
the clone), a second too late for the rebuilt check. ``signoff run --only
rebuilt`` on the same build then passed 3 of 3 (signoff-53b). The full
sign-off was not run again.

RTL match, equivalence, gate-level simulation, DRC, LVS, routing, bench,
coverage (100 %, 99.7 %), mutants (100 %, 95 %), power (56.9 mW) and IR
(2.81 %, 19.7 mV, estimates) pass. Worst paths: runs/run-53-paths.txt.

Own scripts
-----------

Scan shift passes (8 chains, 27,253 flops), the four-state check passes,
SLVT is 5.04 % of 120,887 cells, the abstract check passes all 19 items on
the views that the run built, and the floorplan check fails on the west
region: 72.8 % against 70 % (core 69.0 %, centre 64.7 %, east 63.5 %). The
clock-target script::

  target                       SS       FF       run-52 SS   run-43 SS   limit
  clk_core insertion           468.4    347.9    438.0       382.0       350
  clk_core skew                 81.3     81.6     82.2        87.1        80
  clk_half insertion           514.1    354.3    427.8       378.4       420
  clk_half skew                 51.3     47.0     32.7        22.0        80
  clk_quarter insertion        421.8    289.7    386.1       374.2       420
  clk_quarter skew              15.2     14.4     17.5        16.7        80
  core to half crossing        119.0     80.2     70.8        78.2        80
  core to quarter crossing      23.8     17.3     24.8        68.2        80

``make signoff`` therefore ends in an error (sign-off, clock-targets and
layout-floorplan).

What is left
------------

Hold is met, which the repairs after the balance were for. Setup at SS now
fails because those sessions load FF alone and pad paths whose setup at SS
they cannot see, above all into the banks' data inputs. Signal slew is
worse, on long data nets of the write queue and gather file that the global
route's wire model reads short, and on four clones' scan-enable nets. The
clocks are later: clk_half by 86 ps against run-52, which was not traced,
and the west region is fuller by the hold buffers. The route round of the
ECO, which can remove hold buffers where hold has room, was not run.

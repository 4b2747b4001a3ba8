run-53: hold repaired again after the balance, and the scan-enable repair on the global route's wires
========================================================================================================

Run-53 is ``make signoff THREADS=8`` in one clean clone, made in steps in
that clone: ``make place-repair`` and ``make tree`` at 736d535 (whose flow
inputs to those stages are the same as 6390622's), the tree stage's
``cts.odb`` in a build folder copied from the clone's after ``make tree``,
at 4 threads beside two trials, with the flow files of 6390622 in the
clone's working tree, and then ``make signoff THREADS=8`` at 6390622 with
that build folder. No stage was carried over from another clone, and every
stage ran once on the inputs that 6390622 holds. The tree stage's hold
sessions and balance ran at 4 threads, not 8, so a clean ``make signoff
THREADS=8`` need not repeat that stage's figures exactly.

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

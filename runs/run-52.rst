run-52: the macro taps in the balance, the shift outputs' margin and the scan-enable repair
==========================================================================================

Run-52 is ``make signoff THREADS=8`` in one clean clone, made in steps in
that clone: ``make place-repair`` at 83b4843, then ``make global-route`` and
``make signoff`` after the clone was moved to the commits below. No stage was
carried over from another build folder, and every stage that finished ran
once on the inputs that the final commit holds, except as noted.

Synthesis to placement repair (83b4843)
---------------------------------------

::

  synthesis             105,424 cells, 137 s
  floorplan             58 s
  global placement      631 s
  detailed placement    114 s
  placement repair      145 s; 106,315 cells, core 63.3 %, west 67.8 %

These are run-51's figures, since the inputs are the same and the flow
repeats at a fixed thread count.

The tree stage, in two targets
------------------------------

The tree stage is now two targets: ``tree.odb`` (the tree and its scan
order, 562 s) and ``cts.odb`` (the hold repairs and the balance), so that a
change to the second does not rebuild the first. Two tries of ``cts.odb``
were stopped and are not part of the result:

- With the macro taps sized in the balance's first round beside their
  leaves (093b956), the 19 macro pins went from 371.8-448.6 ps to
  460.5-536.8 ps against a target of 446.5 ps at SS on the balance's wires,
  because each took its leaf's chain and a chain of its own. Macro taps now
  join in the second round (dd2a45b).
- With the hold repairs after the balance on a global route's wires
  (dd2a45b, as since fc5ef5f), the FF func session found 5,371 endpoints under its 5 ps margin
  (-75.8 ps, TNS -24,963.6 ps), against 1,016 (-23.4 ps) on placement wires.
  Its repair took TNS to -831.8 ps in about 2,000 iterations and then added
  about 400 buffers over 400 more iterations with TNS unchanged, so it was
  stopped. The hold repairs run on placement wires before the balance again.

The ``cts.odb`` that stands (0bbe828), 667 s::

  SS repair in the tree step     4,009 hold buffers
  hold func FF (margin 5 ps)     1,016 endpoints, -23.4 ps; 968 buffers
  hold shift FF (margin 10 ps,   5,835 endpoints, -89.2 ps; 5,955 buffers
    outputs 30 ps further)
  hold shift SS (margin 10 ps)   repair_design first: 131 slew and 4 capacitance
                                 violations, 270 buffers in 131 nets; no hold miss
  balance                        leaves 339.6-460.4 ps, target 439.4 ps; 213 buffers in
                                 round 0 (404.4-468.7 ps), 7 in round 1 (411.6-470.5 ps);
                                 macro pins 361.3-444.4 ps before, 435.9-469.5 ps after,
                                 so no macro tap took a chain of its own

Global route (0bbe828)
----------------------

No overflow (41.18 %, 1,407,999 um). repair_design: 341 slew and 3
capacitance violations, 554 buffers in 330 nets. The setup repair at SS
started at -239.7 ps on 1,737 endpoints and ended at -15.1 ps on 14
(run-51: -185.0 ps on 1,681 to -23.3 ps on 31), with 330 buffers, 1,405
resized cells and 119 hold buffers; the stage took 1,635 s.

A trial of the same stage with SETUP_SLACK_MARGIN = 40 at 6 threads, on a
copy of the same ``cts.odb``, found 2,437 endpoints under the margin and
stood at -33.0 ps after 1,750 iterations when it was stopped to keep memory
free for the detailed route; it decided nothing.

Detailed route
--------------

::

  pass 0  54,136   pass 1  11,178   pass 2  9,735   pass 3  385
  pass 4  37       pass 5  3        pass 6  3       pass 7  0
  5,842 s at 8 threads, peak 43.6 GB

The final stage on the routed database took 385 s.

Sign-off's slack check before the ECO
-------------------------------------

::

  check                run-52                               run-51
  setup func SS        -80.5 ps on 247 endpoints            -175.3 ps on 494
  hold func SS         -1.9 ps on 2
  hold func TT         -11.8 ps on 24
  hold func FF         -20.9 ps on 401                      -25.1 ps
  hold shift SS        -28.7 ps on 30
  hold shift TT        -29.4 ps on 66
  hold shift FF        -33.9 ps on 483                      -35.3 ps
  output hold shift FF -9.2 ps on 17 (ahb_hrdata[16] to scan_out[7])

The worst setup path runs from ``port_select[57]`` into bank 0's
``wd_in[60]``. The worst hold paths are a write-queue entry's scan hop (func
SS, TT), the alignment's ``w1_data_q`` into an entry's data (func FF), and
the packer's ``sent_q`` into ``sent_seen_q`` (shift). The balance moves the
core registers' clocks later after the hold repair, and in shift the packer's
``clk_quarter`` registers are clocked from the divider taps, which the
balance does not move.

The swap ECO
------------

The ECO round's sessions on sign-off's SPEF, one corner and mode each,
before and after their swaps (their own timing, not sign-off's)::

  session          before       after       swaps
  hold func FF     -20.9 ps     -9.9 ps     864 cells to RVT
  hold shift FF    -35.4 ps     -22.7 ps    561 cells to RVT
  setup func SS    -80.5 ps     +5.0 ps     346 cells to SLVT
  slew func SS     16 nets listed, 6 drivers to SLVT, 10 nets left over the limit
  slew func FF     4 nets left over the limit
  plan func FF     71 hold endpoints under 3 ps (for the route round, not run)
  clock func TT    185 clock nets with a register pin over 60 ps (the same)

The ECO round with its final stage took 2,030 s.

Sign-off (signoff-52)
---------------------

The sign-off run of the same ``make signoff`` after the swap ECO, with
``--record`` (runs/signoff.csv)::

  SIGNOFF OPEN agadez_sdm (not signed off): 24 passed; open: slack, clocks, electrical, rebuilt
  setup      met at every corner: func +5.0 ps SS, +171.4 ps TT, +242.0 ps FF; shift +4,339.5 ps SS
  hold func  +12.7 ps SS, +7.4 ps TT; -9.9 ps FF on 30 endpoints, w1_data_q[19] to g_entry[32].data_q[19]/D
  hold shift +2.4 ps SS; -10.7 ps TT on 16, -22.7 ps FF on 61 endpoints, the packer's sent_q[4] to sent_seen_q[4]/D
  output hold and removal: met in both modes at every corner
  clock slew TT 110.9 ps (at most 60) on 1,521 of 27,271 register clock pins, g_entry[152].data_q[59] worst
  signal slew 28 pins over at SS, 17 at TT, 15 at FF in both modes, worst 0.429 ns at g_entry[33] clone 5's SE
  rebuilt    views/ held run-43's views

RTL match, equivalence, gate-level simulation, DRC, LVS, routing, bench,
coverage (100 %, 99.7 %), mutants (100 %, 95 %), power (56.8 mW) and IR
(2.82 %, 19.7 mV, estimates) pass. Worst paths: runs/run-52-paths.txt.

The views were then copied into views/ (make views-commit), and the pending
list rewritten for signoff-52's misses. A second sign-off of the same build
with them (signoff-52b, without ``--record``, 2,575 s) ends::

  SIGNOFF OPEN agadez_sdm (not signed off): 26 passed; open: slack, clocks, electrical

with the same slack, clock and slew figures; rebuilt passes (3 of 3 views)
and record passes (17 figures within 2 % of runs/signoff.csv), and the RTL
match passes again.

Own scripts
-----------

Scan shift passes (8 chains, 27,253 flops), the four-state check passes,
SLVT is 4.19 % of 117,484 cells, the abstract check passes all 19 items on the views that the run built, and the floorplan
check fails on the west region: 70.4 % against 70 % (core 68.1 %, centre
63.9 %, east 62.9 %). The clock-target script::

  target                       SS       FF       run-51 SS   run-43 SS   limit
  clk_core insertion           438.0    306.2    429.7       382.0       350
  clk_core skew                 82.2     68.9     78.3        87.1        80
  clk_half insertion           427.8    289.8    446.4       378.4       420
  clk_half skew                 32.7     28.7                 22.0        80
  clk_quarter insertion        386.1    259.2    390.3       374.2       420
  clk_quarter skew              17.5     18.1                 16.7        80
  core to half crossing         70.8     50.1     84.6        78.2        80
  core to quarter crossing      24.8     22.5     23.3        68.2        80

``make signoff`` therefore ends in an error (clock-targets and
layout-floorplan).

What is left, with the causes read on these reports: hold at FF, because
the hold repair runs on placement wires before the balance that moves the
core registers' clocks later (and in shift the packer's divided registers
do not move with them); clk_core's insertion and clock slew, from the west
half's gate-clone leaves; clk_half's insertion, 7.8 ps over; signal slew at
the gate clones' scan enables, whose repair runs on placement wires; and the
west region's utilization.


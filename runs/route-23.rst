route-23: detailed routing of grt-22 in four passes, then the final stage
=========================================================================

``make detail-route`` at 8 threads with the router stopped after pass 3
(``ROUTE_LAST_PASS = 3``) on grt-22 (102,986 cells, no global-route overflow).
It started at 13:21 and took 13,728 s, with a peak of 40.7 GB in the second
pass. The passes went as follows:

======  ========  ==========
pass    minutes   violations
======  ========  ==========
0       46        44,306
1       69        8,780
2       67        7,068
3       about 40  370
======  ========  ==========

The fourth pass removed 95 % of what was left, so convergence was not as
slow as route-19's third pass suggested. The 370 violations left are mostly
M2 end-of-line keep-outs and M3 spacing at pin access, in the alignment
region west of x = 100 um. The wire is 843 mm long, with 144 mm on M2 and
267 mm on M3, and there are 1,240,540 vias.

``make final`` then ran fill, the final report, GDS and the picture in
286 s. The whole sign-off (``make signoff``, 1671542) judged the result::

    SIGNOFF FAIL agadez_sdm (not signed off): 12 passed; failed: gatesim, grid,
    antenna, power, corners, parasitics, sdc, constrained, exceptions, goals,
    record; open: routing, ir, drc, lvs, slack, clocks, electrical

The eleven failures were pending rows under checks that now pass, and those
rows were removed. The checks still open are these:

===========  ================================================================
check        what sign-off measured
===========  ================================================================
routing      241 rule hits and 31 shorts
drc          18 hits of the kit's deck (M4 and V4 spacing, M4 bend)
lvs          22 shorts
slack        setup -75.7 ps func SS; hold -25.5 ps func FF, -84.7 ps shift SS
ir           5.58 % VDD, 5.51 % VSS at 112 mW (limit 3 %)
clocks       clock slew 128.5 ps at TT on 76 pins (limit 60 ps)
electrical   30 pins over the slew limit at SS; 16 ports with no buffer
===========  ================================================================

The gate-level simulation passed on the final netlist from three random
starts and from all ones, and power, parasitics, corners, equivalence and
the RTL match passed. The scan-shift script passed on the final netlist
(8 chains, 21,925 flops, 72 s), and the four-state check passed in all
three reset orders. The utilization script counted the filler and decap
cells and reported 97 %, so it now leaves physical-only cells out.

The worst paths per mode, corner and check are in route-23-paths.txt. The
worst func hold path at FF shows why the write queue misses hold: the
launching flop hangs on the ungated core tree and the capturing entry on its
own clock gate's tree, which arrives 93 ps later::

    0.2750 ^ u_align.w1_data_q[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
    0.3381 v u_align.u_write_queue.g_entry[31].data_q[11]$_DFF_P_/D
    0.3677 ^ u_align.u_write_queue.g_entry[31].data_q[11]$_DFF_P_/CLK
   -0.0255   slack (VIOLATED)

The flow's hold repair ran on placement and global-route wires, and the
routed wires left 539 hold misses at FF in func and 550 in shift. The hold
ECO on the routed database (``make eco``) is the next step for those, and
more router passes for the routing, DRC and LVS misses.

run-44: the layout of the three mends
=====================================

``make signoff THREADS=10`` in fresh clones with build/ on an empty folder,
for the tree that mends the divided clocks after a sync near the core
reset, sizes the alignment for the proved lateness bound (K = 12, a 161-word
write queue) and lets the hold repairs in shift see the gated registers.
The run took three starts, each stopped by a failure that the next commit
fixed:

====  =========  ===============================================================
start commit     where it stopped, and the fix
====  =========  ===============================================================
a     13b2306    global placement: the timing-driven repair tried to buffer
                 ``scan_clk`` in front of the held bus mux (RSZ-3006); the
                 nets into the root muxes are now held through global
                 placement (fa0f7b8)
b     fa0f7b8    global route: 147 overflows after 30 congestion iterations
                 (25 on M2, 72 on M4, 48 on M6, 2 on M7), around the
                 north-west coefficient macros' channel at 49.6 % usage
                 (GRT-0116); M2 and M4 to M7 now reserve 5 % less
                 (a267eea)
c     a267eea    the same clone and build, resumed from the clock-tree
                 database with ``git pull`` (the flow inputs up to the tree
                 are unchanged)
====  =========  ===============================================================

Placement and clock tree
------------------------

Synthesis gave 105,555 cells (20,617 um2 with the macros). Global placement
took 749 s, longer than run-43's 236 s, because the routability loop ran
many rounds at an estimated overflow of 37 to 61 (top 0.5 % of tiles at
1.08). The placed core is at 63.2 % (floorplan check), against 57.1 %
routed on run-43.

The clock gates became 1,542 taps (417 gates, 1,125 clones), with 512
groups and 19 macro pins on 64 leaves of up to 36 taps, three levels below
the root. The hold repairs inserted 10,859 buffers: 4,142 at SS in the tree
stage, 958 at FF in func and 5,759 at FF in shift, where every register
behind a gate is now timed (worst -112.3 ps before the repair, 9.7 ps
after); at SS in shift the worst was 19.6 ps and none was needed. The tree
stage took 994 s.

Global route
------------

With the new layer adjustments the global route ended with no overflow
after 21 congestion iterations (44.9 % usage; M2 62.3 %, M3 58.3 %, M4
53.7 %). The repair after it buffered 482 nets (1,036 buffers) for the 30 % slew
and 20 % capacitance margins. Its setup repair started from -299.3 ps at SS
on 1,788 endpoints (the write queue's write pick, ``write_select_q[145]``)
and ended at -144.1 ps on 1,054 endpoints (TNS -18.2 ns), on a clock-gate
enable (``g_entry[40]`` clone 5)::

     final |       0 |    1840 |      220 |      6 |    92 |    +0.2% | -144.118 |   -18196.3 |   -36510.1 |   1054 | u_align.u_write_queue.g_entry\[40\].u_gate.u_cell_clone5/ENA

Its hold repair found 178 endpoints and left -25.0 ps on a scan input
(``sweep_step_q[54]``) after 3 buffers. The stage took 3,086 s, most of it
in the congestion iterations and the setup repair.

The 97-word queue's worst paths were the forward flag into the banks' write
data. With 161 words the write pick and the push select run through a
161-way prefix OR, and each entry's gate enable is decoded from it and
carried to 1,125 clones spread over the west half, so the enable reaches a
clone late while the clone's own clock comes early from the tree. This is
the cause of the setup miss on the estimate. It needs a registered enable
per entry or a queue split in two, which this run does not have.

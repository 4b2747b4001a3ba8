run-25: the whole flow from synthesis on a new build folder
============================================================

The build folder of the earlier runs was gone, so this run made every stage
anew from commit 5d17f47, at 8 threads: synthesis, floorplan, placement with
one site of padding on each side of every cell (density 0.70), buffers on the
19 scan ports that the flow's port buffering leaves out, the divided root
muxes at the centre of their sinks (c5f3361), the clock tree with hold repair
in shift to 20 ps, global route, and detailed routing up to pass 9.

Placement (place-25)
--------------------

Synthesis took 100 s and the floorplan 47 s. Global placement took 255 s,
detailed placement 80 s and placement repair 94 s. After repair, with ideal
clocks and placement wires: 90,467 cells, 54.5 % of the core (west band
59.3 %, loop 55.2 %, east band 36.7 %), clk_core setup -0.5 ps on one
endpoint, 0.08 % SLVT. The port step added buffers at scan_clk, scan_en,
scan_mode, scan_in[0..7] and scan_out[0..7]. The clk_half mux went to (40.9,
64.6) um among its 43 sinks and the clk_quarter mux to (220.7, 91.3) um among
its 467, as in cts-24.

Clock tree (cts-25)
-------------------

The stage took 1,077 s (cts-22: 796 s). Hold buffers: 5,746 in the tree
step's repair at SS in func (15 ps), 2,718 at FF in func (5 ps), 7,682 at FF
in shift (20 ps; grt-24 had 1,892 at 5 ps), none at SS in shift. After the
repairs the placement-wire slack was: setup +0.3 ps at SS in func, hold
-1.0 ps at FF in func, +19.1 ps at FF in shift and +38.2 ps at SS in shift.
The clock-target script on cts.odb, with placement wires:

=============================  =============
target (SS / FF, ps)           cts-25
=============================  =============
clk_core insertion             553.2 / 343.7
clk_core skew                  98.3 / 85.3
clk_half insertion             491.3 / 297.5
clk_quarter insertion          497.5 / 284.8
core to half at the crossings  71.7 / 54.9
core to quarter                32.1 / 22.3
=============================  =============

A timing session of our own at TT on cts.odb (func, placement wires, the
kit's TT views) put the worst clock-pin slews at the two divider flops'
clock pins (201.6 and 197.2 ps), at the tree's root buffer input (180.2 ps)
and at the ingress registers on clk_half (up to 157.8 ps), against sign-off's
60 ps at typical. The core root mux (u_clocks.u_core_mux.u_gate, an AO22x2)
drives one net, core_clk, to six loads from x = 39 to 216 um: both divider
flops, both divided root muxes, the tree's root buffer and a delay buffer.
With the dividers at the centres of their sinks, that net spans the die and
has no repeater, where the specification puts repeaters on the east trunk.
This session is not a sign-off figure.

Global route (grt-25)
---------------------

The stage took 439 s. No overflow on any layer (M2 51.9 %, M3 46.9 %, M4
39.6 % used), 1,067,595 um of wire on 107,013 nets. Repair after global
route left setup at +6 ps at SS on global-route estimates and added 91
buffers for setup and 159 for hold. The database has 108,379 cells.

Detailed route (route-25)
-------------------------

Started at 20:25 at 8 threads. The passes, from the router's log:

======  ========  ==========  ==========================
pass    minutes   violations  route-23 (minutes, left)
======  ========  ==========  ==========================
0       48.6      45,984      46, 44,306
1       82.5      8,982       69, 8,780
2       79.1      7,010       67, 7,068
3       47.7      463         about 40, 370
4       18.1      83
5       25.7      29
6       14.5      7
7       9.3       7
======  ========  ==========  ==========================

The ninth pass, over stubborn tiles, had run 23 minutes to 40 % with 7
violations left when this record was written, at 02:15 the next day. The
peak was 40.2 GB. The session ended before the route did, so run-25 has no
routed database, ECO or sign-off.

Detailed route again (route-27)
-------------------------------

The next session found grt-25 and the earlier stages in the build folder, with
their inputs unchanged, and routed grt-25 again at 12 threads with the passes
capped at 5 (``make detail-route THREADS=12 ROUTE_LAST_PASS=5``, at 98fe24a's
parent; the stage's inputs are those of 5d17f47). Every pass left the same
count as in route-25, so the router's result did not depend on the thread
count here:

======  ========  ==========  ===================
pass    minutes   violations  route-25 (minutes)
======  ========  ==========  ===================
0       37.4      45,984      48.6
1       65.9      8,982       82.5
2       58.8      7,010       79.1
3       39.4      463         47.7
4       14.7      83          18.1
5       30.9      29          25.7
======  ========  ==========  ===================

Twelve threads took the first three passes 1.2 to 1.35 times faster than
eight; the later passes work on a few tiles and gain nothing. The stage took
14,928 s with fill, the peak was 42.5 GB, and the route has 873,042 um of
wire and 1,286,913 vias. The 29 violations left: metal spacing 13 (M1 2, M2
2, M3 7, M4 1, M6 1), recheck 10 (M2 7, M3 3), shorts 5 (M2 2, M3 2, M4 1)
and one V4 cut spacing.

Hold ECO on route-27 (stopped)
------------------------------

``make final THREADS=12`` ran the final stage on route-27 (331 s) and then
the hold ECO. The func session at FF, on the final stage's SPEF, began at
-23.1 ps on 4,094 endpoints below its 10 ps margin (sign-off's figure on the
same database was -23.1 ps too). repair_timing then stalled for about 3,500
iterations at -1.9 ps on one endpoint,
u_align.u_write_queue.g_entry[50].data_q[9]/SI, adding a buffer an
iteration, and ended at +10 ps after 284 s with 4,305 new cells (+1.4 % of
area) and 8,520 nets without wires. A likely cause: a net that a new buffer
splits keeps its SPEF figures and the new net has none, so the session does
not see what each buffer adds; this was not checked further. The shift
session at FF began at -38.5 ps and added 7 cells; the one at SS began at
+31.7 ps and added none.

The ECO route of the 8,533 nets reran the router's first pass over the whole
block: 50 % after 24.8 minutes with 3,688 violations, at 37.2 GB. At that
pace the route, the final stage and sign-off would not have ended within the
session, so the route was stopped at 07:48 and sign-off ran on route-27's
final stage without the ECO (signoff-27). The ECO needs a repair that sees
its own buffers' wires, and far fewer buffers, before it can serve a block of
this size.

ECO planned from sign-off's timing (eco-28)
-------------------------------------------

The hold repair moved out of the flow's sessions. ``signoff run --only slack``
on route-27's final stage took 7.3 minutes at 4 cores and gave the same slack
figures as signoff-27. flow/eco_plan.py read its six sta.tsv files: 410 pins
miss hold somewhere and 605 are below 2 ps; at the least delay of a BUFx2
per corner (10 ps FF, 13 TT, 19 SS) they take 686 buffers, and no pin's setup
slack at SS or TT (at 45 and 28 ps a buffer, 30 ps kept) bounded its chain.

One session at SS in func, on the final stage's SPEF (flow/eco.tcl, under
two minutes at 8 threads):

==========================  ========  =========  ==========  ===============
step                        WNS (ps)  TNS (ps)   hold (ps)   pins over a
                                                             limit
==========================  ========  =========  ==========  ===============
before                      -126.3    -13,990.7  -5.5        66
split 7 nets, 33 buffers    -78.9     -2,870.0   -5.5        1
sizing (309: 96 up, 213     +10.3     0          -5.5        1
Vt, 8 pin swaps)
686 hold buffers            +10.3     0          +11.0       1
==========================  ========  =========  ==========  ===============

These session figures see the new nets without wires, so they are better
than sign-off will read. The nets split were the write queue's forward flag
(net11669, 55 loads in 8 groups, the start of 287 of the 296 setup misses)
and six others of 16 to 62 loads. The first try failed in placement: the
resized cells had been locked with the others and 13 of them overlapped a
neighbour (DPL-0033); only cells of unchanged size are locked now. The ECO
added 719 cells, resized 242 and left 1,950 nets without wires, 21 of them
from the main route's violations.

The first ECO route kept the guides of every routed net whose pins' box
shared a 2 um bin with a changed net: 51,298 nets. Its first pass rerouted
them too: 13,023 violations at 60 %, 41.8 GB, and at 70 % (33 minutes) it
stopped on DRT-1231 at u_align.u_write_queue.g_entry[63].data_q[24]/SE, the
same pin as in the stopped ECO before, whose net was one of the kept ones.
The fallback then took the wires off the 40,602 nets of cells near the
changed nets, and the rerun read 107,031 violations at 30 % of its first
pass, so it was stopped. The second ECO route keeps the wires and drops the
guides of every routed net, so that only the 1,950 changed nets are routed.

The second ECO route was no better. With guides on the 1,950 changed nets
alone, its first pass still took the pace of a full pass (10 % after 6.9
minutes, 30 % after 12.0, at 36.1 GB) and read 7,179 violations at 30 %,
about as many as the first. A likely cause, not checked: the 719 new cells
and the 242 resized ones sit under wires of nets that are now held fixed, so
the router cannot mend those meetings by moving the other net. It was stopped
at 14:56 so that the checks of this commit could run; the ECO at this size
stays open. Two ways out, neither tried: put the new cells only where no
fixed wire crosses their pins, or route the whole block again from a global
route of the changed placement (about four hours at 12 threads, route-27).

Third ECO route, and the ECO placement routed again (eco-29)
------------------------------------------------------------

The third ECO route ran the second one's setup (guides on the 1,950 changed
nets, 106,059 routed nets keeping their wires without guides) at 12 threads
to pass 3, this time to its end. It stopped twice on a pin without an access
point, and the retry of flow/eco_route.tcl ran on the block for the first
time:

=======================================  =========  ==========  ===========
attempt, pass                            minutes    violations  stopped by
=======================================  =========  ==========  ===========
1, pass 0 (to 60 %)                      29         13,093      DRT-1231 at
                                                                g_entry[63]
                                                                data_q[24]/SE
2, pass 0 (110 nets freed around it)     40.5       37,027
2, pass 1                                42.4       20,181
2, pass 2 (to 50 %)                      19         19,862      DRT-1231 at
                                                                g_row[40]
                                                                count_q[6]/SI
3, pass 0 (80 nets freed)                                       by hand
=======================================  =========  ==========  ===========

The peak was 44.9 GB. A whole route of route-27's placement left 45,984 and
8,982 violations after the same two passes, so holding the other nets' wires
fixed halves the router's gain per pass. Every retry also starts again from
pass 0. The 20,181 violations after pass 1 (the router's report of that
pass) are shorts 6,305, metal spacing 6,141, end-of-line keep-out 5,790 and
end-of-line spacing 926. They involve 6,034 nets, 3,856 of them touch VDD or
VSS, 6,659 touch a clock net (the write-queue entries' gated clocks lead),
and 72 % lie in the write queue's region (x = 25 to 100 um, y = 50 to
100 um), where most of the 686 hold buffers went. The route was stopped at
18:08, and the in-place ECO route is removed from the flow.

`make final` now routes the ECO's placement again as a whole: flow/eco_strip.tcl
takes the wires and guides off every signal and clock net (106,059 nets), and
the flow's global and detailed route run in a variant of their own without
the global route's repair. Its first try failed in the global route's
placement check on the padding of 863 cells beside the ECO's (DPL-0033), so
padding is now off in that variant. The global route then took 240 s at 8
threads with no overflow:

=========  ==============  ==============
layer      grt-25 use (%)  eco-29 use (%)
=========  ==============  ==============
M2         51.90           52.53
M3         46.87           47.57
M4         39.64           40.96
M5         22.22           23.31
M6         23.31           24.50
M7         7.11            7.78
total      32.49           33.45
=========  ==============  ==============

Its wirelength is 1,096,339 um against 1,067,595 um (+2.7 %). Its detailed
route at 12 threads left 46,721 violations after pass 0, against route-27's
45,984, in 45.4 minutes (37.4 for route-27, with a clock-tree trial at 6
threads beside it for the first 10). It was then stopped to free the
machine, so the route of the ECO's placement should take about as long as
route-27's and no sign-off has run on the ECO yet.

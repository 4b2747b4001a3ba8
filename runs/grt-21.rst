grt-21: scan order on the built tree and global routing off M2 and M3
=====================================================================

Commit f6d0e66 at 8 threads, on place-17's repaired placement (the RTL of
5b4335d), to judge two changes before a second detailed route:

* a session at FF after the tree (flow/scan_order.tcl with
  flow/scan_order.py) orders each run of chain flops between lockups so that
  a hop keeps hold slack, and
* global routing reserves 45 % of M2 and 35 % of M3 (flow/route_layers.tcl)
  in place of the kit's 25 %.

On cts-19's tree the ordering script estimated 8,836 hops under 5 ps of hold
slack before and 1,640 after; the chains' flop-to-flop distance grew from
43.2 mm to 68.7 mm, and 3,955 buffers that SS repair had put on scan data
pins were left without loads and removed. The hold sessions then padded:

==========================  ==========  ==========
session                     grt-19      grt-21
                            buffers     buffers
==========================  ==========  ==========
SS func, setup and hold     4,518       4,518 (3,955 removed after)
FF func, hold               7,196       3,373
FF shift, hold              1,536       1,534
==========================  ==========  ==========

Global route (565 s) had no overflow. Wire moved up from M2 and M3:

=======  ================  ================
layer    grt-19 demand     grt-21 demand
=======  ================  ================
M2       356,134 (44.9 %)  284,831 (50.6 %)
M3       466,885 (40.6 %)  440,099 (45.9 %)
M4       297,809 (33.6 %)  356,665 (40.2 %)
M5       129,617 (14.4 %)  197,306 (21.9 %)
=======  ================  ================

(usage in brackets counts the smaller capacity left by the new reserve).
Total wire rose from 993 to 1,054 mm. The database held 102,234 cells after
the global-route repair, against 109,941, and that repair ended at +0.1 ps
of setup at SS and +15.0 ps of hold. No detailed route was run on it: sign-off's
gate-level simulation had meanwhile found a reset fault in the RTL (see the
commit that clears the held AHB address phase), so the next route follows a
new synthesis.

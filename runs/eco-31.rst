eco-31 and signoff-31: route-27's ECO routed again as a whole, and signed off
=============================================================================

The ECO of route-27 (eco-28's plan from signoff-27's slack check: 686 hold
buffers at 605 pins, 7 slew splits with 33 buffers, 242 cells sized for
setup; flow/eco.tcl at 9da3ab3), with every signal and clock wire and guide
taken off (flow/eco_strip.tcl), global routed in the flow variant ``eco``
(eco-29-grt: no overflow, 33.45 % used) and now detailed routed to its end.
The command was the detailed-route part of ``make final``'s
FLOW_ECO_ROUTE with DETAILED_ROUTE_END_ITERATION = 4 on the command line, at
12 threads, from eco-29-grt's database; then the final stage, and
``make signoff`` on it with route.odb, final_pre_eco.odb and final.odb held
(``make -o``). Sign-off ran at fad1ff7, whose placement-repair change
(place-32) is not in this database.

A first start was killed by the kernel's out-of-memory killer 15 minutes
into pass 0 (27.7 GB), when a sign-off run was started beside it by mistake
(``make -n signoff`` runs its recipe, which calls ``$(MAKE)``). The run below
is the second start.

Detailed route
--------------

====  =============  ===========  ==================
pass  violations     minutes      route-27 (viol.)
====  =============  ===========  ==================
0     46,721         48.9         45,984
1     9,004          58.1         8,982
2     7,295          59.4         7,010
3     443            38.7         463
4     70             14.6         83
====  =============  ===========  ==================

13,301 s in all (route-27: 14,928 s to pass 5), peak 43.2 GB. After pass 4:
14 shorts (M2 5, M3 5, M4 3, M6 1), 33 metal spacing, 13 end-of-line
keep-out, 9 cut spacing and 1 end-of-line. Final stage 349 s.

Sign-off (signoff-31)
---------------------

SIGNOFF FAIL: 22 checks pass; drc fails; routing, lvs, slack, clocks and
electrical are open (their signoff/pending rows were still signoff-27's).

=====================================  ==================  ==================
figure                                 signoff-27          signoff-31
                                       (route-27, no ECO)  (ECO routed again)
=====================================  ==================  ==================
setup func SS                          -126.3 ps, 296 ep.  -94.1 ps, 86 ep.
TNS func SS                            -13.99 ns           -1.85 ns
setup func TT / FF                     +111.8 / +227.6 ps  +187.6 / +231.2 ps
setup shift SS                         +4,273 ps           +4,290.6 ps
hold func SS / TT / FF (ps)            -5.5 / -11.2 /      -0.7 / -9.2 /
                                       -23.1               -16.6
hold func FF endpoints                 404                 253 (-0.95 ns)
hold shift SS / TT / FF (ps)           -69.4 / -50.9 /     -0.7 / -9.2 /
                                       -41.4               -16.6
signal slew pins over, SS / TT / FF    66 / 48 / 77        36 / 31 / 35
clock slew at TT                       178.4 ps, 47 pins   176.85 ps, 36 pins
sign-off routing rule hits, shorts     7, 4                31, 14
LVS shorts                             2                   9
kit deck DRC                           0                   4 (M4.S.1, M4.S.2)
cells (placed, sign-off count)         107,777             108,496
cell area                              16,882.2 um2        16,938.7 um2
utilization                            60.02 %             60.18 %
IR drop VDD / VSS                      2.52 %              2.54 % / 2.39 %
power (estimate)                       57.7 mW             57.7 mW
=====================================  ==================  ==================

The hold ECO took func hold from -23.1 to -16.6 ps and shift hold from
-69.4 to -16.6 ps, and setup from -126.3 to -94.1 ps with a tenth of the
TNS. The worst setup path is still the write queue's forward flag into bank
1's write data (wd_in[15]); the worst hold misses are chain hops inside the
write queue (entry 64 to entry 35 at FF) and one data input at SS by 0.7 ps.
The ECO planned hold with 2 ps to spare on sign-off's SPEF of route-27,
and the new route changed the wires of every net, so misses of the size of
that change are left. Of sign-off's 45 routing hits, 25 lie in one spot of about 0.8 by 0.5 um at
x = 67.2 to 68.0 um, y = 71.3 to 71.8 um (the kit deck's 4 markers and most
LVS shorts are there too), 14 near x = 51 um, y = 79.6 to 87.5 um, and the
rest at x = 29.7 to 75.3 um but for two VSS spacing hits at (99.7, 31.3) and
(159.1, 91.8) um; all but those lie in the write queue's region, among its
entries' gated clock nets.

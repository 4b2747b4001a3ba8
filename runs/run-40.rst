run-40 and signoff-40: make signoff from a clean checkout
=========================================================

`make signoff THREADS=12` in a fresh clone of a789ea7 (the commit that made
the ECO round of `make final` swap-only by default and stopped the whole
route after pass 4) with build/ linked to an empty folder. Short runs went beside it: a CI
rehearsal, a timing session and `make eco-whatif` during its first half hour,
and the clock-tree trial cts-41 at 3 threads in the first half hour of the
detailed route.

It stopped after the detailed route and the first final stage, 12,828 s in,
at the ECO's slack check: "corner SS: there is no file
build/macros/fakeram_256x64.lib". The final database's rule named the
macros' views as a prerequisite through MACRO_VIEWS, which scripts/macros.mk
defines after flow/flow.mk is read, so the prerequisite was empty; earlier
builds had the views from other targets. a4b80f5 builds them in the rule's
recipe. The clone was moved to a4b80f5 (`git pull`, which changed only
flow/flow.mk among the stages' inputs, and no stage's prerequisite) and
`make signoff THREADS=12` went on from the ECO step in the same build folder:
2,824 s to the end. So the run is from a clean checkout, but in two
invocations, not in one go.

Stages (a789ea7, 12 threads)
----------------------------

=================================  ==========  ==============================
stage                              seconds     notes
=================================  ==========  ==============================
synthesis                          87
floorplan                          43
global placement                   264
detailed placement                 71
placement repair                   85          place-32's slew margins
clock tree and hold repair         1,006
global route                       430         no overflow, 32.59 % used
detailed route to pass 4           10,555      peak 44.2 GB
final stage on the route           278
ECO round (swap) and final stage   1,188       resumed at a4b80f5
sign-off and own scripts           about 1,600
=================================  ==========  ==============================

The global route matched place-32's trial of the same placement repair
(32.59 % used, 1,070,358 um, 39 buffers in 17 nets, setup +0.128 ps after
its repair), with 108 hold buffers against its 107.

Detailed route
--------------

====  ==========  =======  =================
pass  violations  minutes  eco-31 (viol.)
====  ==========  =======  =================
0     46,754      34.6     46,721
1     9,081       51.3     9,004
2     7,585       47.3     7,295
3     418         29.1     443
4     70          12.1     70
====  ==========  =======  =================

ECO round
---------

Sign-off's slack check on the route (before the ECO): setup func SS
-99.5 ps on 212 endpoints (TNS -7.65 ns), TT +134.6, FF +240.9 ps; hold func
SS -1.0, TT -12.3, FF -21.9 ps; hold shift SS -63.5, TT -47.4, FF -53.7 ps.
The plan moved 904 cells to RVT for hold in func and 14 in shift, 469 to
SLVT for setup and 7 drivers to SLVT for slew: 1,394 swaps, made by `make
eco-swap`. It left 50 func and 56 shift hold endpoints under 3 ps, 5 nets at
SS and 6 at FF over the slew limit and 8 clock nets with a pin over 60 ps at
TT, which only the routed round (ECO_ROUND=route) mends.

signoff-40
----------

SIGNOFF FAIL: 21 checks passed; routing, drc, lvs, slack, clocks and
electrical failed (the committed pending list had none of their rows); lock
was N/A, since the clone had no locked limits beside it. Own scripts: scan
shift passed (8 chains of 2,738 to 2,741 flops), four-state passed in all
three reset orders, SLVT share passed (5.02 % of 107,819 cells), the clock
targets and the floorplan check's utilization failed. Worst paths:
runs/run-40-paths.txt. Its picture was doc/layout_release.png, which run-52's replaced.

==============================  ======================  ==================
figure                          signoff-40 (run-40)     signoff-39 (eco-38)
==============================  ======================  ==================
setup func SS / TT / FF (ps)    -9.2 (2 ep.) / +187.2   +6.7 / +211.1 /
                                / +240.9                +235.3
setup shift SS (ps)             +4,262.5                +4,273.2
hold func SS / TT / FF (ps)     +10.3 / +6.8 / -8.6     +16.0 / +7.3 /
                                (23 ep.)                +1.0
hold shift SS / TT / FF (ps)    -55.1 / -42.6 / -35.5   +16.0 / +7.3 /
                                                        +1.0
signal slew pins over SS/TT/FF  46 / 37 / 50            0
clock slew at TT                186.73 ps, 49 pins      59.37 ps
routing check markers, shorts   33, 3                   0, 0
kit deck DRC (80 of 400 win.)   1 (V4.S.1-2-3)          0
LVS shorts                      3                       0
cells (sign-off count)          107,819                 108,592
cell area                       16,922.1 um2            16,948.2 um2
utilization (floorplan check)   60.1 %                  60.2 %
SLVT share                      5.02 %                  4.92 %
IR drop VDD / VSS               2.78 / 2.39 %           2.54 / 2.39 %
power (estimate)                57.7 mW                 57.8 mW
clk_core insertion SS / FF      540.0 / 338.6 ps        543.4 / 335.4 ps
clk_core skew SS / FF           100.6 / 87.6 ps         99.1 / 81.5 ps
clk_half insertion SS / FF      457.2 / 270.9 ps        506.0 / 304.3 ps
clk_quarter insertion SS / FF   490.6 / 289.5 ps        498.9 / 282.5 ps
crossings core-half, -quarter   77.4 / 38.0 ps          60.5 / 42.9 ps
(SS)
==============================  ======================  ==================

Every miss now stands in signoff/pending with its figure and cause
(signoff-41 read them and ended in SIGNOFF OPEN; see below). Sign-off's routing check notes that nets
with a non-default rule were held to the LEF's spacing, not to that rule's,
which fits what eco-37's router report showed (runs/eco-37.rst).

signoff-41
----------

`signoff run signoff/agadez_sdm.toml -D build=<run-40's build folder>` from
the main checkout with the pending rows of this record, 1,285 s at 12
threads, without --record: SIGNOFF OPEN, 23 checks passed (lock among them,
with the locked limits beside the checkout), and routing, drc, lvs, slack,
clocks and electrical open, each on its pending row, with the same figures
as signoff-40. No row stood with nothing under it.

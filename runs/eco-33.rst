eco-33: the ECO in place on eco-31's routed database
=====================================================

The first run of the ECO in place (flow/eco_vt.tcl, flow/eco_apply.tcl and
flow/eco_route.tcl, landed at ea36b25) on eco-31's routed database, the one that
signoff-31 judged. The slack check that `make final` runs first was not run
again: signoff-31's own extraction and timing of the same database, by the same
sign-off version, stood in for it (its SPEF of SS, TT and FF and the Liberty
lists of its timing runs, copied to a folder of their own). The plan ran through
`make eco-plan`, the edits through `make eco-apply` and the route through
`make eco-route`, with ECO_INPUT, ECO_TIMING, ECO_LISTS and ECO_DRC_REPORT on
the command line.

Plan: STA on sign-off's SPEF, one corner and one mode a session
-----------------------------------------------------------------

The sessions read the Liberty list of sign-off's timing of their corner. A first
plan read the flow's Liberty instead and saw hold at FF in shift at +5.4 ps,
where sign-off's views give -14.5 ps: the kit's clock-gate views pass no clock
with the test enable held at 1, so in shift the registers behind the write
queue's gates went untimed; sign-off's copies of the register views drop that
arc's condition. The plan was run again with sign-off's lists.

====================  ============================  =============================
session               before                        after
====================  ============================  =============================
1 hold, func, FF      -16.64 ps; 515 endpoints      597 cells to RVT; -6.40 ps,
                      under 3 ps                    49 endpoints under 3 ps
2 hold, shift, FF     -14.50 ps; 54 endpoints       19 cells to RVT; -6.40 ps
                      under 3 ps
3 setup, func, SS     -94.10 ps, TNS -2,013 ps      207 cells to SLVT; +5.08 ps,
                      (sessions 1 and 2 applied)    TNS 0
4 slew, func, SS      --                            6 drivers to SLVT; 3 nets
                                                    listed for a split
5 slew, func, FF      --                            no driver left to swap; 4
                                                    nets listed for a split
6, 7 plan, FF         --                            49 (func) and 50 (shift)
                                                    endpoints under 3 ps
8 clock, TT           42 clock pins over 60 ps,     7 clock nets listed
                      6 of them on macros
====================  ============================  =============================

With all 829 swaps, hold at SS went from -0.75 to +15.87 ps and hold at TT to
+4.35 ps; setup at TT was +202.0 ps. Each session took about 80 s at 4
threads, the eight 11 minutes. The first list of session 8 named the banks'
leaf net for its two macro clock pins, which sign-off's clock slew check leaves
out (it counted 36 pins where this list had 42); the session now skips macro
pins, and that net was taken off the list by hand for this run. A second run of
`make eco-plan` at a26d9b2 (2 threads) wrote the same seven lists and stopped
in the clock session on a bracket error in the new macro-pin test; with that
mended, the clock session wrote the hand-edited list exactly.

Edits: one session at SS in func
--------------------------------

829 swaps; 50 hold buffers (BUFx2 in RVT; every planned endpoint kept 40 ps of
setup at SS); 22 split buffers on 4 nets of 33, 13, 54 and 61 loads; and 8
clock cells: BUFx12 and BUFx8 clones for five leaf nets and two half-clock
nets, each driving the far half of its net's loads from halfway, and two BUFx12
on the core root net, one halfway to each divider and its root mux. 80 cells
added; 145 nets changed, and 31 more lost their wires at the router's last
markers (eco-31's 5_route_drc.rpt). Setup at SS read +5.08 ps after the edits,
with the new nets not yet extracted.

A first edit session swapped the cells after the incremental global route had
started to follow edits: it took every net of a swapped cell for changed and
took 2,304 nets' wires off. The swaps now come before it, and 176 nets were left
to route.

Route: 178 nets among the wires that stay, 12 threads
-----------------------------------------------------

The first start stopped in pass 0 after 26 minutes with DRT-1231 (a pin
without an access point) on the scan-enable pins of two flops whose nets kept
their wires, one beside a split data net. flow/eco_route.tcl now frees such
nets and starts again; the run below started with those two nets freed.

====  ==========  =======
pass  violations  minutes
====  ==========  =======
0     4,159       34.2
1     2,566       40.6
2     2,514       26.7
3     147         26.3
4     43          10.1
5     6           12.2
6     6           4.1
7     0           22.6
====  ==========  =======

10,610 s in all, peak 44.7 GB (eco-31's whole route: 13,301 s to pass 4 and 70
violations left). Passes 0 to 2 route only the nets without wires but still
visit the whole die, and take as long as a whole route's passes.

The route was then lost: filler placement stopped with DPL-0050 (no fill for
the RVT implant, which FILL_CELLS does not list) before the database was
written. flow/eco_route.tcl now writes the routed database before fill and
adds the RVT fill cells (a trial fill of the edited placement with them placed
175,059 fill cells and passed check_placement). No route of the ECO exists, and
the next run of `make eco-route` takes about three hours at 12 threads.

eco-34: the swaps alone
-----------------------

Since a swap keeps every pin and wire, the 829 swaps were applied alone to
eco-31's routed database (flow/eco_swap.tcl, `make eco-swap`), with eco-31's
fill left as it was, and the final stage ran on it (`make final-stage`, 6
minutes at 12 threads). signoff-34 judged it; see runs/signoff.csv and the
pending list.

signoff-34: SIGNOFF OPEN, 22 checks pass; routing, drc, lvs, slack, clocks and
electrical open (29 minutes at 8 threads, beside CI's rehearsal).

==============================  ==================  ==================
figure                          signoff-31          signoff-34
==============================  ==================  ==================
setup func SS / TT / FF (ps)    -94.1 / +187.6 /    +5.1 / +202.0 /
                                +231.2              +231.2
hold SS / TT / FF, both modes   -0.7 / -9.2 /       +15.9 / +4.4 /
(ps)                            -16.6               -6.4
hold FF endpoints               253 (-0.95 ns)      16 (-0.04 ns)
signal slew pins over, SS/TT/FF 36 / 31 / 35        25 / 15 / 23
clock slew at TT                176.85 ps, 36 pins  the same
routing, LVS, kit deck          31 + 14, 9, 4       the same
SLVT share                      4.68 %              4.88 %
IR drop VDD / VSS, power        2.54 / 2.39 %,      the same (estimate)
                                57.7 mW
==============================  ==================  ==================

The kit's deck found no marker at the RVT cells beside LVT and SLVT ones (it ran
on 80 of 400 windows, as in every sign-off run). Scan shift (8 chains), four-state
and the SLVT share passed; the clock targets and the floorplan check failed as in
signoff-31, on the same tree and the same utilization (60.2 %).

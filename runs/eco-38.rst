eco-38: Vt swaps alone on eco-37
================================

Input: eco-37's routed database (5_5_eco) and signoff-37's SPEF of each
corner. signoff-37 left hold at FF at -1.8 ps on 7 endpoints and clock slew at
TT at 60.07 ps on 3 ingress port registers.

Plan: `make eco-plan` at 4 threads (492 s, ECO_INPUT=5_5_eco) moved 110 cells on
failing hold paths to RVT (109 in func, 1 more in shift; 113 endpoints under
3 ps before, 11 after), found no setup or slew swap, and left hold at FF at
-1.83 ps on 2 endpoints whose paths are RVT from end to end
(g_entry[72].data_q[22] and g_entry[40].data_q[7], both at D).

Hand swaps (runs/eco-38-swaps.txt, ECO_SWAP_EXTRA): the two capture registers
of those endpoints, and the eleven registers and the load inverter on
clknet_2_0_0_half_clk, to RVT. An STA session of our own on signoff-37's SPEF
with all 124 swaps read: hold at FF +1.04 ps in func and shift, +7.33 ps at TT,
+16.03 ps at SS; setup at SS +6.70 ps; the worst register clock slew at TT
59.37 ps.

`make eco-swap` (11 s; 124 swaps, 124 cells changed flavour), no route; the
final stage 277 s at 12 threads.

signoff-38
----------

`make signoff` at 3c26be4 with the routed databases held (`make -o`), 1,324 s
at 12 threads. SIGNOFF FAIL, 26 checks pass; slack and clocks failed only
because their pending rows found nothing to fail under them: hold and the
clock slew now pass at every corner in both modes. Both rows were removed and
sign-off was run again (signoff-39).

Own scripts: scan shift passed, four-state passed in all three reset orders,
SLVT share 4.92 % passed, the floorplan check failed on utilization only
(60.2 %), and the clock targets failed as in signoff-37. They counted 20,795
clk_core and 31 clk_half sinks, 45 and 11 fewer than in signoff-37: the
script read only the flow's Liberty list, which has no RVT views, so every RVT
register dropped out of the sinks unseen (signoff-37's counts were short too).
The script now reads the RVT views too and fails on a standard cell without a
view (3fae46b).

signoff-39
----------

`make signoff` at 3fae46b with the routed databases held and no pending row,
1,344 s at 12 threads: SIGNOFF PASS, 28 checks passed (not applicable: frozen,
antenna, rebuilt, levels, faults, record).

==============================  ==================  ==================
figure                          signoff-37          signoff-39
==============================  ==================  ==================
setup func SS / TT / FF (ps)    +6.7 / +211.1 /     +6.7 / +211.1 /
                                +235.3              +235.3
setup shift SS (ps)             +4,273.2            +4,273.2
hold SS / TT / FF, both modes   +16.0 / +5.1 /      +16.0 / +7.3 /
(ps)                            -1.8                +1.0
clock slew at TT                60.07 ps, 3 pins    59.37 ps, 0 pins
routing, LVS, kit deck          clean               clean
SLVT share                      4.92 %              4.92 % of 108,592
IR drop VDD / VSS, power        2.54 / 2.39 %,      2.54 / 2.39 %,
                                57.8 mW             57.8 mW (estimate)
==============================  ==================  ==================

The STA sessions of our own that chose the hand swaps read the same hold
(+1.04 ps at FF), setup (+6.70 ps at SS) and clock slew (59.37 ps at TT) as
sign-off. Own scripts with the mended clock targets (21,324 clk_core and 42
clk_half sinks): clk_core insertion 543.4 ps at SS and 335.4 ps at FF against
350, skew 99.1 and 81.5 ps against 80; clk_half 506.0 / 304.3 ps and
clk_quarter 498.9 / 282.5 ps against 420; crossings 60.5 and 42.9 ps at SS
(pass). Scan shift passed (8 chains), four-state passed in all three reset
orders, SLVT share passed, and the floorplan check failed on utilization only
(60.2 % against 48 to 60 %); `make signoff` exits 1 on the clock targets and
the floorplan check. Worst paths: runs/eco-38-paths.txt.

`make eco-whatif` on eco-38's plan, as a full round
---------------------------------------------------

The what-if ran as a make target for the first time, on eco-37's route with
eco-38's lists and signoff-37's SPEF, at 3 threads beside another run:
`make eco-apply` (107 s) made the round that eco-38's plan asks for when it
is routed (its 124 Vt swaps with the hand list, 11 hold buffers at the
plan's endpoints and one BUFx8 clone for 6 loads of clknet_2_0_0_half_clk),
and `make eco-whatif` (188 s) timed the three dumps of 67,604 endpoints at FF
in func. It listed no endpoint for a hold buffer: no endpoint that the edits
took more than 1 ps worse came under 3 ps.

It also showed a fault in scripts/eco_whatif.py: an untimed check reads INF in
the dumps, INF less INF gave NaN, and a NaN in the list broke its sorting,
so the printed worst predicted hold named 2.80 ps where 2.45 ps was the worst
(g_entry[38].data_q[7] at D, 0.60 ps worse with the edits; not listed, since
the edits moved it by less than 1 ps). The listed endpoints did not depend on
the order. The script now leaves out, and counts, a check that is INF in all
three timings (22,168 for hold, 22,155 for setup here) and fails on one that
is INF in some of them only: with one endpoint's INF hold set to 5.0 in the
after-edits dump it exited 1 and named the endpoint.

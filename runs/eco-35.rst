eco-35: the ECO in place on eco-31, routed again
================================================

eco-33's edited placement (5_5_eco_placed: the plan's 829 Vt swaps, 50 hold
buffers, 22 split buffers and 8 clock cells on eco-31's routed database, with
the 176 changed nets and the 2 nets that DRT-1231 had freed left without wires;
runs/eco-33.rst) routed again by `make eco-route` at 12 threads, with the
pass-by-pass schedule of flow/eco_route.tcl at aabbd1e: one pass that routes
only the nets without wires, then marker-repair passes up to pass 9. The
router's own schedule has two more passes of the first kind after the first,
each visiting the whole die; on eco-33 they left the M1 and M2 spacing markers
where they were.

====  ==========  =======  ============================
pass  violations  minutes  eco-33 (router's own), after
====  ==========  =======  ============================
0     4,159       35.6     4,159 (34.2)
1     1,243       42.2     2,566 (40.6)
2     200         22.1     2,514 (26.7)
3     43          12.5     147 (26.3)
4     25          24.7     43 (10.1)
5     23          21.7     6 (12.2)
6     23          19.2     6 (4.1)
7     3           45.7     0 (22.6)
8     3           6.5      --
9     0           5.0      --
====  ==========  =======  ============================

0 violations after pass 9, 14,120 s from the first pass (eco-33: 10,610 s to 0
after pass 7), peak 43.2 GB. The first marker pass cleared the spacing markers
(857 on M1 and 1,446 on M2 to 40 and 92), but left about 500 shorts of the new
nets, which the router's second and third passes reroute with the new nets
alone; the marker passes took them down slowly, and passes 4 to 7 ran on few
workers at once (about 1.3 CPU seconds a second). The router's own schedule is
back in flow/eco_route.tcl (5568e6f). The route was written before fill
(5_5_eco_unfilled), and fill placed 175,059 cells with RVT fill beside the RVT
cells.

The final stage (`make final-stage`, 397 s at 12 threads) made eco-35's
final database, GDS and layout picture.

signoff-35
----------

`make signoff` at 5568e6f with the routed databases held (`make -o`), 1,816 s
at 12 threads, beside a rehearsal of CI. SIGNOFF FAIL, 22 checks pass; routing,
drc, lvs and electrical failed only because their pending rows found nothing
to fail under them (each row is now removed); slack and clocks are open.

==============================  ==================  ==================
figure                          signoff-34          signoff-35
==============================  ==================  ==================
setup func SS / TT / FF (ps)    +5.1 / +202.0 /     -0.3 / +211.8 /
                                +231.2              +237.8
setup shift SS (ps)             +4,290.6            +4,305.8
hold SS / TT / FF, both modes   +15.9 / +4.4 /      +15.5 / +5.7 /
(ps)                            -6.4                -4.3
hold FF endpoints               16 (-0.04 ns)       28 (-0.036 ns)
signal slew pins over, SS/TT/FF 25 / 15 / 23        0 (pass)
clock slew at TT                176.85 ps, 36 pins  75.9 ps, 5 pins
routing, LVS, kit deck          31 + 14, 9, 4       clean, clean, clean
SLVT share                      4.88 %              4.90 % of 108,576
IR drop VDD / VSS, power        2.54 / 2.39 %,      2.54 / 2.39 %,
                                57.7 mW             57.7 mW (estimate)
==============================  ==================  ==================

The setup miss is one endpoint by 0.27 ps: a write-queue clock gate's enable
(g_entry[89]) from valid_q[2], which the new wires of the route made slower.
The hold misses at FF are scan hops into write-queue entries' SI pins (worst
g_entry[96].data_q[9] to g_entry[25].data_q[9], -4.3 ps); the clock slew
misses at TT are five clk_half and clk_core leaf pins at 75.9 ps and under,
among them the ingress port registers on clknet_2_2_0_half_clk and the half
divider flop on the ECO's second clock driver's net. The kit's deck ran on 80
of 400 windows, as in every sign-off run.

Own scripts: scan shift passed (8 chains of 2,738 to 2,741 flops), the four-state
check passed in all three reset orders, the SLVT share passed, the clock
targets failed (clk_core insertion 501.7 ps at SS and 322.7 ps at FF against
350, skew 99.2 and 85.9 ps against 80; clk_half and clk_quarter insertion
461.5 and 463.5 ps at SS against 420; the crossings 60.6 and 44.7 ps at SS
pass), and the floorplan check failed on utilization (60.2 % against 48 to
60 %). Worst paths of signoff-35: runs/eco-35-paths.txt at commit 0cbf85b.

eco-36: a second plan, swaps alone
----------------------------------

`make eco-plan` (4 threads, 766 s) on eco-35's routed database with
signoff-35's SPEF and Liberty lists (ECO_INPUT=5_5_eco, ECO_TIMING at a copy
of signoff-35's parasitics and timing scripts, ECO_LISTS in a folder of its
own), then `make eco-swap` and the final stage (380 s at 12 threads).

====================  ============================  =============================
session               before                        after
====================  ============================  =============================
1 hold, func, FF      -4.31 ps; 159 endpoints       185 cells to RVT; 12
                      under 3 ps                    endpoints under 3 ps, no
                                                    cell left to swap on them
2 hold, shift, FF     12 endpoints under 3 ps       no swap
3 setup, func, SS     19 endpoints under 5 ps       16 cells to SLVT; +5.32 ps
4, 5 slew, SS and FF  --                            no driver and no net listed
6, 7 plan, FF         --                            12 endpoints under 3 ps in
                                                    each mode, all scan hops
                                                    into write-queue entries
8 clock, TT           --                            3 clock nets with a pin over
                                                    60 ps
====================  ============================  =============================

The 12 hold endpoints and the 3 clock nets need new cells and so another ECO
route; this round made only the 201 swaps.

signoff-36: `make signoff` at 0cbf85b with the routed databases held, on
eco-36. SIGNOFF OPEN, 26 checks pass; slack and clocks open.

==============================  ==================  ==================
figure                          signoff-35          signoff-36
==============================  ==================  ==================
setup func SS / TT / FF (ps)    -0.3 / +211.8 /     +5.3 / +211.8 /
                                +237.8              +237.8
hold SS / TT / FF, both modes   +15.5 / +5.7 /      +19.4 / +7.1 /
(ps)                            -4.3                -4.3
hold FF endpoints               28 (-0.036 ns)      2 (-0.0046 ns)
clock slew at TT                75.9 ps, 5 pins     the same
routing, DRC, LVS, electrical   clean (stale rows)  pass
==============================  ==================  ==================

The two hold misses are g_entry[96].data_q[9] to g_entry[25].data_q[9]
(-4.3 ps) and g_entry[79].data_q[59] to g_entry[76].data_q[23] (-0.3 ps), both
at the SI pin. Worst paths of signoff-36 were in runs/eco-36-paths.txt, replaced by runs/eco-37-paths.txt.

Own scripts on eco-36: scan shift passed (8 chains), four-state passed, the
SLVT share passed (4.91 % of 108,576 cells), the clock targets failed with the
figures of signoff-35 (the swaps touch no clock cell), and the floorplan check
failed on utilization (60.2 %).

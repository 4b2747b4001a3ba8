eco-37: a third ECO round on eco-36, for the last hold misses and slow clock pins
==================================================================================

Input: eco-36's routed database (5_5_eco_swap: eco-35's route with the second
plan's 201 Vt swaps) and signoff-36's SPEF of each corner, copied out of the
sign-off folder before the next sign-off run empties it. signoff-36 left hold
at FF at -4.3 ps on 2 scan hops and clock slew at TT at 75.9 ps on 5 register
clock pins (limit 60 ps).

Plan
----

`make eco-plan` at 4 threads (655 s) with ECO_INPUT=5_5_eco_swap: no Vt swap
left to make (hold, setup and slew sessions found nothing a swap could mend;
setup at SS has no endpoint under 5 ps), and 12 hold endpoints under 3 ps in
each mode, the same in func and shift, for a delay buffer each.

The clock session used to take every clock pin of the tree, buffer inputs
too. Sign-off's clock slew check counts only the registers' clock pins (larger
of rise and fall, macros left out), so the session now does the same
(55046b5). Its three lists, read from `make eco-plan-clock` (72 to 80 s):

============  =====  ==================================================
threshold     nets   which
============  =====  ==================================================
50 ps         18     the five below, ten write-queue entries' leaf nets
                     and three core leaf nets
58 ps         7      eco_clock_net_2, clknet_2_2_0_half_clk,
                     eco_clock_net_5, clknet_2_0_0_half_clk,
                     clknet_2_1_0_half_clk and two write-queue entries'
                     leaf nets (g_entry[31], g_entry[83])
60 ps         3      eco_clock_net_2 (the half divider flop, 74.1 ps),
                     clknet_2_2_0_half_clk (port_data_q[11], 75.9 ps),
                     eco_clock_net_5 (port_data_q[13], 75.2 ps)
============  =====  ==================================================

The plan's timer reads the same slews as sign-off (75.9 ps on port_data_q[11]).
The first apply at 50 ps stopped on a name clash (the new clock cells took
eco-33's names eco_clock_0 and on); clock cells now take the next free number.

What-if on placement wires
--------------------------

Each candidate's edited database and eco-36's were timed at FF and SS with the
kit's layer parasitics on placement wires for every net, and the change of
each endpoint's hold slack was added to its slack on signoff-36's SPEF (STA
sessions of our own, not committed):

* 7 clones (58 ps): g_entry[64].data_q[46] and g_entry[38].data_q[14] at SI
  lose 8.7 ps at FF (to +0.07 and +2.65 ps), behind the clones of the two
  write-queue entries' leaf nets.
* 3 clones (60 ps): the clone for eco_clock_net_5 brings port_data_q[8]'s
  clock earlier and its scan hop into port_data_q[12] falls from +10.1 to
  -0.02 ps at FF; no other endpoint loses more than 3.6 ps.

The clock list stays at 60 ps, and port_data_q[12]'s SI pin gets a hold
buffer of its own from a hand list (runs/eco-37-hold.txt, ECO_HOLD_EXTRA).
With it the what-if put hold at FF at +3.0 ps or more on every endpoint that
the edits touch, and setup at SS unchanged (+5.3 ps).

Apply
-----

`make eco-apply` at 8 threads (109 s): 13 hold buffers (BUFx2 RVT), 3 clock
cells, each three quarters of the way from its driver to its far loads (a
clone of eco_clock_2, BUFx12 SLVT, at 51.9, 67.0 um for the half divider
flop; a clone of clkbuf_2_2_0_half_clk, BUFx8 SLVT, at 66.6, 55.7 um for
port_data_q[11] and [26]; a clone of eco_clock_5 at 21.7, 56.8 um for
port_data_q[8] and [13]); 16 cells added, 34 nets changed and left without
wires. On signoff-36's SPEF with the new nets unextracted: setup at SS
+5.32 ps, hold at SS +14.73 ps.

Route
-----

`make eco-route` at 12 threads, the router's own schedule, 34 nets to route.

=======  ======================================================================
attempt  outcome
=======  ======================================================================
1        stopped in pass 0 after 35 minutes on DRT-1231 at
         u_align.g_trim[4].row_q[0]/D (net9842, 33 loads, which kept its
         wires); no new cell stands within 5 um of it
2        pass 0: 3,079 violations; stopped in pass 1 after 65 minutes in all
         on DRT-1231 at u_align.u_write_queue.g_entry[84].data_q[60]/SE
3        both nets freed from the start; 0 violations in no pass: the router's
         own count went 4,641 / 4,363 / 4,326 / 2,937 / 2,909 / 2,906 after
         passes 0 to 5 (32, 31, 19, 19, 6 and 4 minutes), and passes 6 to 9 ran
         no worker (0 s each) and left 2,906
=======  ======================================================================

12,843 s for the three attempts, peak 44.7 GB. Each stop costs the passes
before it: the router finds a pin without an access point only when it rips
up a net that kept its wires, which can happen in any pass. A pin-access check
of the nets that keep their wires, before the first pass, is not written.

The router's last count (its own report, 5_eco_drc.rpt) is 2,906 markers:
M2 spacing 1,807, M1 spacing 557, shorts 174 (M2 to M7), end-of-line and cut
spacing the rest. Its sources are the supply nets (653 each) and the two root
clock nets that the clones changed and so freed: clknet_0_half_clk (330) and
core_clk (112); the markers are spread over the die, not at the new cells.
Sign-off's routing check runs the router's checker afresh with the technology
LEF's rules and found 0 markers, 0 opens and 0 shorts, and the kit's deck found
none on its 80 of 400 windows; the router's own 2,906 were not read one by one,
and why its checker and sign-off's differ is not known.

The final stage (`make final-stage`, 273 s at 12 threads) made the final
database, GDS and layout picture.

signoff-37
----------

`make signoff` at f29d851 with the routed databases held (`make -o`), 1,278 s
at 12 threads, beside a rehearsal of CI (passed in 884 s). SIGNOFF OPEN, 26
checks pass; open: slack and clocks.

==============================  ==================  ==================
figure                          signoff-36          signoff-37
==============================  ==================  ==================
setup func SS / TT / FF (ps)    +5.3 / +211.8 /     +6.7 / +211.1 /
                                +237.8              +235.3
setup shift SS (ps)             +4,305.8            +4,273.2
hold SS / TT / FF, both modes   +19.4 / +7.1 /      +16.0 / +5.1 /
(ps)                            -4.3                -1.8
hold FF endpoints               2 (-0.0046 ns)      7 (-0.0053 ns)
clock slew at TT                75.9 ps, 5 pins     60.07 ps, 3 pins
routing, LVS, kit deck          clean               clean
clk_core insertion SS / FF      501.7 / 322.7 ps    543.4 / 335.4 ps
clk_core skew SS / FF           99.2 / 85.9 ps      99.1 / 81.5 ps
clk_half insertion SS / FF      461.5 / 280.3 ps    506.3 / 304.6 ps
clk_quarter insertion SS / FF   463.5 / 270.9 ps    498.9 / 282.5 ps
crossings core-half, -quarter   60.6 / 44.7 ps      60.5 / 42.9 ps
(SS)
SLVT share                      4.91 % of 108,576   4.92 % of 108,592
IR drop VDD / VSS, power        2.54 / 2.39 %,      2.54 / 2.39 %,
                                57.7 mW             57.8 mW (estimate)
utilization (routed)            60.2 %              60.2 %
==============================  ==================  ==================

The hold buffers cleared the 2 scan hops and the 11 others planned. The 7
misses are new: the worst, u_align.w1_data_q[22] to g_entry[72].data_q[22] at
D (-1.8 ps), had 6.7 ps; the what-if on placement wires had put it at +3.1 ps
(a 3.6 ps loss), and it lost 8.5 ps. The clone for the half divider flop hangs
on core_clk, the core root mux's net, so that net lost its wires and was routed
again out to the clone, 72 um west of the mux: the core root mux's output went
from 159.5 to 190.1 ps at SS, and every clk_core and divided-clock insertion rose by 12 to
45 ps. The clocks' slew misses that the clones aimed at are gone (the divider
flop, port_data_q[11], [13] and [8]); three ingress registers on
clknet_2_0_0_half_clk, which the ECO left as it was at 59.6 ps, now read
60.07 ps.

Own scripts: scan shift passed (8 chains of 2,738 to 2,741 flops), the SLVT
share passed (4.92 %), the floorplan check failed on utilization only (60.2 %
against 48 to 60 %), the clock targets failed as before (the figures above).

What follows for the next round: a clock fix that leaves the root nets as they
are (a buffer behind the slow leaf net, not a clone on its parent), the three
ingress registers' net in the clock list, and hold buffers for the 7 new
misses; `make eco-whatif` now times such edits before the route.

The router's last count, read later
-----------------------------------

The router's last report of eco-37's ECO route (5_eco_drc.rpt, 2,906 markers
after pass 5, passes 6 to 9 idle) was read marker by marker against the
database's non-default rules (725 clock nets carry the tree's rules, which
double the spacing: 36 nm on M1 to M3, 48 on M4 and M5, 64 on M6 and M7).
The markers' boxes were compared with each layer's minimum spacing (18, 24
and 32 nm); a box's smaller side only approximates the gap.

==========================================================  =======
markers of the router's last report                         count
==========================================================  =======
metal spacing on a rule net, box at least the layer's       2,503
minimum spacing
metal spacing on a rule net, box under it                   123
shorts on a rule net                                        98
other kinds on a rule net (end-of-line, cut spacing, cut    96
short)
shorts with one of eco-33's clock nets (no rule)            35
other kinds with one of eco-33's clock nets                 29
markers with neither                                        22
==========================================================  =======

So 2,503 markers read as breaks of the tree's doubled spacing rather than of a
layer's own rule; sign-off's run of the same checker on the written
database reported none of them. Why the router left its passes 6 to 9 idle with them, and
what the other 403 markers (153 of them shorts) are, was not found: they were
counted, not read one by one; on the written database sign-off's checker
found no marker, open or short, LVS found no short, and the kit's deck, on
its 80 of 400 windows, found nothing (signoff-37).

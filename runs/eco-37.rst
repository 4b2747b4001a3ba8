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
3        running at the time of this record, with both nets freed from the
         start
=======  ======================================================================

Each stop costs the passes before it: the router finds a pin without an access
point only when it rips up a net that kept its wires, which can happen in any
pass. A pin-access check of the nets that keep their wires, before the first
pass, is not written.

cts-41: an SLVT core root mux that drives only a BUFx16f, before the tree
=========================================================================

A trial of the clock tree alone, in a build folder of its own, from the
placement repair of the release run at a789ea7 (runs/run-40.rst), at 3
threads beside that run's detailed route. It asks whether the core root
mux's own delay is what keeps clk_core's insertion over 350 ps. On eco-38,
with signoff-39's SPEF at SS, that mux (an LVT AO22x2) drove 34 fF on five
loads across the core with 220 ps of output slew and took 99 ps of the 498.9
ps on the latest sink's capture clock (signoff/pending, row clock-targets).

The change, in flow/clock.tcl ahead of the tree builder and not landed: the
mux goes to AO22x2_ASAP7_75t_SL and drives a new net to a BUFx16f_ASAP7_75t_SL
(clock_root_buffer) at its place, which drives the root net core_clk (7,502
pins before the tree). cts-26 put a BUFx12 there after the tree was built,
with a repeater every 60 um.

The clock-target script on each tree (4_1_cts, before hold repair), with
placement wires:

=============================  =============  =============
figure (ps, SS / FF, func)     release tree   cts-41
=============================  =============  =============
core root mux output           198.2 / 98.3   89.8 / 54.1
clk_core insertion             554.9 / 344.6  584.1 / 395.1
clk_core earliest sink         454.8 / 257.5  433.8 / 262.9
clk_core skew                  100.1 / 87.0   150.2 / 132.2
clk_half insertion             506.7 / 305.2  486.7 / 324.2
clk_quarter insertion          505.8 / 289.0  445.2 / 276.0
crossing core to half          43.8 / 36.5    93.6 / 67.0
crossing core to quarter       33.2 / 19.5    114.0 / 82.3
=============================  =============  =============

The mux's output came 108 ps earlier at SS, but the core sinks did not
follow: the earliest came 21 ps earlier and the latest (bank 0's clock pin,
which is hung on a register leaf after the tree, as in both trees) 29 ps
later, so skew rose to 150 ps. The divided clocks gained 20 to 60 ps, more
than the core leaves beside them, and both crossings now fail. The tree below
the root takes what the root gives: the tree builder balances the 355 clock
gates' branches against the ungated registers and sets the depth, so the
root's delay is not where the insertion is decided. The trial is not landed.
Its hold repairs were stopped unrun, to keep memory for the release run.

This is the fourth attempt at the insertion target after cts-20 (builder
settings), cts-24 (divided roots at the centre of their sinks) and cts-26 (a
root buffer after the tree, repeaters every 60 um). What is left to try is
the tree's structure below the root: fewer levels under each clock gate (the
write queue's 97 gates each drive 77 registers through three levels of
buffers) and a shorter path from the root to the gates.

cts-22 and grt-22: the flow on the RTL of cce4547
==================================================

The reset fault that sign-off's gate-level simulation found (HREADYOUT held
low through a reset after some power-up states) changed sdm_regs, so the flow
ran again from synthesis at commit cce4547, at 4 threads to placement repair
and 8 after.

* Synthesis: 91,247 cells (sign-off size check: 85,123 logic cells, 21,940
  registers). Global placement: 90,082 cells, 54.0 % of the core (west 57.5,
  loop 55.7, east 36.4 %). clk_core at SS with ideal clocks: WNS -96.8 ps,
  TNS -14,712.9 ps over 381 endpoints, much worse than place-17's -44.5 ps for
  an RTL change of two flops, so placement is not stable against small
  changes. Placement repair met every clock (clk_core 0.0 ps, hold +23.2 ps).
* Clock tree and hold (796 s): the scan order took the hops estimated under
  5 ps of hold slack from 8,674 to 1,525 and the chains' flop-to-flop distance
  from 43.5 to 66.6 mm, and removed 3,771 buffers that the SS repair had left
  on scan data pins only. Hold buffers: 4,268 at SS func (before that
  removal), 3,451 at FF func, 1,684 at FF shift, 3 at SS shift.
* The first global route stopped in its repair with RSZ-3006: the divide-by-2
  output inverter sits at (171, 114) um beside the divide-by-4, 140 um of
  Manhattan distance from the clk_half root mux at (69, 77), and the repair
  tried to buffer that net in front of the dont_touch mux. The specification
  puts the divide-by-2 in the west band; nothing in the flow holds it there
  yet. The divider output nets are now dont_touch in the global-route hook,
  and the route ran again (grt-22).

grt-22 (commit 2b69f14, 8 threads) then had no overflow on any layer (M2
50.9 %, M3 46.4 % of the capacity left by the reserve, 32.3 % over all
layers). Its repair ended at +0.1 ps of setup at SS and put 612 hold buffers
on scan data pins of the write queue to reach +15.0 ps at SS. The database
holds 102,986 cells. Detailed routing of it started at once (8 threads).

Clock targets on grt-22's database with placement wires (`make clock-targets`,
scripts/clock_targets.tcl, one corner and mode per session):

==========================  ========  ========  ======
target                      SS (ps)   FF (ps)   limit
==========================  ========  ========  ======
clk_core insertion          534.7     338.2     350
clk_core skew               105.7     90.4      80
clk_half insertion          512.5     326.2     420
clk_quarter insertion       484.9     286.3     420
clk_half skew               44.7      35.5      80
clk_quarter skew            20.2      13.4      80
crossing core-half          68.7      68.3      80
crossing core-quarter       30.8      24.0      80
==========================  ========  ========  ======

The latest clk_core sink is again alignment bank 0's clock pin. SLVT cells
are 4.83 % of 102,986 (`make slvt-share`).

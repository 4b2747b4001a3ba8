cts-24 and grt-24: divided roots at the centre of their sinks, with cell padding
================================================================================

A trial from placement to global route at 4 threads, on the synthesis and
floorplan of grt-22 (RTL of cce4547). It made two changes at once:

- After global placement, each divided root mux is placed at the centre of
  its sinks, with its divider flop and the flop's QN inverter beside it, and
  the flop is held so that repair keeps it SLVT (flow/dividers.tcl). This
  landed at c5f3361.
- One site of padding on each side of every cell in global and detailed
  placement, with the placement density raised from 0.60 to 0.70 to match.
  This is not landed, because its purpose is fewer detailed-routing
  violations at pin access, and no detailed route of it has run.

The clk_half mux went to (40.9, 64.6) um among its 43 sinks in the west band,
and the clk_quarter mux to (220.7, 91.3) um among its 467 sinks in the east.
The clock-target script gave these figures on the trees, with placement
wires:

=============================  =============  =============
target (SS / FF, ps)           cts-22         cts-24
=============================  =============  =============
clk_core insertion             534.7 / 338.2  557.2 / 347.1
clk_core skew                  105.7 / 90.4   102.9 / 90.4
clk_half insertion             512.5 / 326.2  495.2 / 299.0
clk_quarter insertion          484.9 / 286.3  486.8 / 276.7
core to half at the crossings  68.7 / 68.3    55.1 / 38.5
core to quarter                30.8 / 24.0    29.9 / 21.5
=============================  =============  =============

route-23 measured the core-to-half crossing at 141.3 ps at SS on extracted
wires, where the divide-by-2's output wire ran 140 um across the die. The
trial takes that wire out.

grt-24 has no overflow, and setup after repair is -0.2 ps at SS (one
endpoint, bank 1's write data). The padding cost hold buffers: 5,384 at SS
in func (cts-22: 4,268), 3,276 at FF in func (3,451) and 1,892 at FF in
shift (1,684). Global-route wire is 1,062 mm against 1,055 mm. Whether the
padding pays for itself is decided by the first pass of a detailed route,
which did not run in this session.

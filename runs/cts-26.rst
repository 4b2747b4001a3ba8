cts-26: a buffer after the core root mux, and a tree repeater every 60 um
==========================================================================

A trial from the placement of run-25 (placement repair at 5d17f47) through
the clock tree, at 4 threads beside run-25's detailed route. It made two
changes, neither landed:

- In flow/clock_repair.tcl, after the dividers are moved to their taps, a
  BUFx12_ASAP7_75t_SL (clock_root_buffer) beside the core root mux drives
  the net core_clk, and the mux drives only that buffer. On cts-25 the mux,
  an AO22x2, drove that net to six loads from x = 39 to 216 um: the tree's
  root buffer, a delay buffer, both divider flops and both divided muxes'
  shift inputs.
- CTS_BUF_DISTANCE = 60 in flow/config.mk. On cts-25 a BUFx8 of the clk_half
  tree drove nine pins over 125 um.

The clock-target script on the trial's tree, with placement wires:

=============================  =============  =============
target (SS / FF, ps)           cts-25         cts-26
=============================  =============  =============
clk_core insertion             553.2 / 343.7  458.3 / 305.0
clk_core skew                  98.3 / 85.3    106.0 / 89.0
clk_half insertion             491.3 / 297.5  412.5 / 266.0
clk_quarter insertion          497.5 / 284.8  415.4 / 255.9
core to half at the crossings  71.7 / 54.9    62.0 / 58.1
core to quarter                32.1 / 22.3    37.1 / 26.8
=============================  =============  =============

A timing session of our own at TT (func, placement wires) put the divider
flops' clock-pin slew at 91.1 and 83.6 ps (cts-25: 201.6 and 197.2) and the
worst ingress register at 129.0 ps (157.8). The macros' clock pins were
unchanged at 165.7 ps (bank 0) and 151.2 ps (bank 1): they hang on register
leaves after the tree is built. Hold buffers: 6,254 at SS in func, 3,643 at
FF in func and 7,111 at FF in shift (cts-25: 5,746, 2,718 and 7,682).

Global routing had no overflow (34.1 % of the resources used), but its
repair of hold stalled at -156.9 ps on one endpoint,
u_align.u_write_queue.g_entry[36].data_q[11] at SI, and was stopped after
1,130 iterations. An own session on the trial's tree with the project's
func SDC and global-route estimates gave that path +25.1 ps (+39.7 ps on
placement wires), so the stall is not reproduced with the project's SDC.
The flow's repair at that stage reads the SDC that the tree stage wrote,
whose port budgets name other reference registers than cts-25's; whether
that explains it was not checked. The cause is not found yet, and the trial
is not landed.

A second global route of the trial, with the project's func SDC put in
place of the written one, was stopped in its setup repair at -28.6 ps (505
endpoints), before its hold repair, to keep memory free for run-25's
detailed route. It decided nothing.

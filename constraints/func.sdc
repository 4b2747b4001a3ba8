# agadez_sdm functional mode

set_units -time ps -capacitance fF

# clk_core
create_clock -name clk_core -period 941.176 [get_ports clk_core]
set_clock_uncertainty -setup 28.24 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# clk_half
# Define the divided clock on its root mux, because one on the divider's own output stops the tree
# builder. The master is named, because OpenSTA never returns from inferring it behind the divider flop.
create_generated_clock -name clk_half -source [get_pins u_clocks.u_divider.half_q*/CLK] \
    -master_clock clk_core -divide_by 2 [get_pins u_clocks.u_half_mux.u_gate/Y]
set_clock_uncertainty -setup 56.48 [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks clk_half]

# clk_quarter
# Define it on its root mux like clk_half. Both rise on the same core edges every fourth cycle.
create_generated_clock -name clk_quarter -source [get_pins u_clocks.u_divider.quarter_q*/CLK] \
    -master_clock clk_core -divide_by 4 [get_pins u_clocks.u_quarter_mux.u_gate/Y]
set_clock_uncertainty -setup 112.95 [get_clocks clk_quarter]
set_clock_uncertainty -hold 8 [get_clocks clk_quarter]

# hclk
create_clock -name hclk -period 5000 [get_ports hclk]
set_clock_uncertainty -setup 150 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Derate the macros by 10 %, because their Liberty is a typical view only.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# mode
# Hold scan_mode low, so that every root mux passes its functional clock and the resets run.
set_case_analysis 0 [get_ports scan_mode]

# Hold scan_en low, so that scan flops take their functional data and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

# Hold scan_in low, because with scan_en low no chain head ever loads it.
set_case_analysis 0 [get_ports {scan_in[*]}]

# drivers and loads
set inputs [get_ports -filter "direction == input" {ing_* sync ahb_* rst_n hresetn scan_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk_core hclk scan_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 4 [get_ports {egr_*}]
set_load 10 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq scan_out[*]}]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# west: ingress on clk_half
set ingress_clock [at_mean_arrival clk_half]
set_input_delay {*}$ingress_clock -max 750 [get_ports {ing_*}]
set_input_delay {*}$ingress_clock -min 60 [get_ports {ing_*}]

# west: frame sync on clk_core
set sync_clock [at_mean_arrival clk_core]
set_input_delay {*}$sync_clock -max 470 [get_ports sync]
set_input_delay {*}$sync_clock -min 0 [get_ports sync]

# east: egress on clk_quarter
set egress_clock [at_mean_arrival clk_quarter]
set_output_delay {*}$egress_clock -max 1700 [get_ports {egr_*}]
set_output_delay {*}$egress_clock -min 0 [get_ports {egr_*}]

# north: AHB-Lite and interrupt on hclk
set bus_clock [at_mean_arrival hclk]
set bus_inputs [get_ports -filter "direction == input" {ahb_*}]
set bus_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay {*}$bus_clock -max 2500 $bus_inputs
set_input_delay {*}$bus_clock -min 0 $bus_inputs
set_output_delay {*}$bus_clock -max 2500 $bus_outputs
set_output_delay {*}$bus_clock -min 0 $bus_outputs

# resets
# Bound rst_n and hresetn to one core cycle, because they are asynchronous and reach the
# asynchronous pins of their reset synchronizers, which release on their own clock. hresetn also
# reaches the data pin of the bus side's held-phase flag, through an AND with a flag that is 0
# except on the two hclk edges after a release, so its assertion cannot change that pin.
set_max_delay 941.176 -ignore_clock_latency -from [get_ports {rst_n hresetn}]

# Drop the hold check of both resets, since neither has a clock outside the block.
set_false_path -hold -from [get_ports {rst_n hresetn}]

# hclk to clk_core
set bus_synchronizers [get_pins {u_regs.u_request_sync.stage1_q*/D u_regs.u_echo_sync.stage1_q*/D}]
set bus_held [get_cells {u_regs.bus_addr_q* u_regs.bus_write_q* u_regs.bus_wdata_q*}]

# Bound the request and echo bits to one core cycle, because each enters a two-flop synchronizer.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks hclk] -to $bus_synchronizers

# Drop their hold check, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks hclk] -to $bus_synchronizers

# Bound the held address and write data to one core cycle. They are written at least one hclk cycle
# before the request rises and are captured only after the request has passed its synchronizer.
set_max_delay 941.176 -ignore_clock_latency -from $bus_held -to [get_clocks clk_core]

# Drop their hold check, since they stay unchanged until the request is answered.
set_false_path -hold -from $bus_held -to [get_clocks clk_core]

# clk_core to hclk
set core_synchronizers [get_pins {u_regs.u_ack_sync.stage1_q*/D u_regs.u_down_sync.stage1_q*/D u_regs.u_irq_sync.stage1_q*/D}]
set core_held [get_cells {u_regs.error_hold_q* u_regs.rdata_hold_q*}]

# Bound the acknowledge, core-down and interrupt bits to one core cycle, because each enters a
# two-flop synchronizer.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks clk_core] -to $core_synchronizers

# Drop their hold check, since the two clocks are asynchronous.
set_false_path -hold -from [get_clocks clk_core] -to $core_synchronizers

# Bound the held answer to one core cycle. It is written one core cycle before the acknowledge rises
# and is read only after the acknowledge has passed its synchronizer.
set_max_delay 941.176 -ignore_clock_latency -from $core_held -to [get_clocks hclk]

# Drop its hold check, since it stays unchanged until the request is withdrawn.
set_false_path -hold -from $core_held -to [get_clocks hclk]

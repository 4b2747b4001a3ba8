# agadez_sdm scan shift mode

set_units -time ps -capacitance fF

# scan_clk
create_clock -name scan_clk -period 10000 [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -cell_delay -net_delay -early 0.95
set_timing_derate -cell_delay -net_delay -late 1.05

# Derate the macros by 10 %, because their Liberty is a typical view only.
set memories [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -cell_delay -early 0.90 $memories
set_timing_derate -cell_delay -late 1.10 $memories

# mode
# Hold scan_mode high, so that every root mux passes scan_clk and the internal resets stay inactive.
# The divided roots then pass the core tree at the divider taps, and every register runs on scan_clk.
set_case_analysis 1 [get_ports scan_mode]

# Hold scan_en high, so that every scan flop shifts and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set clock_ports [get_ports {clk_core hclk scan_clk}]
set inputs [get_ports -filter "direction == input" {ing_* sync ahb_* rst_n hresetn scan_mode scan_en scan_in[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $clock_ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $inputs
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# tester ports on scan_clk
# The functional inputs and both resets are timed as well, because the tester drives every pin on
# scan_clk while it shifts.
set tester_clock [at_mean_arrival scan_clk]
set tester_inputs [get_ports -filter "direction == input" {ing_* sync ahb_* rst_n hresetn scan_in[*]}]
set_input_delay {*}$tester_clock -max 2000 $tester_inputs
set_input_delay {*}$tester_clock -min 0 $tester_inputs
set_output_delay {*}$tester_clock -max 2000 [all_outputs]
set_output_delay {*}$tester_clock -min 0 [all_outputs]

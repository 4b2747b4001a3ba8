# Hold repair at one corner in one mode

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] unclocked.tcl]
read_db $::env(RESULTS_DIR)/$::env(HOLD_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)

# Free the delay cells for hold repair
# The kit's dont-use list bars every xp67 cell, the delay cells among them.
if { $::env(HOLD_DELAY_CELLS) ne "" } {
  unset_dont_use [get_lib_cells $::env(HOLD_DELAY_CELLS)]
}
set tag "hold $::env(HOLD_MODE) $::env(CORNER)"

# Time the mode with the built tree
# The session loads one corner, because with two loaded a divided clock takes the slow latency
# up to its divider at the fast corner as well, and the repair then chases misses that do not
# exist. Scan data pins are timed only in shift, so each mode gets its own session.
set ::clock_tree_built 1
if { $::env(HOLD_MODE) eq "shift" } {
  read_sdc_with_open_gates $::env(FLOW_SHIFT_SDC)
} else {
  read_sdc $::env(FLOW_[string toupper $::env(HOLD_MODE)]_SDC)
}
set_propagated_clock [all_clocks]
stop_on_unclocked $tag

# Estimate the wires from placement, or from a global route of the session's own
# The sessions ahead of the core tree's leaf balance read placement wires, which show the tree as
# balanced. The balance then moves the early leaves' registers later by its chains, and the west
# half's leaves stay 40 to 100 ps late on routed wires (runs/trial-49.rst), so the sessions after
# it route first and read the global route's wires, which follow the extraction's clock arrivals
# to about 10 ps (the same record). The route is not kept: the global-route stage routes again.
proc estimate_wires { } {
  if { $::env(HOLD_WIRES) eq "global" } {
    estimate_parasitics -global_routing
  } else {
    estimate_parasitics -placement
  }
}
if { $::env(HOLD_WIRES) eq "global" } {
  source [file join [file dirname [info script]] route_layers.tcl]
  pin_access
  global_route -congestion_iterations 30
} elseif { $::env(HOLD_WIRES) ne "placement" } {
  error "$tag: HOLD_WIRES is '$::env(HOLD_WIRES)'; it must be placement or global"
}
estimate_wires

# Hold the outputs to a larger margin in shift
# The port budgets count from the register nearest the mean clock arrival. The core tree's leaf
# balance, which follows these sessions, moves most core registers' clocks later, and with them
# sign-off's reference register: run-51's shift repair held the outputs to 10 ps here, and
# sign-off read output hold at FF -22.5 ps at ahb_hrdata. The shift SDC's minimum output delay
# of 0 becomes -HOLD_OUTPUT_EXTRA ps against the same reference register.
if { $::env(HOLD_MODE) eq "shift" && $::env(HOLD_OUTPUT_EXTRA) > 0 } {
  set references [array names ::clock_arrival::chosen scan_clk,*]
  if { [llength $references] != 1 } {
    error "$tag: [llength $references] reference registers for scan_clk, not one"
  }
  set reference $::clock_arrival::chosen([lindex $references 0])
  set_output_delay -clock scan_clk -reference_pin $reference -min [expr { -$::env(HOLD_OUTPUT_EXTRA) }] [all_outputs]
  puts "$tag: outputs held to $::env(HOLD_OUTPUT_EXTRA) ps more against [get_full_name $reference]"
}

# Repair slew and capacitance where the mode leaves the scan enables free
# The func SDC holds scan_en by case analysis, so the flow's other repairs leave the gate clones'
# scan-enable nets alone, and on run-51's extraction one reached 0.845 ns of slew at SS against
# Liberty's 0.32 ns. The shift session at SS after the balance, whose SDC leaves scan_en free at
# the clock gates, repairs them first, with the global-route stage's margins, on the global
# route's wires: run on placement wires, which read the clones' scan-enable nets short, the repair
# left 28 pins over the limit at sign-off (signoff-52).
if { $::env(HOLD_REPAIR_DESIGN) } {
  log_cmd repair_design -slew_margin 30 -cap_margin 20 -verbose
  if { $::env(HOLD_WIRES) eq "global" } {
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental
  } else {
    detailed_placement
  }
  estimate_wires
}
puts "$tag: before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
report_tns -min -digits 1

# Repair hold alone, leaving setup as it is
# HOLD_BUFFER_PERCENT bounds the buffers that one session may add, as a share of the cells. On the
# global route's wires without the repairs ahead of the balance, the func session at FF found 5,371
# endpoints under its margin and went on adding buffers with no gain after about 2,000 iterations
# (runs/run-52.rst); the bound stops such a session, whose log then says so.
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -max_buffer_percent $::env(HOLD_BUFFER_PERCENT) -verbose
if { $::env(HOLD_WIRES) eq "global" } {
  puts "$tag: after repair, before legalization"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
  report_tns -min -digits 1
}
detailed_placement
check_placement -verbose
connect_supplies

if { $::env(HOLD_WIRES) ne "global" } {
  estimate_wires
  puts "$tag: after repair"
  report_worst_slack -min -digits 1
  report_worst_slack -max -digits 1
}

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb

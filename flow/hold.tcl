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

# Time the mode with the built tree on a global route's wires
# The repair runs after the core tree's leaf balance, on a global route of its own and the
# calibrated signal wires, as the global-route stage times. Placement wires read the tree
# balanced before the balance and the balanced leaves late after it, while on run-47's
# extraction the west half's leaves came 40 to 100 ps late before any balance (runs/trial-49.rst),
# so a repair on placement wires works on skews that the extraction does not have. Run-51, which
# repaired on placement wires before the balance, read hold at FF -25.1 ps in func and -35.3 ps
# in shift on its extraction before the ECO.
# The SDC is read once the wires are estimated, so that its port budgets count from the mean
# clock arrival on those wires, as sign-off's count from the extraction's. In run-51 the budgets
# of the shift repair came from the tree before the balance, which then moved most registers'
# clocks later, and sign-off read output hold at FF -22.5 ps at ahb_hrdata.
# The session loads one corner, because with two loaded a divided clock takes the slow latency
# up to its divider at the fast corner as well, and the repair then chases misses that do not
# exist. Scan data pins are timed only in shift, so each mode gets its own session.
source [file join [file dirname [info script]] route_layers.tcl]
pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
set ::clock_tree_built 1
if { $::env(HOLD_MODE) eq "shift" } {
  read_sdc_with_open_gates $::env(FLOW_SHIFT_SDC)
} else {
  read_sdc $::env(FLOW_[string toupper $::env(HOLD_MODE)]_SDC)
}
set_propagated_clock [all_clocks]
stop_on_unclocked $tag
puts "$tag: before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Repair slew and capacitance where the mode leaves the scan enables free
# The func SDC holds scan_en by case analysis, so the global-route stage's repair leaves the
# gate clones' scan-enable nets alone, and on run-51's extraction one reached 0.845 ns of slew at
# SS against Liberty's 0.32 ns. The shift session at SS, whose SDC leaves scan_en free at the
# clock gates, repairs them with the global-route stage's margins before its hold repair.
if { $::env(HOLD_REPAIR_DESIGN) } {
  log_cmd repair_design -slew_margin 30 -cap_margin 20 -verbose
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Repair hold alone, leaving setup as it is
log_cmd repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
check_placement -verbose
connect_supplies

puts "$tag: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/$::env(HOLD_OUTPUT).odb

# Hold repair on the routed database

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tag "eco $::env(ECO_MODE) $::env(CORNER)"

# Time the mode on extracted wires at one corner
set ::clock_tree_built 1
read_sdc $::env(FLOW_[string toupper $::env(ECO_MODE)]_SDC)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "$tag: before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Note the cells before repair, and lock them so that only new cells move
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [$inst getPlacementStatus]
}
remove_fillers
global_route -start_incremental
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] && [$inst isPlaced] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $existing $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [dict get $existing $name]
  }
}

# Take the wires off every net that a new cell touches, and route them again
set touched [dict create]
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "$tag: [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 0
filler_placement $::env(FILL_CELLS)
connect_supplies

# Report the mode again on new extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
puts "$tag: after repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

# Hold repair on the routed database, one mode at one corner
# Each session repairs hold in one mode at one corner, places the new cells with every other cell
# locked, and takes the wires off every net that a new or resized cell touches. flow/eco_route.tcl
# then routes those nets once, after all the sessions.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set tag "eco $::env(ECO_MODE) $::env(CORNER)"

# Time the mode on the routed wires
# The wires are read from the final stage's SPEF. Extracting them in this session rewrites the
# routed wires, and the detailed router then finds breaks in nets that the ECO does not touch
# (DRT-0206, tried on the kit's gcd). The kit has one set of extraction rules for every corner.
# Nets whose wires an earlier session took off keep the SPEF's figures where they existed before
# it, and new nets have no wire at all until eco_route.tcl routes them.
set ::clock_tree_built 1
read_sdc $::env(FLOW_[string toupper $::env(ECO_MODE)]_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
puts "$tag: before repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1

# Note the cells before repair
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
remove_fillers

# Repair hold alone; the repair keeps setup as it is
log_cmd repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# Place the new cells, with every other cell locked
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] && [$inst isPlaced] && ![$inst isFixed] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $existing $name] && [$inst getPlacementStatus] eq "LOCKED" } {
    $inst setPlacementStatus [lindex [dict get $existing $name] 0]
  }
}
check_placement -verbose

# Take the wires off every net that a new or resized cell touches
set touched [dict create]
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $existing $name] } {
    if { [lindex [dict get $existing $name] 1] eq [[$inst getMaster] getName] } {
      continue
    }
  } else {
    incr added
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} } {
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
puts "$tag: $added cells added, [dict size $touched] nets left for routing"
connect_supplies
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

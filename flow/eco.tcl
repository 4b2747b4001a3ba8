# ECO on the routed database: slew, setup and hold, in one session at SS in func
# The session times func at SS on the routed wires (the final stage's SPEF) and makes three
# kinds of edits, in this order:
#   1. every net that breaks the slew limit at a load and has ECO_SPLIT_FANOUT loads or more is
#      split: its loads are cut into groups of nearby pins, each behind a buffer of its own;
#   2. setup is repaired by sizing cells alone (no buffers, no cloning, no buffer removal);
#   3. hold is repaired from a plan (flow/eco_plan.py) that sign-off's own timing of the routed
#      database gave: each planned register or macro data pin gets its chain of delay buffers.
# The new and resized cells are then placed with every other cell locked, and the whole block is
# routed again (flow/eco_strip.tcl and the flow's ECO route).
#
# Hold is planned from sign-off's timing and not repaired in this session, because sign-off
# times each mode and corner on its own extraction, input ports with their budgets from the mean
# clock arrival, while a repair here sees only what this one session times: on route-27 the
# flow's session at SS in shift read +31.7 ps where sign-off read -69.4 ps (scan_in[1]).

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set block [ord::get_db_block]
set ::dbu [$block getDbUnitsPerMicron]

# STA's name of a pin or net, written as a pattern that matches only that name
proc eco_pattern { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# Where a pin is, in microns
proc eco_pin_location { pin } {
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { double($x) / $::dbu }] [expr { double($y) / $::dbu }]]
}

proc eco_report { tag } {
  puts "eco: $tag"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 \
    > $::env(REPORTS_DIR)/eco_electrical_$tag.rpt
  set count 0
  set file [open $::env(REPORTS_DIR)/eco_electrical_$tag.rpt]
  foreach line [split [read $file] \n] {
    if { [string match *VIOLATED* $line] } {
      incr count
    }
  }
  close $file
  puts "eco: $tag: $count pins over a slew, capacitance or fanout limit"
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ECO_SPEF)
eco_report before

# Note the cells before the ECO
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
remove_fillers

# 1. Split the nets that break the slew limit
# Loads are halved along the wider side of their box until each group has at most
# ECO_SPLIT_GROUP pins; each group is then driven by its own buffer at the group's centre.
proc eco_groups { pins } {
  if { [llength $pins] <= $::env(ECO_SPLIT_GROUP) } {
    return [list $pins]
  }
  set points {}
  foreach pin $pins {
    lappend points [list $pin {*}[eco_pin_location $pin]]
  }
  set xs [lmap point $points { lindex $point 1 }]
  set ys [lmap point $points { lindex $point 2 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set tall [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $wide >= $tall ? 1 : 2 }]
  set sorted [lmap point [lsort -real -index $axis $points] { lindex $point 0 }]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [eco_groups [lrange $sorted 0 [expr { $half - 1 }]]] \
    [eco_groups [lrange $sorted $half end]]]
}

set split_nets [dict create]
set file [open $::env(REPORTS_DIR)/eco_electrical_before.rpt]
set section ""
foreach line [split [read $file] \n] {
  if { [regexp {^max (slew|capacitance|fanout)} $line -> section] } {
    continue
  }
  if { $section ne "slew" || ![regexp {^(\S+)\s.*VIOLATED} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet [eco_pattern $name]]
  if { [llength $pin] != 1 } {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if { [llength $net] == 1 } {
    dict set split_nets [get_full_name $net] $net
  }
}
close $file
set split 0
set split_buffers 0
dict for {name net} $split_nets {
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] < $::env(ECO_SPLIT_FANOUT) } {
    puts "eco: slew: $name has [llength $loads] loads, left to sizing"
    continue
  }
  set groups [eco_groups $loads]
  foreach group $groups {
    set xs {}
    set ys {}
    foreach pin $group {
      lassign [eco_pin_location $pin] x y
      lappend xs $x
      lappend ys $y
    }
    set x [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }]
    set y [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $net -load_pins $group \
      -location [list $x $y] -buffer_name eco_split -net_name eco_split_net
    incr split_buffers
  }
  incr split
  puts "eco: slew: $name, [llength $loads] loads in [llength $groups] groups"
}
puts "eco: slew: $split nets split, $split_buffers buffers"
eco_report split

# 2. Repair setup by sizing alone
log_cmd repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_buffering \
  -skip_gate_cloning -skip_buffer_removal -verbose
eco_report setup

# 3. Hold from the plan
set planned 0
set hold_buffers 0
set missing 0
set file [open $::env(ECO_HOLD_PLAN)]
foreach line [split [read $file] \n] {
  if { $line eq "" || [string index $line 0] eq "#" } {
    continue
  }
  lassign $line name count
  set pin [get_pins -quiet [eco_pattern $name]]
  if { [llength $pin] != 1 } {
    puts "eco: hold: no pin $name"
    incr missing
    continue
  }
  set location [eco_pin_location $pin]
  for {set i 0} {$i < $count} {incr i} {
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location $location \
      -buffer_name eco_hold -net_name eco_hold_net
    incr hold_buffers
  }
  incr planned
}
close $file
puts "eco: hold: $planned pins, $hold_buffers buffers, $missing pins not found"
if { $missing > 0 } {
  error "eco: hold: $missing planned pins are not in the design"
}
eco_report hold

# Place the new and resized cells, with every other cell locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $existing $name] && [$inst isPlaced] && ![$inst isFixed]
       && [lindex [dict get $existing $name] 1] eq [[$inst getMaster] getName] } {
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

# Count the new and resized cells
set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $existing $name] } {
    incr added
  } elseif { [lindex [dict get $existing $name] 1] ne [[$inst getMaster] getName] } {
    incr resized
  }
}
puts "eco: $added cells added, $resized resized"
connect_supplies
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

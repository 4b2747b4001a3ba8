# ECO on the routed database, in place: swaps, hold buffers, slew splits and clock drivers
# The session times func at SS on sign-off's SPEF, applies the Vt swap lists (flow/eco_vt.tcl),
# puts a delay buffer in front of each planned hold endpoint whose setup slack allows it, splits
# the listed nets that stay over the slew limit, and gives each listed clock net a second driver
# for its far loads. New cells are placed with every other cell locked. Only the nets whose pins
# changed, and the nets that the detailed router's last report names, lose their wires, and the
# incremental global route gives the changed nets their guides. flow/eco_route.tcl routes them.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
eco_read_libs
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
eco_read_rvt_lef
eco_time func $::env(ECO_TIMING)/parasitics/SS.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tag "eco apply"

# Note the cells and each net's pins before the edits
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [list [$inst getPlacementStatus] [[$inst getMaster] getName]]
}
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set net_pins [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} } {
    dict set net_pins [$net getName] [eco_net_pins $net]
  }
}

# 1. Vt swaps, made before the incremental global route starts to follow the edits: it takes a
# swapped cell's nets for changed and takes their wires off (seen on eco-31: 829 swaps, 2,304 nets)
set applied [eco_apply_swaps $::env(ECO_SWAPS)]
puts "$tag: [dict size $applied] Vt swaps"
eco_summary "$tag: swaps"

remove_fillers
global_route -start_incremental

# Read "name kind" lists
proc eco_list { files kind } {
  set names {}
  foreach name $files {
    set file [open $name]
    foreach line [split [read $file] \n] {
      if { [llength $line] == 2 && [lindex $line 1] eq $kind && [lsearch -exact $names [lindex $line 0]] < 0 } {
        lappend names [lindex $line 0]
      }
    }
    close $file
  }
  return $names
}

# Split pins into groups of nearby pins, halving along the wider side of their box
proc eco_groups { pins size } {
  if { [llength $pins] <= $size } {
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
  return [concat [eco_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [eco_groups [lrange $sorted $half end] $size]]
}

proc eco_centre { pins } {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [eco_pin_location $pin] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr { [tcl::mathop::+ {*}$xs] / [llength $xs] }] [expr { [tcl::mathop::+ {*}$ys] / [llength $ys] }]]
}

# 2. Hold buffers in front of the planned endpoints
set hold_buffers 0
set hold_skipped 0
foreach name [eco_list $::env(ECO_HOLD_PLANS) hold] {
  set pin [get_pins -quiet [eco_pattern $name]]
  if { [llength $pin] != 1 } {
    error "$tag: hold: no pin $name"
  }
  set setup [get_property $pin slack_max]
  if { $setup ne "" && $setup < $::env(ECO_HOLD_SETUP_MIN) } {
    puts "$tag: hold: $name left, setup slack [format %.1f $setup] ps at SS"
    incr hold_skipped
    continue
  }
  insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin -location [eco_pin_location $pin] \
    -buffer_name eco_hold -net_name eco_hold_net
  incr hold_buffers
}
puts "$tag: hold: $hold_buffers buffers, $hold_skipped endpoints left for setup"

# 3. Split nets that stay over the slew limit
set split_buffers 0
foreach name [eco_list $::env(ECO_SLEW_PLANS) split] {
  set net [get_nets -quiet [eco_pattern $name]]
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  if { [llength $loads] < $::env(ECO_SPLIT_FANOUT) } {
    puts "$tag: slew: $name has [llength $loads] loads, left as it is"
    continue
  }
  set groups [eco_groups $loads $::env(ECO_SPLIT_GROUP)]
  foreach group $groups {
    insert_buffer -buffer_cell $::env(ECO_SPLIT_BUFFER) -net $net -load_pins $group \
      -location [eco_centre $group] -buffer_name eco_split -net_name eco_split_net
    incr split_buffers
  }
  puts "$tag: slew: $name, [llength $loads] loads in [llength $groups] groups"
}
puts "$tag: slew: $split_buffers buffers"

# 4. Clock nets with slow pins: the loads far from the driver get a driver of their own
# A buffer or inverter is cloned (same cell, same input net), so the far loads keep the tree's
# depth; behind any other driver (the root mux), a tree buffer drives them. The new cell stands
# ECO_CLOCK_SHARE of the way from the driver to the far loads' centre.
set clock_cells 0
set clock_index 0
foreach name [eco_list $::env(ECO_CLOCK_PLANS) clock] {
  set net [get_nets -quiet [eco_pattern $name]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if { [llength $driver] != 1 } {
    puts "$tag: clock: $name has no single driver, left as it is"
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  lassign [eco_pin_location $driver] dx dy
  set cell [get_cells -of_objects $driver]
  set master [get_name [get_lib_cells -of_objects $cell]]
  if { [regexp {^(BUF|INV|CKINV)} $master] } {
    # A tree buffer: the half of its loads farther from it gets the clone
    set halves [eco_groups $loads [expr { ([llength $loads] + 1) / 2 }]]
    set far {}
    set far_distance -1
    foreach half $halves {
      lassign [eco_centre $half] hx hy
      set distance [expr { abs($hx - $dx) + abs($hy - $dy) }]
      if { $distance > $far_distance } {
        set far $half
        set far_distance $distance
      }
    }
    set far_groups [list $far]
  } else {
    # Any other driver: its loads over ECO_CLOCK_REACH um away, in groups of nearby loads
    set far {}
    foreach pin $loads {
      lassign [eco_pin_location $pin] x y
      if { abs($x - $dx) + abs($y - $dy) > $::env(ECO_CLOCK_REACH) } {
        lappend far $pin
      }
    }
    if { [llength $far] == 0 } {
      puts "$tag: clock: $name has no load over $::env(ECO_CLOCK_REACH) um away, left as it is"
      continue
    }
    set far_groups [eco_groups $far $::env(ECO_CLOCK_GROUP)]
  }
  foreach group $far_groups {
    lassign [eco_centre $group] gx gy
    # The cell is made in the database, since insert_buffer stops at the held root mux (RSZ-3006)
    if { [regexp {^(BUF|INV|CKINV)} $master] } {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set in_net [sta::sta_to_db_net [get_nets -of_objects $input]]
      set new_master $master
      set in_pin [[[sta::sta_to_db_pin $input] getMTerm] getName]
      set out_pin [[[sta::sta_to_db_pin $driver] getMTerm] getName]
      set what "$master cloned"
    } else {
      set in_net [sta::sta_to_db_net $net]
      set new_master $::env(ECO_CLOCK_BUFFER)
      set in_pin A
      set out_pin Y
      set what "$new_master added"
    }
    # ECO_CLOCK_SHARE of the way from the driver to the far loads (0.5 is halfway)
    set x [expr { $dx + $::env(ECO_CLOCK_SHARE) * ($gx - $dx) }]
    set y [expr { $dy + $::env(ECO_CLOCK_SHARE) * ($gy - $dy) }]
    # An earlier ECO's clock cells keep their names; the new one takes the next free number
    while { [$block findInst eco_clock_$clock_index] ne "NULL" || [$block findNet eco_clock_net_$clock_index] ne "NULL" } {
      incr clock_index
    }
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $new_master] eco_clock_$clock_index]
    set out_net [odb::dbNet_create $block eco_clock_net_$clock_index]
    $out_net setSigType CLOCK
    [$inst findITerm $in_pin] connect $in_net
    [$inst findITerm $out_pin] connect $out_net
    foreach pin $group {
      # A held cell (the divided root muxes) is released for the move of its input and held again
      set iterm [sta::sta_to_db_pin $pin]
      set load [$iterm getInst]
      set held [$load isDoNotTouch]
      $load setDoNotTouch 0
      $iterm disconnect
      $iterm connect $out_net
      $load setDoNotTouch $held
    }
    $inst setLocation [expr { round($x * $dbu) }] [expr { round($y * $dbu) }]
    $inst setPlacementStatus PLACED
    puts "$tag: clock: $name: $what for [llength $group] loads at [format {%.1f %.1f} $x $y] um"
    incr clock_cells
  }
}
puts "$tag: clock: $clock_cells cells"

# Place the new cells, with every other cell locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $existing $name] && [$inst isPlaced] && ![$inst isFixed] } {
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

# Nets that lose their wires: new nets, nets whose pins changed, and the router's marker nets
set reroute [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set name [$net getName]
  if { ![dict exists $net_pins $name] || [dict get $net_pins $name] ne [eco_net_pins $net] } {
    dict set reroute $name changed
  }
}
set changed [dict size $reroute]
set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && ![dict exists $reroute [$net getName]] } {
    incr unrouted
  }
}
puts "$tag: $unrouted nets without wires besides the changed ones"
set file [open $::env(ECO_DRC_REPORT)]
foreach line [split [read $file] \n] {
  if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
    foreach source [regexp -all -inline {net:(\S+)} $sources] {
      if { [string match net:* $source] } {
        continue
      }
      set name [string map {\\ {}} $source]
      set net [$block findNet $name]
      if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && ![dict exists $reroute $name] } {
        dict set reroute $name marker
      }
    }
  }
}
close $file
puts "$tag: $changed nets changed, [expr { [dict size $reroute] - $changed }] more at the router's markers"
dict for {name why} $reroute {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# Count the new cells
set added 0
foreach inst [$block getInsts] {
  if { ![dict exists $existing [$inst getName]] } {
    incr added
  }
}
puts "$tag: $added cells added, [dict size $applied] swapped"
eco_summary "$tag: edits (new nets unextracted)"
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -digits 1

global_route -end_incremental -allow_congestion
connect_supplies
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

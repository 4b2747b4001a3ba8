# Core tree leaf balance on global-route wires

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(BALANCE_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
if { $::env(CLOCK_BALANCE_BUFFER) eq "" } {
  write_db $::env(RESULTS_DIR)/$::env(BALANCE_OUTPUT).odb
  return
}

# Route and time as the global-route stage will
# Placement wires read the core tree as balanced, while the global route's wires show the
# west half's leaves 40 to 100 ps late, as the extraction does (runs/trial-49.rst). Each leaf
# whose registers come early gets a chain of buffers in front of it, sized on a first global
# route and checked on a second. The stage runs in a session of its own, because the global
# route stage's repair stops on the estimator's state after these incremental routes (EST-0104).
source [file join [file dirname [info script]] route_layers.tcl]
set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster $::env(CLOCK_BALANCE_BUFFER)]
if { $balance_master eq "NULL" } {
  utl::error FLW 951 "Clock balance buffer $::env(CLOCK_BALANCE_BUFFER) not found."
}
set balance_rounds $::env(CLOCK_BALANCE_ROUNDS)
set balance_tolerance $::env(CLOCK_BALANCE_TOLERANCE)

# Widen a span by one arrival
proc span_add { spans_name key arrival } {
  upvar 1 $spans_name spans
  if { [dict exists $spans $key] } {
    lassign [dict get $spans $key] low high
    dict set spans $key [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
  } else {
    dict set spans $key [list $arrival $arrival]
  }
}

# Group clk_core's register clock pins by the tree leaf above their tap
# A leaf's figure is the middle of its registers' range. The divider flops hang higher up on
# purpose and are left out.
proc leaf_spans { } {
  set spans [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set instance [get_full_name [$pin instance]]
    if { [string match u_clocks.u_divider.* $instance] } {
      continue
    }
    if { [lmap clock [get_property $pin clocks] { get_name $clock }] ne "clk_core" } {
      continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
      continue
    }
    set tap [[lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0] instance]
    set tap_input [lindex [get_pins -of_objects $tap -filter "direction == input && (lib_pin_name == A || lib_pin_name == CLK)"] 0]
    set leaf [get_full_name [[lindex [get_pins -of_objects [get_nets -of_objects $tap_input] -filter "direction == output"] 0] instance]]
    if { ![string match clock_core_tree_* $leaf] } {
      continue
    }
    span_add spans $leaf $arrival
  }
  return $spans
}

# The macros' clock pins, by their tap
# Each macro pin has a buffer of its own at the pin (clock_core_macro_*), which hangs on a leaf
# beside register taps. Left out of the balance, run-51's bank 0 pin came 49 ps before the
# leaves that launch the port's select into its write data, and setup at SS before the ECO read
# -175.3 ps there. Each macro tap is balanced on its own, in front of its buffer, to the same
# target as the register leaves.
proc macro_spans { } {
  set spans [dict create]
  foreach tap [get_cells -quiet clock_core_macro_*] {
    if { ![regexp {^clock_core_macro_[0-9]+$} [get_full_name $tap]] } {
      continue
    }
    set output [get_pins -of_objects $tap -filter "direction == output"]
    foreach pin [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"] {
      set arrival [get_property $pin arrival_max_rise]
      if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
        utl::error FLW 952 "Macro clock pin [get_full_name $pin] has no clock arrival."
      }
      span_add spans [get_full_name $tap] $arrival
    }
  }
  return $spans
}

proc span_summary { spans { what "leaves, registers" } } {
  set low 1e6
  set high -1e6
  dict for {leaf span} $spans {
    set low [expr {min($low, [lindex $span 0])}]
    set high [expr {max($high, [lindex $span 1])}]
  }
  return [format "%d %s from %.1f to %.1f ps" [dict size $spans] $what $low $high]
}

# Put one more buffer in front of a leaf, beside it
proc delay_leaf { leaf master } {
  set block [ord::get_db_block]
  set inst [$block findInst $leaf]
  set input [$inst findITerm A]
  set net [$input getNet]
  set count 0
  while { [$block findInst ${leaf}_delay_$count] ne "NULL" } {
    incr count
  }
  set buffer [odb::dbInst_create $block $master ${leaf}_delay_$count]
  set buffer_net [odb::dbNet_create $block ${leaf}_delay_${count}_net]
  $buffer_net setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $buffer_net
  $input connect $buffer_net
  lassign [$inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Give the slowest clock gates a stronger cell
# A clone of a write-queue entry's gate drives its registers directly, over wires that route long
# in the crowded west half: signoff-52 read 110.9 ps of clock slew at TT on 1,521 register clock
# pins behind such clones, against 60 ps, and those registers set clk_core's latest leaves. Every
# gate whose registers see more than CLOCK_GATE_SLEW_LIMIT ps of slew at SS on the global route's
# wires becomes CLOCK_GATE_STRONG_CELL, which keeps the pins and the function; an empty cell name
# turns the step off.
proc strengthen_gates { master limit } {
  set swapped 0
  set pins 0
  foreach cell [get_cells -quiet -filter "ref_name =~ ICG*"] {
    set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    set worst 0.0
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
    foreach pin $loads {
      set slew [get_property $pin slew_max_rise]
      if { [string is double -strict $slew] && $slew > $worst } {
        set worst $slew
      }
    }
    if { $worst > $limit && [get_property $cell ref_name] ne [$master getName] } {
      [sta::sta_to_db_inst $cell] swapMaster $master
      incr swapped
      incr pins [llength $loads]
    }
  }
  return [list $swapped $pins]
}

pin_access
global_route -congestion_iterations 30
estimate_parasitics -global_routing
if { [info exists ::env(CLOCK_GATE_STRONG_CELL)] && $::env(CLOCK_GATE_STRONG_CELL) ne "" } {
  set strong_master [[ord::get_db] findMaster $::env(CLOCK_GATE_STRONG_CELL)]
  if { $strong_master eq "NULL" } {
    utl::error FLW 954 "Clock gate cell $::env(CLOCK_GATE_STRONG_CELL) not found."
  }
  lassign [strengthen_gates $strong_master $::env(CLOCK_GATE_SLEW_LIMIT)] swapped pins
  puts "clock balance: $swapped clock gates with more than $::env(CLOCK_GATE_SLEW_LIMIT) ps of slew at a register\
    became $::env(CLOCK_GATE_STRONG_CELL) ($pins register clock pins)"
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
set leaves [leaf_spans]
set macros [macro_spans]
if { [dict size $macros] == 0 } {
  utl::error FLW 953 "No macro clock tap (clock_core_macro_*) found."
}
puts "clock balance: before, [span_summary $leaves]; [span_summary $macros "macro taps, pins"]"

# Size every leaf's chain from the first route's figures, then top it up from the next
# The target stays the latest register leaf's middle on the first route. Taken again each round,
# it rose with every round's reroute (by 15 ps in two rounds on run-48's tree) and skew did not
# improve.
set target -1e6
dict for {leaf span} $leaves {
  set target [expr {max($target, ([lindex $span 0] + [lindex $span 1]) / 2)}]
}
puts [format "clock balance: target %.1f ps" $target]
# Macro taps join from the second round, once their leaves' chains are in: sized in the first
# round with their leaves, the 19 macro pins of run-52's tree in its first balance went from 371.8-448.6 ps to
# 460.5-536.8 ps against a target of 446.5 ps, because each took its leaf's delay twice.
set spans [dict merge $leaves $macros]
set step 15.0
set added [dict create]
for { set round 0 } { $round < $balance_rounds } { incr round } {
  global_route -start_incremental
  set buffers 0
  dict for {leaf span} [expr { $round == 0 ? $leaves : $spans }] {
    set short [expr {$target - ([lindex $span 0] + [lindex $span 1]) / 2}]
    if { $short < $balance_tolerance } {
      continue
    }
    set count [expr {max(1, int(round($short / $step)))}]
    for { set index 0 } { $index < $count } { incr index } {
      delay_leaf $leaf $balance_master
    }
    dict incr added $leaf $count
    incr buffers $count
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set before $spans
  set leaves [leaf_spans]
  set macros [macro_spans]
  set spans [dict merge $leaves $macros]
  puts "clock balance: round $round added $buffers buffers, [span_summary $leaves]; [span_summary $macros "macro taps, pins"]"
  if { $buffers == 0 && $round > 0 } {
    break
  }

  # Take the step from what the added buffers moved
  set moved 0
  dict for {leaf count} $added {
    set old [lindex [dict get $before $leaf] 0]
    set new [lindex [dict get $spans $leaf] 0]
    set moved [expr {$moved + $new - $old}]
  }
  if { $buffers > 0 && $moved > 0 } {
    set step [expr {$moved / $buffers}]
  }
  set added [dict create]
  puts [format "clock balance: %.1f ps a buffer" $step]
}

check_placement -verbose
connect_supplies
write_db $::env(RESULTS_DIR)/$::env(BALANCE_OUTPUT).odb

# Scan chain order by clock tree, once the tree is built
#
# scan.tcl stitches the chains by location before the tree exists, so neighbours in a chain often
# hang on distant branches, and each such hop is a hold path that carries the skew between the
# branches under the 5 % derate. On cts-19, 9,601 of the 13,312 hold buffers sat between one
# flop's QN and the next flop's SI. This session loads FF, times func with the built tree, and
# has flow/scan_order.py choose a new order for each run of flops between a chain's head, its
# lockup latches and its tail: the next flop is a near one whose hop keeps hold slack. A run's
# first and last flops keep their places, so the lockup latches, the chain ends and the chain
# lengths stay as they were.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(SCAN_ORDER_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]

proc scan_is_flop { inst } {
  return [string match SDF* [[$inst getMaster] getName]]
}

# The scan successor of a net: the one SI pin, lockup latch input or scan gate input that it
# reaches, looking through buffers. Returns the pin and the buffers passed.
proc scan_successor { net } {
  set found {}
  set buffers {}
  set pending [list $net]
  while { [llength $pending] > 0 } {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$current getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set name [$inst getName]
      if { [scan_is_flop $inst] && $pin eq "SI" } {
        lappend found $iterm
      } elseif { [string match scan_lockup_* $name] && ($pin eq "D" || $pin eq "A") } {
        lappend found $iterm
      } elseif { [string match scan_out_gate_* $name] && $pin eq "A" } {
        lappend found $iterm
      } elseif { [regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  return [list $found $buffers]
}

# Remove buffers that a reconnection has left without loads
proc scan_remove_idle_buffers { buffers } {
  set removed 0
  set again 1
  while { $again } {
    set again 0
    set kept {}
    foreach inst $buffers {
      set out [[$inst findITerm Y] getNet]
      if { $out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0) } {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if { $out ne "NULL" } {
        odb::dbNet_destroy $out
      }
      incr removed
      set again 1
    }
    set buffers $kept
  }
  return $removed
}

proc scan_pin_distance { a b } {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The clock nets from a flop's leaf up to its root mux, each with its driver's late and early
# arrival
proc scan_clock_path { inst } {
  set path {}
  set net [[$inst findITerm CLK] getNet]
  while { $net ne "NULL" } {
    lappend path [$net getName]
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set ::scan_net_arrival([$net getName]) {0 0}
      break
    }
    set driver_inst [$driver getInst]
    if { ![info exists ::scan_net_arrival([$net getName])] } {
      set pin [get_pins -of_objects [get_cells [$driver_inst getName]] \
        -filter "lib_pin_name == [[$driver getMTerm] getName]"]
      set ::scan_net_arrival([$net getName]) [list [get_property $pin arrival_max_rise] \
        [get_property $pin arrival_min_rise]]
    }
    if { [string match u_clocks.u_*_mux.u_gate [$driver_inst getName]] } {
      break
    }
    set input "NULL"
    foreach name {A CLK} {
      set input [$driver_inst findITerm $name]
      if { $input ne "NULL" } {
        break
      }
    }
    if { $input eq "NULL" } {
      break
    }
    set net [$input getNet]
  }
  return $path
}

proc scan_flop_line { inst } {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "lib_pin_name == CLK"]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if { ![string is double -strict $late] || ![string is double -strict $early] } {
    utl::error FLW 933 "Scan flop [$inst getName] has no clock arrival."
  }
  lassign [$inst getLocation] x y
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [join [concat FLOP [list [$inst getName] [expr {$x / $units}] [expr {$y / $units}] \
    $late $early] [scan_clock_path $inst]] "\t"]
}

set units [expr {double([$block getDbUnitsPerMicron])}]
set all_buffers {}
set all_runs {}
for { set chain 0 } { $chain < 8 } { incr chain } {
  # Walk the chain and cut it into runs of flops
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set run {}
  set index 0
  while { 1 } {
    lassign [scan_successor $net] found buffers
    lappend all_buffers {*}$buffers
    if { [llength $found] != 1 } {
      utl::error FLW 931 "Chain $chain: [llength $found] scan successors of net [$net getName]."
    }
    set inst [[lindex $found 0] getInst]
    if { [scan_is_flop $inst] } {
      lappend run $inst
      set net [[$inst findITerm QN] getNet]
      continue
    }
    lappend all_runs [list $chain.$index $run]
    incr index
    set run {}
    if { [string match scan_out_gate_* [$inst getName]] } {
      break
    }
    set output [expr {[$inst findITerm Q] ne "NULL" ? "Q" : "Y"}]
    set net [[$inst findITerm $output] getNet]
  }
}

# Write the runs, let the script order them, and read the orders back
set runs_file $::env(RESULTS_DIR)/scan_runs.txt
set order_file $::env(RESULTS_DIR)/scan_order.txt
array unset ::scan_net_arrival
set stream [open $runs_file w]
foreach entry $all_runs {
  puts $stream "RUN\t[lindex $entry 0]"
  foreach inst [lindex $entry 1] {
    puts $stream [scan_flop_line $inst]
  }
}
foreach net [lsort [array names ::scan_net_arrival]] {
  puts $stream [join [concat NET [list $net] $::scan_net_arrival($net)] "\t"]
}
close $stream
puts [exec python3 $::env(FLOW_SCAN_ORDER) $runs_file $order_file]

set orders [dict create]
set stream [open $order_file r]
while { [gets $stream line] >= 0 } {
  lassign [split $line "\t"] kind name
  if { $kind eq "RUN" } {
    set key $name
    dict set orders $key {}
  } else {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 934 "Ordered scan flop $name is not in the design."
    }
    dict lappend orders $key $inst
  }
}
close $stream

# Stitch each run in its new order
set hops_before 0
set hops_after 0
set length_before 0
set length_after 0
set chain_flops 0
set report [open $::env(REPORTS_DIR)/scan_chains_cts.txt w]
foreach entry $all_runs {
  lassign $entry key run
  set order [dict get $orders $key]
  if { [llength $order] != [llength $run] || [lindex $order 0] ne [lindex $run 0] ||
       [lindex $order end] ne [lindex $run end] } {
    utl::error FLW 932 "Scan run $key came back with other flops or other ends."
  }
  incr chain_flops [llength $run]
  for { set i 1 } { $i < [llength $run] } { incr i } {
    set a [lindex $run [expr {$i - 1}]]
    set b [lindex $run $i]
    set length_before [expr {$length_before + [scan_pin_distance $a $b]}]
    set previous [lindex $order [expr {$i - 1}]]
    set flop [lindex $order $i]
    set length_after [expr {$length_after + [scan_pin_distance $previous $flop]}]
    set si [$flop findITerm SI]
    $si disconnect
    $si connect [[$previous findITerm QN] getNet]
  }
  foreach flop $order {
    puts $report "$key\t[$flop getName]"
  }
}
close $report
set removed [scan_remove_idle_buffers [lsort -unique $all_buffers]]
puts [format "scan: %d chain flops in %d runs ordered, flop-to-flop distance %.0f -> %.0f um,\
  %d idle buffers removed" $chain_flops [llength $all_runs] [expr {$length_before / $units}] \
  [expr {$length_after / $units}] $removed]

estimate_parasitics -placement
report_worst_slack -min -digits 1
write_db $::env(RESULTS_DIR)/$::env(SCAN_ORDER_OUTPUT).odb

# Macro clocks and timing repair after the clock tree

set block [ord::get_db_block]

# Collect the leaf nets below a clock net
# A leaf net drives at least one register or macro pin. Clock gates start trees of their own and
# are not entered.
proc clock_leaf_nets { root } {
  set leaves {}
  set pending [list $root]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_sink 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if { [regexp {^(BUF|INV|HB)} $master_name] } {
        set output [$inst findITerm Y]
        if { $output ne "NULL" && [$output getNet] ne "NULL" } {
          lappend pending [$output getNet]
        }
      } else {
        set drives_sink 1
      }
    }
    if { $drives_sink } {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each macro clock pin on the nearest leaf of its own tree
foreach entry $::macro_clock_pins {
  lassign $entry inst_name pin net_name
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $pin]
  set root [$block findNet $net_name]
  if { $root eq "NULL" } {
    utl::error FLW 924 "Clock net $net_name of $inst_name/$pin is gone."
  }
  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best $root
  set best_distance -1
  foreach leaf [clock_leaf_nets $root] {
    set driver [$leaf getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if { $best_distance < 0 || $distance < $best_distance } {
      set best $leaf
      set best_distance $distance
    }
  }
  $iterm connect $best
  puts [format "clock: %s/%s on %s, %.1f um from its driver" $inst_name $pin [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# Time with the built tree
set ::clock_tree_built 1
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Give the mean offset of a divided clock's registers from clk_core's, in ps
proc divided_offset { clock } {
  estimate_parasitics -placement
  set core_mean [lindex [dict values [lindex [::clock_arrival::measure clk_core] 2]] 0]
  set divided_mean [lindex [dict values [lindex [::clock_arrival::measure $clock] 2]] 0]
  return [expr {1e12 * ($divided_mean - $core_mean)}]
}

# Move each divider up the core tree until its divided leaves meet the core leaves
# The tree builder balances the divider flops with every core register, so each divided tree
# starts a whole core insertion late. Each net from the divider's leaf up to the root is tried,
# and the divider stays on the one that brings the two means closest.
foreach {flop_pattern clock mux} {u_clocks.u_divider.half_q* clk_half u_clocks.u_half_mux.u_gate
                               u_clocks.u_divider.quarter_q* clk_quarter u_clocks.u_quarter_mux.u_gate} {
  set flop [$block findInst [get_full_name [lindex [get_cells $flop_pattern] 0]]]
  set flop_iterm [$flop findITerm CLK]
  set taps {}
  set net [$flop_iterm getNet]
  while { $net ne "NULL" } {
    lappend taps $net
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  set best_net ""
  set best_offset 0
  foreach tap $taps {
    $flop_iterm connect $tap
    set offset [divided_offset $clock]
    puts [format "clock: %s on %s, %s leaves %.1f ps from clk_core" [$flop getName] [$tap getName] \
      $clock $offset]
    if { $best_net eq "" || abs($offset) < abs($best_offset) } {
      set best_net $tap
      set best_offset $offset
    }
  }
  $flop_iterm connect $best_net
  puts [format "clock: %s stays on %s, %.1f ps from clk_core" [$flop getName] [$best_net getName] \
    $best_offset]

  # Move the root mux's shift input to the same tap
  # In shift the divided root passes the divider's own clock, so the divided tree keeps its
  # place behind the core tree. Left on a core leaf, it came 300 ps late in shift.
  [[$block findInst $mux] findITerm B1] connect $best_net
}

# Hold the root muxes again
set_dont_touch [get_cells u_clocks.u_*_mux.u_*]

# Read the SDC again, so that port budgets count from the final mean register arrival
read_sdc $::env(FLOW_FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold at SS
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Divided clock roots

# Put each divided root mux at the centre of its sinks, with its divider flop beside it
# Timing-driven placement keeps both divider flops by their shared next-state logic, and on
# place-22 the divide-by-2 sat 140 um east of its root mux, so its output wire was the longest
# net of the clk_half tree. The next-state wires grow instead, on data paths with most of a
# core cycle to spare.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach {flop_pattern mux_prefix} {u_clocks.u_divider.half_q* u_clocks.u_half_mux
                                   u_clocks.u_divider.quarter_q* u_clocks.u_quarter_mux} {
  set flops [get_cells $flop_pattern]
  if { [llength $flops] != 1 } {
    utl::error FLW 931 "Expected one divider flop $flop_pattern, found [llength $flops]."
  }
  set flop [$block findInst [get_full_name [lindex $flops 0]]]
  set mux [$block findInst $mux_prefix.u_gate]
  set select [$block findInst $mux_prefix.u_select_n]
  if { $mux eq "NULL" || $select eq "NULL" } {
    utl::error FLW 932 "Root mux $mux_prefix is incomplete."
  }

  # Find the centre of the sinks on the mux output
  set sum_x 0
  set sum_y 0
  set sinks 0
  foreach iterm [[[$mux findITerm Y] getNet] getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    incr sinks
  }
  if { $sinks == 0 } {
    utl::error FLW 933 "Root mux $mux_prefix drives no sink."
  }
  set mux_x [expr {round($sum_x / double($sinks))}]
  set mux_y [expr {round($sum_y / double($sinks))}]

  # Move the mux, its select inverter, the flop and the inverter on the flop's QN
  # The flop is held, because placement repair otherwise sized it back to LVT for its longer
  # next-state wire.
  $flop setDoNotTouch 1
  $mux setLocation $mux_x $mux_y
  $select setLocation [expr {$mux_x + round(1.5 * $dbu)}] $mux_y
  $flop setLocation [expr {$mux_x - round(3.0 * $dbu)}] $mux_y
  set moved [list [$mux getName] [$select getName] [$flop getName]]
  foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if { $load ne $flop && [string match INV* [[$load getMaster] getName]] } {
      $load setLocation [expr {$mux_x - round(1.0 * $dbu)}] $mux_y
      lappend moved [$load getName]
    }
  }

  # Bring the flop's next-state gate along
  # The flop is held, so a D net left long from the gate's old place stops the resizer (RSZ-3006).
  # The gate's own inputs then carry the distance, on nets that the resizer may buffer.
  foreach iterm [[[$flop findITerm D] getNet] getITerms] {
    set driver [$iterm getInst]
    if { $driver ne $flop && [$iterm isOutputSignal] } {
      $driver setLocation [expr {$mux_x - round(4.5 * $dbu)}] $mux_y
      lappend moved [$driver getName]
    }
  }
  puts [format "dividers: %s at the centre of %d sinks, (%.2f, %.2f)" [join $moved ", "] $sinks \
    [expr {$mux_x / double($dbu)}] [expr {$mux_y / double($dbu)}]]
}

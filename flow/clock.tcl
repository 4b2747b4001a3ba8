# Clock tree preparation

set block [ord::get_db_block]
set db [ord::get_db]

# Check the divider flops and speed up their outputs
# The flops are SLVT from the scan stage. Each drives its root mux through an inverter that it
# shares with its own next-state logic, and that inverter goes to a strong SLVT cell, because its
# delay adds to every divided leaf.
set divider_flops 0
foreach inst [$block getInsts] {
  if { ![string match u_clocks.u_divider.* [$inst getName]] } {
    continue
  }
  incr divider_flops

  # Free the flop, held since placement, because the tree builder must connect its clock pin
  $inst setDoNotTouch 0
  if { ![string match *_ASAP7_75t_SL [[$inst getMaster] getName]] } {
    utl::error FLW 921 "Divider flop [$inst getName] is not SLVT."
  }
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    set load [$iterm getInst]
    if { [string match INV* [[$load getMaster] getName]] } {
      $load swapMaster [$db findMaster INVx3_ASAP7_75t_SL]
      puts "clock: [$load getName] after [$inst getName] is now INVx3_ASAP7_75t_SL"
    }
  }
}
if { $divider_flops != 2 } {
  utl::error FLW 922 "Expected 2 divider flops, found $divider_flops."
}

# Free the root muxes for the tree builder, which stops on a dont_touch cell (ODB-0370)
unset_dont_touch [get_cells u_clocks.u_*_mux.u_*]

# Take the macros' clock pins off the tree
# The tree builder gives macros a tree of their own, which clocks them well before the registers
# and costs hold buffers on every macro input. Their pins are hung on the register tree afterwards.
set ::macro_clock_pins {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] ne "BLOCK" } {
    continue
  }
  foreach pin {clk wclk rclk} {
    set iterm [$inst findITerm $pin]
    if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
      continue
    }
    lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
if { [llength $::macro_clock_pins] != 20 } {
  utl::error FLW 923 "Expected 20 macro clock pins, found [llength $::macro_clock_pins]."
}
puts "clock: [llength $::macro_clock_pins] macro clock pins taken off the tree"

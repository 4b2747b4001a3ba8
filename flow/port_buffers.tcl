# Port buffers for the ports that scan brings
# The flow's buffer_ports, ahead of global placement, leaves out the inputs that the flow's SDC
# holds by case analysis (scan_en, scan_mode, scan_in) and scan_clk, whose loads are the root
# muxes, and the scan outputs are driven by the AND gates that scan.tcl adds. Every one of these
# switches in shift, and each port needs a buffer of its own. Each gets one here, beside its pin.
# clk_core and hclk are left to the tree builder, whose root buffer stands at each.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
if { $buffer_master eq "NULL" } {
  utl::error FLW 941 "The port buffer BUFx2_ASAP7_75t_L is missing."
}
set core [$block getCoreArea]
set tree_roots {clk_core hclk}
set added {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set name [$bterm getName]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || $name in $tree_roots } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] == 0 } {
    continue
  }
  if { [llength $iterms] == 1
       && [string match BUF* [[[[lindex $iterms 0] getInst] getMaster] getName]] } {
    continue
  }

  # Move every cell pin to a new net, and join the two nets by the buffer
  set stem port_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]
  set inner [odb::dbNet_create $block ${stem}_net]
  foreach iterm $iterms {
    # The root muxes are dont_touch; they are freed for the move alone
    set inst [$iterm getInst]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $inner
    $inst setDoNotTouch $held
  }
  set buffer [odb::dbInst_create $block $buffer_master $stem]
  if { [$bterm getIoType] eq "INPUT" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }

  # Put it at the nearest point of the core to the pin; detailed placement legalises it
  set box [$bterm getBBox]
  set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth]) }]
  set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight]) }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend added $name
}
puts "port buffers: [llength $added] added, at [join $added {, }]"

# Macro, pin and keep-out placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set row_site [[lindex [$block getRows] 0] getSite]
set site_width [expr {[$row_site getWidth] / double($dbu)}]
set row_height [expr {[$row_site getHeight] / double($dbu)}]

# Macro pins sit on M4 tracks 48 nm apart, so a macro origin must lie on both the
# row grid and that track grid. Both repeat every 2.16 um from the core origin.
set macro_grid_y 2.16
set halo 1.08
set bank_channel 10.8
set regfile_channel 12.96
# The alignment unit synthesized to about 5,300 um2 of cells, so its band is
# wider than the 70 um first planned.
set west_band 96.0
set egress_band 10.8
set bus_gap 25.0
set mouth_depth 4.32

# Find each macro by its master and hierarchical name
proc find_macro { master_name inst_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] eq $master_name && [$inst getName] eq $inst_name } {
      lappend found $inst
    }
  }
  if { [llength $found] != 1 } {
    utl::error FLW 901 "Expected one $master_name named $inst_name, found [llength $found]."
  }
  return [lindex $found 0]
}

proc macro_width { inst } {
  set master [$inst getMaster]
  return [expr {[$master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macro_height { inst } {
  set master [$inst getMaster]
  return [expr {[$master getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Snap a coordinate to a grid anchored at origin, rounding up or down
proc snap { value origin step direction } {
  set steps [expr {($value - $origin) / $step}]
  if { $direction eq "up" } {
    set steps [expr {ceil($steps - 1e-6)}]
  } else {
    set steps [expr {floor($steps + 1e-6)}]
  }
  return [expr {$origin + $steps * $step}]
}

# Place one macro, lower-left corner in microns, then list it for the keep-outs
proc place_one { inst x y orientation } {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  puts [format "floorplan: %-28s %-20s %s at (%.3f, %.3f)" [$inst getName] \
    [[$inst getMaster] getName] $orientation $x $y]
}

# Find the alignment banks by master and name, in the order of the first number
# after "bank". Both u_align.u_bank2.u_ram and a generate name such as
# u_align.g_bank[2].u_bank.u_ram are bank 2.
set bank_entries {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] ne "fakeram_256x64" } {
    continue
  }
  if { ![regexp {^u_align\..*bank\D*(\d+)\D.*u_ram$} $name -> index] } {
    utl::error FLW 905 "fakeram_256x64 $name is not an alignment bank."
  }
  lappend bank_entries [list $index $inst]
}
set bank_entries [lsort -integer -index 0 $bank_entries]
set bank_numbers [lmap entry $bank_entries {lindex $entry 0}]
if { $bank_numbers ne {0 1 2 3} } {
  utl::error FLW 906 "Expected alignment banks 0 to 3, found [llength $bank_entries]\
    numbered {$bank_numbers}."
}
set banks [lmap entry $bank_entries {lindex $entry 1}]

# Find the loop and packer macros
set coefficients {}
foreach index {0 1 2 3} {
  lappend coefficients [find_macro fakeregfile_128x64 u_loop.u_coef$index.u_ram]
}
set states {}
foreach index {0 1 2} {
  lappend states [find_macro fakeregfile_64x64 u_loop.u_state$index.u_ram]
}
set packer [find_macro fakeregfile_128x64 u_packer.u_store.u_ram]

# Check that nothing else is a block
set expected [concat $banks $coefficients $states [list $packer]]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" && [lsearch -exact $expected $inst] < 0 } {
    utl::error FLW 902 "Unplanned macro [$inst getName]."
  }
}

# A pair puts its west macro in MY and its east macro in R0, so that both pin
# edges face the channel between them.
set bank_width [macro_width [lindex $banks 0]]
set bank_height [macro_height [lindex $banks 0]]
set regfile_width [macro_width [lindex $coefficients 0]]
set coefficient_height [macro_height [lindex $coefficients 0]]
set state_height [macro_height [lindex $states 0]]
set packer_height [macro_height $packer]

# Place the alignment banks in the west corners
set bank_x0 [snap $core_x0 $core_x0 $site_width up]
set bank_x1 [snap [expr {$bank_x0 + $bank_width + $bank_channel}] $core_x0 $site_width up]
set north_bank_y [snap [expr {$core_y1 - $bank_height}] $core_y0 $macro_grid_y down]
set south_bank_y $core_y0
place_one [lindex $banks 0] $bank_x0 $north_bank_y MY
place_one [lindex $banks 1] $bank_x1 $north_bank_y R0
place_one [lindex $banks 2] $bank_x0 $south_bank_y MY
place_one [lindex $banks 3] $bank_x1 $south_bank_y R0

# Place the packer in the east, its pins facing the loop
set packer_x [snap [expr {$core_x1 - $egress_band - $regfile_width}] $core_x0 $site_width down]
set packer_y [snap [expr {($core_y0 + $core_y1 - $packer_height) / 2}] $core_y0 $macro_grid_y down]
place_one $packer $packer_x $packer_y R0

# The loop spans from the west band to the packer's channel
set loop_x0 [expr {$core_x0 + $west_band}]
set loop_x1 [expr {$packer_x - $regfile_channel}]
set pair_width [expr {2 * $regfile_width + $regfile_channel}]

# Place coefficient pairs along the north edge, the bus logic between them
set coefficient_y [snap [expr {$core_y1 - $coefficient_height}] $core_y0 $macro_grid_y down]
set pair_gap [expr {$loop_x1 - $loop_x0 - 2 * $pair_width}]
if { $pair_gap < $bus_gap } {
  utl::error FLW 903 "Loop region too narrow: [format %.2f $pair_gap] um between coefficient pairs."
}
set pair_x [list [snap $loop_x0 $core_x0 $site_width up] \
  [snap [expr {$loop_x1 - $pair_width}] $core_x0 $site_width down]]
foreach pair {0 1} {
  set x [lindex $pair_x $pair]
  set east_x [snap [expr {$x + $regfile_width + $regfile_channel}] $core_x0 $site_width up]
  place_one [lindex $coefficients [expr {2 * $pair}]] $x $coefficient_y MY
  place_one [lindex $coefficients [expr {2 * $pair + 1}]] $east_x $coefficient_y R0
}

# Place the state pair and the third state macro along the south edge, under
# the middle of the loop. The third one sits back to back with the pair and
# faces east.
set state_group_width [expr {3 * $regfile_width + $regfile_channel + 2 * $halo}]
set state_x [snap [expr {($loop_x0 + $loop_x1 - $state_group_width) / 2}] $core_x0 $site_width down]
set state_east_x [snap [expr {$state_x + $regfile_width + $regfile_channel}] $core_x0 $site_width up]
set state_single_x [snap [expr {$state_east_x + $regfile_width + 2 * $halo}] $core_x0 $site_width up]
place_one [lindex $states 0] $state_x $core_y0 MY
place_one [lindex $states 1] $state_east_x $core_y0 R0
place_one [lindex $states 2] $state_single_x $core_y0 MY

# Keep out a halo round every macro. Where snapping leaves only a few rows
# between the halo and the core edge, keep the global placer out of them too.
# The detailed placer ignores soft blockages, so the taps there stay legal.
proc add_blockage { x0 y0 x1 y1 { max_density 0 } { soft 0 } } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create $block [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if { $max_density > 0 } {
    $blockage setMaxDensity $max_density
  }
  if { $soft } {
    $blockage setSoft
  }
  return $blockage
}

foreach inst $expected {
  set box [$inst getBBox]
  set x0 [expr {max([$box xMin] / double($dbu) - $halo, $core_x0)}]
  set y0 [expr {max([$box yMin] / double($dbu) - $halo, $core_y0)}]
  set x1 [expr {min([$box xMax] / double($dbu) + $halo, $core_x1)}]
  set y1 [expr {min([$box yMax] / double($dbu) + $halo, $core_y1)}]
  add_blockage $x0 $y0 $x1 $y1
  if { $y1 < $core_y1 && $y1 > $core_y1 - 3 * $halo } {
    add_blockage $x0 $y1 $x1 $core_y1 0 1
  }
  if { $y0 > $core_y0 && $y0 < $core_y0 + 3 * $halo } {
    add_blockage $x0 $core_y0 $x1 $y0 0 1
  }
}

# Hold pair channels to half density, and keep their open mouths free of logic
# so that the macro nets can fan out. Both are soft, so that the detailed placer
# and repair may still put buffers there.
proc add_channel { west east } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  set x0 [expr {[$west_box xMax] / double($dbu)}]
  set x1 [expr {[$east_box xMin] / double($dbu)}]
  set y0 [expr {[$west_box yMin] / double($dbu)}]
  set y1 [expr {[$west_box yMax] / double($dbu)}]
  add_blockage $x0 $y0 $x1 $y1 50 1
  return [list $x0 $y0 $x1 $y1]
}

set channels {}
lappend channels [add_channel [lindex $banks 0] [lindex $banks 1]]
lappend channels [add_channel [lindex $banks 2] [lindex $banks 3]]
lappend channels [add_channel [lindex $coefficients 0] [lindex $coefficients 1]]
lappend channels [add_channel [lindex $coefficients 2] [lindex $coefficients 3]]
lappend channels [add_channel [lindex $states 0] [lindex $states 1]]
foreach channel $channels {
  lassign $channel x0 y0 x1 y1
  if { $y1 > $core_y1 - 3 * $halo } {
    add_blockage $x0 [expr {$y0 - $mouth_depth}] $x1 $y0 0 1
  } else {
    add_blockage $x0 $y1 $x1 [expr {$y1 + $mouth_depth}] 0 1
  }
}

# Assign pins to edges: ingress at mid height between the bank pairs, egress
# east, the register bus north over the loop, scan south
proc port_names { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $patterns {
      if { [string match $pattern [$bterm getName]] } {
        lappend names [$bterm getName]
        break
      }
    }
  }
  if { [llength $names] == 0 } {
    utl::error FLW 904 "No port matches $patterns."
  }
  return $names
}

set west_y0 [expr {$south_bank_y + $bank_height + $halo}]
set west_y1 [expr {$north_bank_y - $halo}]
set_io_pin_constraint -pin_names [port_names {ing_* sync clk_core rst_n}] \
  -region [format "left:%.3f-%.3f" $west_y0 $west_y1]
set_io_pin_constraint -pin_names [port_names {egr_*}] -region right:*
set_io_pin_constraint -pin_names [port_names {ahb_* hclk hresetn irq}] \
  -region [format "top:%.3f-%.3f" $loop_x0 $loop_x1]
set_io_pin_constraint -pin_names [port_names {scan_*}] \
  -region [format "bottom:%.3f-%.3f" $loop_x0 $loop_x1]

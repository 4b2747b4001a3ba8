# Floorplan and scan check

# inputs
# Chains are stitched after global placement, so SCAN_STITCHED=1 turns a design
# without chains from a note into a failure.
set database [expr {[info exists ::env(FLOORPLAN_DB)] ? $::env(FLOORPLAN_DB) : "build/flow/place.odb"}]
set flow_config [expr {[info exists ::env(FLOW_CONFIG)] ? $::env(FLOW_CONFIG) : "flow/config.mk"}]
set stitched_expected [expr {[info exists ::env(SCAN_STITCHED)] && $::env(SCAN_STITCHED) eq "1"}]
set signoff_config [expr {[info exists ::env(SIGNOFF_CONFIG)] ? $::env(SIGNOFF_CONFIG) : "signoff/agadez_sdm.toml"}]

# targets
# The die stands at its 38,300 um2 ceiling, and the 161-word write queue that the minimum delay
# of 12 samples needs took placement to 63.2 %, so the core is held to the placer's density target.
set core_utilization_min 48.0
set core_utilization_max 70.0
set region_density_max 70.0
set west_band_um 70.0
set east_channel_um 12.96
set halo_um 1.08
set mouth_um 4.32
set chain_count 8
set feed_pitch_um 50.0
set signal_layers {M2 M3 M4 M5 M6 M7}
set power_layers {M8 M9}

set failures 0

proc result { name passed detail } {
  global failures
  if { $passed } {
    puts "check_floorplan: PASS $name: $detail"
  } else {
    puts "check_floorplan: FAIL $name: $detail"
    incr failures
  }
}

proc microns { value } {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc box_area_um2 { x0 y0 x1 y1 } {
  return [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
}

# Overlap of two boxes, each {x0 y0 x1 y1}, in database units squared
proc overlap { first second } {
  lassign $first a0 b0 a1 b1
  lassign $second c0 d0 c1 d1
  set width [expr {min($a1, $c1) - max($a0, $c0)}]
  set height [expr {min($b1, $d1) - max($b0, $d0)}]
  if { $width <= 0 || $height <= 0 } {
    return 0
  }
  return [expr {double($width) * $height}]
}

proc corners { box } {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Read the design
puts "check_floorplan: reading $database"
if { ![file exists $database] } {
  puts "check_floorplan: FAIL database: $database does not exist"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [corners [$block getDieArea]]
set core [corners [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set halo [expr {round($halo_um * $dbu)}]

# Sort instances
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if { $type eq "BLOCK" } {
    lappend macros $inst
  } elseif { [string match CORE* $type] && ![[$inst getMaster] isFiller] } {
    lappend cells $inst
  }
}
result macros [expr {[llength $macros] == 12}] "[llength $macros] macros, 12 expected"
set unplaced 0
foreach inst $cells {
  if { ![$inst isPlaced] } {
    incr unplaced
  }
}
result placed [expr {[llength $cells] > 0 && $unplaced == 0}] "$unplaced of [llength $cells] standard cells are not placed"

# Check utilization of the core
set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [box_area_um2 {*}[corners [$inst getBBox]]]}]
}
set macro_area 0.0
foreach inst $macros {
  set macro_area [expr {$macro_area + [box_area_um2 {*}[corners [$inst getBBox]]]}]
}
set core_area [box_area_um2 {*}$core]
set core_utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result utilization/core [expr {$core_utilization >= $core_utilization_min && $core_utilization <= $core_utilization_max}] \
  [format "%.1f %% of %.0f um2 (cells %.0f um2, macros %.0f um2), target %.0f to %.0f %%" $core_utilization \
     $core_area $cell_area $macro_area $core_utilization_min $core_utilization_max]

# Check density by region: west band, loop in the centre, egress in the east
set west_x1 [expr {$core_x0 + round($west_band_um * $dbu)}]
set east_x0 $core_x1
foreach inst $macros {
  if { [$inst getName] eq "u_packer.u_store.u_ram" } {
    set east_x0 [expr {[[$inst getBBox] xMin] - round($east_channel_um * $dbu)}]
  }
}
result regions [expr {$east_x0 > $west_x1 && $east_x0 < $core_x1}] \
  [format "west below x = %.2f um, east from x = %.2f um" [microns $west_x1] [microns $east_x0]]
foreach {region x0 x1} [list west $core_x0 $west_x1 centre $west_x1 $east_x0 east $east_x0 $core_x1] {
  set region_box [list $x0 $core_y0 $x1 $core_y1]
  set blocked 0.0
  foreach inst $macros {
    lassign [corners [$inst getBBox]] m0 n0 m1 n1
    set kept [list [expr {$m0 - $halo}] [expr {$n0 - $halo}] [expr {$m1 + $halo}] [expr {$n1 + $halo}]]
    set blocked [expr {$blocked + [overlap $region_box $kept] / $dbu / $dbu}]
  }
  set used 0.0
  foreach inst $cells {
    lassign [corners [$inst getBBox]] c0 d0 c1 d1
    set centre [expr {($c0 + $c1) / 2}]
    if { $centre >= $x0 && $centre < $x1 } {
      set used [expr {$used + [box_area_um2 $c0 $d0 $c1 $d1]}]
    }
  }
  set free [expr {[box_area_um2 {*}$region_box] - $blocked}]
  set density [expr {$free > 0 ? 100.0 * $used / $free : 100.0}]
  result utilization/$region [expr {$density <= $region_density_max}] \
    [format "cells %.0f um2 over %.0f um2 free of macros and halos, %.1f %% (at most %.0f %%)" \
       $used $free $density $region_density_max]
}

# Check keep-outs: a hard blockage and no row over every macro and its halo
set hard {}
foreach blockage [$block getBlockages] {
  if { ![$blockage isSoft] && [$blockage getMaxDensity] == 0 } {
    lappend hard [corners [$blockage getBBox]]
  }
}
set uncovered {}
set crossed {}
set intruders 0
foreach inst $macros {
  lassign [corners [$inst getBBox]] m0 n0 m1 n1
  set kept [list [expr {max($m0 - $halo, $core_x0)}] [expr {max($n0 - $halo, $core_y0)}] \
              [expr {min($m1 + $halo, $core_x1)}] [expr {min($n1 + $halo, $core_y1)}]]
  set covered 0
  foreach box $hard {
    lassign $box b0 e0 b1 e1
    if { $b0 <= [lindex $kept 0] && $e0 <= [lindex $kept 1] && $b1 >= [lindex $kept 2] && $e1 >= [lindex $kept 3] } {
      set covered 1
    }
  }
  if { !$covered } {
    lappend uncovered [$inst getName]
  }
  foreach row [$block getRows] {
    if { [overlap [corners [$row getBBox]] $kept] > 0 } {
      lappend crossed [$inst getName]
      break
    }
  }
  foreach cell $cells {
    lassign [corners [$cell getBBox]] c0 d0 c1 d1
    set x [expr {($c0 + $c1) / 2}]
    set y [expr {($d0 + $d1) / 2}]
    if { $x > [lindex $kept 0] && $x < [lindex $kept 2] && $y > [lindex $kept 1] && $y < [lindex $kept 3] } {
      incr intruders
    }
  }
}
result keepouts/blockages [expr {[llength $uncovered] == 0}] \
  [expr {[llength $uncovered] ? "no halo blockage round [join $uncovered {, }]" : "[llength $hard] hard blockages cover every macro and its halo"}]
result keepouts/rows [expr {[llength $crossed] == 0}] \
  [expr {[llength $crossed] ? "rows run into the halo of [join $crossed {, }]" : "no row enters a macro or its halo"}]

# Global placement spreads cells over blockages and legalization moves them out,
# so cells inside a halo are only counted here
puts "check_floorplan: NOTE keepouts: $intruders cells are centred inside a macro or its halo before legalization"

# Check macro orientation and that each pin edge faces logic
set misplaced {}
foreach inst $macros {
  set name [$inst getName]
  set orient [$inst getOrient]
  if { $orient ni {R0 MY} } {
    lappend misplaced "$name is $orient"
    continue
  }
  lassign [corners [$inst getBBox]] m0 n0 m1 n1
  set pin_x 0.0
  set pins 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    incr pins
  }
  if { $pins == 0 } {
    lappend misplaced "$name has no signal pins"
    continue
  }
  set depth [expr {round($mouth_um * $dbu)}]
  if { $pin_x / $pins < ($m0 + $m1) / 2.0 } {
    set front [list [expr {$m0 - $depth}] $n0 $m0 $n1]
  } else {
    set front [list $m1 $n0 [expr {$m1 + $depth}] $n1]
  }
  if { [lindex $front 0] < $core_x0 || [lindex $front 2] > $core_x1 } {
    lappend misplaced "$name faces the die edge"
    continue
  }
  foreach other $macros {
    if { $other ne $inst && [overlap $front [corners [$other getBBox]]] > 0 } {
      lappend misplaced "$name faces [$other getName]"
    }
  }
}
result macros/orientation [expr {[llength $misplaced] == 0}] \
  [expr {[llength $misplaced] ? [join $misplaced {; }] : "all R0 or MY with the pin edge facing a channel"}]

# Check pin sides and pin layers
set sides {
  west {ing_* sync clk_core rst_n}
  east {egr_*}
  north {ahb_* hclk hresetn irq}
  south {scan_*}
}
lassign $die die_x0 die_y0 die_x1 die_y1
set wrong {}
set checked 0
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ne "SIGNAL" } {
    continue
  }
  set name [$bterm getName]
  set side ""
  dict for {edge patterns} $sides {
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        set side $edge
      }
    }
  }
  if { $side eq "" } {
    lappend wrong "$name has no planned side"
    continue
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    if { [$bpin getPlacementStatus] ne "NONE" } {
      lappend boxes {*}[$bpin getBoxes]
    }
  }
  if { [llength $boxes] == 0 } {
    lappend wrong "$name is not placed"
    continue
  }
  foreach box $boxes {
    set layer [[$box getTechLayer] getName]
    set touching [dict create west [expr {[$box xMin] == $die_x0}] east [expr {[$box xMax] == $die_x1}] \
                    south [expr {[$box yMin] == $die_y0}] north [expr {[$box yMax] == $die_y1}]]
    if { ![dict get $touching $side] } {
      lappend wrong "$name is not on the $side edge"
    }
    if { $layer ni $signal_layers } {
      lappend wrong "$name is on $layer"
    }
  }
  incr checked
}
result pins [expr {[llength $wrong] == 0}] \
  [expr {[llength $wrong] ? "[llength $wrong] faults: [join [lrange $wrong 0 9] {; }]" : "$checked signal ports on their planned edges"}]

# Check routing layers: the flow's settings, the supply pins and straps
set settings [dict create]
set stream [open $flow_config]
foreach line [split [read $stream] "\n"] {
  if { [regexp {^\s*export\s+(MIN_ROUTING_LAYER|MAX_ROUTING_LAYER)\s*\??=\s*(\S+)} $line -> key value] } {
    dict set settings $key $value
  }
}
close $stream
set lowest [expr {[dict exists $settings MIN_ROUTING_LAYER] ? [dict get $settings MIN_ROUTING_LAYER] : "unset"}]
set highest [expr {[dict exists $settings MAX_ROUTING_LAYER] ? [dict get $settings MAX_ROUTING_LAYER] : "unset"}]
result layers/signal [expr {$lowest eq [lindex $signal_layers 0] && $highest eq [lindex $signal_layers end]}] \
  "$flow_config routes signals on $lowest to $highest"
set faults {}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    lappend faults "no $net_name net"
    continue
  }
  set strap_layers {}
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] } {
        lappend strap_layers [[$wire getTechLayer] getName]
      }
    }
  }
  foreach layer $power_layers {
    if { $layer ni $strap_layers } {
      lappend faults "$net_name has no straps on $layer"
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if { [[$box getTechLayer] getName] ne [lindex $power_layers end] } {
          lappend faults "$net_name pin on [[$box getTechLayer] getName]"
        }
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} && [llength [$net getSWires]] > 0 } {
    lappend faults "signal net [$net getName] has special wires"
  }
}
result layers/power [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "VDD and VSS straps on [join $power_layers { and }], supply pins on [lindex $power_layers end]"}]

# Check that the feed points for drop analysis lie every 50 um along each M9 strap
set stream [open $signoff_config]
set config_lines [split [read $stream] "\n"]
close $stream
set top_layer [lindex $power_layers end]
set faults {}
set expected {}
foreach net_name {VDD VSS} {
  set given {}
  set inside 0
  foreach line $config_lines {
    if { [regexp "^sources\\.$net_name\\s*=" $line] } {
      set inside 1
    } elseif { $inside && [string trim $line] eq "\]" } {
      set inside 0
    }
    if { $inside } {
      foreach {-> layer x y} [regexp -all -inline {\[\s*"(\w+)"\s*,\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\]} $line] {
        lappend given [list $layer $x $y]
      }
    }
  }
  set straps {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if { ![$wire isVia] && [[$wire getTechLayer] getName] eq $top_layer } {
        lappend straps [lmap value [corners $wire] { microns $value }]
      }
    }
  }
  set lines {}
  set needed 0
  foreach strap [lsort -real -index 0 $straps] {
    lassign $strap x0 y0 x1 y1
    set count [expr {int(($y1 - $y0) / $feed_pitch_um) + 1}]
    set middle [expr {($y0 + $y1) / 2}]
    set points {}
    for { set index 0 } { $index < $count } { incr index } {
      lappend points [format {["%s", %.2f, %.2f]} $top_layer [expr {($x0 + $x1) / 2}] \
                        [expr {$middle + $feed_pitch_um * ($index - ($count - 1) / 2.0)}]]
    }
    lappend lines "    [join $points {, }],"
    set found 0
    foreach point $given {
      lassign $point layer x y
      if { $layer eq $top_layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
        incr found
      }
    }
    if { $found < $count } {
      lappend faults "$net_name strap at x = [format %.2f $x0] um has $found of $count feed points"
    }
    incr needed $count
  }
  if { [llength $given] != $needed } {
    lappend faults "$net_name has [llength $given] feed points, $needed expected"
  }
  lappend expected "sources.$net_name = \[" {*}$lines "\]"
}
result power/sources [expr {[llength $faults] == 0}] \
  [expr {[llength $faults] ? [join [lrange $faults 0 5] {; }] : "every $top_layer strap is fed every [format %.0f $feed_pitch_um] um in $signoff_config"}]
if { [llength $faults] > 0 } {
  puts "check_floorplan: the strap positions give these sources:"
  puts [join $expected "\n"]
}

# Trace the scan chains from scan_in to scan_out
set scan_flops {}
foreach inst $cells {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
  }
}
set stitched 0
foreach inst $scan_flops {
  if { [[$inst findITerm SI] getNet] ne "NULL" } {
    set stitched 1
    break
  }
}

# The next chain cells and the ports that a net reaches, through buffers that
# repair may have added and the scan_mode gates that the stitching inserts
proc chain_reach { net } {
  set cells {}
  set ports {}
  set waiting [list $net]
  while { [llength $waiting] > 0 } {
    set waiting [lassign $waiting net]
    foreach bterm [$net getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if { $pin eq "SI" && [string match SDF* $master] } {
        lappend cells $inst
      } elseif { $pin eq "D" && [string match scan_lockup* [$inst getName]] } {
        lappend cells $inst
      } elseif { $pin eq "A" && ([regexp {^(BUF|HB)} $master] || [regexp {^scan_(out_gate_[0-9]+|lockup_[0-9]+_[0-9]+_gate)$} [$inst getName]]) } {
        set output [[$inst findITerm Y] getNet]
        if { $output ne "NULL" } {
          lappend waiting $output
        }
      }
    }
  }
  return [list $cells $ports]
}

if { !$stitched } {
  set detail "not stitched yet ([llength $scan_flops] scan flops)"
  if { $stitched_expected } {
    result scan 0 $detail
  } else {
    puts "check_floorplan: NOTE scan: $detail, which is allowed before placement"
  }
} else {
  set faults {}
  set lengths {}
  array set chain_of {}
  for { set chain 0 } { $chain < $chain_count } { incr chain } {
    set head [$block findBTerm "scan_in\[$chain\]"]
    set tail_name "scan_out\[$chain\]"
    if { $head eq "NULL" || [$block findBTerm $tail_name] eq "NULL" || [$head getNet] eq "NULL" } {
      lappend faults "chain $chain has no scan_in or scan_out port"
      continue
    }
    set net [$head getNet]
    set length 0
    set last ""
    while { 1 } {
      lassign [chain_reach $net] next ports
      if { $tail_name in $ports } {
        break
      }
      if { [llength $next] != 1 } {
        lappend faults "chain $chain splits or stops at net [$net getName] ([llength $next] next cells)"
        break
      }
      set inst [lindex $next 0]
      if { [info exists chain_of([$inst getName])] } {
        lappend faults "chain $chain passes [$inst getName] twice"
        break
      }
      set chain_of([$inst getName]) $chain
      set output [$inst findITerm QN]
      if { $output eq "NULL" } {
        set output [$inst findITerm Q]
      } else {
        incr length
        set last [$inst getName]
      }
      set net [$output getNet]
      if { $net eq "NULL" } {
        lappend faults "chain $chain ends unconnected at [$inst getName]"
        break
      }
    }
    if { [string match *.stage1_q* $last] } {
      lappend faults "chain $chain ends on the synchronizer stage $last"
    }
    lappend lengths $length
  }
  set loose 0
  foreach inst $scan_flops {
    if { ![info exists chain_of([$inst getName])] } {
      incr loose
    }
  }
  if { $loose > 0 } {
    lappend faults "$loose scan flops are on no chain"
  }
  if { [llength $lengths] == $chain_count } {
    set longest [tcl::mathfunc::max {*}$lengths]
    set average [expr {[tcl::mathop::+ {*}$lengths] / double($chain_count)}]
    if { $longest > 1.1 * $average } {
      lappend faults "chains are unbalanced: $lengths"
    }
  }
  result scan [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] ? [join [lrange $faults 0 9] {; }] : "$chain_count chains of [join $lengths {, }] flops"}]
}

# Sum up
if { $failures > 0 } {
  puts "check_floorplan: $failures checks failed"
  exit 1
}
puts "check_floorplan: all checks passed"
exit 0

# Floorplan and placement checks

set stage $::env(CHECK_STAGE)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set failures {}

proc fail { message } {
  upvar 1 failures failures
  puts "check: FAIL $message"
  lappend failures $message
}

# Read the design with the project's own SDC, not the copy that the flow
# rewrites, so that a constraint that matches nothing is still seen
array set databases {floorplan 2_floorplan.odb place 3_3_place_gp.odb repair 3_6_place_repair.odb}
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $results/$databases($stage)
set ::unmatched {}
rename ::sta::sta_warn ::sta::sta_warn_plain
proc ::sta::sta_warn { id message } {
  if { [string match "*not found*" $message] } {
    lappend ::unmatched "STA-$id $message"
  }
  ::sta::sta_warn_plain $id $message
}
read_sdc $::env(SDC_FILE)
rename ::sta::sta_warn {}
rename ::sta::sta_warn_plain ::sta::sta_warn
source $::env(LAYER_PARASITICS_FILE)
source [file dirname [info script]]/report.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_site [[lindex [$block getRows] 0] getSite]

# Check constraints
puts "check: constraints from $::env(SDC_FILE)"
foreach warning $::unmatched {
  fail "constraint matches nothing: $warning"
}

# Scan data pins float until the chains are stitched after the first placement
set placed [expr {$stage ne "floorplan"}]
if { $placed && ![check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock \
                              -loops -generated_clocks] } {
  fail "check_setup reports unconstrained or unclocked logic"
}

# Check macros: twelve of them, fixed, R0 or MY, inside the core, on the row
# grid with pins on M4 tracks, apart by a halo, pin edges facing logic
puts "check: macros"
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" } {
    lappend macros $inst
  }
}
if { [llength $macros] != 12 } {
  fail "[llength $macros] macros, expected 12"
}
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_grid [$block findTrackGrid $m4]
set m4_tracks [$m4_grid getGridY]
set m4_origin [lindex $m4_tracks 0]
set m4_pitch [expr {[lindex $m4_tracks 1] - $m4_origin}]
# Use the floorplan's halo and its narrowest pair channel
set halo [expr {round(1.08 * $dbu)}]
set channel [expr {round(10.8 * $dbu)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if { ![$inst isFixed] } {
    fail "$name is not fixed"
  }
  if { [lsearch {R0 MY} [$inst getOrient]] < 0 } {
    fail "$name is [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
         || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "$name lies outside the core"
  }
  if { ([$box xMin] - [$core xMin]) % [$row_site getWidth] != 0 \
         || ([$box yMin] - [$core yMin]) % [$row_site getHeight] != 0 } {
    fail "$name is off the placement grid"
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "SIGNAL" } {
      set pin_y [expr {([[$iterm getBBox] yMin] + [[$iterm getBBox] yMax]) / 2}]
      if { ($pin_y - $m4_origin) % $m4_pitch != 0 } {
        fail "$name has pins off the M4 tracks"
      }
      break
    }
  }

  # The pin edge is the west edge in R0 and the east edge in MY
  if { [$inst getOrient] eq "R0" } {
    set front_x0 [expr {[$box xMin] - $channel}]
    set front_x1 [$box xMin]
  } else {
    set front_x0 [$box xMax]
    set front_x1 [expr {[$box xMax] + $channel}]
  }
  if { $front_x0 < [$core xMin] || $front_x1 > [$core xMax] } {
    fail "$name faces the core edge"
  }
  foreach other $macros {
    if { $other eq $inst } {
      continue
    }
    set other_box [$other getBBox]
    if { [$box xMin] < [$other_box xMax] + $halo && [$other_box xMin] < [$box xMax] + $halo \
           && [$box yMin] < [$other_box yMax] + $halo && [$other_box yMin] < [$box yMax] + $halo } {
      fail "$name is within a halo of [$other getName]"
    }
    if { [$other_box xMin] < $front_x1 && [$other_box xMax] > $front_x0 \
           && [$other_box yMin] < [$box yMax] && [$other_box yMax] > [$box yMin] } {
      set facing [expr {[$inst getOrient] ne [$other getOrient]}]
      if { !$facing } {
        fail "$name faces the back of [$other getName]"
      }
    }
  }
}

# Check supplies: every supply pin on its net, and each net a connected grid.
# Cells are not on rows before legalization, so the grid check leaves them out.
puts "check: supplies"
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { ($type eq "POWER" || $type eq "GROUND") } {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne $type } {
        incr loose
        if { $loose <= 10 } {
          puts "check: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
      }
    }
  }
}
if { $loose > 0 } {
  fail "$loose supply pins are not on a supply net"
}
foreach net_name {VDD VSS} {
  if { [catch { check_power_grid -net $net_name -floorplanning -error_file $reports/${stage}_$net_name.rpt } message] } {
    fail "$net_name grid: $message"
  }
}

# Report utilization of the core and of the west, loop and east regions
proc area_um2 { x0 y0 x1 y1 } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($x1 - $x0) * ($y1 - $y0) / $dbu / $dbu}]
}
set loop_x0 [$core xMax]
set loop_x1 [$core xMin]
foreach inst $macros {
  if { [string match u_loop.* [$inst getName]] } {
    set loop_x0 [expr {min($loop_x0, [[$inst getBBox] xMin] - $halo)}]
  }
  if { [string match u_packer.* [$inst getName]] } {
    set loop_x1 [expr {[[$inst getBBox] xMin] - $channel}]
  }
}
# Cells have no location before placement, so the floorplan reports the core alone
set regions [list core [$core xMin] [$core xMax]]
if { $placed } {
  lappend regions west [$core xMin] $loop_x0 loop $loop_x0 $loop_x1 east $loop_x1 [$core xMax]
}
foreach {region x0 x1} $regions {
  set cell_area($region) 0.0
  set macro_area($region) 0.0
  set cell_count($region) 0
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set area [area_um2 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach {region x0 x1} $regions {
    if { $centre >= $x0 && $centre < $x1 || $region eq "core" } {
      if { [$master getType] eq "BLOCK" } {
        set macro_area($region) [expr {$macro_area($region) + $area}]
      } elseif { [$master getType] ne "CORE_WELLTAP" } {
        set cell_area($region) [expr {$cell_area($region) + $area}]
        incr cell_count($region)
      }
    }
  }
}
set stream [open $reports/${stage}_utilization.txt w]
puts $stream [format "%-6s %9s %8s %10s %10s %9s %9s" region width_um cells cell_um2 macro_um2 util_pct cell_pct]
foreach {region x0 x1} $regions {
  set area [area_um2 $x0 [$core yMin] $x1 [$core yMax]]
  set line [format "%-6s %9.2f %8d %10.1f %10.1f %9.1f %9.1f" $region [expr {($x1 - $x0) / double($dbu)}] \
    $cell_count($region) $cell_area($region) $macro_area($region) \
    [expr {100 * ($cell_area($region) + $macro_area($region)) / $area}] \
    [expr {100 * $cell_area($region) / ($area - $macro_area($region))}]]
  puts $stream $line
  puts "check: $line"
}
close $stream

# Report timing per clock at placement. The repair stage writes its own.
if { $stage eq "place" } {
  estimate_parasitics -placement
  report_clock_slack $reports/place_timing.txt check
  report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports/place_paths.txt
  report_checks -path_delay min -group_path_count 3 >> $reports/place_paths.txt
  report_tns > $reports/place_summary.txt
  report_wns >> $reports/place_summary.txt
  report_worst_slack -max >> $reports/place_summary.txt
  report_worst_slack -min >> $reports/place_summary.txt
  puts "check: worst paths per clock in $reports/place_paths.txt"
}

# Draw macros, keep-outs, cells and pins
if { $placed } {
  set stream [open $reports/${stage}_boxes.txt w]
  set die [$block getDieArea]
  puts $stream "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    set kind [expr {[$blockage getMaxDensity] > 0 ? "channel" : "blockage"}]
    puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    switch -glob -- [$master getName] {
      TAPCELL* { continue }
      SDF* - DFF* - DLL* { set kind flop }
      BUF* - INV* { set kind buffer }
      default { set kind [expr {[$master getType] eq "BLOCK" ? "macro" : "cell"}] }
    }
    puts $stream "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
  set mark [expr {$dbu / 2}]
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] ne "SIGNAL" } {
      continue
    }
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    puts $stream "pin [expr {$x - $mark}] [expr {$y - $mark}] [expr {$x + $mark}] [expr {$y + $mark}]"
  }
  close $stream
  exec klayout -zz -r [file dirname [info script]]/picture.py -rd boxes=$reports/${stage}_boxes.txt \
    -rd image=$::env(WORK_HOME)/$stage.png >@ stdout 2>@ stderr
}

if { [llength $failures] > 0 } {
  puts "check: $stage failed [llength $failures] checks"
  exit 1
}
puts "check: $stage passed"

# Procedures that the ECO sessions share (flow/eco_vt.tcl, flow/eco_apply.tcl)

source [file join [file dirname [info script]] unclocked.tcl]

# The Liberty views that sign-off's own timing of this corner read: the kit's three Vt flavours and
# sign-off's copies of the register views, whose clock gates pass a clock with the test enable
# held at 1 (the kit's views leave the registers behind them untimed in shift).
proc eco_read_libs { } {
  set name $::env(ECO_TIMING)/timing/func/$::env(ECO_CORNER)/sta.tcl
  set file [open $name]
  set text [read $file]
  close $file
  if { ![regexp {set ::so::libs \[list ([^\n]*)\]} $text -> libs] || [llength $libs] == 0 } {
    error "eco: no Liberty list in $name"
  }
  foreach lib $libs {
    read_liberty $lib
  }
}

# The RVT cells' LEF, once per database
proc eco_read_rvt_lef { } {
  if { [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
    read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
  }
}

# Constrain one mode as sign-off does: the built tree's propagated clocks, on-chip variation,
# recovery, removal and gated-clock checks
proc eco_constrain { mode } {
  source $::env(LAYER_PARASITICS_FILE)
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_[string toupper $mode]_SDC)
  set_propagated_clock [all_clocks]
  sta::set_analysis_type_cmd on_chip_variation
  sta::set_recovery_removal_checks_enabled 1
  sta::set_gated_clk_checks_enabled 1
  stop_on_unclocked "eco $mode"
}

# Time one mode as sign-off does, on the given SPEF
proc eco_time { mode spef } {
  eco_constrain $mode
  set file [open $spef]
  set divider /
  while { [gets $file line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S+)} $line -> divider] } {
      break
    }
  }
  close $file
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
}

# STA's name of a pin or net, written as a pattern that matches only that name
proc eco_pattern { name } {
  return [string map {[ \\[ ] \\]} $name]
}

# Where a pin is, in microns
proc eco_pin_location { pin } {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set iterm [sta::sta_to_db_pin $pin]
  lassign [$iterm getAvgXY] ok x y
  if { !$ok } {
    set box [[$iterm getInst] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  }
  return [list [expr { double($x) / $dbu }] [expr { double($y) / $dbu }]]
}

# Move one instance to another Vt flavour of the same cell; 1 if it moved
proc eco_swap { inst vt } {
  set cell [get_cells -quiet [eco_pattern $inst]]
  if { [llength $cell] != 1 } {
    error "eco: no instance $inst"
  }
  set master [get_name [get_lib_cells -of_objects $cell]]
  if { ![regsub {_ASAP7_75t_(L|SL|R)$} $master "_ASAP7_75t_$vt" new] || $new eq $master } {
    return 0
  }
  set lib_cell [lindex [get_lib_cells -quiet */$new] 0]
  if { $lib_cell eq "" } {
    return 0
  }
  replace_cell $cell $lib_cell
  return 1
}

# Apply swap lists ("instance vt" lines); returns {instance vt} of every swap
proc eco_apply_swaps { files } {
  set applied [dict create]
  foreach name $files {
    set file [open $name]
    foreach line [split [read $file] \n] {
      if { [llength $line] == 2 && [string index $line 0] ne "#" } {
        lassign $line inst vt
        if { $vt in {L SL R} } {
          eco_swap $inst $vt
          dict set applied $inst $vt
        }
      }
    }
    close $file
  }
  return $applied
}

proc eco_summary { tag } {
  puts "$tag:"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 1
}

# Pins over their slew limit, from a report written to the given file
proc eco_slew_violators { report } {
  report_check_types -max_slew -violators -digits 1 > $report
  set pins {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if { [regexp {^(\S+)\s.*VIOLATED} $line -> name] } {
      set pin [get_pins -quiet [eco_pattern $name]]
      if { [llength $pin] == 1 && [lsearch -exact $pins $pin] < 0 } {
        lappend pins $pin
      }
    }
  }
  close $file
  return $pins
}

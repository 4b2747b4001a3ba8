# ECO plan on the routed database: one corner and one mode a session, on sign-off's own extraction
# The session reads the routed database and sign-off's SPEF of one corner, times one mode as
# sign-off does (propagated clocks, on-chip variation, gated-clock, recovery and removal checks),
# applies the lists that earlier sessions wrote, and writes one list of its own:
#   hold   cells on failing hold paths move to RVT, from the endpoint back to the launching
#          register, one at a time until the endpoint has ECO_MARGIN ps of slack;
#   setup  cells on failing setup paths move to SLVT in the same way;
#   slew   the drivers of nets that break the slew limit move to SLVT; nets still over it
#          after that are listed for a split;
#   plan   endpoints still under ECO_MARGIN ps of hold slack, for a delay buffer each;
#   clock  clock nets with a register clock pin whose slew is over ECO_CLOCK_SLEW ps, for a
#          second driver.
# A swap keeps the cell's footprint and pins (the kit's Vt flavours differ only in their implant
# layer), so swaps need no new wires. Lists: "instance vt", "pin hold", "net split", "net clock".

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
eco_read_libs
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
eco_read_rvt_lef
eco_time $::env(ECO_MODE) $::env(ECO_TIMING)/parasitics/$::env(ECO_CORNER).spef

set phase $::env(ECO_PHASE)
set margin $::env(ECO_MARGIN)
set tag "eco $phase $::env(ECO_MODE) $::env(ECO_CORNER)"
set applied [eco_apply_swaps $::env(ECO_APPLY)]
puts "$tag: [dict size $applied] swaps applied"
eco_summary "$tag: before"

# The instances of a path's data part, from the endpoint's driver back to the launching register
proc eco_data_insts { path_end } {
  set insts {}
  set pins [[$path_end path] pins]
  foreach pin [lrange $pins 1 end] {
    if { $pin eq "" || $pin eq "NULL" } {
      break
    }
    set inst [$pin instance]
    if { $inst eq "NULL" || $inst eq "" || [get_full_name $inst] eq "" } {
      break
    }
    set name [get_full_name $inst]
    if { [get_property $pin is_register_clock] } {
      lappend insts $name
      break
    }
    if { [lsearch -exact $insts $name] < 0 } {
      lappend insts $name
    }
  }
  return $insts
}

# An endpoint's slack, found by name, since a swap of its own cell replaces its pin objects; a
# macro's bus pin is not found by name, and a macro is never swapped, so its object serves.
proc eco_end_slack { name object side } {
  set pin [get_pins -quiet [eco_pattern $name]]
  if { [llength $pin] != 1 } {
    set pin $object
  }
  if { [catch { get_property $pin slack_$side } value] } {
    return -1e9
  }
  return $value
}

set out {}
if { $phase in {hold setup} } {
  set side [expr { $phase eq "setup" ? "max" : "min" }]
  set vt [expr { $phase eq "setup" ? "SL" : "R" }]
  set swaps 0
  for {set round 0} {$round < 4} {incr round} {
    # Paths are read in full before any swap, since a swap invalidates them
    set work {}
    foreach path_end [find_timing_paths -path_delay $side -group_path_count 100000 \
                        -endpoint_path_count 1 -slack_max $margin] {
      set end_pin [$path_end pin]
      if { $end_pin eq "" || $end_pin eq "NULL" } {
        continue
      }
      lappend work [list [get_full_name $end_pin] $end_pin [eco_data_insts $path_end]]
    }
    set changed 0
    foreach item $work {
      lassign $item end_name end_pin insts
      if { [eco_end_slack $end_name $end_pin $side] >= $margin } {
        continue
      }
      foreach inst $insts {
        if { [dict exists $applied $inst] } {
          continue
        }
        if { [eco_swap $inst $vt] } {
          dict set applied $inst $vt
          lappend out "$inst $vt"
          incr changed
          if { [eco_end_slack $end_name $end_pin $side] >= $margin } {
            break
          }
        }
      }
    }
    puts "$tag: round $round: [llength $work] endpoints under $margin ps, $changed swaps"
    incr swaps $changed
    if { $changed == 0 } {
      break
    }
  }
  puts "$tag: $swaps cells to [expr { $vt eq "R" ? "RVT" : "SLVT" }]"
} elseif { $phase eq "slew" } {
  set split {}
  for {set round 0} {$round < 3} {incr round} {
    set changed 0
    set split {}
    foreach pin [eco_slew_violators $::env(REPORTS_DIR)/eco_slew_$::env(ECO_MODE)_$round.rpt] {
      set net [get_nets -quiet -of_objects $pin]
      if { [llength $net] != 1 } {
        continue
      }
      set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
      set swapped 0
      foreach drive $driver {
        set inst [get_full_name [get_cells -of_objects $drive]]
        if { ![dict exists $applied $inst] && [eco_swap $inst SL] } {
          dict set applied $inst SL
          lappend out "$inst SL"
          incr changed
          set swapped 1
        }
      }
      if { !$swapped && [lsearch -exact $split [get_full_name $net]] < 0 } {
        lappend split [get_full_name $net]
      }
    }
    puts "$tag: round $round: $changed drivers to SLVT, [llength $split] nets left over the limit"
    if { $changed == 0 } {
      break
    }
  }
  foreach name $split {
    lappend out "$name split"
  }
} elseif { $phase eq "plan" } {
  foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max $margin] {
    set end_pin [$path_end pin]
    if { $end_pin ne "" && $end_pin ne "NULL" } {
      lappend out "[get_full_name $end_pin] hold"
    }
  }
  puts "$tag: [llength $out] endpoints under $margin ps of hold slack"
} elseif { $phase eq "clock" } {
  set nets {}
  # Sign-off's clock slew check counts the registers' clock pins, the larger of the rise and fall
  # slew, and leaves out the macros' clock pins; the tree's buffer inputs are not in it.
  foreach pin [all_registers -clock_pins] {
    if { [[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock] } {
      continue
    }
    set vertex [lindex [$pin vertices] 0]
    set slew [sta::time_sta_ui [expr { max([$vertex slew rise max], [$vertex slew fall max]) }]]
    if { $slew <= $::env(ECO_CLOCK_SLEW) } {
      continue
    }
    set net [get_full_name [get_nets -of_objects $pin]]
    if { [lsearch -exact $nets $net] < 0 } {
      lappend nets $net
      puts "$tag: [get_full_name $pin] [format %.1f $slew] ps on $net"
    }
  }
  foreach net $nets {
    lappend out "$net clock"
  }
  puts "$tag: [llength $nets] clock nets with a pin over $::env(ECO_CLOCK_SLEW) ps"
} else {
  error "$tag: unknown phase"
}

eco_summary "$tag: after"
set file [open $::env(ECO_OUTPUT) w]
puts $file "# $tag, margin $margin ps (flow/eco_vt.tcl)"
foreach line $out {
  puts $file $line
}
close $file
puts "$tag: [llength $out] lines in [file tail $::env(ECO_OUTPUT)]"

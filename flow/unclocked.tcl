# Unclocked register check

# Stop when a register has no clock arrival
# In shift the kit's clock-gate views pass no clock with the test enable held at 1, so every
# register behind a gate drops out of timing and out of hold repair unless the session sees it.
proc stop_on_unclocked { tag } {
  set clocked 0
  set unclocked {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if { [string is double -strict $arrival] && abs($arrival) < 1e20 } {
      incr clocked
    } else {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "$tag: $clocked register clock pins with a clock arrival, [llength $unclocked] without"
  if { $clocked == 0 || [llength $unclocked] > 0 } {
    foreach name [lrange [lsort $unclocked] 0 9] {
      puts "$tag: no clock at $name"
    }
    error "$tag: [llength $unclocked] register clock pins have no clock arrival"
  }
}

# Open the clock gates in shift without the kit's views
# The registers' scan enables keep their case value, so only the scan paths into them are timed,
# while each gate's test enable is left free and its clock passes.
proc open_clock_gates_in_shift { } {
  set scan_en [get_ports scan_en]
  unset_case_analysis $scan_en
  set enables {}
  foreach pin [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] eq "SE" } {
      lappend enables $pin
    }
  }
  if { [llength $enables] == 0 } {
    error "open_clock_gates_in_shift: no register scan enable found"
  }
  set_case_analysis 1 $enables
  puts "shift: scan_en freed at the clock gates and held at 1 on [llength $enables] register scan enables"
}

# Timing summary by clock

# Write setup WNS, TNS and failing endpoints of every clock, and the worst hold slack if asked
proc report_clock_slack { file prefix { with_hold 0 } } {
  set stream [open $file w]
  puts $stream [format "%-12s %10s %12s %10s" clock wns_ps tns_ps failing]
  foreach clock [get_clocks *] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -group_path_count 100000 -endpoint_path_count 1 \
      -slack_max 0.0]
    set tns 0.0
    set wns 0.0
    foreach path $paths {
      set slack [get_property $path slack]
      set tns [expr {$tns + $slack}]
      set wns [expr {min($wns, $slack)}]
    }
    set line [format "%-12s %10.1f %12.1f %10d" $name $wns $tns [llength $paths]]
    puts $stream $line
    puts "$prefix: $line"
  }
  if { $with_hold } {
    set line [format "%-12s %10.1f" hold [worst_slack -min]]
    puts $stream $line
    puts "$prefix: $line"
  }
  close $stream
}

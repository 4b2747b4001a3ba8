# Timing repair after detailed placement

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set_dont_use $::env(DONT_USE_CELLS)
set reports $::env(REPORTS_DIR)

source [file dirname [info script]]/report.tcl

# Count cells by threshold voltage, leaving out taps and macros
proc report_cell_mix { } {
  set counts(all) 0
  set counts(SL) 0
  set area 0.0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master getType] eq "BLOCK" || [string match TAPCELL* [$master getName]] } {
      continue
    }
    incr counts(all)
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr counts(SL)
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  puts [format "place_repair: %d cells, %.1f um2, %.2f %% SLVT" $counts(all) $area \
    [expr {100.0 * $counts(SL) / $counts(all)}]]
}

# Write slew, capacitance and fanout violations and count them
proc report_electrical { tag } {
  set file $::env(REPORTS_DIR)/place_repair_electrical_$tag.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $file
  set stream [open $file]
  set count [regexp -all {VIOLATED} [read $stream]]
  close $stream
  puts "place_repair: $count slew, capacitance and fanout violations $tag repair"
}

# Report timing as detailed placement left it
estimate_parasitics -placement
puts "place_repair: before repair, ideal clocks"
report_cell_mix
report_electrical before
report_clock_slack $reports/place_repair_before.txt place_repair 1

# Repair slew, capacitance and fanout with scan_en and scan_mode free. The
# functional SDC holds both constant, and repair_design leaves constant nets
# alone, so scan_en would keep driving every scan flop unbuffered. The clock
# muxes on scan_mode are released meanwhile, because repair cannot buffer a
# net that reaches held cells (RSZ-3006).
set mode_ports [get_ports {scan_en scan_mode}]
set clock_muxes [get_cells u_clocks.u_*_mux.u_*]
unset_case_analysis $mode_ports
unset_dont_touch $clock_muxes
# Repair keeps 20 % of the slew and capacitance limits in hand. On route-27 sign-off found 66
# pins over the slew limit at SS, the far loads of 7 nets of 16 to 62 loads (the write queue's
# scan enables, its broadcast data bits and a gather-file column) that this repair had left
# just under the limit on placement estimates. The divider flops' D nets are held meanwhile:
# their flops are held, and with a margin repair otherwise stops on buffering into them
# (RSZ-3006, place-30). On run-25's placement the margin buffered 10 more nets for 104 more
# cells (+0.3 % of cell area), and the global route after it had no overflow (place-32).
set divider_d_nets [get_nets -of_objects [get_pins u_clocks.u_divider.*/D]]
set_dont_touch $divider_d_nets
log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
unset_dont_touch $divider_d_nets
set_dont_touch $clock_muxes
set_case_analysis 0 $mode_ports

# Repair setup
log_cmd repair_timing -setup -verbose

# Legalize the new and resized cells and connect their supplies
log_cmd detailed_placement
optimize_mirroring
check_placement -verbose
connect_supplies

# Report timing after repair, and the worst paths of each clock
estimate_parasitics -placement
puts "place_repair: after repair, ideal clocks"
report_cell_mix
report_electrical after
report_clock_slack $reports/place_repair_after.txt place_repair 1
set paths_file $reports/place_repair_paths.txt
file delete $paths_file
foreach clock [get_clocks *] {
  report_checks -path_delay max -group_path_count 5 -path_group [get_name $clock] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $paths_file
}
report_checks -path_delay min -group_path_count 5 -digits 1 >> $paths_file
report_checks -path_delay max -group_path_count 5 -format end -digits 1 \
  > $reports/place_repair_endpoints.txt
puts "place_repair: worst paths per clock in $paths_file"

write_db $::env(RESULTS_DIR)/3_6_place_repair.odb

# What-if of an ECO's edits: every register's hold and setup slack at one corner and mode
# WHATIF_DB is the database to time. With WHATIF_SPEF, it is timed on that SPEF (sign-off's own,
# for the database it extracted); without, every net gets the kit's layer parasitics on placement
# wires, so that a database before the edits and one after them are timed alike and the change
# at each endpoint can be added to its slack on sign-off's SPEF (scripts/eco_whatif.py). New nets
# have no wires before the ECO route, so this is the only timing of the edits before it.
# Writes WHATIF_OUT: one line per register data pin and clock-gate enable, "pin hold setup" in ps.

source [file join [file dirname [info script]] eco_common.tcl]
eco_read_libs
read_db $::env(WHATIF_DB)
eco_read_rvt_lef
if { [info exists ::env(WHATIF_SPEF)] && $::env(WHATIF_SPEF) ne "" } {
  eco_time $::env(ECO_MODE) $::env(WHATIF_SPEF)
} else {
  eco_constrain $::env(ECO_MODE)
  estimate_parasitics -placement
}
set pins [all_registers -data_pins]
set gates [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*"]
if { [llength $gates] > 0 } {
  set pins [concat $pins [get_pins -of_objects $gates -filter "direction == input && name == ENA"]]
}
set file [open $::env(WHATIF_OUT) w]
set written 0
foreach pin $pins {
  set hold [get_property $pin slack_min]
  set setup [get_property $pin slack_max]
  if { $hold eq "" || $setup eq "" } {
    continue
  }
  puts $file "[get_full_name $pin] $hold $setup"
  incr written
}
close $file
puts "eco what-if: $written endpoints to [file tail $::env(WHATIF_OUT)]"
if { $written == 0 } {
  error "eco what-if: no endpoint timed"
}

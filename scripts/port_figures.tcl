# Port figures for the integration notes, in func at one corner
#
# Reads the final database with sign-off's SPEF of the corner, reads the func SDC after the SPEF
# (as sign-off does, so that its port budgets count from the mean clock arrival on those wires)
# and prints, in ps: the mean clock arrival that the budgets count from for each functional
# clock, the earliest and latest register clock pin of each clock (late arrivals with the SDC's
# derates), the worst setup and hold slack of each port group against its budget, and the
# worst setup and hold slack of the block. Shift is left to sign-off, which times the registers
# behind clock gates that OpenSTA leaves unclocked there.
# Inputs: FIGURES_DB, FIGURES_SPEF, FIGURES_LIBS (one corner's Liberty list), FIGURES_CORNER.

proc give_up { message } {
  puts "port_figures: FAIL $message"
  exit 1
}
foreach name {FIGURES_DB FIGURES_SPEF FIGURES_LIBS FIGURES_CORNER} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
foreach file [list $::env(FIGURES_DB) $::env(FIGURES_SPEF) {*}$::env(FIGURES_LIBS)] {
  if { ![file readable $file] } {
    give_up "cannot read $file"
  }
}
source [file join [file dirname [info script]] rvt_views.tcl]
foreach library [with_rvt_views $::env(FIGURES_LIBS)] {
  read_liberty $library
}
read_db $::env(FIGURES_DB)
source flow/setup.tcl
read_spef $::env(FIGURES_SPEF)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
set tag "port_figures: func $::env(FIGURES_CORNER)"

foreach clock {clk_core clk_half clk_quarter hclk} {
  puts [format "$tag: mean arrival %s %.1f" $clock [mean_clock_arrival $clock]]
}

# Register clock pins by the one clock that reaches each; the divider flops are taps, not sinks
set arrivals [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if { [string match u_clocks.u_divider.* [get_full_name [$pin instance]]] } {
    continue
  }
  set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
  if { [llength $clocks] != 1 } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e9 } {
    give_up "[get_full_name $pin] has no arrival"
  }
  dict lappend arrivals [lindex $clocks 0] $arrival
}
dict for {clock values} $arrivals {
  set sorted [lsort -real $values]
  puts [format "$tag: registers %s %d from %.1f to %.1f" $clock [llength $sorted] [lindex $sorted 0] [lindex $sorted end]]
}

# The worst slack over every path group of the paths given
proc worst { side args } {
  set paths [find_timing_paths -path_delay $side -group_path_count 1 {*}$args]
  if { [llength $paths] == 0 } {
    give_up "no $side path for $args"
  }
  set slack 1e9
  foreach path $paths {
    set slack [expr { min($slack, [get_property $path slack]) }]
  }
  return [format "%.1f" $slack]
}
foreach {name ports side} [list \
    ing_* [get_ports ing_*] -from sync [get_ports sync] -from \
    {AHB inputs} [get_ports -filter "direction == input" ahb_*] -from egr_* [get_ports egr_*] -to \
    {AHB outputs} [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}] -to irq [get_ports irq] -to] {
  puts "$tag: port $name setup [worst max $side $ports] hold [worst min $side $ports]"
}
puts [format "$tag: block setup %.1f hold %.1f" [expr { [sta::worst_slack_cmd max] * 1e12 }] \
  [expr { [sta::worst_slack_cmd min] * 1e12 }]]

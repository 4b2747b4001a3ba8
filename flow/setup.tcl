# Session setup

# Read the kit's wire model
source $::env(PLATFORM_DIR)/setRC.tcl

# The kit gives M8 and M9 no resistance, which stops drop analysis (PSM-0021).
# Values are the extraction rules' resistance, with M7's capacitance.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01

# Estimate clock nets on M5 rather than the kit's 51 ohm/um average
set_wire_rc -clock -layer M5

# Keep the clock muxes that the RTL instantiates
set clock_mux_cells [get_cells -quiet u_clocks.u_*_mux.u_*]
if { [llength $clock_mux_cells] > 0 } {
  set_dont_touch $clock_mux_cells
}

# Connect the supply pins of every cell. global_connect skips dont_touch cells
# (ODB-0383), so the clock muxes are released for it and held again after.
proc connect_supplies { } {
  set held_cells [get_cells -quiet u_clocks.u_*_mux.u_*]
  if { [llength $held_cells] > 0 } {
    unset_dont_touch $held_cells
  }
  global_connect
  if { [llength $held_cells] > 0 } {
    set_dont_touch $held_cells
  }
}

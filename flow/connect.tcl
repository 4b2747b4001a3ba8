# After global placement

# Release the nets held through placement
unset_dont_touch [get_nets -of_objects [get_pins -of_objects [get_cells u_clocks.u_*_mux.u_*] \
  -filter "direction == input"]]

source [file join [file dirname [info script]] port_buffers.tcl]

# Connect the cells that placement added since the grid was built
connect_supplies

source [file join [file dirname [info script]] dividers.tcl]

# Nets into the root muxes

# Hold the nets into the root muxes through global placement
# The muxes are dont_touch, and the timing-driven placement's repair stopped on buffering the
# scan clock's port net in front of them (RSZ-3006, run-44's first start). The port buffers
# after placement take these nets over.
set root_mux_nets [get_nets -of_objects [get_pins -of_objects [get_cells u_clocks.u_*_mux.u_*] \
  -filter "direction == input"]]
set_dont_touch $root_mux_nets
puts "global placement: [llength $root_mux_nets] nets into the root muxes held"

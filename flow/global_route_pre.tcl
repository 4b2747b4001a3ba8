# Before the global-route stage

source [file join [file dirname [info script]] route_layers.tcl]

# Leave the hold delay cells out of the detailed placement's padding
# The stage legalizes every cell with CELL_PAD_IN_SITES_DETAIL_PLACEMENT sites of padding on
# each side, while the tree stage's sessions legalize without it. With the hold repairs after
# the balance, run-53's first try of this stage could not place two registers of the read-word
# file (DPL-0036) among the 13,800 or so hold buffers. A delay cell has one input and one output
# pin, so it keeps no padding, and the other cells keep theirs.
set_placement_padding -masters $::env(HOLD_DELAY_CELLS) -left 0 -right 0

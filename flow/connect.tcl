# After global placement

source [file join [file dirname [info script]] port_buffers.tcl]

# Connect the cells that placement added since the grid was built
connect_supplies

source [file join [file dirname [info script]] dividers.tcl]

# Vt swaps alone on the routed database
# The kit's Vt flavours of a cell differ only in their implant layer, so a swap keeps every pin
# and wire, and fill stays as it is: the database goes to the final stage with no new route.
# This applies the plan's swap lists (flow/eco_vt.tcl) and the lists named by ECO_SWAP_EXTRA, and nothing else.

source $::env(SCRIPTS_DIR)/util.tcl
source [file join [file dirname [info script]] eco_common.tcl]
eco_read_libs
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
eco_read_rvt_lef
set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set applied [eco_apply_swaps $::env(ECO_SWAPS)]
set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  if { [dict get $before [$inst getName]] ne [[$inst getMaster] getName] } {
    incr moved
  }
}
puts "eco swap: [dict size $applied] swaps listed, $moved cells changed flavour"
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

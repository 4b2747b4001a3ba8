# Route the nets that the hold ECO left without wires, then fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# No global route runs here: each net without wires gets one guide on M1 to M4, the box of its
# pins widened by 2 um, and every other net keeps its wires and guides. On the kit's gcd, with 22
# hold buffers and 44 such nets, the detailed router so ended with no violation.
set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
set die [$block getDieArea]
set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" } {
    continue
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if { [llength $boxes] < 2 } {
    continue
  }
  set x0 [[lindex $boxes 0] xMin]
  set y0 [[lindex $boxes 0] yMin]
  set x1 [[lindex $boxes 0] xMax]
  set y1 [[lindex $boxes 0] yMax]
  foreach box $boxes {
    set x0 [expr { min($x0, [$box xMin]) }]
    set y0 [expr { min($y0, [$box yMin]) }]
    set x1 [expr { max($x1, [$box xMax]) }]
    set y1 [expr { max($y1, [$box yMax]) }]
  }
  set guide [odb::Rect]
  $guide init [expr { max($x0 - $margin, [$die xMin]) }] [expr { max($y0 - $margin, [$die yMin]) }] \
    [expr { min($x1 + $margin, [$die xMax]) }] [expr { min($y1 + $margin, [$die yMax]) }]
  $net clearGuides
  foreach layer {M1 M2 M3 M4} above {M2 M3 M4 M5} {
    odb::dbGuide_create $net [$tech findLayer $layer] [$tech findLayer $above] $guide 0
  }
  incr nets
}
puts "eco route: $nets nets to route"
if { $nets > 0 } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
}
remove_fillers
filler_placement $::env(FILL_CELLS)
connect_supplies
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

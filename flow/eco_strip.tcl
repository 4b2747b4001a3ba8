# Strip the ECO's wires

read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
set block [ord::get_db_block]

# Remove every signal and clock wire and guide
# The ECO's cells are then routed with the rest from a new global route. On route-27, a route of
# the 1,950 changed nets among wires held as they were read 37,027 violations after its first
# pass and cut them by less than half in its second, against 45,984 and 8,982 for a whole route.
set stripped 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr stripped
  }
  $net clearGuides
}
puts "eco strip: $stripped nets lose their wires"

write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

# Route the nets that the ECO left without wires, then fill

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# No global route runs here: each net without wires gets one guide on M1 to M4, the box of its
# pins widened by 2 um. On the kit's gcd, with 22 hold buffers and 44 such nets, the detailed
# router so ended with no violation.
set margin [expr { 2 * [$block getDbUnitsPerMicron] }]
set die [$block getDieArea]

# The box of a net's pins, or nothing for a net of fewer than two pins
proc eco_pins_box { net } {
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  if { [llength $boxes] < 2 } {
    return {}
  }
  return [list [tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]] \
    [tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]] \
    [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]]
}

proc eco_guide { net box } {
  lassign $box x0 y0 x1 y1
  set guide [odb::Rect]
  $guide init [expr { max($x0 - $::margin, [$::die xMin]) }] [expr { max($y0 - $::margin, [$::die yMin]) }] \
    [expr { min($x1 + $::margin, [$::die xMax]) }] [expr { min($y1 + $::margin, [$::die yMax]) }]
  $net clearGuides
  foreach layer {M1 M2 M3 M4} above {M2 M3 M4 M5} {
    odb::dbGuide_create $net [$::tech findLayer $layer] [$::tech findLayer $above] $guide 0
  }
}

set nets 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" } {
    continue
  }
  set box [eco_pins_box $net]
  if { $box eq {} } {
    continue
  }
  eco_guide $net $box
  incr nets
}
puts "eco route: $nets nets to route"

# Every routed net loses its guides, so that the router keeps its wires as they are and works only
# on the nets without wires. With guides kept on the routed nets near the changed ones (over
# 51,000 on route-27), the router rerouted those too, read thousands of violations in its first
# pass, and stopped on a kept net's pin that its access analysis, run with every wire in place,
# left without an access point (DRT-1231). The cost: a violation between a new wire and a kept
# one can only be mended on the new side; on the kit's gcd, 30 nets rerouted so kept 4 violations
# through pass 3 that guides on their neighbours had cleared.
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
    $net clearGuides
    incr cleared
  }
}
puts "eco route: $cleared routed nets keep their wires and lose their guides"

# The router's passes are capped as the main route's are (ECO_ROUTE_LAST_PASS, numbered from 0).
# If it stops on a pin without an access point (DRT-1231), the nets of every cell within 1 um of
# that pin's cell lose their wires and get guides, and the route runs again, at most
# ECO_ROUTE_RETRIES more times. Any other stop ends the stage.
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_LAST_PASS)
}
proc eco_free_around { names } {
  set halo [expr { [$::block getDbUnitsPerMicron] }]
  set zones {}
  foreach name $names {
    set inst [$::block findInst $name]
    if { $inst eq "NULL" } {
      error "eco route: the router names cell $name, which is not in the design"
    }
    set box [$inst getBBox]
    lappend zones [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
      [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  }
  set freed [dict create]
  foreach inst [$::block getInsts] {
    set box [$inst getBBox]
    foreach zone $zones {
      lassign $zone x0 y0 x1 y1
      if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" } {
          dict set freed [$net getName] $net
        }
      }
      break
    }
  }
  dict for {name net} $freed {
    odb::dbWire_destroy [$net getWire]
    set box [eco_pins_box $net]
    if { $box ne {} } {
      eco_guide $net $box
    }
  }
  return [dict size $freed]
}
if { $nets > 0 } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  for {set attempt 0} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch eco_detailed_route message]
    set output [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    puts "eco route: the router stopped: $message"
    set cells {}
    foreach {- pin} [regexp -all -inline {Pin (\S+) does not have access point} $output] {
      lappend cells [string range $pin 0 [expr { [string last / $pin] - 1 }]]
    }
    if { [llength $cells] == 0 || $attempt >= $::env(ECO_ROUTE_RETRIES) } {
      error "eco route: the router stopped ($message), and no retry is left for it"
    }
    puts "eco route: [eco_free_around $cells] nets around [join $cells {, }] lose their wires;\
      routing again"
  }
}
remove_fillers
filler_placement $::env(FILL_CELLS)
connect_supplies
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

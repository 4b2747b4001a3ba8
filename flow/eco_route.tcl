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
set eco_boxes {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" } {
    continue
  }
  set box [eco_pins_box $net]
  if { $box eq {} } {
    continue
  }
  lappend eco_boxes $box
  eco_guide $net $box
  incr nets
}
puts "eco route: $nets nets to route"

# Every routed net whose pins' box reaches a 2 um bin that the box of a net to route (widened by
# 2 um) reaches keeps its guides, so that the router may rip it up where the two meet; every
# other routed net loses its guides and is then left as it is, so that the router's passes work
# only where something changed. On the kit's gcd,
# with the guides taken off every routed net, 30 rerouted nets kept 4 violations through pass 3;
# with the guides kept on the nets near them, pass 3 ended with none.
set bin [expr { 2 * [$block getDbUnitsPerMicron] }]
set marked [dict create]
foreach box $eco_boxes {
  lassign $box x0 y0 x1 y1
  for {set bx [expr { ($x0 - $margin) / $bin }]} {$bx <= ($x1 + $margin) / $bin} {incr bx} {
    for {set by [expr { ($y0 - $margin) / $bin }]} {$by <= ($y1 + $margin) / $bin} {incr by} {
      dict set marked "$bx,$by" 1
    }
  }
}
set kept 0
set cleared 0
foreach net [$block getNets] {
  if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL" } {
    continue
  }
  set near 0
  set box [eco_pins_box $net]
  if { $box ne {} } {
    lassign $box x0 y0 x1 y1
    for {set bx [expr { $x0 / $bin }]} {!$near && $bx <= $x1 / $bin} {incr bx} {
      for {set by [expr { $y0 / $bin }]} {$by <= $y1 / $bin} {incr by} {
        if { [dict exists $marked "$bx,$by"] } {
          set near 1
          break
        }
      }
    }
  }
  if { $near } {
    incr kept
  } else {
    $net clearGuides
    incr cleared
  }
}
puts "eco route: $kept routed nets near them keep their guides, $cleared lose them"

# The router works on the marked regions of the whole block, the violations that the main route
# left among them, so its passes are capped as the main route's are (ECO_ROUTE_LAST_PASS,
# numbered from 0).
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_ROUTE_LAST_PASS)
}
if { $nets > 0 } {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  if { [catch eco_detailed_route message] } {
    # A new cell can take the access points of a neighbour's pin whose net keeps its wires, and
    # the router then stops (DRT-1231 is the one known case). Every net of a cell within 2 um of
    # a net to route loses its wires too, and the route runs once more; a second stop ends the
    # stage.
    puts "eco route: the router stopped: $message"
    if { ![string match *DRT-* $message] } {
      error "eco route: not a router message: $message"
    }
    set halo [expr { 2 * [$block getDbUnitsPerMicron] }]
    set bin [expr { 10 * [$block getDbUnitsPerMicron] }]
    set zones [dict create]
    foreach net [$block getNets] {
      if { [$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] ne "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        set zone [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
          [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
        for {set bx [expr { [lindex $zone 0] / $bin - 1 }]} {$bx <= [lindex $zone 2] / $bin} {incr bx} {
          for {set by [expr { [lindex $zone 1] / $bin - 1 }]} {$by <= [lindex $zone 3] / $bin} {incr by} {
            dict lappend zones "$bx,$by" $zone
          }
        }
      }
    }
    # Zones are filed under every bin they reach and the one below, and a cell under the bin of
    # its lower left corner, so that a cell reaching into a zone from below or from the left is
    # found.
    set near [dict create]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      set key "[expr { [$box xMin] / $bin }],[expr { [$box yMin] / $bin }]"
      if { ![dict exists $zones $key] } {
        continue
      }
      foreach zone [dict get $zones $key] {
        lassign $zone x0 y0 x1 y1
        if { [$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1 } {
          continue
        }
        foreach iterm [$inst getITerms] {
          set other [$iterm getNet]
          if { $other ne "NULL" && [$other getSigType] in {SIGNAL CLOCK} } {
            dict set near [$other getName] $other
          }
        }
        break
      }
    }
    set destroyed 0
    dict for {name net} $near {
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
        set box [eco_pins_box $net]
        if { $box ne {} } {
          eco_guide $net $box
        }
        incr destroyed
      }
    }
    puts "eco route: wires taken off $destroyed neighbouring nets, routing again"
    eco_detailed_route
  }
}
remove_fillers
filler_placement $::env(FILL_CELLS)
connect_supplies
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

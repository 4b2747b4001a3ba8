# Detailed route of the ECO's nets among the wires that stay
# The router's first passes route only the nets without wires (nets with wires keep them), and its
# later passes repair the markers that are left, wherever they are. Fill goes back in after it.
# This runs in a session of its own, without timing, since the router alone needs most of the
# machine's memory.
#
# The router's own schedule stands. Its second and third passes visit the whole die and, on
# eco-33, left the M1 and M2 spacing markers beside wires that stay as they were; but a schedule
# without them (one pass for the nets without wires, then marker-repair passes, eco-35) routed the
# same 178 nets to 23 violations after pass 6 (10,686 s) and to 0 only after pass 9 (14,120 s),
# where the router's own reached 0 after pass 7 in 10,610 s (eco-33): the new nets' shorts, which
# those passes reroute, were left to the slower marker passes.
#
# The router can stop with DRT-1231 (a pin without an access point) on a pin of a net that kept
# its wires, next to a changed one (eco-33: two scan-enable pins beside a split data net). Each
# such net then loses its wires too and the route starts again, up to ECO_ROUTE_ATTEMPTS times.
# The nets freed so are written to ECO_OUTPUT_freed.txt, and a later run of this stage on the same
# input frees them from the start.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_INPUT).odb
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set freed_file $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_freed.txt

proc eco_free { name } {
  set net [$::block findNet $name]
  if { $net eq "NULL" } {
    error "eco route: no net $name"
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

set freed {}
if { [file exists $freed_file] } {
  set file [open $freed_file]
  foreach name [split [read $file] \n] {
    if { $name ne "" } {
      eco_free $name
      lappend freed $name
    }
  }
  close $file
  puts "eco route: [llength $freed] nets freed by earlier runs"
}

set unrouted 0
foreach net [$block getNets] {
  if { [$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL"
       && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    incr unrouted
  }
}
puts "eco route: $unrouted nets to route"

for {set attempt 1} {1} {incr attempt} {
  # The router's messages go to a file of their own, which is read for DRT-1231 and then printed
  set log $::env(REPORTS_DIR)/5_eco_route_$attempt.log
  utl::redirectFileBegin $log
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
                        -droute_end_iter $::env(ECO_ROUTE_LAST_PASS) -verbose 1 } message]
  utl::redirectFileEnd
  set file [open $log]
  set text [read $file]
  close $file
  puts $text
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if { [llength $pins] == 0 || $attempt >= $::env(ECO_ROUTE_ATTEMPTS) } {
    error "eco route: attempt $attempt: $message"
  }
  foreach {match pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr { $slash - 1 }]]]
    set iterm [$inst findITerm [string range $pin [expr { $slash + 1 }] end]]
    set net [$iterm getNet]
    if { $net ne "NULL" && [lsearch -exact $freed [$net getName]] < 0 } {
      eco_free [$net getName]
      lappend freed [$net getName]
      puts "eco route: attempt $attempt: DRT-1231 at $pin; [$net getName] loses its wires"
    }
  }
  set file [open $freed_file w]
  puts $file [join $freed \n]
  close $file
}
# The route is written before fill, so that a stop in fill keeps it (eco-33 lost a 3-hour route
# to DPL-0050). Gaps beside an RVT cell take RVT fill, which FILL_CELLS does not list.
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_unfilled.odb
set fills $::env(FILL_CELLS)
foreach fill $::env(FILL_CELLS) {
  if { [regsub {_ASAP7_75t_(L|SL)$} $fill {_ASAP7_75t_R} rvt] && [lsearch -exact $fills $rvt] < 0
       && [[ord::get_db] findMaster $rvt] ne "NULL" } {
    lappend fills $rvt
  }
}
filler_placement $fills
connect_supplies
check_placement -verbose
write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT).odb

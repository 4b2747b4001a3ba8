# Detailed route of the ECO's nets among the wires that stay
# The router runs pass by pass: one pass that routes only the nets without wires (nets with wires
# keep them), then passes that repair the markers that are left, wherever they are, until none are
# left or ECO_ROUTE_LAST_PASS. Fill goes back in after it. This runs in a session of its own,
# without timing, since the router alone needs most of the machine's memory.
#
# The router's own schedule makes its first three passes of that first kind, and each visits the
# whole die. On eco-33 (178 nets) they took 34, 41 and 27 minutes and left 4,159, 2,566 and 2,514
# violations: the second and third left the 857 M1 and 1,446 M2 spacing markers next to wires
# that stay as they were, and the first marker-repair pass then took the count to 147 in 26
# minutes. So the second and third are left out here. The passes' settings are the router's own
# for its passes 0 and 3 to 9 (route shape cost 8, marker cost 32, as in its sources).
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
  set failed [catch { detailed_route -single_step_dr -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt \
                        -verbose 1 } message]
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
# The passes: size, offset, maze iterations, route shape, marker and fixed shape costs, marker
# decay, rip-up mode (0 markers, 3 nets without wires) and whether to follow the guides
set shape 8
set marker 32
set start [clock seconds]
drt::step_dr 7 0 3 $shape 0 $shape 0.95 3 1
set pass 0
puts "eco route: pass 0 (nets without wires): [drt::detailed_route_num_drvs] violations,\
      [expr { [clock seconds] - $start }] s"
while { [drt::detailed_route_num_drvs] > 0 && $pass < $::env(ECO_ROUTE_LAST_PASS) } {
  incr pass
  drt::step_dr 7 [expr { -(($pass - 1) % 7) }] 8 $shape $marker [expr { 2 * $shape }] 0.95 0 0
  puts "eco route: pass $pass (markers): [drt::detailed_route_num_drvs] violations,\
        [expr { [clock seconds] - $start }] s"
}
drt::step_end
puts "eco route: [drt::detailed_route_num_drvs] violations after pass $pass"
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

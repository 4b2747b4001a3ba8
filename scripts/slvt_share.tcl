# SLVT share of cells

set database [expr {[info exists ::env(SLVT_DB)] ? $::env(SLVT_DB) : ""}]
set share_max [expr {[info exists ::env(SLVT_SHARE_MAX)] ? $::env(SLVT_SHARE_MAX) : 35.0}]

if { $database eq "" || ![file readable $database] } {
  puts "slvt_share: FAIL cannot read database '$database' (set SLVT_DB)"
  exit 1
}
puts "slvt_share: reading $database"
read_db $database

# Count standard cells by flavor
# Fill, decap and tap cells are left out, because the SLVT fillers would otherwise count.
set counts [dict create L 0 R 0 SL 0 other 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if { ![string match CORE* $type] || $type in {CORE_SPACER CORE_WELLTAP} } {
    continue
  }
  if { [regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor] } {
    dict incr counts $flavor
  } else {
    dict incr counts other
  }
}
set total [tcl::mathop::+ {*}[dict values $counts]]
if { $total == 0 } {
  puts "slvt_share: FAIL no standard cells found in $database"
  exit 1
}

# Judge the share
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "%-8s %8s %8s" flavor cells share]
foreach {flavor label} {L LVT R RVT SL SLVT other other} {
  puts [format "%-8s %8d %7.2f%%" $label [dict get $counts $flavor] [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
puts [format "%-8s %8d" total $total]
if { $share > $share_max } {
  puts [format "slvt_share: FAIL %.2f %% of %d cells are SLVT, at most %.2f %% allowed" $share $total $share_max]
  exit 1
}
puts [format "slvt_share: PASS %.2f %% of %d cells are SLVT, at most %.2f %% allowed" $share $total $share_max]
exit 0

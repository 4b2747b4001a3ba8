# Scan flop swap and chain stitching

set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8
set report_dir $::env(REPORTS_DIR)

# Flops that stay out of the chains: the clock divider and the first stage of
# every synchronizer. Reset synchronizers have an asynchronous reset, so no
# scan twin, and stay out as well.
set excluded_patterns {u_clocks.u_divider.* *.stage1_q*}

proc scan_excluded { name patterns } {
  foreach pattern $patterns {
    if { [string match $pattern $name] } {
      return 1
    }
  }
  return 0
}

proc port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    utl::error FLW 911 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Replace a plain flop by its scan twin under the same name and nets
proc swap_to_scan { block inst scan_master scan_enable } {
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if { $net ne "NULL" } {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  return $scan_inst
}

set scan_enable [port_net $block scan_en]
set swapped 0
set excluded {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFF([HL])QNx([123])_ASAP7_75t_(L|SL|R)$} $master_name -> edge size vt] } {
    if { [string match DFFASR* $master_name] } {
      lappend excluded [list [$inst getName] $master_name "asynchronous reset"]
    } elseif { [regexp {^DHL|^DLL} $master_name] && ![string match scan_lockup* [$inst getName]] } {
      lappend excluded [list [$inst getName] $master_name "latch"]
    }
    continue
  }

  # Run the divider flops in SLVT and leave them out of the chains
  if { [string match u_clocks.u_divider.* [$inst getName]] } {
    set fast [$db findMaster DFF${edge}QNx${size}_ASAP7_75t_SL]
    if { $vt ne "SL" } {
      $inst swapMaster $fast
    }
    lappend excluded [list [$inst getName] [$fast getName] "clock divider"]
    continue
  }
  if { [scan_excluded [$inst getName] $excluded_patterns] } {
    lappend excluded [list [$inst getName] $master_name "synchronizer first stage"]
    continue
  }
  swap_to_scan $block $inst [$db findMaster SDF${edge}x${size}_ASAP7_75t_$vt] $scan_enable
  incr swapped
}
if { $swapped > 0 } {
  puts "scan: swapped $swapped flops for scan flops"
  set stream [open $report_dir/scan_excluded.txt w]
  foreach entry [lsort -index 0 $excluded] {
    puts $stream [join $entry "\t"]
  }
  close $stream
  puts "scan: [llength $excluded] registers left out, listed in $report_dir/scan_excluded.txt"
}

# Stitch chains once the cells have locations
set scan_flops {}
set placed 1
foreach inst [$block getInsts] {
  if { [string match SDF* [[$inst getMaster] getName]] } {
    lappend scan_flops $inst
    if { ![$inst isPlaced] } {
      set placed 0
    }
  }
}
if { !$placed || [llength $scan_flops] == 0 } {
  return
}

# Name the clock domain of a register by walking back from its clock pin
# through buffers, inverters and clock gates to a root mux
proc clock_root { iterm } {
  set net [$iterm getNet]
  while { $net ne "NULL" } {
    if { [info exists ::scan_root_cache([$net getName])] } {
      return $::scan_root_cache([$net getName])
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      set root [$net getName]
      break
    }
    set inst [$driver getInst]
    set name [$inst getName]
    if { [regexp {^u_clocks\.u_(core|half|quarter|bus)_mux\.u_gate$} $name -> root] } {
      break
    }
    set input "NULL"
    foreach pin {CLK A} {
      set candidate [$inst findITerm $pin]
      if { $candidate ne "NULL" } {
        set input $candidate
        break
      }
    }
    if { $input eq "NULL" || [llength [$inst getITerms]] > 6 } {
      set root $name
      break
    }
    set net [$input getNet]
  }
  if { $net eq "NULL" } {
    set root unclocked
  }
  set ::scan_root_cache([[$iterm getNet] getName]) $root
  return $root
}

# Order each domain by a serpentine over bands of rows, falling-edge flops first
set band [expr {20 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
array unset ::scan_root_cache
array unset domain_flops
foreach inst $scan_flops {
  set root [clock_root [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  set row_band [expr {$y / $band}]
  set key [expr {$row_band % 2 ? -$x : $x}]
  set edge [expr {[string match SDFL* [[$inst getMaster] getName]] ? 0 : 1}]
  lappend domain_flops($root) [list $edge $row_band $key $inst]
}

# Put the domains in sequence, hclk last, and cut the list into equal chains
set ordered {}
foreach root {half core quarter bus} {
  if { [info exists domain_flops($root)] } {
    foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -integer -index 2 \
      $domain_flops($root)]]] {
      lappend ordered [list $root [lindex $entry 3]]
    }
    unset domain_flops($root)
  }
}
if { [array size domain_flops] > 0 } {
  utl::error FLW 912 "Scan flops clocked from outside the root muxes: [array names domain_flops]"
}
set length [expr {([llength $ordered] + $chain_count - 1) / $chain_count}]
set chains {}
for { set index 0 } { $index < $chain_count } { incr index } {
  lappend chains [lrange $ordered [expr {$index * $length}] [expr {($index + 1) * $length - 1}]]
}

# Remove a net that has lost its loads, with the tie cells and buffers that drove it
proc remove_undriven_logic { net } {
  while { $net ne "NULL" && [llength [$net getBTerms]] == 0 } {
    set users [$net getITerms]
    if { [llength $users] > 1 } {
      return
    }
    set next "NULL"
    if { [llength $users] == 1 } {
      set driver [[lindex $users 0] getInst]
      if { ![regexp {^(TIE|BUF)} [[$driver getMaster] getName]] } {
        return
      }
      set input [$driver findITerm A]
      if { $input ne "NULL" } {
        set next [$input getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Stitch each chain. A lockup latch, clocked by the launching flop's clock and
# open while it is low, sits wherever a chain changes domain. Where it passes
# between hclk and the core clocks, an AND with scan_mode follows the latch, so
# that the asynchronous scan data path is constant in functional mode.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set gate_master [$db findMaster AND2x2_ASAP7_75t_L]
set scan_mode [port_net $block scan_mode]
set stream [open $report_dir/scan_chains.txt w]
for { set chain 0 } { $chain < $chain_count } { incr chain } {
  set members [lindex $chains $chain]
  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous_root ""
  set previous_inst ""
  set lockups 0
  foreach member $members {
    lassign $member root inst
    if { $previous_root ne "" && $root ne $previous_root } {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
      set latch_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm Q] connect $latch_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      puts $stream "$chain\tlockup\t[$latch getName]\t$previous_root>$root"
      set previous_net $latch_net
      if { ($previous_root eq "bus") != ($root eq "bus") } {
        set gate [odb::dbInst_create $block $gate_master scan_lockup_${chain}_${lockups}_gate]
        set gate_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_gated]
        [$gate findITerm A] connect $previous_net
        [$gate findITerm B] connect $scan_mode
        [$gate findITerm Y] connect $gate_net
        $gate setLocation {*}[$inst getLocation]
        $gate setPlacementStatus PLACED
        puts $stream "$chain\tgate\t[$gate getName]\t$previous_root>$root"
        set previous_net $gate_net
      }
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set output [$inst findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block [$inst getName]_scan_q]
    }
    puts $stream "$chain\t$root\t[$inst getName]"
    set previous_net [$output getNet]
    set previous_root $root
    set previous_inst $inst
  }

  # Drive the scan output from the last flop through an AND with scan_mode.
  # The output then holds 0 in functional mode, where scan_mode is 0 by case
  # analysis, and needs no output delay there.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied_net [$port getNet]
  $port disconnect
  if { $tied_net ne "NULL" } {
    remove_undriven_logic $tied_net
  }
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
  if { [$block findNet "scan_out\[$chain\]"] ne "NULL" } {
    utl::error FLW 913 "Net scan_out\[$chain\] still has loads once its port is moved."
  }
  set gate_net [odb::dbNet_create $block "scan_out\[$chain\]"]
  [$gate findITerm A] connect $previous_net
  [$gate findITerm B] connect $scan_mode
  [$gate findITerm Y] connect $gate_net
  $port connect $gate_net
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  puts $stream "$chain\tgate\t[$gate getName]\tscan_out\[$chain\]"
  puts "scan: chain $chain has [llength $members] flops and $lockups lockup latches"
}
close $stream

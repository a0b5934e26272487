set block [ord::get_db_block]
set scan_cells [dict values $scan_masters]

# CLOCK DOMAINS
# A clock pin is traced back through buffers, inverters and clock gates to
# the port that drives it.
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] }
  }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inputs {}
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          dict set inputs [[$input getMTerm] getName] [$input getNet]
        }
      }
      if {[dict exists $inputs CLK]} {
        set root [clock_root [dict get $inputs CLK]]
      } elseif {[dict size $inputs] == 1} {
        set root [clock_root [lindex [dict values $inputs] 0]]
      } else {
        error "scan_stitch: clock net [$net getName] is driven by [[$iterm getInst] getName], which is no buffer or clock gate"
      }
    }
  }
  if {$root eq ""} { error "scan_stitch: clock net [$net getName] has no driver" }
  set clock_roots($net) $root
  return $root
}

set domains {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_cells} { continue }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} { error "scan_stitch: [$inst getName] has no clock" }
  dict lappend domains [clock_root $clock] $inst
}

set expected [concat $core_clock_port $port_clock_ports]
foreach root [dict keys $domains] {
  if {$root ni $expected} { error "scan_stitch: flops clocked from $root, which has no chain" }
}

# CHAIN ORDER
# Flops follow a Hilbert curve over the bounding box of their chain. The
# curve keeps neighbours close and starts and ends on the south side of the
# box, where the scan pins are.
proc flop_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc hilbert_order {flops} {
  set size 256
  set xs [lmap inst $flops { lindex [flop_centre $inst] 0 }]
  set ys [lmap inst $flops { lindex [flop_centre $inst] 1 }]
  set xmin [tcl::mathfunc::min {*}$xs]
  set ymin [tcl::mathfunc::min {*}$ys]
  set xspan [expr {max(1, [tcl::mathfunc::max {*}$xs] - $xmin)}]
  set yspan [expr {max(1, [tcl::mathfunc::max {*}$ys] - $ymin)}]
  set keyed {}
  foreach inst $flops x $xs y $ys {
    set column [expr {min($size - 1, int(($x - $xmin) * $size / $xspan))}]
    set row [expr {min($size - 1, int(($y - $ymin) * $size / $yspan))}]
    lappend keyed [list [hilbert_index $size $column $row] $x $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]
}

proc split_chains {flops count} {
  set by_x [lsort -real -index 0 [lmap inst $flops { list [lindex [flop_centre $inst] 0] $inst }]]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set column [lmap entry [lrange $by_x $first $last] { lindex $entry 1 }]
    lappend chains [hilbert_order $column]
  }
  return $chains
}

# A chain must not end on the first stage of a synchroniser, where the
# scan-out port would see a metastable value after capture.
proc fix_chain_end {chain} {
  global sync_first_stage
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match $sync_first_stage [[lindex $chain $index] getName]]} { break }
  }
  if {$index < 0} { error "scan_stitch: a chain holds only synchroniser first stages" }
  if {$index != $last} {
    set tail [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $tail]]
  }
  return $chain
}

set chains {}
foreach chain [split_chains [dict get $domains $core_clock_port] $core_chains] {
  lappend chains [fix_chain_end $chain]
}
foreach port $port_clock_ports {
  if {![dict exists $domains $port]} { error "scan_stitch: no flops on $port" }
  lappend chains [fix_chain_end [lindex [split_chains [dict get $domains $port] 1] 0]]
}

# STITCH
proc port_net {name} {
  set bterm [$::block findBTerm $name]
  if {$bterm eq "NULL"} { error "scan_stitch: no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the netlist, so the tie logic that drove
# each one is removed once the port moves to its chain.
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} { return }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { return }
  }
  set drivers [lmap iterm [$net getITerms] { $iterm getInst }]
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} { return }
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
    }
  }
  odb::dbNet_destroy $net
  foreach inst $drivers { odb::dbInst_destroy $inst }
  foreach input [lsort -unique $inputs] { remove_dead_driver $input }
}

set index 0
foreach chain $chains {
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $chain {
    set data [$inst findITerm SCD]
    if {[$data getNet] ne "NULL"} { $data disconnect }
    $data connect $previous
    set previous [output_net $inst]
  }

  set out_port [$block findBTerm "scan_out\[$index\]"]
  if {$out_port eq "NULL"} { error "scan_stitch: no port scan_out\[$index\]" }
  set old_net [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    remove_dead_driver $old_net
  }
  $out_port connect $previous

  set length 0
  set previous_centre [flop_centre [lindex $chain 0]]
  foreach inst $chain {
    set centre [flop_centre $inst]
    set length [expr {$length + abs([lindex $centre 0] - [lindex $previous_centre 0]) \
      + abs([lindex $centre 1] - [lindex $previous_centre 1])}]
    set previous_centre $centre
  }
  set root [clock_root [[[lindex $chain 0] findITerm CLK] getNet]]
  puts [format "scan_stitch: chain %2d on %-8s %5d flops, %6.0f um between flops, ends on %s" $index $root \
    [llength $chain] [expr {double($length) / [[$block getTech] getDbUnitsPerMicron]}] [[lindex $chain end] getName]]
  incr index
}

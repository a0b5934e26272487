source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(ECO_SETTINGS)
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
source [file join [file dirname [info script]] ring_repair.tcl]
set_thread_count $thread_count

read_corner_libraries {slow fast}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
read_layout_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use
no_crosstalk_repair
read_corner_spefs $::env(ECO_START_SPEF) {slow fast}
foreach line [timing_summary {slow fast}] { puts "eco: release $line" }

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set masters_before [dict create]
set places_before [dict create]
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
  dict set places_before [$inst getName] [$inst getLocation]
}

# NETLIST EDITS
# The edits come from the comparison of the routed netlist with the new
# synthesis. Plain fill goes first and is placed again by the final stage.
# Decap cells stay where they are.
set fill_masters {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fill_masters} {
    odb::dbInst_destroy $inst
    incr fill_removed
  }
}
puts "eco: $fill_removed fill cells taken out"
global_route -start_incremental
source $::env(ECO_PATCH)
puts "eco: [llength $eco_new_insts] cells added, [llength $eco_dead] cells to remove"

foreach name $eco_dead {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name to remove" }

  # A removed flop leaves its scan chain. What it still drives, which can
  # only be the chain's next flop or a hold buffer on the way, takes the
  # removed flop's scan input instead.
  set scan [$inst findITerm SCD]
  if {$scan ne "NULL" && [$scan getNet] ne "NULL"} {
    set chain_in [$scan getNet]
    set chain_out [[$inst findITerm Q] getNet]
    if {[llength [$chain_out getBTerms]]} { error "eco: removed flop $name ends a scan chain" }
    foreach term [$chain_out getITerms] {
      set load [$term getInst]
      if {$load eq $inst || [$load getName] in $eco_dead} { continue }
      $term disconnect
      $term connect $chain_in
      puts "eco: [$load getName] takes [$chain_in getName] in place of removed $name"
    }
    lappend eco_touched_nets [$chain_in getName]
  }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend eco_touched_nets [$net getName] }
  }
  odb::dbInst_destroy $inst
}

# Nets that lost every pin go
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} { continue }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

# PLACEMENT
# A new cell starts at the middle of the cells it connects to, leaving out
# clock, reset and scan pins, then the legalizer moves only new and
# resized cells.
proc connected_centre {inst} {
  set xs {}
  set ys {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
    if {[[$term getMTerm] getName] in {CLK RESET_B SCD SCE}} { continue }
    if {[llength [$net getITerms]] > 24} { continue }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell eq $inst || ![$cell isPlaced]} { continue }
      set box [$other getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} { return {} }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
               [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

for {set pass 0} {$pass < $eco_place_passes} {incr pass} {
  foreach inst $eco_new_insts {
    set centre [connected_centre $inst]
    if {![llength $centre]} { continue }
    $inst setLocation {*}$centre
    $inst setPlacementStatus PLACED
  }
}
foreach inst $eco_new_insts {
  if {![$inst isPlaced]} { error "eco: [$inst getName] has no placed neighbour" }
}

# Decap cells within reach of a new cell give way, so that the new logic
# lands beside what it connects to. Only eco_decap_refill makes the
# capacitance up again, after repair and before detailed routing.
set clear [expr {round($decap_clearance * $dbu)}]
set decap_removed 0
set decap_boxes {}
foreach inst $eco_new_insts {
  lassign [$inst getLocation] x y
  lappend decap_boxes [list [expr {$x - $clear}] [expr {$y - $clear}] [expr {$x + $clear}] [expr {$y + $clear}]]
}
foreach inst [$block getInsts] {
  if {![dict exists $decap_cells [[$inst getMaster] getName]]} { continue }
  lassign [$inst getLocation] x y
  foreach box $decap_boxes {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x <= $x_max && $y >= $y_min && $y <= $y_max} {
      odb::dbInst_destroy $inst
      incr decap_removed
      break
    }
  }
}
puts "eco: $decap_removed decap cells taken out beside the new cells"

proc legalize_changed {masters_before} {
  set block [ord::get_db_block]
  set locked {}
  set changed 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name] || [dict get $masters_before $name] ne [[$inst getMaster] getName]} {
      incr changed
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  return $changed
}

legalize_changed $masters_before

# CLOCK LEAVES AND SCAN
# Once the new flops stand, each takes the nearest leaf of its clock tree
# that still has room under the library's fanout limit, and goes into its
# domain's chain just ahead of the nearest chained flop of the same clock,
# which then shifts from the new flop's output.
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set new_flops [lmap insert $eco_chain_inserts {$block findInst [lindex $insert 0]}]
set leaves [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(\S+)$} [$net getName] -> clock]} { continue }
  set driver ""
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr sinks }
  }
  if {$driver ne ""} { dict lappend leaves $clock [list $net $driver $sinks] }
}
set chained [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_flops} { continue }
  set scan [$inst findITerm SCD]
  set clock_term [$inst findITerm CLK]
  if {$scan eq "NULL" || $clock_term eq "NULL" || [$scan getNet] eq "NULL" || [$clock_term getNet] eq "NULL"} { continue }
  if {[regexp {^clknet_leaf_\d+_(\S+)$} [[$clock_term getNet] getName] -> clock]} {
    dict lappend chained $clock $inst
  }
}

# A new leaf buffer takes the master of the nearest leaf buffer and the
# first free leaf number from 1000 on. Returns its index in the clock's
# leaves, which a far flop within reach of a new leaf reuses.
proc new_leaf {flop clock} {
  global leaves leaf_fanout eco_leaf_reach dbu block eco_touched_nets new_leaf_count
  set reach [expr {round($eco_leaf_reach * $dbu)}]
  set index 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net driver sinks
    if {[string match clkbuf_leaf_1???_* [$driver getName]] && $sinks < $leaf_fanout
        && [distance $flop $driver] <= $reach} {
      return $index
    }
    incr index
  }
  set order [lsort -integer -index 0 [lmap leaf [dict get $leaves $clock] {
    list [distance $flop [lindex $leaf 1]] [lindex $leaf 1]
  }]]
  set parent ""
  foreach entry $order {
    set driver [lindex $entry 1]
    set input [[$driver findITerm A] getNet]
    set loads [llength [lsearch -all -inline -not [lmap term [$input getITerms] {$term isOutputSignal}] 1]]
    if {$loads < $leaf_fanout} {
      set parent $input
      set master [$driver getMaster]
      break
    }
  }
  if {$parent eq ""} { return "" }
  set number 1000
  while {[$block findNet clknet_leaf_${number}_$clock] ne "NULL"} { incr number }
  set net [odb::dbNet_create $block clknet_leaf_${number}_$clock]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master clkbuf_leaf_${number}_$clock]
  lassign [$flop getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  [$buffer findITerm X] connect $net
  lappend eco_touched_nets [$parent getName] [$net getName]
  incr new_leaf_count
  puts "eco: new leaf clkbuf_leaf_${number}_$clock ([$master getName]) on [$parent getName] for [$flop getName]"
  dict lappend leaves $clock [list $net $buffer 0]
  return [expr {[llength [dict get $leaves $clock]] - 1}]
}

set new_leaf_count 0
foreach flop $new_flops {
  set clock_term [$flop findITerm CLK]
  if {![regexp {^clknet_leaf_\d+_(\S+)$} [[$clock_term getNet] getName] -> clock]} {
    error "eco: [$flop getName] is not on a leaf of a clock tree"
  }
  set best ""
  set best_distance 0
  set index 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net driver sinks
    if {$sinks < $leaf_fanout} {
      set gap [distance $flop $driver]
      if {$best eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    incr index
  }
  # Where no leaf with room lies within reach, the flop gets a leaf buffer
  # of its own beside it, on the parent net of the nearest leaf whose parent
  # has room, and later far flops share it.
  if {[info exists eco_leaf_reach] && ($best eq "" || $best_distance > round($eco_leaf_reach * $dbu))} {
    set best [new_leaf $flop $clock]
  }
  if {$best eq ""} { error "eco: no leaf of $clock has room for [$flop getName]" }
  lassign [lindex [dict get $leaves $clock] $best] net driver sinks
  $clock_term disconnect
  $clock_term connect $net
  dict set leaves $clock [lreplace [dict get $leaves $clock] $best $best [list $net $driver [expr {$sinks + 1}]]]
  lappend eco_touched_nets [$net getName]

  set next ""
  foreach inst [dict get $chained $clock] {
    if {$next eq "" || [distance $flop $inst] < [distance $flop $next]} { set next $inst }
  }

  # Scan enable comes from the chain neighbour, the reset from the nearest
  # flop that shares the flop's reset in synthesis. Both spread the new
  # loads over the trees that already feed the flops around.
  set reset_twin ""
  foreach name [dict get $eco_reset_groups [dict get $eco_reset_of [$flop getName]]] {
    set inst [$block findInst $name]
    if {$reset_twin eq "" || [distance $flop $inst] < [distance $flop $reset_twin]} { set reset_twin $inst }
  }
  foreach {pin twin} [list SCE $next RESET_B $reset_twin] {
    set term [$flop findITerm $pin]
    set source [[$twin findITerm $pin] getNet]
    if {[$term getNet] ne "NULL"} { lappend eco_touched_nets [[$term getNet] getName] }
    $term disconnect
    $term connect $source
    lappend eco_touched_nets [$source getName]
  }
  set next_scan [$next findITerm SCD]
  set chain_net [$next_scan getNet]
  $next_scan disconnect
  [$flop findITerm SCD] connect $chain_net
  $next_scan connect [[$flop findITerm Q] getNet]
  lappend eco_touched_nets [$chain_net getName] [[[$flop findITerm Q] getNet] getName]
}

# The core chains are cut again into even shares before repair, so that
# hold is repaired on their new links.
if {[info exists eco_scan_even] && $eco_scan_even} {
  source [file join [file dirname [info script]] scan_rebalance.tcl]
  even_scan_chains
}

# The release's parasitics are read again, so that the nets with new or
# moved pins are estimated from the legal places.
read_corner_spefs $::env(ECO_START_SPEF) {slow fast}

# REPAIR
foreach line [timing_summary {slow fast}] { puts "eco: placed $line" }
eco_repair_effort
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
set changed [legalize_changed $masters_before]
puts "eco: $changed cells added or resized"
foreach line [timing_summary {slow fast}] { puts "eco: repaired $line" }

# Wires of every net whose pins changed or moved are taken up
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $places_before $name] || [dict get $places_before $name] ne [$inst getLocation]
                   || [dict get $masters_before $name] ne [[$inst getMaster] getName]}]
  if {!$moved} { continue }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend eco_touched_nets [$net getName] }
  }
}
set rerouted 0
foreach name [lsort -unique $eco_touched_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} { continue }
  incr rerouted
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
puts "eco: $rerouted nets rerouted"

# DECAP REFILL
if {[info exists eco_decap_refill] && $eco_decap_refill} {
  source [file join [file dirname [info script]] eco_decap.tcl]
  refill_decap
}
global_route -end_incremental -congestion_report_file $out_dir/6_eco_congestion.rpt

# DECAP
# Without the refill, the release's decap stays in place but for the cells
# that gave way, and what they displaced is only reported. The legalizer's
# own insertion was seen to place decap over routed Metal1, so the refill
# above takes free sites clear of the existing wiring instead.
set decap_now 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master]} {
    set decap_now [expr {$decap_now + [dict get $decap_cells $master]}]
  }
}
puts [format "eco: decap %.0f pF in place, %.0f pF under the target of %.0f pF" \
  $decap_now [expr {max(0.0, $decap_target - $decap_now)}] $decap_target]

# ROUTE
detailed_route -output_drc $out_dir/6_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
for {set round 1} {[check_antennas] > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $out_dir/6_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
}
set markers [clean_route]

# A ring of wire through a pin is repaired as in the release's repair stage
set markers [repair_rings $out_dir/6_eco_drc.rpt $markers]
set antennas [check_antennas -report_file $out_dir/6_eco_antenna.rpt]
puts "eco: $markers router markers, $antennas antenna violations, [wiring_faults] wiring faults"

# CHANGES
# Cells of the release that the ECO removed, moved or resized, by name,
# for the frozen check's exceptions.
set changes [open $out_dir/6_eco_changes.txt w]
set seen [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set seen $name 1
  set master [[$inst getMaster] getName]
  if {$master in $fill_masters} { continue }
  if {![dict exists $masters_before $name]} {
    puts $changes "added $name $master"
  } elseif {[dict get $masters_before $name] ne $master} {
    puts $changes "resized $name $master"
  } elseif {[dict get $places_before $name] ne [$inst getLocation]} {
    puts $changes "moved $name $master"
  }
}
dict for {name master} $masters_before {
  if {![dict exists $seen $name] && $master ni $fill_masters} { puts $changes "removed $name $master" }
}
puts $changes "rerouted $rerouted"
close $changes

# The database takes the place of the routed stage in the ECO's folder, so
# that the release's repair, final, GDS and view stages run on it.
write_db $out_dir/6_route.odb
write_def $out_dir/6_route.def

write_corner_spefs $out_dir/6_route
read_corner_spefs $out_dir/6_route {slow fast}
foreach line [timing_summary {slow fast}] { puts "eco: after $line" }

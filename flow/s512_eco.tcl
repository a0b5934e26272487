# RELEASE 1.7: FUNCTIONAL ECO STAGE ON THE DERIVATIVE'S ROUTED DATABASE
# Release 1.1's ECO stage (flow/eco_restart.tcl), step for step, with what
# release 1.7's change needs beyond it: spare cells kept out of the edits,
# new clock gates joined to the tree beside the gates they mirror, each with
# a copy of its twin's buffered subtree, new flops kept off the leaves at the
# edges of the clock's arrival range and off the SRAM leaves, the tree with
# the early SRAM clocks and their trim left as it is, and a database after
# each step. Every unchanged cell is LOCKED around every legalisation and set
# back to PLACED after it. Writes the ECO's routed database as 6_route.odb.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(ECO_SETTINGS)
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
source [file join [file dirname [info script]] ring_repair.tcl]
set_thread_count $thread_count

set stage_start [clock seconds]
set step_start $stage_start
proc step_done {name} {
  global step_start stage_start out_dir eco_step_databases
  set now [clock seconds]
  puts [format "eco: step %s done in %d s (%d s in the stage)" $name [expr {$now - $step_start}] [expr {$now - $stage_start}]]
  if {[info exists eco_step_databases] && $eco_step_databases && $name ne "route"} {
    write_db $out_dir/6_eco_$name.odb
  }
  set step_start [clock seconds]
}

# The bounds on the cells that the stage may add, remove and move, stated
# before the run from the netlist comparison (flow/s512_eco_bounds.py); the
# final layout is checked against them.
set handle [open $::env(ECO_BOUNDS) r]
foreach line [split [read $handle] \n] {
  if {$line ne ""} { puts "eco: bounds: [string trimleft $line {# }]" }
}
close $handle

read_corner_libraries {slow fast}
read_db $::env(ECO_START_ODB)
set ::clock_tree_built 1
# The ECO's own constraints (extra_sdc, the word count crossings) name cells that the edits add, so
# they are read once the edits stand.
set eco_extra_sdc [expr {[info exists extra_sdc] ? $extra_sdc : {}}]
set extra_sdc {}
read_layout_constraints
set extra_sdc $eco_extra_sdc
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

# CLOCK ROOTS AND LEAF ARRIVALS
# A clock net is traced back through buffers, inverters and clock gates to
# its port (as the scan stitch traces it).
proc clock_root {net} {
  global clock_roots
  set key [$net getName]
  if {[info exists clock_roots($key)]} { return $clock_roots($key) }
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
      }
    }
  }
  set clock_roots($key) $root
  return $root
}

# The arrival range of each clock's registers (SRAMs left out) on the start
# layout, and each leaf's latest sink arrival, at the slow corner (the
# later of the two loaded), read before any edit. A new flop joins no leaf
# near either end of its clock's range.
set register_range [dict create]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set term [$block findITerm [get_full_name $pin]]
  if {$term ne "NULL" && [[[$term getInst] getMaster] isBlock]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    set name [get_name $clock]
    if {![dict exists $register_range $name]} {
      dict set register_range $name [list $arrival $arrival]
    } else {
      lassign [dict get $register_range $name] low high
      dict set register_range $name [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    }
  }
}
dict for {name range} $register_range {
  puts [format "eco: release register arrivals of %s at slow %.3f to %.3f ns" $name {*}$range]
}
# A leaf whose sinks are not all scan flops (a clock gate, an SRAM, a
# buffer below it) has no arrival here and takes no new flop.
set start_leaf_arrival [dict create]
foreach net [$block getNets] {
  if {![string match clknet_leaf_* [$net getName]]} { continue }
  set latest -inf
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    if {[[$term getInst] findITerm SCD] eq "NULL"} { set latest -inf; break }
    set pin [get_pins -quiet [$term getName]]
    if {![llength $pin]} { set latest -inf; break }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} { set latest -inf; break }
    if {$arrival > $latest} { set latest $arrival }
  }
  if {$latest ne "-inf"} { dict set start_leaf_arrival [$net getName] $latest }
}
# The clock's arrival at every clock gate of the start layout
set start_gate_arrival [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} { continue }
  set pin [get_pins -quiet [[$inst findITerm CLK] getName]]
  if {[llength $pin]} { dict set start_gate_arrival [$inst getName] [get_property $pin arrival_max_rise] }
}

proc leaf_arrival {net} {
  global start_leaf_arrival
  if {[dict exists $start_leaf_arrival [$net getName]]} { return [dict get $start_leaf_arrival [$net getName]] }
  return -inf
}

# NETLIST EDITS
# The edits come from the comparison of the routed netlist with the new
# synthesis, spare cells left out. Plain fill goes first and is placed
# again by the final stage. Decap cells stay where they are.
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
if {![info exists eco_gate_inserts]} { set eco_gate_inserts {} }
puts "eco: [llength $eco_new_insts] cells added, [llength $eco_gate_inserts] of them clock gates,\
  [llength $eco_chain_inserts] flops, [llength $eco_dead] cells to remove"

foreach name $eco_dead {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} { error "eco: no instance $name to remove" }
  if {[string match spare_* $name]} { error "eco: the edits remove spare cell $name" }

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

foreach file $extra_sdc { read_sdc $file }

# The new gates' outputs and the nets of the subtrees below them carry clocks
foreach entry $eco_gate_inserts {
  set gate [$block findInst [lindex $entry 0]]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
}

proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# BUFFER TREES OF THE START LAYOUT
# The edits hang a new cell's input on the root of a buffer tree of the
# start layout, where the new function is found first. Such a net's loads
# are then far from where the tree takes the signal, so a new cell counts
# the tree's own sinks as its neighbours, and once placed it takes the
# tree's net of the same polarity whose driver is nearest.
set new_names [dict create]
foreach inst $eco_new_insts { dict set new_names [$inst getName] 1 }
proc tree_cell {inst} {
  global new_names
  if {[dict exists $new_names [$inst getName]]} { return 0 }
  return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}
proc signal_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}
# The root of the tree that a net belongs to, and the net's polarity there
proc tree_root {net} {
  set parity 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [signal_driver $net]
    if {$driver eq "" || ![tree_cell $driver] || [$driver isDoNotTouch]} { break }
    set parity [expr {$parity ^ [string match sg13g2_inv_* [[$driver getMaster] getName]]}]
    set net [[$driver findITerm A] getNet]
  }
  return [list $net $parity]
}
# Nets of a tree from its root, each with its polarity, at most 256
proc tree_nets {root} {
  set nets [list [list $root 0]]
  for {set index 0} {$index < [llength $nets] && [llength $nets] < 256} {incr index} {
    lassign [lindex $nets $index] net parity
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { continue }
      set inst [$term getInst]
      if {![tree_cell $inst] || [$inst isDoNotTouch] || [[$term getMTerm] getName] ne "A"} { continue }
      set output [$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]]
      if {[$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "SIGNAL"} { continue }
      lappend nets [list [$output getNet] [expr {$parity ^ [string match sg13g2_inv_* [[$inst getMaster] getName]]}]]
    }
  }
  return $nets
}
# Places of a net's other pins, through the tree where the net is a tree's
proc net_points {net inst} {
  global tree_terms
  set points {}
  set key [$net getName]
  if {![info exists tree_terms($key)]} {
    set terms [$net getITerms]
    lassign [tree_root $net] root
    set nets [tree_nets $root]
    if {[llength $nets] > 1} {
      set terms {}
      foreach entry $nets {
        foreach term [[lindex $entry 0] getITerms] {
          set cell [$term getInst]
          if {[$term isOutputSignal] || ([tree_cell $cell] && [[$term getMTerm] getName] eq "A")} { continue }
          lappend terms $term
        }
      }
    }
    if {[llength $terms] > 24} { set terms [$net getITerms] }
    set tree_terms($key) $terms
  }
  set terms $tree_terms($key)
  foreach other $terms {
    set cell [$other getInst]
    if {$cell eq $inst || ![$cell isPlaced]} { continue }
    set box [$other getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  # A net of many pins (a select of 256 muxes) counts as one point, the
  # middle of its placed pins.
  if {[llength $points] > 24} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set points [list [list $x $y]]
  }
  return $points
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
    foreach point [net_points $net $inst] {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  # A new gate's output net is a clock: the gate goes to the middle of the
  # flops it clocks.
  set gclk [$inst findITerm GCLK]
  if {$gclk ne "NULL" && [$gclk getNet] ne "NULL"} {
    foreach other [[$gclk getNet] getITerms] {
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

# SPREAD
# Started at the middle of their neighbours, the new cells pile up where
# their logic meets release 1.6's, and the key word registers' column then
# overflowed the global route by 2,068 tracks over 1,292 gcell edges in a
# trial, detoured new nets by up to 0.5 mm and failed setup by 1.2 ns after
# routing. With eco_spread_density set, the placer spreads the new cells
# alone from those first places to that density, every other cell LOCKED
# around it and PLACED again after it.
if {[info exists eco_spread_density] && $eco_spread_density > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} { continue }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_placement -incremental -density $eco_spread_density {*}$eco_spread_options
  foreach inst $locked { $inst setPlacementStatus PLACED }
  puts "eco: new cells spread by the placer to a density of $eco_spread_density, [llength $locked] cells locked"
}

# A new flop with a twin of release 1.6 (eco_flop_twins) starts at its
# twin's place, so that it can share the twin's leaf with a short wire.
if {[info exists eco_flop_twins]} {
  set beside 0
  foreach inst $eco_new_insts {
    foreach {pattern replacement} $eco_flop_twins {
      set twin_name [regsub $pattern [$inst getName] $replacement]
      if {$twin_name eq [$inst getName]} { continue }
      set twin [$block findInst $twin_name]
      if {$twin eq "NULL"} { continue }
      $inst setLocation {*}[$twin getLocation]
      $inst setPlacementStatus PLACED
      incr beside
      break
    }
  }
  puts "eco: $beside new flops start beside their twins"
}

# Decap cells within reach of a new cell give way, so that the new logic
# lands beside what it connects to. eco_decap_refill makes the capacitance
# up again, after repair and before detailed routing.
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

# Every cell of the start layout whose master is unchanged is LOCKED for the
# legalizer and PLACED again after it, so that only new and resized cells
# move.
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

# Each input of a new cell on a tree of the start layout moves to the
# tree's net of the same polarity whose driver is nearest the cell.
set rehung 0
if {![info exists eco_rehang] || !$eco_rehang} { set rehang_insts {} } else { set rehang_insts $eco_new_insts }
foreach inst $rehang_insts {
  foreach term [$inst getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} { continue }
    if {[[$term getMTerm] getName] in {CLK RESET_B SCD SCE}} { continue }
    set net [$term getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} { continue }
    lassign [tree_root $net] root parity
    set nets [tree_nets $root]
    if {[llength $nets] < 2} { continue }
    set best $net
    set best_gap inf
    foreach entry $nets {
      lassign $entry candidate candidate_parity
      if {$candidate_parity != $parity} { continue }
      set driver [signal_driver $candidate]
      if {$driver eq ""} { continue }
      set gap [distance $inst $driver]
      if {$gap < $best_gap} { set best $candidate; set best_gap $gap }
    }
    if {$best ne $net} {
      $term disconnect
      $term connect $best
      lappend eco_touched_nets [$net getName] [$best getName]
      incr rehung
    }
  }
}
puts "eco: $rehung inputs of new cells moved to the nearest net of their buffer tree"

# TIED RESETS
# New flops without a reset have their reset pin tied. As the derivative's
# placement does (flow/tie_share.tcl), the tied pins of one value, taken in
# bands of tie_share_reach and in order along each band, share a new tie
# cell at the centre of each group of at most tie_share_loads pins that
# spans at most tie_share_reach, kept from the repairs. The start's tie
# cells stay as they are.
if {![info exists eco_tied_resets]} { set eco_tied_resets {} }
set tie_masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]
set reach [expr {int($tie_share_reach * $dbu)}]
set bands [dict create]
set tied_flops [dict create]
foreach entry $eco_tied_resets {
  lassign $entry name value
  set term [[$block findInst $name] findITerm RESET_B]
  dict set tied_flops $name 1
  lassign [$term getAvgXY] - x y
  dict lappend bands "$value [expr {$y / $reach}]" [list $term $x $y]
}
set groups {}
dict for {key members} $bands {
  set group {}
  foreach member [lsort -integer -index 1 $members] {
    if {[llength $group] == $tie_share_loads || ([llength $group] && [lindex $member 1] - [lindex $group 0 1] > $reach)} {
      lappend groups [list [lindex $key 0] $group]
      set group {}
    }
    lappend group $member
  }
  lappend groups [list [lindex $key 0] $group]
}
set tie_count 0
foreach entry $groups {
  lassign $entry value group
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  set master [dict get $tie_masters $value]
  set tie [odb::dbInst_create $block $master eco_tie_share_$tie_count]
  set net [odb::dbNet_create $block eco_tie_share_net_$tie_count]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  foreach member $group { [lindex $member 0] connect $net }
  $tie setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $tie setPlacementStatus PLACED
  $net setDoNotTouch 1
  $tie setDoNotTouch 1
  lappend eco_touched_nets eco_tie_share_net_$tie_count
  incr tie_count
}
puts "eco: [llength $eco_tied_resets] tied reset pins of new flops on $tie_count new tie cells"
if {$tie_count} { legalize_changed $masters_before }
step_done edits

# TIMING VIEW (procedures; see TIMING VIEW FOR REPAIR below)
proc changed_nets {} {
  global eco_touched_nets masters_before places_before block
  set names [dict create]
  foreach name $eco_touched_nets { dict set names [string map {\\ {}} $name] 1 }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places_before $name] && [dict get $places_before $name] eq [$inst getLocation]
        && [dict get $masters_before $name] eq [[$inst getMaster] getName]} { continue }
    foreach term [$inst getITerms] {
      if {[$term getNet] ne "NULL"} { dict set names [string map {\\ {}} [[$term getNet] getName]] 1 }
    }
  }
  return $names
}

proc filtered_spef {source target drop} {
  set in [open $source r]
  set out [open $target w]
  set names [dict create]
  set in_map 0
  set skipping 0
  set dropped 0
  while {[gets $in line] >= 0} {
    if {$in_map} {
      if {[regexp {^\*(\d+) (\S+)$} $line -> index name]} {
        dict set names *$index [string map {\\ {}} $name]
      } elseif {$line ne ""} {
        set in_map 0
      }
    } elseif {$line eq "*NAME_MAP"} {
      set in_map 1
    }
    if {[regexp {^\*D_NET (\S+) } $line -> key]} {
      set name [expr {[dict exists $names $key] ? [dict get $names $key] : [string map {\\ {}} $key]}]
      set skipping [dict exists $drop $name]
      incr dropped $skipping
    }
    if {!$skipping} { puts $out $line }
    if {$skipping && [string match {\*END*} $line]} { set skipping 0 }
  }
  close $in
  close $out
  return $dropped
}

proc eco_timing_view {} {
  global out_dir
  set drop [changed_nets]
  estimate_parasitics -placement
  foreach corner {slow fast} {
    set dropped [filtered_spef $::env(ECO_START_SPEF)_$corner.spef $out_dir/6_eco_kept_$corner.spef $drop]
  }
  read_corner_spefs $out_dir/6_eco_kept {slow fast}
  puts "eco: timing view: [dict size $drop] changed nets estimated from their places, $dropped of them left out of\
    the release's parasitics, the rest extracted"
}

# CLOCK TREE
# Once the new cells stand, the new gates and flops join the tree. No cell
# of the tree moves or changes its master.

proc centre_of {insts} {
  set xs 0
  set ys 0
  foreach inst $insts {
    set box [$inst getBBox]
    incr xs [expr {([$box xMin] + [$box xMax]) / 2}]
    incr ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list [expr {$xs / [llength $insts]}] [expr {$ys / [llength $insts]}]]
}

proc sink_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {![$term isOutputSignal]} { incr count }
  }
  return $count
}

proc net_driver {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { return [$term getInst] }
  }
  return ""
}

proc drives_macro {net} {
  foreach term [$net getITerms] {
    if {[[[$term getInst] getMaster] isBlock]} { return 1 }
  }
  return 0
}

# A new buffer of a tree: its master, its input net, its name and its
# output net, placed at a point. Returns the output net.
set new_tree_cells {}
proc new_tree_buffer {master input name net_name x y} {
  global block eco_touched_nets new_tree_cells
  if {[$block findInst $name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
    error "eco: $name or $net_name exists already"
  }
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set output [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]
  [$buffer findITerm A] connect $input
  [$buffer findITerm $output] connect $net
  lappend eco_touched_nets [$input getName] $net_name
  lappend new_tree_cells $buffer
  return $net
}

proc free_leaf_number {clock} {
  global block
  set number 1000
  while {[$block findNet clknet_leaf_${number}_$clock] ne "NULL"} { incr number }
  return $number
}

# NEW CLOCK GATES
# The new gates that mirror gates on one clock net share new buffers of that
# net's driver's master, on the driver's own input net: siblings at the
# level of the mirrored gates, each taking as many new gates as the mirrored
# net holds gates (at most the fanout limit), so that each new gate sees the
# load and arrival of its twin. Only where that input net has no room do
# new gates join the mirrored net itself, while it has room. The net of a
# mirrored gate keeps its load.
# Each new gate stands beside its twin, and a sibling buffer beside the
# driver of the twin's clock net, so that the clock reaches the new gates as
# it reaches their twins; a trial with the gates at the middle of their
# logic, 250 um away, delivered their flops' clock up to 0.53 ns later than
# any register of release 1.6. Decap within gate_clearance of those places
# gives way to them.
proc clear_decap_around {x y} {
  global block decap_cells dbu gate_clearance
  set reach [expr {round($gate_clearance * $dbu)}]
  set removed 0
  foreach inst [$block getInsts] {
    if {![dict exists $decap_cells [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) <= $reach && abs($iy - $y) <= $reach} {
      odb::dbInst_destroy $inst
      incr removed
    }
  }
  return $removed
}
set gate_leaf_count 0
set gate_groups [dict create]
set gate_decap 0
foreach entry $eco_gate_inserts {
  lassign $entry name twin_name
  set gate [$block findInst $name]
  set twin [$block findInst $twin_name]
  $gate setLocation {*}[$twin getLocation]
  incr gate_decap [clear_decap_around {*}[$twin getLocation]]
  set net [[$twin findITerm CLK] getNet]
  if {[[$gate findITerm CLK] getNet] ne $net} { error "eco: $name does not take the clock of $twin_name" }
  dict lappend gate_groups [$net getName] $gate
}
# With eco_gate_earliest_net, all new gates of one clock take their clock
# beside the mirrored gates' net that the clock reaches first: the word
# gates' flops are among the latest registers of release 1.6, and g_word[7]'s
# net (clknet_leaf_10) meets its gate 0.07 ns before clknet_leaf_8 meets the
# other seven at the slow corner.
if {[info exists eco_gate_earliest_net] && $eco_gate_earliest_net} {
  set earliest ""
  set regrouped [dict create]
  dict for {net_name gates} $gate_groups {
    foreach term [[$block findNet $net_name] getITerms] {
      set inst [$term getInst]
      if {![dict exists $start_gate_arrival [$inst getName]]} { continue }
      set arrival [dict get $start_gate_arrival [$inst getName]]
      if {$earliest eq "" || $arrival < $earliest_arrival} {
        set earliest $net_name
        set earliest_arrival $arrival
      }
    }
  }
  dict for {net_name gates} $gate_groups { dict lappend regrouped $earliest {*}$gates }
  set gate_groups $regrouped
  puts [format "eco: the new gates take their clock beside %s, which reaches its gates first (%.3f ns at slow)" \
    $earliest $earliest_arrival]
}
set sibling_buffers {}
dict for {net_name gates} $gate_groups {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  set parent [[$driver findITerm A] getNet]
  # With eco_gate_levels_up, the siblings stand that many levels higher, at
  # the level of the gates that hang on the mirrored net's parent.
  if {[info exists eco_gate_levels_up]} {
    for {set level 0} {$level < $eco_gate_levels_up} {incr level} {
      set net $parent
      set driver [net_driver $net]
      set parent [[$driver findITerm A] getNet]
    }
  }
  set share [expr {max(1, min($leaf_fanout, $eco_gate_sibling_share))}]
  set needed [expr {([llength $gates] + $share - 1) / $share}]
  if {[sink_count $parent] + $needed > $leaf_fanout} {
    if {[sink_count $net] > $leaf_fanout} {
      error "eco: neither $net_name nor its parent [$parent getName] has room for [llength $gates] new gates"
    }
    puts "eco: [llength $gates] new gates on $net_name itself, whose parent [$parent getName] has no room"
    continue
  }
  set root [clock_root $net]
  for {set first 0} {$first < [llength $gates]} {incr first $share} {
    set group [lrange $gates $first [expr {$first + $share - 1}]]
    set number [free_leaf_number $root]
    lassign [$driver getLocation] x y
    incr gate_decap [clear_decap_around $x $y]
    set sibling_master [$driver getMaster]
    if {[info exists eco_gate_sibling_master] && $eco_gate_sibling_master ne ""} {
      set sibling_master [[ord::get_db] findMaster $eco_gate_sibling_master]
    }
    if {[info exists eco_gate_sibling_masters] && [dict exists $eco_gate_sibling_masters $net_name]} {
      set sibling_master [[ord::get_db] findMaster [dict get $eco_gate_sibling_masters $net_name]]
    }
    set sibling [new_tree_buffer $sibling_master $parent clkbuf_leaf_${number}_$root clknet_leaf_${number}_$root $x $y]
    foreach gate $group {
      set clock_term [$gate findITerm CLK]
      $clock_term disconnect
      $clock_term connect $sibling
      puts "eco: gate [$gate getName] on [$sibling getName], a sibling of $net_name"
    }
    lappend sibling_buffers [net_driver $sibling]
    incr gate_leaf_count
    puts "eco: new sibling buffer clkbuf_leaf_${number}_$root ([[$driver getMaster] getName]) on [$parent getName]\
      beside [$driver getName], for [llength $group] new gates"
  }
  lappend eco_touched_nets $net_name
}
puts "eco: new gates beside their twins, $gate_decap decap cells taken out there"

# SUBTREES BELOW THE NEW GATES
# The mirrored gate's subtree is read as levels of buffers and inverters
# down to its flops. The copy has the same masters and levels, and its
# leaves take the new gate's flops in groups cut by place, as many to a
# leaf as the twin's leaves hold on average.
proc subtree {net} {
  set children {}
  set sinks 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && [[$term getMTerm] getName] eq "A"} {
      set output [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]
      lappend children [list $master [subtree [[$inst findITerm $output] getNet]]]
    } else {
      incr sinks
    }
  }
  return [list $children $sinks]
}

proc tree_shape {node depth} {
  lassign $node children sinks
  set text ""
  foreach child $children {
    lassign $child master below
    append text "[string repeat {  } $depth]$master [llength [lindex $below 0]] buffers, [lindex $below 1] sinks\n"
    append text [tree_shape $below [expr {$depth + 1}]]
  }
  return $text
}

# Leaves under a node, counted
proc leaf_count {node} {
  lassign $node children sinks
  if {![llength $children]} { return 1 }
  set count 0
  foreach child $children { incr count [leaf_count [lindex $child 1]] }
  return $count
}

proc inversions {node} {
  # Inversions on the way to the first sink, which must be the same on every way
  lassign $node children sinks
  if {![llength $children]} { return 0 }
  set counts {}
  foreach child $children {
    lassign $child master below
    lappend counts [expr {[string match sg13g2_inv_* $master] + [inversions $below]}]
  }
  if {[llength [lsort -unique $counts]] != 1} { error "eco: a subtree inverts unevenly" }
  return [lindex $counts 0]
}

# Flops cut into groups of the given sizes by place: along the longer side
# of their box, the first group from the low end.
proc cut_by_place {flops sizes} {
  if {[llength $sizes] == 1} { return [list $flops] }
  set xs [lmap inst $flops {lindex [$inst getLocation] 0}]
  set ys [lmap inst $flops {lindex [$inst getLocation] 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >= \
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set order [lsort -integer -command [list apply {{axis a b} {
    expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
  }} $axis] $flops]
  set half [expr {[llength $sizes] / 2}]
  set low [tcl::mathop::+ {*}[lrange $sizes 0 [expr {$half - 1}]]]
  return [concat [cut_by_place [lrange $order 0 [expr {$low - 1}]] [lrange $sizes 0 [expr {$half - 1}]]] \
                 [cut_by_place [lrange $order $low end] [lrange $sizes $half end]]]
}

# Sizes of n split over k parts as evenly as possible, weighted by w
proc split_sizes {count weights} {
  set total [tcl::mathop::+ {*}$weights]
  set sizes {}
  set given 0
  set seen 0
  foreach weight $weights {
    incr seen $weight
    set upto [expr {int(round(double($count) * $seen / $total))}]
    lappend sizes [expr {$upto - $given}]
    set given $upto
  }
  return $sizes
}

# Builds the copy of node below input net for the flops; names after the
# gate's output net as the tree builder names its own nets.
proc build_copy {node input flops stem prefix} {
  global subtree_counters leaf_fanout
  lassign $node children sinks
  if {![llength $children]} {
    if {[llength $flops] > $leaf_fanout} { error "eco: [llength $flops] flops on one leaf of $stem" }
    foreach flop $flops {
      set term [$flop findITerm CLK]
      $term disconnect
      $term connect $input
    }
    return
  }
  set weights [lmap child $children {leaf_count [lindex $child 1]}]
  set groups [cut_by_place $flops [split_sizes [llength $flops] $weights]]
  foreach child $children group $groups {
    lassign $child master below
    if {![llength $group]} { continue }
    set leaves [leaf_count $below]
    set key [expr {![llength [lindex $below 0]] ? "leaf$stem" : "$prefix$stem"}]
    dict incr subtree_counters $key
    set number [expr {[dict get $subtree_counters $key] - 1}]
    if {![llength [lindex $below 0]]} {
      set name clkbuf_leaf_${number}_$stem
      set net_name clknet_leaf_${number}_$stem
    } else {
      set name clkbuf_${prefix}${number}_$stem
      set net_name clknet_${prefix}${number}_$stem
    }
    lassign [centre_of $group] x y
    set net [new_tree_buffer [[ord::get_db] findMaster $master] $input $name $net_name $x $y]
    build_copy $below $net $group $stem [string cat $prefix $number _]
  }
}

# THE MIRROR
# Where the new gate's flops pair with its twin's by name (the twin's scope
# in place of the new gate's, g_early_word[3].word_q[21] with
# g_word[3].word_q[21]), each new flop stands beside its twin flop, and the
# copy mirrors the twin's subtree cell for cell: each buffer beside the
# twin's, each leaf taking the new flops whose twins that leaf clocks. The
# copy then loads its nets as the twin's load theirs: a copy whose leaves
# took flops cut by place, with the flops where the placer spread them,
# delivered their clock up to 0.22 ns after their twins' at the slow corner.
# Decap within gate_clearance of each twin flop gives way first.
proc pair_names {name twin_name} {
  # The common tail of the two gates' names, and the scopes before it
  set tail ""
  set a [split $name .]
  set b [split $twin_name .]
  while {[llength $a] && [llength $b] && [lindex $a end] eq [lindex $b end]} {
    set tail [concat [list [lindex $a end]] $tail]
    set a [lrange $a 0 end-1]
    set b [lrange $b 0 end-1]
  }
  return [list [join $a .] [join $b .]]
}

proc mirror_copy {twin_net input pairs stem prefix} {
  global subtree_counters mirrored eco_leaf_flops_max leaf_fanout
  foreach term [$twin_net getITerms] {
    if {[$term isOutputSignal]} { continue }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|inv)_} $master] && [[$term getMTerm] getName] eq "A"} {
      set output [[$inst findITerm [expr {[$inst findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
      set leaf 1
      foreach sink [$output getITerms] {
        if {![$sink isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[[$sink getInst] getMaster] getName]]} { set leaf 0 }
      }
      set key [expr {$leaf ? "leaf$stem" : "$prefix$stem"}]
      dict incr subtree_counters $key
      set number [expr {[dict get $subtree_counters $key] - 1}]
      if {$leaf} {
        set name clkbuf_leaf_${number}_$stem
        set net_name clknet_leaf_${number}_$stem
      } else {
        set name clkbuf_${prefix}${number}_$stem
        set net_name clknet_${prefix}${number}_$stem
      }
      if {$leaf && [info exists eco_leaf_flops_max] && $eco_leaf_flops_max > 0} {
        # A mirrored leaf of more flops than eco_leaf_flops_max is split into
        # leaves of the same master on the same parent, its flops cut by place
        set flops {}
        foreach sink [$output getITerms] {
          set twin_flop [[$sink getInst] getName]
          if {![$sink isOutputSignal] && [dict exists $pairs $twin_flop]} { lappend flops [dict get $pairs $twin_flop] }
        }
        set parts [expr {max(1, ([llength $flops] + $eco_leaf_flops_max - 1) / $eco_leaf_flops_max)}]
        if {[sink_count $input] + $parts - 1 > $leaf_fanout - 1} { set parts 1 }
        set groups [cut_by_place $flops [split_sizes [llength $flops] [lrepeat $parts 1]]]
        foreach group $groups {
          if {![llength $group]} { continue }
          if {$group ne [lindex $groups 0]} {
            dict incr subtree_counters $key
            set number [expr {[dict get $subtree_counters $key] - 1}]
            set name clkbuf_leaf_${number}_$stem
            set net_name clknet_leaf_${number}_$stem
          }
          lassign [centre_of $group] x y
          set net [new_tree_buffer [$inst getMaster] $input $name $net_name $x $y]
          foreach flop $group {
            set clock_term [$flop findITerm CLK]
            $clock_term disconnect
            $clock_term connect $net
          }
        }
        continue
      }
      lassign [$inst getLocation] x y
      if {$leaf} {
        # A mirrored leaf stands at the middle of its new flops, which the
        # legalizer sets a little apart from their twins
        set flops {}
        foreach sink [$output getITerms] {
          set twin_flop [[$sink getInst] getName]
          if {![$sink isOutputSignal] && [dict exists $pairs $twin_flop]} { lappend flops [dict get $pairs $twin_flop] }
        }
        if {[llength $flops]} { lassign [centre_of $flops] x y }
      }
      set net [new_tree_buffer [$inst getMaster] $input $name $net_name $x $y]
      dict set mirrored [net_driver $net] 1
      mirror_copy $output $net $pairs $stem [string cat $prefix $number _]
    } elseif {[dict exists $pairs [$inst getName]]} {
      set flop [dict get $pairs [$inst getName]]
      set clock_term [$flop findITerm CLK]
      $clock_term disconnect
      $clock_term connect $input
    }
  }
}

# Decap cells near a list of points give way, found through a grid of the
# clearance
proc clear_decap_near {points} {
  global block decap_cells dbu gate_clearance
  set reach [expr {round($gate_clearance * $dbu)}]
  set grid [dict create]
  foreach inst [$block getInsts] {
    if {![dict exists $decap_cells [[$inst getMaster] getName]]} { continue }
    lassign [$inst getLocation] x y
    dict lappend grid "[expr {$x / $reach}] [expr {$y / $reach}]" $inst
  }
  set removed 0
  foreach point $points {
    lassign $point x y
    set gx [expr {$x / $reach}]
    set gy [expr {$y / $reach}]
    foreach dx {-1 0 1} {
      foreach dy {-1 0 1} {
        set cell "[expr {$gx + $dx}] [expr {$gy + $dy}]"
        if {![dict exists $grid $cell]} { continue }
        foreach inst [dict get $grid $cell] {
          lassign [$inst getLocation] ix iy
          if {abs($ix - $x) <= $reach && abs($iy - $y) <= $reach} {
            odb::dbInst_destroy $inst
            incr removed
          }
        }
        dict unset grid $cell
      }
    }
  }
  return $removed
}

set subtree_counters [dict create]
set mirrored [dict create]
set mirror_points {}
set subtree_plans {}
foreach entry $eco_gate_inserts {
  lassign $entry name twin_name
  set gate [$block findInst $name]
  set twin [$block findInst $twin_name]
  set gclk [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach term [$gclk getITerms] {
    if {![$term isOutputSignal]} { lappend flops [$term getInst] }
  }
  set shape [subtree [[$twin findITerm GCLK] getNet]]
  if {[lindex $shape 1] || ![llength [lindex $shape 0]]} {
    error "eco: $twin_name drives its flops through no subtree of buffers alone"
  }
  if {[inversions $shape] % 2} { error "eco: the subtree of $twin_name inverts" }
  lassign [pair_names [$gate getName] [$twin getName]] scope twin_scope
  set pairs [dict create]
  foreach flop $flops {
    set flop_name [$flop getName]
    if {$scope eq "" || [string first $scope $flop_name] != 0} { continue }
    set twin_flop [$block findInst [string cat $twin_scope [string range $flop_name [string length $scope] end]]]
    if {$twin_flop ne "NULL"} { dict set pairs [$twin_flop getName] $flop }
  }
  set paired [expr {[dict size $pairs] == [llength $flops]}]
  if {$paired} {
    dict for {twin_flop flop} $pairs {
      set location [[$block findInst $twin_flop] getLocation]
      $flop setLocation {*}$location
      lappend mirror_points $location
    }
  }
  lappend subtree_plans [list $name $twin_name $gclk $flops $shape $pairs $paired]
}
if {[llength $mirror_points]} {
  puts "eco: [clear_decap_near $mirror_points] decap cells taken out beside the twin flops"
}
# With eco_subtree_leaves "place", the flops stand beside their twins as far
# as the legalizer finds room (a median 27 um, at most 90 um away in a
# trial, as the word registers' rows are full), and the copy's leaves then
# take them in groups cut by their legal places, as many leaves as the
# twin's, each at the middle of its group: mirrored leaf for leaf, the
# leaves spanned the displaced flops and arrived up to 0.08 ns after their
# twins'. With "twin" each leaf takes the new flops whose twins its twin
# leaf clocks.
if {$eco_subtree_leaves eq "place"} { legalize_changed $masters_before }
foreach plan $subtree_plans {
  lassign $plan name twin_name gclk flops shape pairs paired
  if {$paired && $eco_subtree_leaves eq "twin"} {
    puts "eco: subtree of $twin_name ([leaf_count $shape] leaves) mirrored below $name, its [llength $flops] flops\
      beside their twins"
    mirror_copy [[[$block findInst $twin_name] findITerm GCLK] getNet] $gclk $pairs [$gclk getName] ""
  } else {
    puts "eco: subtree of $twin_name ([leaf_count $shape] leaves), copied below $name for [llength $flops] flops\
      cut by place:"
    puts -nonewline [tree_shape $shape 1]
    build_copy $shape $gclk $flops [$gclk getName] ""
  }
  lappend eco_touched_nets [$gclk getName]
}
# The subtree's upper levels stand between the gate and their own loads
foreach buffer [lreverse $new_tree_cells] {
  if {[dict exists $mirrored $buffer]} { continue }
  set output [[$buffer findITerm [expr {[$buffer findITerm X] ne "NULL" ? "X" : "Y"}]] getNet]
  set loads {}
  foreach term [$output getITerms] {
    if {![$term isOutputSignal]} { lappend loads [$term getInst] }
  }
  if {[string match clkbuf_leaf_* [$buffer getName]]} { continue }
  set input_driver [net_driver [[$buffer findITerm A] getNet]]
  lassign [centre_of $loads] x y
  lassign [centre_of [list $input_driver]] dx dy
  $buffer setLocation [expr {($x + $dx) / 2}] [expr {($y + $dy) / 2}]
}

# NEW FLOPS ON LEAVES
# Each new flop outside the new gates takes the nearest leaf of its clock
# that still has room under the library's fanout limit, clocks no SRAM, and
# whose sinks arrive away from both ends of the clock's arrival range. Where
# no such leaf lies within reach, the flop gets a leaf buffer of its own
# beside it, of the nearest leaf's master, on the parent net of the nearest
# such leaf whose parent has room, and later far flops share it.
set new_flops [lmap insert $eco_chain_inserts {$block findInst [lindex $insert 0]}]
set gate_nets [dict create]
foreach entry $eco_gate_inserts {
  dict set gate_nets [[[$block findInst [lindex $entry 0]] findITerm GCLK] getNet] 1
}
proc behind_new_gate {flop} {
  global gate_nets
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[dict exists $gate_nets $net]} { return 1 }
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} { return 0 }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# The edits hung each new flop on the leaf of a register that shares its
# clock in synthesis. They come off first, so that the leaves' room counts
# the start layout's sinks alone.
set flop_clock [dict create]
foreach flop $new_flops {
  if {[behind_new_gate $flop]} { continue }
  set clock_term [$flop findITerm CLK]
  if {![regexp {^clknet_leaf_\d+_(\S+)$} [[$clock_term getNet] getName] -> clock]} {
    error "eco: [$flop getName] is not on a leaf of a clock tree"
  }
  dict set flop_clock [$flop getName] $clock
  lappend eco_touched_nets [[$clock_term getNet] getName]
  $clock_term disconnect
}

set leaves [dict create]
foreach net [$block getNets] {
  if {![regexp {^clknet_leaf_\d+_(\S+)$} [$net getName] -> clock]} { continue }
  set driver [net_driver $net]
  if {$driver eq ""} { continue }
  if {[drives_macro $net]} { continue }
  set flops_only 1
  foreach term [$net getITerms] {
    if {![$term isOutputSignal] && [[$term getInst] findITerm SCD] eq "NULL"} { set flops_only 0 }
  }
  if {!$flops_only} { continue }
  dict lappend leaves $clock [list $net $driver [sink_count $net]]
}

# Arrival bounds of each leaf clock's root
set leaf_ok [dict create]
set skipped_leaves 0
dict for {clock entries} $leaves {
  foreach entry $entries {
    lassign $entry net driver sinks
    set root [clock_root $net]
    if {![dict exists $register_range $root]} { continue }
    lassign [dict get $register_range $root] low high
    set margin [expr {min($eco_leaf_arrival_margin, ($high - $low) / 4.0)}]
    set arrival [leaf_arrival $net]
    if {$arrival ne "-inf" && $arrival <= $high - $margin && $arrival >= $low + $margin} {
      dict set leaf_ok [$net getName] 1
    } else {
      incr skipped_leaves
    }
  }
}
puts "eco: $skipped_leaves leaves within $eco_leaf_arrival_margin ns (a quarter of a narrower range) of an end of their clock's arrival range take no new flop"

proc leaf_usable {net} {
  global leaf_ok
  return [dict exists $leaf_ok [$net getName]]
}

# A leaf fits a flop when its sinks' arrival, with the wire to the flop at
# eco_leaf_wire_delay, stays inside its clock's range by the margin.
proc leaf_fits {net flop} {
  global register_range eco_leaf_arrival_margin eco_leaf_wire_delay dbu
  if {![leaf_usable $net]} { return 0 }
  set root [clock_root $net]
  lassign [dict get $register_range $root] low high
  set margin [expr {min($eco_leaf_arrival_margin, ($high - $low) / 4.0)}]
  set gap [expr {double([distance $flop [net_driver $net]]) / $dbu / 1000.0}]
  set predicted [expr {[leaf_arrival $net] + $eco_leaf_wire_delay * $gap}]
  return [expr {$predicted <= $high - $margin && $predicted >= $low + $margin}]
}

# A new leaf buffer, of its sibling's master, stands beside the driver of
# its parent net, so that the parent and the parent's other leaves see only
# a short wire more (a new leaf 200 um off a buf_2 parent slowed that
# parent's own registers by about 0.1 ns in a trial); the longer wire is
# the new leaf's own, to its few flops. Of the parents whose leaves lie
# inside their clock's range, with room and at most eco_parent_new_leaves
# new leaves, driven by at least eco_parent_min_drive, the one whose
# predicted arrival at the flop is least: its leaves' arrival, less the gain
# of a lightly loaded leaf, and the new leaf's wire to the flop at
# eco_leaf_wire_delay. With strict 2 the prediction must keep the margin
# from both ends of the range. Later new flops within eco_leaf_share_reach
# of a new leaf's first flop share it.
proc new_leaf {flop clock {strict 2}} {
  global leaves leaf_fanout eco_leaf_share_reach dbu block eco_touched_nets new_leaf_count leaf_ok start_leaf_arrival
  global new_leaf_parents eco_parent_new_leaves eco_parent_min_drive register_range eco_leaf_arrival_margin
  global eco_new_leaf_gain eco_new_leaf_flops eco_parent_room eco_leaf_wire_delay new_leaf_anchor
  global eco_new_leaf_choice eco_new_leaf_at eco_new_leaf_masters eco_new_leaf_max_wire
  set reach [expr {round($eco_leaf_share_reach * $dbu)}]
  set index 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net driver sinks
    if {[dict exists $new_leaf_anchor [$net getName]] && $sinks < $eco_new_leaf_flops
        && [distance $flop [dict get $new_leaf_anchor [$net getName]]] <= $reach} {
      return $index
    }
    incr index
  }
  set parent ""
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf leaf_net driver
    if {[dict exists $new_leaf_anchor [$leaf_net getName]] || ![leaf_usable $leaf_net]} { continue }
    set input [[$driver findITerm A] getNet]
    if {[sink_count $input] > $leaf_fanout - $eco_parent_room} { continue }
    if {[dict exists $new_leaf_parents [$input getName]]
        && [dict get $new_leaf_parents [$input getName]] >= $eco_parent_new_leaves} { continue }
    set parent_driver [net_driver $input]
    if {$strict >= 1 && (![regexp {_([0-9]+)$} [[$parent_driver getMaster] getName] -> drive]
                         || $drive < $eco_parent_min_drive)} {
      continue
    }
    set root [clock_root $leaf_net]
    lassign [dict get $register_range $root] low high
    set margin [expr {min($eco_leaf_arrival_margin, ($high - $low) / 4.0)}]
    set gap [expr {double([distance $flop $parent_driver]) / $dbu / 1000.0}]
    # A new leaf beside its parent's driver drives the wire to its flops
    # itself: beyond each step of eco_new_leaf_masters it takes the next
    # stronger master, whose wire costs the given delay a millimetre.
    set leaf_master [$driver getMaster]
    set wire_delay $eco_leaf_wire_delay
    if {$eco_new_leaf_at eq "parent"} {
      foreach {upto master_name delay} $eco_new_leaf_masters {
        if {$gap * 1000.0 <= $upto} {
          set leaf_master [[ord::get_db] findMaster $master_name]
          set wire_delay $delay
          break
        }
      }
    }
    set predicted [expr {[leaf_arrival $leaf_net] - $eco_new_leaf_gain + $wire_delay * $gap}]
    if {$strict >= 2 && ($predicted > $high - $margin || $predicted < $low + $margin)} { continue }
    # A new leaf's wire to its flops stays within eco_new_leaf_max_wire but
    # at the last level, which takes the nearest parent: leaves 0.8 to
    # 2.3 mm from their flops, chosen by a least predicted arrival, broke the
    # 150 ps clock slew limit in a trial
    if {$strict >= 1 && $gap * 1000.0 > $eco_new_leaf_max_wire} { continue }
    set score [expr {$eco_new_leaf_choice eq "nearest" || $strict == 0 ? double([distance $flop $parent_driver]) : $predicted}]
    if {$best eq "" || $score < $best_score} {
      set best_score $score
      set best $predicted
      set parent $input
      set master $leaf_master
      set sibling_net $leaf_net
      set at $parent_driver
    }
  }
  if {$parent eq ""} { return "" }
  set number [free_leaf_number $clock]
  lassign [expr {$eco_new_leaf_at eq "flop" ? [$flop getLocation] : [$at getLocation]}] x y
  set net [new_tree_buffer $master $parent clkbuf_leaf_${number}_$clock clknet_leaf_${number}_$clock $x $y]
  dict set leaf_ok [$net getName] 1
  dict set new_leaf_anchor [$net getName] $flop
  dict incr new_leaf_parents [$parent getName]
  dict set start_leaf_arrival [$net getName] [leaf_arrival $sibling_net]
  incr new_leaf_count
  puts [format "eco: new leaf clkbuf_leaf_%s_%s (%s) on %s for %s, predicted %.3f ns" $number $clock [$master getName] \
    [$parent getName] [$flop getName] $best]
  dict lappend leaves $clock [list $net [net_driver $net] 0]
  return [expr {[llength [dict get $leaves $clock]] - 1}]
}

set new_leaf_count 0
set new_leaf_parents [dict create]
set new_leaf_anchor [dict create]
set bad_leaves [dict create]
proc join_flop {flop} {
  global flop_clock leaves leaf_fanout eco_leaf_reach dbu eco_touched_nets bad_leaves new_leaf_anchor eco_new_leaf_least_strict
  global eco_parent_room eco_parent_min_drive new_leaf_parents eco_flop_twins block eco_twin_leaf_reach eco_twin_wire_delay
  set clock_term [$flop findITerm CLK]
  set clock [dict get $flop_clock [$flop getName]]

  # A new flop with a twin of release 1.6 (eco_flop_twins) stands beside its
  # twin and joins, of the leaves with room within eco_twin_leaf_reach of it,
  # the one whose sinks arrive first at the slow corner, its wire counted:
  # the twin's own leaf where it has room and is not the latest.
  if {[info exists eco_flop_twins]} {
    foreach {pattern replacement} $eco_flop_twins {
      set twin_name [regsub $pattern [$flop getName] $replacement]
      if {$twin_name eq [$flop getName]} { continue }
      if {[$block findInst $twin_name] eq "NULL"} { continue }
      set reach [expr {round($eco_twin_leaf_reach * $dbu)}]
      set best ""
      set index 0
      foreach leaf [dict get $leaves $clock] {
        lassign $leaf net driver sinks
        if {$sinks < $leaf_fanout && [leaf_usable $net] && ![dict exists $bad_leaves [$net getName]]
            && [leaf_arrival $net] > -inf && [distance $flop $driver] <= $reach} {
          set score [expr {[leaf_arrival $net] + [distance $flop $driver] / double($dbu) * $eco_twin_wire_delay / 1000.0}]
          if {$best eq "" || $score < $best_score} {
            set best $index
            set best_score $score
          }
        }
        incr index
      }
      if {$best eq ""} { break }
      lassign [lindex [dict get $leaves $clock] $best] net driver sinks
      $clock_term connect $net
      dict set leaves $clock [lreplace [dict get $leaves $clock] $best $best [list $net $driver [expr {$sinks + 1}]]]
      lappend eco_touched_nets [$net getName]
      puts [format "eco: %s joins %s beside its twin %s, predicted %.3f ns" [$flop getName] [$net getName] $twin_name $best_score]
      return
    }
  }
  set best ""
  set best_distance 0
  set index 0
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net driver sinks
    if {$sinks < $leaf_fanout && ![dict exists $bad_leaves [$net getName]] && ![dict exists $new_leaf_anchor [$net getName]]
        && [leaf_fits $net $flop]} {
      set gap [distance $flop $driver]
      if {$best eq "" || $gap < $best_distance} {
        set best $index
        set best_distance $gap
      }
    }
    incr index
  }
  # Where no parent fits, the arrival prediction goes first and then the
  # drive rule, and the arrival check after the stage judges the result.
  # A parent whose driver is weaker than eco_parent_min_drive takes no new
  # leaf even then: in a trial such parents slowed their own registers to
  # 0.15 ns past release 1.6's latest. Last comes the nearest leaf with room
  # whose sinks lie inside the range, within twice the reach.
  set found $best
  for {set strict 2} {$strict >= $eco_new_leaf_least_strict && ($best eq "" || $best_distance > round($eco_leaf_reach * $dbu))} {incr strict -1} {
    set best [new_leaf $flop $clock $strict]
    if {$best ne ""} {
      if {$strict < 2} { puts "eco: [$flop getName] takes a new leaf with the arrival prediction relaxed" }
      break
    }
  }
  if {$best eq "" && $found ne ""} { set best $found }
  if {$best eq ""} {
    set index 0
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf net driver sinks
      if {$sinks < $leaf_fanout && ![dict exists $bad_leaves [$net getName]] && [leaf_usable $net]} {
        set gap [distance $flop $driver]
        if {$gap <= 2 * round($eco_leaf_reach * $dbu) && ($best eq "" || $gap < $best_distance)} {
          set best $index
          set best_distance $gap
        }
      }
      incr index
    }
    if {$best ne ""} { puts "eco: [$flop getName] takes the nearest leaf with room, [expr {$best_distance / $dbu}] um away" }
  }
  if {$best eq ""} {
    set counts [dict create]
    foreach leaf [dict get $leaves $clock] {
      lassign $leaf leaf_net driver
      set input [[$driver findITerm A] getNet]
      set why ok
      if {[string match clkbuf_leaf_1???_* [$driver getName]]} { set why new } elseif {![leaf_usable $leaf_net]} { set why unusable } \
      elseif {[sink_count $input] > $leaf_fanout - $eco_parent_room} { set why full } \
      elseif {![regexp {_([0-9]+)$} [[[net_driver $input] getMaster] getName] -> drive] || $drive < $eco_parent_min_drive} { set why weak } \
      elseif {[dict exists $new_leaf_parents [$input getName]]} { set why used }
      dict incr counts $why
    }
    error "eco: no leaf of $clock has room for [$flop getName] ($counts)"
  }
  lassign [lindex [dict get $leaves $clock] $best] net driver sinks
  $clock_term connect $net
  dict set leaves $clock [lreplace [dict get $leaves $clock] $best $best [list $net $driver [expr {$sinks + 1}]]]
  lappend eco_touched_nets [$net getName]
}

proc leave_leaf {flop} {
  global flop_clock leaves eco_touched_nets
  set clock_term [$flop findITerm CLK]
  set net [$clock_term getNet]
  set clock [dict get $flop_clock [$flop getName]]
  set entries {}
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf leaf_net driver sinks
    if {$leaf_net eq $net} { set sinks [expr {$sinks - 1}] }
    lappend entries [list $leaf_net $driver $sinks]
  }
  dict set leaves $clock $entries
  lappend eco_touched_nets [$net getName]
  $clock_term disconnect
  return $net
}

foreach flop $new_flops {
  if {![dict exists $flop_clock [$flop getName]]} { continue }
  join_flop $flop
}
legalize_changed $masters_before

# ARRIVALS OF THE NEW FLOPS
# The flops on leaves are timed on the repair's view (release 1.6's
# extracted wires, changed nets estimated from their places), which read
# the final extracted arrivals of the new flops within -0.04 to +0.08 ns
# in a trial. A flop whose arrival lies within eco_arrival_guard of an end
# of its clock's range (the upper end with the view's own bias added) leaves
# its leaf, which takes no new flop any more, and joins another; up to
# eco_arrival_rounds rounds.
proc new_flop_outside {} {
  global new_flops flop_clock register_range eco_arrival_guard eco_arrival_bias
  set outside {}
  foreach flop $new_flops {
    if {![dict exists $flop_clock [$flop getName]]} { continue }
    set pin [get_pins -quiet [[$flop findITerm CLK] getName]]
    if {![llength $pin]} { continue }
    set arrival [get_property $pin arrival_max_rise]
    set root [clock_root [[$flop findITerm CLK] getNet]]
    lassign [dict get $register_range $root] low high
    set guard [expr {min($eco_arrival_guard, ($high - $low) / 4.0)}]
    if {$arrival > $high - $guard - $eco_arrival_bias || $arrival < $low + $guard} {
      lappend outside [list $flop $arrival $low $high]
    }
  }
  return $outside
}
if {[info exists eco_arrival_rounds]} {
  for {set round 1} {$round <= $eco_arrival_rounds} {incr round} {
    eco_timing_view
    set outside [new_flop_outside]
    puts "eco: arrival round $round: [llength $outside] new flops near an end of their clock's range"
    if {![llength $outside]} { break }
    if {$round == $eco_arrival_rounds} {
      foreach entry $outside {
        lassign $entry flop arrival low high
        puts [format "eco: %s stays at %.3f ns (range %.3f to %.3f)" [$flop getName] $arrival $low $high]
      }
      break
    }
    set moved {}
    set left_nets [dict create]
    foreach entry $outside {
      lassign $entry flop arrival low high
      set net [leave_leaf $flop]
      dict set bad_leaves [$net getName] 1
      dict set left_nets [$flop getName] $net
      lappend moved $flop
    }
    foreach flop $moved {
      if {[catch {join_flop $flop}]} {
        set old [dict get $left_nets [$flop getName]]
        [$flop findITerm CLK] connect $old
        puts "eco: [$flop getName] finds no other leaf and stays on [$old getName]"
      }
    }
    # A new leaf left without flops goes
    foreach buffer $new_tree_cells {
      set output [$buffer findITerm X]
      if {$output eq "NULL" || ![string match clkbuf_leaf_1???_* [$buffer getName]]} { continue }
      if {[sink_count [$output getNet]] == 0} {
        set net [$output getNet]
        foreach clock [dict keys $leaves] {
          dict set leaves $clock [lsearch -all -inline -not -index 0 [dict get $leaves $clock] $net]
        }
        set new_tree_cells [lsearch -all -inline -not $new_tree_cells $buffer]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        incr new_leaf_count -1
      }
    }
    legalize_changed $masters_before
  }
}
puts "eco: [llength $new_tree_cells] new clock buffers ($gate_leaf_count beside gates, $new_leaf_count new leaves\
  for flops, the rest in the new gates' subtrees)"

# SCAN
# Each new flop goes into its domain's chain just ahead of the nearest
# chained flop of the same clock root, which then shifts from the new flop's
# output. Scan enable comes from that chain neighbour, the reset from the
# nearest flop that shares the flop's reset in synthesis.
# Spare flops stand in the chains and are dont_touch against repair; their
# scan links may move here like any other, so the mark is lifted for this
# step and set again after it.
set scan_untouched {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] && [$inst findITerm SCD] ne "NULL"} {
    $inst setDoNotTouch 0
    lappend scan_untouched $inst
  }
}
set chained [dict create]
foreach inst [$block getInsts] {
  if {$inst in $new_flops} { continue }
  set scan [$inst findITerm SCD]
  set clock_term [$inst findITerm CLK]
  if {$scan eq "NULL" || $clock_term eq "NULL" || [$scan getNet] eq "NULL" || [$clock_term getNet] eq "NULL"} { continue }
  set root [clock_root [$clock_term getNet]]
  if {$root ne ""} { dict lappend chained $root $inst }
}
foreach flop $new_flops {
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {![dict exists $chained $root]} { error "eco: no chained flop of [$flop getName]'s clock $root" }
  set next ""
  foreach inst [dict get $chained $root] {
    if {$next eq "" || [distance $flop $inst] < [distance $flop $next]} { set next $inst }
  }
  set twins [list SCE $next]
  if {![dict exists $tied_flops [$flop getName]]} {
    set reset_twin ""
    foreach name [dict get $eco_reset_groups [dict get $eco_reset_of [$flop getName]]] {
      set inst [$block findInst $name]
      if {$reset_twin eq "" || [distance $flop $inst] < [distance $flop $reset_twin]} { set reset_twin $inst }
    }
    lappend twins RESET_B $reset_twin
  }
  foreach {pin twin} $twins {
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
# The new gates take the test enable of their twins' neighbours already.
# The core chains are cut again into even shares before repair, so that
# hold is repaired on their new links.
# Where every even cut would end a chain on a synchroniser's first stage
# that the ECO added, that flop leaves its place in the chain for the place
# ahead of the next nearest chained flop of its clock, and the cut is tried
# again.
proc even_cut_ends {} {
  global core_chains
  set order {}
  for {set index 0} {$index < $core_chains} {incr index} {
    lappend order {*}[dict get [scan_chain_trace $index] flops]
  }
  set total [llength $order]
  set ends {}
  foreach lengths [scan_length_choices $core_chains [expr {$total / $core_chains}] [expr {$total % $core_chains}]] {
    set last -1
    foreach length $lengths {
      incr last $length
      lappend ends [lindex $order $last]
    }
  }
  return [lsort -unique $ends]
}

proc leave_chain {flop} {
  global eco_touched_nets
  set in [[$flop findITerm SCD] getNet]
  set out [[$flop findITerm Q] getNet]
  set successor ""
  foreach term [$out getITerms] {
    if {[[$term getMTerm] getName] eq "SCD"} { set successor $term }
  }
  if {$successor eq ""} { error "eco: [$flop getName] drives no scan input to leave its chain" }
  $successor disconnect
  $successor connect $in
  [$flop findITerm SCD] disconnect
  lappend eco_touched_nets [$in getName] [$out getName]
  return [$successor getInst]
}

# A chain's end reaches its scan_out port through buffers, and where one of
# them also drives logic (release 1.6's chain 1 ends on a read pointer bit
# whose buffer feeds the reader too), the cut that moves the port to another
# flop would move that logic with it: the equivalence check found the
# reader's read address changed so. Such a port first gets a buffer of its
# own from its last flop, and the path's load on the shared net moves to it.
proc isolate_scan_out {index} {
  global block eco_touched_nets
  set chain [scan_chain_trace $index]
  set last [lindex [dict get $chain flops] end]
  set last_net [[$last findITerm Q] getNet]
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  set load $port
  while {$net ne $last_net} {
    set sinks 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term } else { incr sinks }
    }
    incr sinks [llength [$net getBTerms]]
    if {$sinks > 1} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_1] eco_scan_out_$index]
      set own [odb::dbNet_create $block eco_scan_out_net_$index]
      [$buffer findITerm A] connect $last_net
      [$buffer findITerm X] connect $own
      if {[string match *dbBTerm* $load]} {
        error "eco: scan_out\[$index\] shares its net with logic"
      }
      $load disconnect
      $load connect $own
      lassign [[$load getInst] getLocation] x y
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend eco_touched_nets [$net getName] [$own getName] [$last_net getName]
      puts "eco: scan_out\[$index\] gets its own buffer from [$last getName], [$net getName] drives logic too"
      return
    }
    set inst [$driver getInst]
    if {[$inst findITerm SCD] ne "NULL"} { return }
    set load [$inst findITerm A]
    if {$load eq "NULL"} { return }
    set net [$load getNet]
  }
}

if {[info exists eco_scan_even] && $eco_scan_even} {
  source [file join [file dirname [info script]] scan_rebalance.tcl]
  for {set index 0} {$index < $core_chains} {incr index} { isolate_scan_out $index }
  for {set attempt 1} {[catch {even_scan_chains} message]} {incr attempt} {
    if {![string match "*synchroniser first stage*" $message] || $attempt > 8} { error $message }
    set moved 0
    foreach flop [even_cut_ends] {
      if {$flop ni $new_flops || ![string match $sync_first_stage [$flop getName]]} { continue }
      set old_next [leave_chain $flop]
      set root [clock_root [[$flop findITerm CLK] getNet]]
      set next ""
      foreach inst [dict get $chained $root] {
        if {$inst eq $old_next} { continue }
        if {$next eq "" || [distance $flop $inst] < [distance $flop $next]} { set next $inst }
      }
      set next_scan [$next findITerm SCD]
      set chain_net [$next_scan getNet]
      $next_scan disconnect
      [$flop findITerm SCD] connect $chain_net
      $next_scan connect [[$flop findITerm Q] getNet]
      lappend eco_touched_nets [$chain_net getName]
      puts "eco: [$flop getName] moves in its chain from ahead of [$old_next getName] to ahead of [$next getName]"
      incr moved
    }
    if {!$moved} { error $message }
  }
}
foreach inst $scan_untouched { $inst setDoNotTouch 1 }
step_done clock_scan

# TIMING VIEW FOR REPAIR
# The release's extracted parasitics hold for the nets that the ECO left as
# they were. A net with new, lost or moved pins is estimated from the legal
# places instead: read from the release's SPEF, such a net lacks its new
# pins' wires, and in a trial a new load 1.3 mm from its driver read 0.01 pF
# there and 0.31 pF estimated, so repair missed it and the routed path
# failed by 6.4 ns. Every net is estimated first, then the release's SPEF
# without the changed nets is read over it.
eco_timing_view

# The port budgets count from the mean register arrival (constraints), which
# the new flops move: the constraints are read again now that they stand on
# their leaves, as the tree stage reads them once the tree stands. With
# those read before the edits, an input path of release 1.6 read 0.04 ns
# better in this stage than after it.
read_layout_constraints

# REPAIR
foreach line [timing_summary {slow fast}] { puts "eco: placed $line" }
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3 -fields {fanout cap} \
  > $out_dir/6_eco_placed_paths.rpt
eco_repair_effort
repair_design
repair_timing -setup -setup_margin $eco_setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $eco_hold_margin
set changed [legalize_changed $masters_before]
puts "eco: $changed cells added or resized"
foreach line [timing_summary {slow fast}] { puts "eco: repaired $line" }
report_checks -path_delay max -corner slow -group_path_count 5 -endpoint_path_count 1 -digits 3 -fields {fanout cap} \
  > $out_dir/6_eco_repaired_paths.rpt
step_done repair

# Wires of every net whose pins changed or moved are taken up
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $places_before $name] || [dict get $places_before $name] ne [$inst getLocation]
                   || [dict get $masters_before $name] ne [[$inst getMaster] getName]}]
  if {!$moved} { continue }
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} { lappend eco_touched_nets [$net getName] }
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
set decap_now 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $decap_cells $master]} {
    set decap_now [expr {$decap_now + [dict get $decap_cells $master]}]
  }
}
puts [format "eco: decap %.0f pF in place, %.0f pF under the target of %.0f pF" \
  $decap_now [expr {max(0.0, $decap_target - $decap_now)}] $decap_target]
step_done global_route

# ROUTE
detailed_route -output_drc $out_dir/6_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
for {set round 1} {[check_antennas] > 0 && $round <= 3} {incr round} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $out_dir/6_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
}
set markers [clean_route]
set markers [repair_rings $out_dir/6_eco_drc.rpt $markers]
set antennas [check_antennas -report_file $out_dir/6_eco_antenna.rpt]
puts "eco: $markers router markers, $antennas antenna violations, [wiring_faults] wiring faults"

# CHANGES
# Cells of the release that the ECO added, removed, moved or resized, by name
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

write_db $out_dir/6_route.odb
write_def $out_dir/6_route.def
step_done route

write_corner_spefs $out_dir/6_route
read_corner_spefs $out_dir/6_route {slow fast}
foreach line [timing_summary {slow fast}] { puts "eco: after $line" }

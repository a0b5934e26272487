source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(PNR_HOOKS)
source [file join [file dirname [info script]] ring_repair.tcl]
set_thread_count $thread_count

read_corner_libraries {slow fast}
read_db $out_dir/6_route.odb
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
read_corner_spefs $out_dir/6_route {slow fast}
foreach line [timing_summary {slow fast}] { puts "eco: before $line" }

# ROUNDS
# A round repairs, routes and extracts. Where hold at the fast corner ends
# under eco_hold_target on the extracted wires of the new route, another
# round follows, up to eco_rounds.
for {set eco_round 1} {1} {incr eco_round} {
  # REPAIR
  # Only new and resized cells may move, so every other cell is locked
  # around the legalizer and released after it.
  set setup_margin $repair_setup_margin
  set hold_margin $repair_hold_margin
  set block [ord::get_db_block]
  set masters_before [dict create]
  foreach inst [$block getInsts] { dict set masters_before [$inst getName] [[$inst getMaster] getName] }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin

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
  global_route -end_incremental -congestion_report_file $out_dir/7_eco_congestion.rpt
  puts "eco: $changed cells added or resized"

  # ROUTE
  # A rerouted long net can break an antenna rule again, so the repair and
  # the route are repeated until the checker is clean.
  detailed_route -output_drc $out_dir/7_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  for {set round 1} {[check_antennas] > 0 && $round <= 3} {incr round} {
    repair_antennas sg13g2_antennanp -ratio_margin 10
    detailed_route -output_drc $out_dir/7_eco_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5
  }

  # The router can leave a ring of wire, which sign-off's trace of the nets
  # would read as a fault, so the route is cleaned up once more.
  set markers [clean_route]

  set markers [repair_rings $out_dir/7_eco_drc.rpt $markers]
  set antennas [check_antennas -report_file $out_dir/7_eco_antenna.rpt]
  puts "eco: $markers router markers, $antennas antenna violations, [wiring_faults] wiring faults"

  write_db $out_dir/7_eco.odb
  write_def $out_dir/7_eco.def

  write_corner_spefs $out_dir/7_eco
  read_corner_spefs $out_dir/7_eco {slow fast}
  foreach line [timing_summary {slow fast}] { puts "eco: after $line" }

  set hold_now [get_property [lindex [find_timing_paths -path_delay min -corner fast -sort_by_slack] 0] slack]
  if {$eco_round >= $eco_rounds || $hold_now >= $eco_hold_target} { break }
  puts "eco: round $eco_round ends with hold $hold_now ns at the fast corner, another round follows"
}

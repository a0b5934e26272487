source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(PNR_HOOKS)
set_thread_count $thread_count

# The slow corner alone. With the fast corner loaded as well, the global
# router once ended its congestion rounds early and left three times the
# gcell edges over the adjusted capacity. Hold at the fast corner is
# repaired before this stage and after it.
read_corner_libraries {slow}
read_db $out_dir/5_cts.odb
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

# GLOBAL ROUTE
# Without -allow_congestion an overflow stops the stage here, before any
# time goes into detailed routing.
global_route -congestion_report_file $out_dir/6_route_congestion.rpt
write_db $out_dir/6_1_global.odb

# REPAIR ON GLOBAL ROUTES
set setup_margin $repair_setup_margin
set hold_margin $repair_hold_margin
estimate_parasitics -global_routing
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/6_route_congestion_repair.rpt
check_placement -verbose

estimate_parasitics -global_routing
foreach line [timing_summary {slow}] { puts "route: global $line" }

# Detailed routing only for a layout whose setup is within 5% of the
# shortest period, which the repair on the routed layout can still close.
set period [tcl::mathfunc::min {*}[lmap clock [all_clocks] {get_property $clock period}]]
set worst [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
if {$worst < -0.05 * $period} {
  error [format "route: setup misses by %.3f ns on global routes, over 5%% of %.3f ns" [expr {-$worst}] $period]
}

# ANTENNAS
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
write_db $out_dir/6_2_antenna.odb

# DECOUPLING CAPACITANCE
# Decap cells go in before detailed routing, so that the router sees their
# Metal1. Placed into a routed layout, they break M1.b next to its wires.
# The target is placed where the grid's IR drop is highest. Every clock
# buffer then gets a decap cell on each side where its row is still free,
# since it switches every cycle.
analyze_power_grid -net VDD
insert_decap -target_cap $decap_target -cells $decap_cells

set block [ord::get_db_block]
set occupied [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} { continue }
  dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax]]
}

# The macros' keep-out blockages reach into some rows. A clock buffer placed
# against one would otherwise get a decap cell inside it.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      dict lappend occupied [$row_box yMin] [list [$box xMin] [$box xMax]]
    }
  }
}

proc span_free {spans left right} {
  foreach span $spans {
    lassign $span span_left span_right
    if {$left < $span_right && $right > $span_left} { return 0 }
  }
  return 1
}

proc span_inside {spans left right} {
  foreach span $spans {
    lassign $span span_left span_right
    if {$left >= $span_left && $right <= $span_right} { return 1 }
  }
  return 0
}

set clock_decap_master [[ord::get_db] findMaster sg13g2_decap_4]
set clock_decap_width [$clock_decap_master getWidth]
set clock_decaps 0
foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]]} { continue }
  set box [$inst getBBox]
  set y [$box yMin]
  foreach left [list [expr {[$box xMin] - $clock_decap_width}] [$box xMax]] {
    set right [expr {$left + $clock_decap_width}]
    if {![dict exists $row_spans $y] || ![span_inside [dict get $row_spans $y] $left $right]} { continue }
    if {[dict exists $occupied $y] && ![span_free [dict get $occupied $y] $left $right]} { continue }
    set decap [odb::dbInst_create $block $clock_decap_master clock_decap_$clock_decaps]
    $decap setOrient [$inst getOrient]
    $decap setLocation $left $y
    $decap setPlacementStatus PLACED
    dict lappend occupied $y [list $left $right]
    incr clock_decaps
  }
}
set clock_decap_capacitance [expr {$clock_decaps * [dict get $decap_cells sg13g2_decap_4]}]
puts [format "route: %d decap cells beside clock buffers, %.1f pF" $clock_decaps $clock_decap_capacitance]
global_connect
check_placement -verbose

# DETAILED ROUTE
detailed_route -output_drc $out_dir/6_route_drc.rpt -bottom_routing_layer Metal1 -top_routing_layer Metal5

set markers [clean_route]
set antennas [check_antennas -report_file $out_dir/6_route_antenna.rpt]
puts "route: $markers router markers, $antennas antenna violations, [wiring_faults] wiring faults"

write_db $out_dir/6_route.odb
write_def $out_dir/6_route.def

# ROUTED TIMING
# The repair stage starts from these parasitics.
write_corner_spefs $out_dir/6_route
read_corner_spefs $out_dir/6_route {slow}
foreach line [timing_summary {slow}] { puts "route: routed $line" }

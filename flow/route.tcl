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
set setup_margin 0.0
set hold_margin 0.1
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

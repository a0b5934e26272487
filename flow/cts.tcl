source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

# Hold is repaired at both corners, so the session carries both from here on.
read_corner_libraries {slow fast}
read_db $out_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic.
# The repairs keep the buffers of this command.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
detailed_placement

# CLOCK TREES
# Leaves drive at most 8 sinks, the library's fanout limit. The skew bound
# is half of the 0.6 ns allowed in a domain, leaving the rest for routing
# and the fast corner.
set cts_cluster_size 8
set cts_max_skew 0.3
clock_tree_synthesis -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew
report_cts -out_file $out_dir/5_cts_tree.rpt

# A clock of a few registers can be left without a tree, which sign-off
# refuses. Such a clock gets one buffer at its port.
foreach clock [all_clocks] {
  set net [get_nets -of_objects [get_property $clock sources]]
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength [lsearch -all [lmap pin $sinks {get_property $pin is_clock}] 1]]} {
    puts "cts: [get_name $clock] reaches its sinks without a tree"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_name $net] -buffer_name clock_root
  }
}

# PORT BUDGETS
# The budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
set setup_margin 0.0
set hold_margin 0.1
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach line [timing_summary {slow fast}] { puts "cts: $line" }

write_db $out_dir/5_cts.odb
write_def $out_dir/5_cts.def

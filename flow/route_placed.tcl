source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $out_dir/4_place.odb
read_sdc $sdc_file
source $platform_dir/setRC.tcl

# GLOBAL ROUTE OF THE PLACEMENT
# The route stage's layers and adjustments, on the placed layout before
# the tree. Overflow is allowed, so that its size and places are reported.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $out_dir/4_route_congestion.rpt

# The edges over the adjusted capacity and the tracks they lack, from the
# congestion report
set handle [open $out_dir/4_route_congestion.rpt r]
set edges 0
set tracks 0
foreach {- excess} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
  incr edges
  incr tracks $excess
}
close $handle
puts "route_placed: $edges gcell edges over the adjusted capacity by $tracks tracks"

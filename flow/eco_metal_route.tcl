source [file join [file dirname [info script]] config.tcl]
source $::env(ECO_SETTINGS)
source $::env(PNR_HOOKS)
source $::env(ECO_HOOKS)
set_thread_count $thread_count

# SCRATCH LAYOUT
# Every net but the routed ones is special here, so the router keeps it as
# it is. Only the wires of the routed nets are taken back into the layout.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO_SCRATCH_DEF)

set block [ord::get_db_block]
set routed {}
foreach net [$block getNets] {
  if {![$net isSpecial]} { lappend routed [$net getName] }
}
puts "eco: [llength $routed] nets to route on $eco_route_bottom to $eco_route_top"

# ROUTE
set_routing_layers -signal $eco_route_bottom-$eco_route_top
global_route -allow_congestion
detailed_route -output_drc $::env(ECO_SCRATCH_DRC) -bottom_routing_layer $eco_route_bottom \
  -top_routing_layer $eco_route_top {*}[metal_only_route_options]
write_def $::env(ECO_ROUTED_DEF)

source [file join [file dirname [info script]] config.tcl]
source $::env(PNR_HOOKS)
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $out_dir/3_pdn.odb
read_layout_constraints
source $platform_dir/setRC.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# Repairs would otherwise also buffer nets against crosstalk, which no limit
# asks for.
no_crosstalk_repair

# FIRST GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed
write_db $out_dir/4_1_global.odb

# SPARE CELLS
# Placed before the stitch, so that their flops join the chains.
if {$spare_cells} {
  source [file join [file dirname [info script]] spare_cells.tcl]
}

# SCAN CHAINS
source [file join [file dirname [info script]] scan_stitch.tcl]

# FINAL PLACEMENT
global_placement -incremental -timing_driven -density $place_density -random_seed $place_seed
estimate_parasitics -placement
repair_design
if {$tie_share_loads > 1} {
  source [file join [file dirname [info script]] tie_share.tcl]
}

# The legalizer reads a density cap as a hard blockage and would empty the
# channels, so the caps go once global placement has spread the cells.
set block [ord::get_db_block]
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} { odb::dbBlockage_destroy $blockage }
}
detailed_placement
check_placement -verbose

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
write_verilog $out_dir/frer_place.v

source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(ECO_SETTINGS)
source $::env(PNR_HOOKS)
set_thread_count $thread_count

# SPLICED LAYOUT
# Release 1.3's final layout with the pin moves and the router's new wires
# (flow/eco_metal.py). Its cells are checked against the start layout's in
# the frozen table; here the wires are.
read_corner_libraries {slow fast}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(ECO_METAL_DEF)
set block [ord::get_db_block]
set kept 0
foreach {kind name} [read [set handle [open $::env(ECO_DONT_TOUCH)]]] {
  set object [expr {$kind eq "inst" ? [$block findInst $name] : [$block findNet $name]}]
  if {$object eq "NULL"} { error "eco: dont_touch $kind $name is not in the spliced layout" }
  $object setDoNotTouch 1
  incr kept
}
close $handle
puts "eco: dont_touch set again on $kept cells and nets"
set ::clock_tree_built 1
read_layout_constraints
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# CHECKS
# Every marker of the router's checker and every antenna violation fails
# the stage.
set markers [router_violations $out_dir/6_eco_drc.rpt]
set antennas [check_antennas -report_file $out_dir/6_eco_antenna.rpt]
set faults [wiring_faults]
puts "eco: $markers router markers, $antennas antenna violations, $faults wiring faults"
if {$markers || $antennas || $faults} {
  error "eco: the spliced layout has $markers router markers, $antennas antenna violations and $faults wiring faults"
}

# The spliced layout takes the place of the routed and repaired stages in
# the ECO's folder: a metal-only change gets no repair, so the release's
# final, GDS and view stages follow it directly.
write_db $out_dir/6_route.odb
write_db $out_dir/7_eco.odb
write_def $out_dir/7_eco.def

write_corner_spefs $out_dir/7_eco
read_corner_spefs $out_dir/7_eco {slow fast}
foreach line [timing_summary {slow fast}] { puts "eco: after $line" }

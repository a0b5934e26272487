source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(PNR_HOOKS)
set_thread_count $thread_count

read_corner_libraries {slow fast}
read_db $out_dir/7_eco.odb

# FILL
# Plain fill cells only. The decap cells were placed before detailed
# routing, and placed now they would break Metal1 spacing (M1.b) next to
# routed wires.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
filler_placement $fill_cells
global_connect
check_placement -verbose

# CHECKS
set violations [router_violations $out_dir/8_final_drc.rpt]
set antennas [check_antennas -report_file $out_dir/8_final_antenna.rpt]
set wiring [wiring_faults]

# FINAL LAYOUT
# The DEF for sign-off is written ahead of extraction, which drops the
# router's patches from the session's copy.
write_db $out_dir/8_final.odb
write_def $out_dir/final.def
write_verilog $out_dir/frer_final.v

# PARASITICS
set ::clock_tree_built 1
read_layout_constraints
set_propagated_clock [all_clocks]
write_corner_spefs $out_dir/final
read_corner_spefs $out_dir/final {slow fast}

# REPORTS
set summary [timing_summary {slow fast}]
set block [ord::get_db_block]
set cells 0
set fill 0
set area 0.0
set decap_count 0
set decap_capacitance 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  if {[$master getName] in $fill_cells} {
    incr fill
    continue
  }
  if {[dict exists $decap_cells [$master getName]]} {
    incr decap_count
    set decap_capacitance [expr {$decap_capacitance + [dict get $decap_cells [$master getName]]}]
    continue
  }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
lappend summary [format "standard cells %d, area %.0f um2, fill cells %d" $cells $area $fill]
if {$spare_cells} {
  set spares 0
  set spare_area 0.0
  foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} { continue }
    incr spares
    set spare_area [expr {$spare_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight] / 1e6}]
  }
  lappend summary [format "spare cells %d, area %.0f um2, in the standard cells" $spares $spare_area]
}
lappend summary [format "decap cells %d, %.0f pF" $decap_count $decap_capacitance]
lappend summary "router violations $violations, antenna violations $antennas, wiring faults $wiring"

set handle [open $out_dir/8_final_summary.txt w]
foreach line $summary {
  puts "final: $line"
  puts $handle $line
}
close $handle

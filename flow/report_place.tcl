source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $out_dir/4_place.odb

# Functional mode as sign-off reads it, with the test pins held.
read_sdc $sdc_file
# A planned SRAM clock advance is timed as the placement saw it.
if {$macro_clock_advance > 0} {
  set_clock_latency [expr {-$macro_clock_advance}] [get_pins -of_objects \
    [get_cells -filter "ref_name == $macro_advance_master" *] -filter "name == A_CLK"]
}
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# SLOW CORNER WITH OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

set report $out_dir/4_place_timing.rpt
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 1 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set summary {}
foreach clock [lsort [lmap clock [all_clocks] {get_property $clock name}]] {
  set paths [find_timing_paths -path_delay max -path_group $clock -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} { error "report_place: no setup path on $clock" }
  set wns [get_property [lindex $paths 0] slack]
  set failing [llength [find_timing_paths -path_delay max -path_group $clock -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  set hold [get_property [lindex [find_timing_paths -path_delay min -path_group $clock -group_path_count 1] 0] slack]
  lappend summary [format "%-10s setup WNS %7.3f ns, %5d failing endpoints, hold WNS %7.3f ns" $clock $wns $failing $hold]
}

# STATIC IR DROP
# Instance power at the constraints' clocks and the default activity.
foreach net {VDD VSS} {
  with_output_to_variable grid_report { analyze_power_grid -net $net }
  if {![regexp {Worstcase IR drop:\s*(\S+) V.*Percentage drop\s*:\s*(\S+) %} $grid_report -> drop percent]} {
    error "report_place: no IR result for $net"
  }
  lappend summary [format "%-10s static IR drop %.1f mV, %.2f%% of the supply" $net [expr {1000 * $drop}] $percent]
}

set cells 0
set area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} { continue }
  incr cells
  set area [expr {$area + [$master getWidth] * [$master getHeight] / 1e6}]
}
lappend summary [format "standard cells %d, area %.0f um2" $cells $area]

set handle [open $out_dir/4_place_summary.txt w]
foreach line $summary {
  puts "report_place: $line"
  puts $handle $line
}
close $handle

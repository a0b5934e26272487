source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

# Each mode is read as sign-off reads it, with the test pins held.
set mode $::env(PNR_REPORT_MODE)
read_corner_libraries {slow fast}
read_db $out_dir/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
# A release can name constraints of its own (extra_sdc), read after each mode's.
if {[info exists extra_sdc]} { foreach file $extra_sdc { read_sdc $file } }
set_propagated_clock [all_clocks]
read_corner_spefs $out_dir/final {slow fast}

set report $out_dir/8_final_timing_$mode.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -corner slow -group_path_count 3 -digits 3 >> $report
report_checks -path_delay max -corner fast -group_path_count 1 -digits 3 >> $report
report_checks -path_delay min -corner fast -group_path_count 3 -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set handle [open $out_dir/8_final_summary_$mode.txt w]
foreach line [timing_summary {slow fast}] {
  puts "report_final: $mode $line"
  puts $handle "$mode $line"
}
close $handle

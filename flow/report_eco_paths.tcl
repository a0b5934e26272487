source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

# EDITED PATHS
# The worst setup and hold path through the output of each spare cell in
# use, at both corners, in the mode that sign-off reads. A spare gate in use
# is one whose output drives a net.
set mode $::env(PNR_REPORT_MODE)
read_corner_libraries {slow fast}
read_db $out_dir/8_final.odb
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
read_corner_spefs $out_dir/final {slow fast}

set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  set output [$inst findITerm Y]
  if {[string match spare_* [$inst getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
    lappend spares [$inst getName]
  }
}
if {![llength $spares]} { error "report_eco_paths: no spare cell in use" }

set table [open $out_dir/eco_paths_$mode.txt w]
set report $out_dir/eco_paths_$mode.rpt
file delete $report
puts $table [format "%-8s %-34s %-6s %10s %10s %10s %10s" mode cell net_um "setup_slow" "setup_fast" "hold_slow" "hold_fast"]
foreach name [lsort $spares] {
  set pin [get_pins $name/Y]
  set net [[[[ord::get_db_block] findInst $name] findITerm Y] getNet]
  set slacks {}
  foreach {delay corner} {max slow max fast min slow min fast} {
    set paths [find_timing_paths -through $pin -path_delay $delay -corner $corner]
    if {![llength $paths]} { error "report_eco_paths: no $delay path through $name/Y at $corner in $mode" }
    lappend slacks [format %.3f [get_property [lindex $paths 0] slack]]
    report_checks -through $pin -path_delay $delay -corner $corner -digits 3 -fields {cap slew} >> $report
  }
  puts $table [format "%-8s %-34s %-6.0f %10s %10s %10s %10s" $mode $name [expr {[[$net getWire] getLength] / 1000.0}] {*}$slacks]
}
close $table
puts [exec cat $out_dir/eco_paths_$mode.txt]

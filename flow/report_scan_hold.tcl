source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

# Hold of the shift paths at the fast corner, as sign-off reads the shift
# mode: the worst slack into the scan data pins of the scan flops and into
# the scan outputs, one line per clock.
set ::clock_tree_built 1
read_corner_libraries {fast}
read_db $out_dir/8_final.odb
read_sdc constraints/shift.sdc
# A release can name constraints of its own (extra_sdc), read after each mode's.
if {[info exists extra_sdc]} { foreach file $extra_sdc { read_sdc $file } }
set_propagated_clock [all_clocks]
read_spef -corner fast $out_dir/final_fast.spef

set scan_pins [get_pins -hierarchical */SCD]
if {![llength $scan_pins]} { error "report_scan_hold: no scan data pins" }

set handle [open $out_dir/scan_hold.txt w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set paths [find_timing_paths -path_delay min -corner fast -to $scan_pins -group_path_count 1000000 \
    -endpoint_path_count 1 -path_group $clock]
  if {![llength $paths]} { error "report_scan_hold: no shift path on $clock" }
  set worst [get_property [lindex $paths 0] slack]
  set count 0
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
    incr count
  }
  set line [format "%-9s scan data pins %5d, worst hold %.3f ns, mean %.3f ns" $clock $count $worst [expr {$total / $count}]]
  puts $line
  puts $handle $line
}
set outputs [find_timing_paths -path_delay min -corner fast -to [get_ports scan_out*] -group_path_count 100 -endpoint_path_count 1]
set line [format "scan_out  ports %d, worst hold %.3f ns" [llength $outputs] [get_property [lindex $outputs 0] slack]]
puts $line
puts $handle $line
close $handle

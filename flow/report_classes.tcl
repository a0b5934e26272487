# SETUP ENDPOINTS BY PATH CLASS
# Every setup endpoint of core_clk in functional mode at the slow corner,
# for flow/path_classes.py. PNR_CLASS_STAGE names the database: 4_place is
# read as the placement report reads it (placement estimates, ideal clocks,
# 5% derates), 8_final with its extracted slow-corner parasitics and
# propagated clocks, as the final report reads it.
# Writes classes_STAGE.tsv (endpoint, startpoint, slack, one line each) and
# classes_STAGE_paths.json (the worst path of each class in full).
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

set stage $::env(PNR_CLASS_STAGE)
if {$stage eq "4_place"} {
  foreach lib $slow_libs { read_liberty $lib }
  read_db $out_dir/4_place.odb
  read_sdc $sdc_file
  # A planned SRAM clock advance is timed as the placement saw it.
  if {$macro_clock_advance > 0} {
    set_clock_latency [expr {-$macro_clock_advance}] [get_pins -of_objects \
      [get_cells -filter "ref_name == $macro_advance_master" *] -filter "name == A_CLK"]
  }
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  set_timing_derate -early 0.95
  set_timing_derate -late 1.05
  estimate_parasitics -placement
  set corner_args {}
} elseif {$stage eq "8_final"} {
  read_corner_libraries {slow}
  read_db $out_dir/8_final.odb
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_propagated_clock [all_clocks]
  read_corner_spefs $out_dir/final {slow}
  set corner_args {-corner slow}
} else {
  error "report_classes: stage $stage is neither 4_place nor 8_final"
}

# One path per endpoint, every endpoint of the core clock with a slack
# under a period, worst first
set period [get_property [get_clocks core_clk] period]
set paths [find_timing_paths -path_delay max {*}$corner_args -to [get_clocks core_clk] \
  -group_path_count 1000000 -endpoint_path_count 1 -slack_max $period -sort_by_slack]
if {[llength $paths] == 0} { error "report_classes: no setup path into core_clk" }
set handle [open $out_dir/classes_$stage.tsv w]
puts $handle "endpoint\tstartpoint\tslack_ns"
foreach path $paths {
  set end [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $handle [format "%s\t%s\t%.4f" $end $start [get_property $path slack]]
}
close $handle
puts "report_classes: [llength $paths] endpoints under $period ns of slack, worst [get_property [lindex $paths 0] slack] ns"

# The worst endpoint of each class, chosen by the classifier, in full
set tsv $out_dir/classes_$stage.tsv
set worst [exec python3 [file join [file dirname [info script]] path_classes.py] --endpoints $tsv --select]
set handle [open $out_dir/classes_${stage}_paths.json w]
foreach name [split [string trim $worst] "\n"] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} { set pin [get_ports -quiet $name] }
  if {[llength $pin] != 1} { error "report_classes: endpoint $name not found" }
  with_output_to_variable json { report_checks -path_delay max {*}$corner_args -to $pin -format json }
  puts $handle $json
  puts $handle "\x1e"
}
close $handle

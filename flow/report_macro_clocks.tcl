# EARLY SRAM CLOCKS
# One corner (PNR_TREE_CORNER) of the tree stage's database on placement
# estimates, or of the final one (PNR_TREE_STAGE 8_final) on its extracted
# parasitics, in functional mode as sign-off reads it with propagated
# clocks. Prints one line for the core clock's sinks as the clock check
# measures them (every register and SRAM clock pin), one for each early
# SRAM, and one for their reads and their input paths.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

set corner $::env(PNR_TREE_CORNER)
set stage $::env(PNR_TREE_STAGE)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $out_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $sdc_file
# A release can name constraints of its own (extra_sdc), read after each mode's.
if {[info exists extra_sdc]} { foreach file $extra_sdc { read_sdc $file } }
set_propagated_clock [all_clocks]
if {$stage eq "5_cts"} {
  source $platform_dir/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
} elseif {$stage eq "8_final"} {
  read_spef $out_dir/final_$corner.spef
} else {
  error "report_macro_clocks: stage $stage is neither 5_cts nor 8_final"
}

if {$macro_advance_master eq ""} { error "report_macro_clocks: the settings name no early SRAM master" }
set clock [get_clocks core_clk]

# CORE CLOCK SINKS
set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] core_clk] >= 0} { lappend registers $pin }
}
set macro_pins {}
foreach inst [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock] && [lsearch -exact [lmap item [get_property $pin clocks] {get_name $item}] core_clk] >= 0} {
      lappend macro_pins $pin
    }
  }
}
proc arrival {pin} { return [get_property $pin arrival_max_rise] }

set sum 0.0
set latest -inf
foreach pin $registers {
  set sum [expr {$sum + [arrival $pin]}]
  if {[arrival $pin] > $latest} { set latest [arrival $pin]; set last [get_full_name $pin] }
}
set mean [expr {$sum / [llength $registers]}]
set earliest inf
foreach pin [concat $registers $macro_pins] {
  if {[arrival $pin] < $earliest} { set earliest [arrival $pin]; set first [get_full_name $pin] }
  if {[arrival $pin] > $latest} { set latest [arrival $pin]; set last [get_full_name $pin] }
}
puts [format "macro_clocks: %s sinks %d, register mean %.3f, insertion %.3f (%s), earliest %.3f (%s), skew %.3f" \
  $corner [expr {[llength $registers] + [llength $macro_pins]}] $mean $latest $last $earliest $first [expr {$latest - $earliest}]]

# EARLY SRAMS
# The advance is counted against the register mean. Their capture registers
# are the ends of the paths from their read data.
set early [get_cells -filter "ref_name == $macro_advance_master" *]
set captures {}
set wanted -inf
foreach inst $early {
  set pin [get_pins [get_full_name $inst]/A_CLK]
  set read [find_timing_paths -path_delay max -from $inst -group_path_count 1000 -endpoint_path_count 1]
  set capture_sum 0.0
  set count 0
  foreach path $read {
    set end [get_property $path endpoint]
    set clock_pins [get_pins -quiet -of_objects [get_cells -of_objects $end] -filter "is_clock"]
    if {[llength $clock_pins] != 1} { continue }
    set capture_sum [expr {$capture_sum + [arrival $clock_pins]}]
    incr count
    lappend captures [arrival $clock_pins]
  }
  set hold [find_timing_paths -path_delay min -to $inst -group_path_count 1]
  set wanted [expr {max($wanted, $mean - [arrival $pin] + 0.10 - [get_property [lindex $read 0] slack])}]
  puts [format "macro_clocks: %s %s arrival %.3f, advance %.3f, read setup %.3f, %d capture registers at %.3f (mean against the register mean %+.3f), input hold %.3f" \
    $corner [get_full_name $inst] [arrival $pin] [expr {$mean - [arrival $pin]}] [get_property [lindex $read 0] slack] \
    $count [expr {$capture_sum / max($count, 1)}] [expr {$capture_sum / max($count, 1) - $mean}] \
    [get_property [lindex $hold 0] slack]]
}

# WINDOW
# Each memory's read wants the advance that brings its own worst setup to
# +0.10 ns, and the window starts at the largest of these. The clock check's
# 0.6 ns counts the SRAM clock pins, so the advance may grow by no more than
# the room left under that bound. A window that ends below its start is
# empty.
set read [find_timing_paths -path_delay max -from $early -group_path_count 1]
set hold [find_timing_paths -path_delay min -to $early -group_path_count 1]
set capture_hold [find_timing_paths -path_delay min -from $early -group_path_count 1]
set advances [lmap inst $early {expr {$mean - [arrival [get_pins [get_full_name $inst]/A_CLK]]}}]
set least [tcl::mathfunc::min {*}$advances]
set most [tcl::mathfunc::max {*}$advances]
set slack [get_property [lindex $read 0] slack]
set window_end [expr {$most + 0.6 - ($latest - $earliest)}]
set window [format "%.3f to %.3f" $wanted $window_end]
if {$wanted > $window_end} { append window " (empty)" }
puts [format "macro_clocks: %s advance %.3f to %.3f, read setup %.3f, wanted %.3f, room under the 0.6 ns skew bound %.3f, window %s, input hold %.3f, read hold %.3f" \
  $corner $least $most $slack $wanted [expr {0.6 - ($latest - $earliest)}] $window \
  [get_property [lindex $hold 0] slack] [get_property [lindex $capture_hold 0] slack]]

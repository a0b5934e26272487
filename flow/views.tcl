source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

# One session per view. A corner's Liberty is written with only that
# corner loaded, since a session with several gives the fast view the slow
# clock-to-output and hides hold misses at the top.
set view $::env(PNR_VIEW)
set view_dir $out_dir/views
set work_dir $out_dir/views_work
file mkdir $view_dir $work_dir
set ::clock_tree_built 1

if {$view in [dict keys $corner_libs]} {
  foreach lib [dict get $corner_libs $view] { read_liberty $lib }
  read_db $out_dir/8_final.odb

  # The input drivers stay out of the model, which would count them into
  # every arc, the clock ports' included. The parent gives its own.
  set source [open $sdc_file r]
  set sdc [read $source]
  close $source
  set model_sdc $work_dir/frer_model_$view.sdc
  set target [open $model_sdc w]
  puts -nonewline $target [regsub -all -line {^set_driving_cell .*$} $sdc ""]
  close $target
  read_sdc $model_sdc
  # A release can name constraints of its own (extra_sdc), read after each mode's.
  if {[info exists extra_sdc]} { foreach file $extra_sdc { read_sdc $file } }
  set_propagated_clock [all_clocks]
  read_spef $out_dir/final_$view.spef

  write_timing_model -library_name frer_$view $view_dir/frer_$view.lib
  file copy -force $out_dir/final_$view.spef $view_dir/frer_$view.spef

  # RESET ARRIVALS
  # The reset pins are bounded with clock latency ignored, but each of the
  # model's recovery arcs holds the early clock arrival at its synchroniser,
  # counted from the clock pin. A parent that keeps the bound adds the
  # arrival listed here to the pin's. Per pin and clock the listed register
  # is the one that sets the arc.
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set table [open $view_dir/frer_${view}_resets.txt w]
  puts $table "pin clock endpoint arrival"
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} { continue }
    set bound [dict create]
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1000 -endpoint_path_count 1] {
      set clock_pin [get_property $path endpoint_clock_pin]
      if {[get_property $path startpoint_clock] ne "" || $clock_pin eq ""} { continue }
      set clock [get_name [get_property $path endpoint_clock]]
      set arrival [get_property $clock_pin arrival_min_rise]
      set reach [expr {[get_property $path slack] + $arrival}]
      if {![dict exists $bound $clock] || $reach < [lindex [dict get $bound $clock] 0]} {
        dict set bound $clock [list $reach [get_full_name [get_property $path endpoint]] $arrival]
      }
    }
    foreach clock [lsort [dict keys $bound]] {
      lassign [dict get $bound $clock] - endpoint arrival
      puts $table [format "%s %s %s %.3f" $port $clock $endpoint $arrival]
    }
  }
  close $table

  # REFERENCE ARRIVALS
  # The port budgets of the SDC view count from one reference register a
  # clock. The block times an input's setup and an output's hold against
  # that register's late arrival, and the other two against its early one,
  # both derated. The mode views are written first, so the pins are read
  # from the func view.
  set func_view $view_dir/frer_func.sdc
  if {![file exists $func_view]} { error "views: $func_view must be written before the $view view" }
  set source [open $func_view r]
  set references [dict create]
  foreach line [split [read $source] \n] {
    if {[regexp {\-clock \[get_clocks \{(\S+)\}\].*-reference_pin \[get_pins \{(\S+)\}\]} $line -> clock pin]} {
      dict set references $clock $pin
    }
  }
  close $source
  if {![dict size $references]} { error "views: $func_view names no reference pin" }
  set table [open $view_dir/frer_${view}_references.txt w]
  puts $table "clock pin late early"
  foreach clock [lsort [dict keys $references]] {
    set pin [get_pins [dict get $references $clock]]
    puts $table [format "%s %s %.3f %.3f" $clock [get_full_name $pin] \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
  close $table
} elseif {$view in {func shift}} {
  foreach lib $slow_libs { read_liberty $lib }
  read_db $out_dir/8_final.odb
  read_sdc constraints/$view.sdc
  if {[info exists extra_sdc]} { foreach file $extra_sdc { read_sdc $file } }
  set_propagated_clock [all_clocks]
  read_spef $out_dir/final_slow.spef
  write_sdc $view_dir/frer_$view.sdc
} elseif {$view eq "layout"} {
  foreach lib $slow_libs { read_liberty $lib }
  read_db $out_dir/8_final.odb

  # NETLISTS
  # The logical netlist leaves out fill and decap, which have no function.
  # The physical one keeps every cell and the supply connections.
  set physical_only {}
  foreach master [[[ord::get_db] findLib sg13g2_stdcell] getMasters] {
    if {[string match sg13g2_fill_* [$master getName]] || [string match sg13g2_decap_* [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
  if {![llength $physical_only]} { error "views: no fill or decap masters found" }
  write_verilog -remove_cells $physical_only $view_dir/frer.v
  write_verilog -include_pwr_gnd $view_dir/frer_physical.v

  # ABSTRACT
  write_abstract_lef $view_dir/frer.lef
  file copy -force $out_dir/final.gds $view_dir/frer.gds
} else {
  error "views: no view $view"
}

# CORNER LIBRARIES
set typ_libs [concat $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  [lmap master $macro_masters {file join $sram_dir lib ${master}_typ_1p20V_25C.lib}]]
set corner_libs [dict create slow $slow_libs typ $typ_libs fast $fast_libs]

proc read_corner_libraries {corners} {
  global corner_libs
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [dict get $corner_libs $corner] { read_liberty -corner $corner $lib }
  }
}

# CORNER PARASITICS
# The kit's extraction rules are nominal. The slow and fast corners scale
# every capacitance by the spread of the kit's other rule sets, as sign-off
# does, so the SPEFs of the corners differ only in their unit line.
set extraction_rules $platform_dir/rcx_patterns.rules
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Call only once the database and DEF are written: extraction drops the
# router's patches from the session's copy.
proc write_corner_spefs {stem} {
  global extraction_rules corner_capacitance
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $stem.spef
  foreach {corner scale} $corner_capacitance {
    set source [open $stem.spef r]
    set target [open ${stem}_$corner.spef w]
    set found 0
    while {[gets $source line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        puts $target "*C_UNIT $scale PF"
        set found 1
        break
      }
      puts $target $line
    }
    fcopy $source $target
    close $source
    close $target
    if {!$found} { error "corners: no *C_UNIT 1 PF line in $stem.spef" }
  }
  file delete $stem.spef
}

proc read_corner_spefs {stem corners} {
  foreach corner $corners {
    if {![file exists ${stem}_$corner.spef]} { error "corners: ${stem}_$corner.spef is missing" }
    read_spef -corner $corner ${stem}_$corner.spef
  }
}

# TIMING SUMMARY
# One line per clock and corner: worst setup slack, its TNS and failing
# endpoints, and worst hold slack.
proc timing_summary {corners} {
  set lines {}
  foreach corner $corners {
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set setup [find_timing_paths -path_delay max -path_group $clock -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
      set tns 0.0
      foreach path $setup { set tns [expr {$tns + [get_property $path slack]}] }
      set worst [find_timing_paths -path_delay max -path_group $clock -corner $corner -group_path_count 1]
      set hold [find_timing_paths -path_delay min -path_group $clock -corner $corner -group_path_count 1]
      if {![llength $worst] || ![llength $hold]} { error "timing_summary: no path on $clock at $corner" }
      lappend lines [format "%-5s %-9s setup WNS %7.3f ns TNS %8.3f ns %5d failing, hold WNS %7.3f ns" \
        $corner $clock [get_property [lindex $worst 0] slack] $tns [llength $setup] \
        [get_property [lindex $hold 0] slack]]
    }
    # Recovery, removal and the bounded crossings are in other groups.
    set worst [find_timing_paths -path_delay max -corner $corner -group_path_count 1 -sort_by_slack]
    set hold [find_timing_paths -path_delay min -corner $corner -group_path_count 1 -sort_by_slack]
    lappend lines [format "%-5s %-9s setup WNS %7.3f ns, hold WNS %7.3f ns" $corner all \
      [get_property [lindex $worst 0] slack] [get_property [lindex $hold 0] slack]]
  }
  return $lines
}

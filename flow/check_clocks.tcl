# LIMITS
set max_insertion {core_clk 3.0 rx_clk0 2.7 rx_clk1 2.7 rx_clk2 2.7 rx_clk3 2.7}
set max_skew 0.6
# A speed grade can hold the core clock to a tighter skew.
set max_core_skew $max_skew
if {[info exists ::env(CHECK_CLOCKS_CORE_SKEW)]} { set max_core_skew $::env(CHECK_CLOCKS_CORE_SKEW) }
set max_slew 0.150                     ;# ns at the typical corner, register and SRAM clock pins
set slew_corner typ
set corners {slow typ fast}

proc fail_run {message} {
  puts "FAIL check_clocks: $message"
  puts "check_clocks: 0 passed, 1 failed"
  exit 1
}

# MEASUREMENT
# One session per corner, so that every arrival belongs to that corner
# alone. A session prints one line per clock: sinks, earliest and latest
# late arrival of the rising edge at a register or macro clock pin, and the
# largest slew at one of them.
if {[info exists ::env(CHECK_CLOCKS_CORNER)]} {
  if {[catch {
    set corner $::env(CHECK_CLOCKS_CORNER)
    set def_file $::env(CHECK_CLOCKS_DEF)
    set spef_file $::env(CHECK_CLOCKS_SPEF)
    set ::env(PNR_NETLIST) unused
    set ::env(PNR_SDC) unused
    set ::env(PNR_DIR) unused
    source [file join [file dirname [info script]] config.tcl]
    source [file join [file dirname [info script]] corners.tcl]
    foreach file [list $def_file $spef_file] {
      if {![file exists $file]} { error "no file $file" }
    }
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $macro_lefs { read_lef $lef }
    foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
    read_def $def_file
    set ::clock_tree_built 1
    read_sdc $::env(CHECK_CLOCKS_SDC)
    set_propagated_clock [all_clocks]
    read_spef $spef_file
  } message]} {
    puts "ERROR $message"
    exit 1
  }

  set sinks [dict create]
  foreach pin [all_registers -clock_pins -edge_triggered] {
    foreach clock [get_property $pin clocks] { dict lappend sinks [get_name $clock] $pin }
  }
  set unclocked 0
  foreach inst [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    foreach pin [get_pins -of_objects $inst] {
      if {![get_property $pin is_clock]} { continue }
      set clocks [get_property $pin clocks]
      if {![llength $clocks]} {
        incr unclocked
        continue
      }
      foreach clock $clocks { dict lappend sinks [get_name $clock] $pin }
    }
  }
  puts "UNCLOCKED $unclocked"
  dict for {clock pins} $sinks {
    set earliest inf
    set latest -inf
    set slowest 0.0
    set slowest_pin none
    foreach pin $pins {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "ERROR no slew of $clock at [get_full_name $pin]"
        exit 1
      }
      if {$slew > $slowest} { set slowest $slew; set slowest_pin [get_full_name $pin] }
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        puts "ERROR no arrival of $clock at [get_full_name $pin]"
        exit 1
      }
      if {$arrival < $earliest} { set earliest $arrival; set first [get_full_name $pin] }
      if {$arrival > $latest} { set latest $arrival; set last [get_full_name $pin] }
    }
    puts "CLOCK $clock [llength $pins] $earliest $latest $first $last $slowest $slowest_pin"
  }
  exit 0
}

# JUDGEMENT
if {[catch {
  set def_file $::env(CHECK_CLOCKS_DEF)
  set spef_stem $::env(CHECK_CLOCKS_SPEF_STEM)
  set sdc_file $::env(CHECK_CLOCKS_SDC)
} message]} {
  fail_run $message
}

set rows {}
foreach corner $corners {
  set ::env(CHECK_CLOCKS_CORNER) $corner
  set ::env(CHECK_CLOCKS_SPEF) ${spef_stem}_$corner.spef
  set status [catch {exec [info nameofexecutable] -exit -no_init -no_splash [info script] 2>@1} output]
  unset ::env(CHECK_CLOCKS_CORNER)
  set found {}
  foreach line [split $output \n] {
    if {[regexp {^ERROR (.*)$} $line -> message]} { fail_run "$corner: $message" }
    if {[regexp {^UNCLOCKED (\d+)$} $line -> count]} {
      puts "check_clocks: $corner, $count macro clock pins carry no clock"
    }
    if {[regexp {^CLOCK (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> clock count earliest latest first last \
        slew slew_pin]} {
      dict set found $clock [list $count $earliest $latest $first $last $slew $slew_pin]
    }
  }
  if {$status} { fail_run "$corner: the measuring session failed" }
  foreach clock [dict keys $max_insertion] {
    if {![dict exists $found $clock]} { fail_run "$corner: no sinks of $clock" }
    lappend rows [list $corner $clock {*}[dict get $found $clock]]
  }
  if {[dict size $found] != [dict size $max_insertion]} {
    fail_run "$corner: clocks [dict keys $found], expected [dict keys $max_insertion]"
  }
}

set passed 0
set failed 0
puts [format "%-5s %-9s %6s %10s %10s %8s %8s  %s" corner clock sinks "insertion" "earliest" skew slew verdict]
foreach row $rows {
  lassign $row corner clock count earliest latest first last slew slew_pin
  set skew [expr {$latest - $earliest}]
  set misses {}
  if {$latest > [dict get $max_insertion $clock]} { lappend misses "insertion over [dict get $max_insertion $clock] ns at $last" }
  set skew_bound [expr {$clock eq "core_clk" ? $max_core_skew : $max_skew}]
  if {$skew > $skew_bound} { lappend misses "skew over $skew_bound ns, $first to $last" }
  if {$corner eq $slew_corner && $slew > $max_slew} { lappend misses "slew over $max_slew ns at $slew_pin" }
  if {[llength $misses]} {
    incr failed
    set verdict "FAIL [join $misses {, }]"
  } else {
    incr passed
    set verdict PASS
  }
  puts [format "%-5s %-9s %6d %10.3f %10.3f %8.3f %8.3f  %s" $corner $clock $count $latest $earliest $skew $slew $verdict]
}
puts "check_clocks: $passed passed, $failed failed"
exit [expr {$failed > 0}]

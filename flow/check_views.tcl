source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

# Two sessions read the hand-off views as a parent would. The flat side
# times the routed netlist with its SPEF, the model side the abstract and
# the Liberty model in a wrapper. Both take the func SDC view at the slow
# corner and give each port's worst setup and hold slack, and each reset
# pin's worst setup or recovery slack per clock.
set side $::env(CHECK_VIEWS_SIDE)
set view_dir $::env(CHECK_VIEWS_DIR)
set model_lib $::env(CHECK_VIEWS_LIB)
set reset_arrivals $::env(CHECK_VIEWS_RESETS)
set reference_arrivals $::env(CHECK_VIEWS_REFERENCES)
set flat_table $::env(CHECK_VIEWS_FLAT)
set ::clock_tree_built 1

proc port_slacks {} {
  set rows {}
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {[get_full_name [get_ports $port]] in {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}} { continue }
    lappend rows [list $port in {*}[worst_slacks -from [get_ports $port]]]
  }
  foreach port [lsort [lmap port [all_outputs] {get_full_name $port}]] {
    lappend rows [list $port out {*}[worst_slacks -to [get_ports $port]]]
  }
  return $rows
}

# Inputs without a budget, the reset pins under their bound, start
# unclocked. Each gives one row per clock that it reaches.
proc reset_slacks {} {
  set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
  set rows {}
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    if {$port in $clock_ports} { continue }
    set unclocked 0
    foreach path [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1] {
      if {[get_property $path startpoint_clock] eq ""} { set unclocked 1 }
    }
    if {!$unclocked} { continue }
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set worst ""
      foreach path [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max -group_path_count 1] {
        if {[get_property $path startpoint_clock] ne ""} { continue }
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
      }
      if {$worst ne ""} { lappend rows [list $port $clock [format %.3f $worst]] }
    }
  }
  return $rows
}

proc worst_slacks {args} {
  set result {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$args -path_delay $delay -group_path_count 1]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend result [get_name [get_property $path endpoint_clock]] [format %.3f [get_property $path slack]]
    } else {
      lappend result - -
    }
  }
  return $result
}

if {$side eq "flat"} {
  # FLAT NETLIST
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
  read_verilog $view_dir/frer.v
  link_design frer
  read_sdc $view_dir/frer_func.sdc
  read_spef $view_dir/frer_slow.spef

  set handle [open $flat_table w]
  foreach row [port_slacks] { puts $handle "port $row" }
  foreach row [reset_slacks] { puts $handle "reset $row" }
  close $handle
} elseif {$side eq "model"} {
  # MODEL IN A WRAPPER
  read_lef $tech_lef
  read_lef $cell_lef
  read_lef $view_dir/frer.lef
  read_liberty [lindex $slow_libs 0]
  read_liberty $model_lib

  set ports {}
  foreach term [[[ord::get_db] findMaster frer] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} { continue }
    lappend ports [list [$term getName] [string tolower [$term getIoType]]]
  }
  set directions [dict create]
  set bits [dict create]
  foreach port $ports {
    lassign $port name direction
    if {[regexp {^(\S+)\[([0-9]+)\]$} $name -> base bit]} {
      dict set directions $base $direction
      dict lappend bits $base $bit
    } else {
      dict set directions $name $direction
      dict set bits $name {}
    }
  }
  set wrapper $::env(CHECK_VIEWS_WORK)/frer_wrapper.v
  set handle [open $wrapper w]
  puts $handle "module frer_wrapper ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set indices [dict get $bits $name]
    if {[llength $indices]} {
      puts $handle "  $direction \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $name;"
    } else {
      puts $handle "  $direction $name;"
    }
  }
  puts $handle "  frer u_frer ([join [lmap name [dict keys $directions] {string cat .$name ($name)}] {, }]);"
  puts $handle "endmodule"
  close $handle
  read_verilog $wrapper
  link_design frer_wrapper

  # The func view without its exceptions on inner cells, and with port
  # budgets that count from the clock port.
  set source [open $view_dir/frer_func.sdc r]
  set text [read $source]
  close $source
  set command ""
  set kept {}
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} { continue }
    if {![regexp {get_cells|get_pins \{u_} $command] || [string match "set_*_delay *-reference_pin*" [string trim $command]]} {
      lappend kept [regsub {\-reference_pin \[get_pins \{[^\}]*\}\] } $command ""]
    }
    set command ""
  }
  set model_sdc $::env(CHECK_VIEWS_WORK)/frer_wrapper.sdc
  set handle [open $model_sdc w]
  puts -nonewline $handle [join $kept ""]
  close $handle
  read_sdc $model_sdc

  # COMPARISON
  # A port's budget counts from the reference register in the block, whose
  # derated arrivals from the clock pin the view lists. An input's setup
  # takes the late one and its hold the early one, and an output both the
  # mean of the two, each on top of the parent's own arrival at the pin. The
  # model reads an input's slack better and an output's worse by that much.
  set flat [dict create]
  set flat_resets [dict create]
  set source [open $flat_table r]
  foreach line [split [read $source] \n] {
    switch [lindex $line 0] {
      port { dict set flat [lindex $line 1] [lrange $line 2 end] }
      reset { dict set flat_resets [lindex $line 1] [lindex $line 2] [lindex $line 3] }
    }
  }
  close $source
  if {![dict size $flat]} { error "check_views: no ports in $flat_table" }

  # The view's table of reference arrivals, one per clock
  set references [dict create]
  set source [open $reference_arrivals r]
  set lines [split [string trim [read $source]] \n]
  close $source
  if {[lindex $lines 0] ne "clock pin late early"} { error "check_views: $reference_arrivals has no table header" }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+) (\S+) ([0-9.]+) ([0-9.]+)$} $line -> clock pin late early]} {
      error "check_views: unreadable line in $reference_arrivals: $line"
    }
    dict set references $clock [list $late $early]
  }
  if {![dict size $references]} { error "check_views: $reference_arrivals lists no clock" }

  # The wrapper's own clock arrival at the block's pins, which a parent adds
  set pin_arrivals [dict create]
  dict for {clock arrivals} $references {
    set pin [get_pins -quiet u_frer/$clock]
    if {![llength $pin]} { error "check_views: the block has no clock pin $clock" }
    dict set pin_arrivals $clock [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }

  # The view's table of synchroniser arrivals, one per reset pin and clock
  set arrivals [dict create]
  set source [open $reset_arrivals r]
  set lines [split [string trim [read $source]] \n]
  close $source
  if {[lindex $lines 0] ne "pin clock endpoint arrival"} { error "check_views: $reset_arrivals has no table header" }
  foreach line [lrange $lines 1 end] {
    if {![regexp {^(\S+) (\S+) (\S+) ([0-9.]+)$} $line -> port clock endpoint arrival]} {
      error "check_views: unreadable line in $reset_arrivals: $line"
    }
    dict set arrivals $port $clock [list $endpoint $arrival]
  }

  set compared 0
  set outside 0
  set report [open $::env(CHECK_VIEWS_WORK)/ports.txt w]
  puts $report [format "%-18s %-4s %-8s %8s %8s %8s %8s %8s %8s" port dir clock flat_set model_set diff_set flat_hld model_hld diff_hld]
  foreach row [port_slacks] {
    lassign $row port direction model_setup_clock model_setup model_hold_clock model_hold
    if {![dict exists $flat $port]} { error "check_views: $port is missing on the flat side" }
    if {[dict exists $flat_resets $port]} { continue }
    lassign [dict get $flat $port] - flat_setup_clock flat_setup flat_hold_clock flat_hold
    if {$flat_setup eq "-" && $model_setup eq "-"} { continue }
    if {$flat_setup eq "-" || $model_setup eq "-"} {
      puts $report "$port: timed on one side only (flat $flat_setup, model $model_setup)"
      incr outside
      continue
    }
    set clock $flat_setup_clock
    if {![dict exists $references $clock]} {
      puts $report "$port: no reference arrival of $clock in the view"
      incr outside
      continue
    }
    lassign [dict get $references $clock] late early
    lassign [dict get $pin_arrivals $clock] pin_late pin_early
    if {$direction eq "out"} {
      set setup_shift [expr {-($late + $early + $pin_late + $pin_early) / 2}]
      set hold_shift $setup_shift
    } else {
      set setup_shift [expr {$late + $pin_late}]
      set hold_shift [expr {$early + $pin_early}]
    }
    set period [get_property [get_clocks $clock] period]
    set tolerance [expr {0.02 * $period}]
    set setup_gap [expr {$model_setup - $flat_setup - $setup_shift}]
    if {$flat_hold eq "-" || $model_hold eq "-"} {
      set hold_gap [expr {$flat_hold eq $model_hold ? 0.0 : 1e9}]
    } else {
      set hold_gap [expr {$model_hold - $flat_hold + $hold_shift}]
    }
    set flag ""
    if {abs($setup_gap) > $tolerance || abs($hold_gap) > $tolerance} {
      set flag " outside"
      incr outside
    }
    incr compared
    set hold_text [expr {$hold_gap == 0.0 && $flat_hold eq "-" ? "-" : [format %.3f $hold_gap]}]
    puts $report [format "%-18s %-4s %-8s %8s %8s %8.3f %8s %8s %8s%s" $port $direction $clock \
      $flat_setup $model_setup $setup_gap $flat_hold $model_hold $hold_text $flag]
  }

  # RESET PINS
  # The block bounds a reset pin with clock latency ignored, while the
  # model's arc holds the early clock arrival at the synchroniser. The view
  # lists that arrival, which a parent adds, so the model's slack less the
  # arrival must match the block's own for every pin and clock.
  set model_resets [dict create]
  foreach row [reset_slacks] { dict set model_resets {*}$row }
  set reset_compared 0
  set reset_outside 0
  puts $report ""
  puts $report [format "%-18s %-8s %8s %8s %8s %8s  %s" reset clock flat_set model_set arrival diff_set synchroniser]
  set pairs [lsort -unique [concat \
    [concat {*}[lmap port [dict keys $flat_resets] {lmap clock [dict keys [dict get $flat_resets $port]] {list $port $clock}}]] \
    [concat {*}[lmap port [dict keys $arrivals] {lmap clock [dict keys [dict get $arrivals $port]] {list $port $clock}}]]]]
  foreach pair $pairs {
    lassign $pair port clock
    set sides {}
    foreach {name table} [list flat $flat_resets model $model_resets view $arrivals] {
      if {![dict exists $table $port $clock]} { lappend sides $name }
    }
    if {[llength $sides]} {
      puts $report "$port $clock: missing on the [join $sides { and }] side"
      incr reset_outside
      continue
    }
    set flat_setup [dict get $flat_resets $port $clock]
    set model_setup [dict get $model_resets $port $clock]
    lassign [dict get $arrivals $port $clock] endpoint arrival
    set gap [expr {$model_setup - $arrival - $flat_setup}]
    set tolerance [expr {0.02 * [get_property [get_clocks $clock] period]}]
    set flag ""
    if {abs($gap) > $tolerance} {
      set flag " outside"
      incr reset_outside
    }
    incr reset_compared
    puts $report [format "%-18s %-8s %8s %8s %8s %8.3f  %s%s" $port $clock $flat_setup $model_setup $arrival $gap $endpoint $flag]
  }
  close $report
  puts [exec cat $::env(CHECK_VIEWS_WORK)/ports.txt]
  dict for {clock arrivals} $references {
    puts [format "check_views: %s reference arrival late %s ns, early %s ns, at the pin late %.3f ns, early %.3f ns" \
      $clock {*}$arrivals {*}[dict get $pin_arrivals $clock]]
  }
  puts "check_views: $compared ports compared, $outside outside 2% of their clock period"
  puts "check_views: $reset_compared reset pin and clock pairs compared after the synchroniser arrival, $reset_outside outside 2% of their clock period"
  if {$outside || !$compared || $reset_outside || !$reset_compared} {
    error "check_views: the model and the routed netlist disagree"
  }
} else {
  error "check_views: no side $side"
}

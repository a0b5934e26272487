source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
source $::env(PNR_HOOKS)
set_thread_count $thread_count

# Hold is repaired at both corners, so the session carries both from here on.
read_corner_libraries {slow fast}
read_db $out_dir/4_place.odb
read_layout_constraints
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
no_crosstalk_repair

# PORT BUFFERS
# Sign-off wants a buffer between every port that switches and the logic.
# The repairs keep the buffers of this command.
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_2
detailed_placement

# An input that already drives a single buffer from the placement repair
# gets no port buffer, and a later repair can take that buffer out again
# and leave the port on logic. A release can keep such buffers.
if {$keep_input_buffers} {
  set kept 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [llength [$net getITerms]] != 1} { continue }
    set buffer [[lindex [$net getITerms] 0] getInst]
    if {[string match input* [$buffer getName]]} { continue }
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      $buffer setDoNotTouch 1
      incr kept
    }
  }
  puts "cts: $kept placement buffers kept as port buffers"
}

# CLOCK TREES
# Leaves drive at most 8 sinks, the library's fanout limit.
set cts_cluster_size 8
set leaf_options [expr {$cts_leaf_buffer ne "" ? [list -sink_clustering_buffer $cts_leaf_buffer] : {}}]

# Early SRAM clocks are the latency that layout.sdc puts on their clock
# pins, which the builder delivers as skew.
set advance_options [expr {$macro_clock_advance > 0 ? [tree_latency_options] : {}}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$leaf_options {*}[tree_skew_options $cts_max_skew] \
  {*}$advance_options

# EARLY SRAM CLOCK TRIM
# The builder meets each early SRAM's planned latency only to within about
# 0.1 ns, unevenly by place: 0.46 to 0.56 ns for a plan of 0.45 ns on the
# derivative's first full pass, which broke the 0.6 ns core skew. Building
# the tree again with each latency corrected by its error moved the leaves
# by whole buffer levels and did not converge. So an SRAM delivered more
# than the tolerance early gets one buffer at its clock pin, of the size
# that brings its advance closest to the plan, measured against the register
# mean at the slow corner on placement estimates.
proc early_sram_advances {} {
  global macro_advance_master
  set sum 0.0
  set count 0
  foreach pin [all_registers -clock_pins -edge_triggered] {
    if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] core_clk] < 0} { continue }
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    incr count
  }
  set mean [expr {$sum / $count}]
  set advances {}
  foreach inst [get_cells -filter "ref_name == $macro_advance_master" *] {
    set pin [get_pins [get_full_name $inst]/A_CLK]
    lappend advances [get_full_name $pin] [expr {$mean - [get_property $pin arrival_max_rise]}]
  }
  return $advances
}

if {$macro_clock_advance > 0 && [llength $macro_advance_trim_cells]} {
  estimate_parasitics -placement
  set trimmed 0
  foreach {name advance} [early_sram_advances] {
    if {$advance - $macro_clock_advance <= $macro_advance_tolerance} {
      puts [format "cts: %s advance %.3f, kept" $name $advance]
      continue
    }
    insert_buffer -buffer_cell [lindex $macro_advance_trim_cells 0] -load_pins [get_pins $name] \
      -buffer_name clock_trim_$trimmed -net_name clock_trim_net_$trimmed
    set trim [[[[ord::get_db_block] findITerm $name] getNet] getFirstOutput]
    set trim_inst [$trim getInst]
    set best ""
    set best_error inf
    foreach master $macro_advance_trim_cells {
      $trim_inst swapMaster [[ord::get_db] findMaster $master]
      estimate_parasitics -placement
      set delivered [dict get [early_sram_advances] $name]
      if {abs($delivered - $macro_clock_advance) < $best_error} {
        set best $master
        set best_error [expr {abs($delivered - $macro_clock_advance)}]
      }
    }
    $trim_inst swapMaster [[ord::get_db] findMaster $best]
    estimate_parasitics -placement
    puts [format "cts: %s advance %.3f, %s %s brings it to %.3f" $name $advance [$trim_inst getName] $best \
      [dict get [early_sram_advances] $name]]
    incr trimmed
  }
  puts "cts: $trimmed early SRAM clocks trimmed"
}
report_cts -out_file $out_dir/5_cts_tree.rpt

# A clock of a few registers can be left without a tree, which sign-off
# refuses. Such a clock gets one buffer at its port.
foreach clock [all_clocks] {
  set net [get_nets -of_objects [get_property $clock sources]]
  set sinks [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {[llength [lsearch -all [lmap pin $sinks {get_property $pin is_clock}] 1]]} {
    puts "cts: [get_name $clock] reaches its sinks without a tree"
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_name $net] -buffer_name clock_root
  }
}

# MACRO LEAVES
# The tree gives each facing pair of SRAMs one leaf. Its free places go to
# the registers that capture the SRAMs' read data, nearest to each clock
# pin first and taken in turn for the two macros, so that a read starts and
# ends on one leaf buffer. A capture register is found through at most 8
# levels of logic behind DOUT.
proc capture_registers {inst side} {
  set frontier {}
  foreach term [$inst getITerms] {
    if {[string match ${side}_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
      lappend frontier [$term getNet]
    }
  }
  set registers {}
  set seen [dict create]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set next {}
    foreach net $frontier {
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {![$load isInputSignal] || [dict exists $seen $cell] || [[$cell getMaster] isBlock]} { continue }
        dict set seen $cell 1
        if {[$cell findITerm CLK] ne "NULL"} {
          lappend registers $cell
          continue
        }
        foreach output [$cell getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
        }
      }
    }
    set frontier $next
  }
  return $registers
}

# The port whose tree drives a clock net through buffers alone, or nothing
# for a net behind a clock gate. Only registers on a plain leaf of the
# macro's own clock may move, or a move would change the function.
proc tree_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} { return "" }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

# The capture registers of early SRAMs stay on plain leaves, since on the
# SRAMs' early leaf they would be early too and the read would gain nothing.
set block [ord::get_db_block]
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {$macro_clock_advance > 0 && [[$inst getMaster] getName] eq $macro_advance_master} { continue }
  foreach side {A B} {
    set clock_term [$inst findITerm ${side}_CLK]
    if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} { continue }
    if {[[$clock_term getNet] getSigType] ne "CLOCK"} { continue }
    set port [tree_port [$clock_term getNet]]
    if {$port eq ""} { continue }
    lassign [$clock_term getAvgXY] - x y
    set candidates {}
    foreach register [capture_registers $inst $side] {
      set term [$register findITerm CLK]
      if {[$term getNet] eq "NULL" || [$term getNet] eq [$clock_term getNet]} { continue }
      if {[tree_port [$term getNet]] ne $port} { continue }
      lassign [$term getAvgXY] - register_x register_y
      lappend candidates [list [expr {abs($register_x - $x) + abs($register_y - $y)}] $term]
    }
    dict lappend leaves [$clock_term getNet] [lsort -real -index 0 $candidates]
  }
}

set moved 0
dict for {leaf queues} $leaves {
  set room [expr {$cts_cluster_size - [llength [$leaf getITerms]] + 1}]
  while {$room > 0 && [llength [join $queues]]} {
    set remaining {}
    foreach queue $queues {
      if {$room > 0 && [llength $queue]} {
        set term [lindex $queue 0 1]
        set queue [lrange $queue 1 end]
        if {[$term getNet] ne $leaf} {
          $term disconnect
          $term connect $leaf
          incr room -1
          incr moved
        }
      }
      lappend remaining $queue
    }
    set queues $remaining
  }
}
puts "cts: $moved capture registers moved onto the leaves of their SRAMs"

# The builder sizes an SRAM's leaf for the macro pin alone, and a buf_1
# there is too weak for the capture registers moved onto it. A release can
# name a least buffer for these leaves.
if {$macro_leaf_buffer ne ""} {
  regexp {_([0-9]+)$} $macro_leaf_buffer -> least
  set stronger [[ord::get_db] findMaster $macro_leaf_buffer]
  set resized 0
  foreach leaf [dict keys $leaves] {
    set driver [[$leaf getFirstOutput] getInst]
    if {[regexp {^sg13g2_buf_([0-9]+)$} [[$driver getMaster] getName] -> drive] && $drive < $least} {
      $driver swapMaster $stronger
      incr resized
    }
  }
  puts "cts: $resized SRAM leaf buffers resized to $macro_leaf_buffer"
}

# SPARE FLOPS
# Kept from the repairs only from here on, because the stitch, the port
# buffers and the tree had to reconnect their pins, which a dont_touch cell
# refuses.
if {$spare_cells} {
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} { $inst setDoNotTouch 1 }
  }
}

# LEAF BUFFER SIZE
# A leaf drives at most 8 clock pins, and the tree builder's buf_4 spends
# twice the internal power of a buf_2 on every edge. Each leaf buffer that
# clocks no SRAM takes the smaller cell unless that lets the slew at one of
# its clock pins pass clock_leaf_slew at the slow corner.
if {$clock_leaf_buffer ne ""} {
  set small [[ord::get_db] findMaster $clock_leaf_buffer]
  set swapped {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match clkbuf_leaf_* [$inst getName]] || ![string match sg13g2_buf_* $master] || $master eq $clock_leaf_buffer} {
      continue
    }
    set clocks_macro 0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {[[[$term getInst] getMaster] isBlock]} { set clocks_macro 1 }
    }
    if {!$clocks_macro} {
      lappend swapped [list $inst [$inst getMaster]]
      $inst swapMaster $small
    }
  }
  estimate_parasitics -placement
  set kept 0
  foreach entry $swapped {
    lassign $entry inst master
    set worst 0.0
    foreach term [[[$inst findITerm X] getNet] getITerms] {
      if {![$term isInputSignal]} { continue }
      set pin [get_pins [$term getName]]
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    if {$worst > $clock_leaf_slew} {
      $inst swapMaster $master
      incr kept
    }
  }
  puts "cts: [expr {[llength $swapped] - $kept}] leaf buffers now $clock_leaf_buffer, $kept kept for slew"
}

# PORT BUDGETS
# The budgets count from the mean register arrival, which exists only now.
set ::clock_tree_built 1
read_layout_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TIMING REPAIR
set setup_margin $repair_setup_margin
set hold_margin $repair_hold_margin
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
foreach line [timing_summary {slow fast}] { puts "cts: $line" }

write_db $out_dir/5_cts.odb
write_def $out_dir/5_cts.def

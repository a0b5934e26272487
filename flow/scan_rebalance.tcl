# CHAIN TRACE
# A chain is read backwards from its scan-out port, through buffers and
# delay cells, to its scan-in port. The port sides are kept as the load on
# the last flop's output net that leads to scan_out, and as the net that
# feeds the first flop's scan input.
proc scan_chain_trace {index} {
  set block [ord::get_db_block]
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} { error "scan_rebalance: no net on scan_out\[$index\]" }
  set net [$port getNet]
  set load $port
  set out_load ""
  set flops {}
  while {1} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} {
      set source ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { set source [$bterm getName] }
      }
      if {$source ne "scan_in\[$index\]"} {
        error "scan_rebalance: chain $index reaches [$net getName] after [llength $flops] flops, not scan_in\[$index\]"
      }
      break
    }
    set inst [$driver getInst]
    set scan [$inst findITerm SCD]
    if {$scan ne "NULL"} {
      if {$out_load eq ""} { set out_load $load }
      if {$inst in $flops} { error "scan_rebalance: chain $index loops at [$inst getName]" }
      lappend flops $inst
      set load $scan
      set net [$scan getNet]
      continue
    }
    set inputs {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend inputs $term }
    }
    if {[llength $inputs] != 1} {
      error "scan_rebalance: chain $index passes [$inst getName], which is no buffer"
    }
    set load [lindex $inputs 0]
    set net [$load getNet]
  }
  if {![llength $flops]} { error "scan_rebalance: chain $index holds no flop" }
  set flops [lreverse $flops]
  return [dict create flops $flops in_net [[[lindex $flops 0] findITerm SCD] getNet] out_load $out_load]
}

proc scan_centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_gap {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# Wire of a chain order cut into chains of the given lengths, from each
# scan-in driver through the flops to each scan-out load, in database units
proc scan_order_wire {centres lengths starts ends} {
  set wire 0
  set first 0
  foreach length $lengths start $starts end $ends {
    set last [expr {$first + $length - 1}]
    set wire [expr {$wire + [scan_gap $start [lindex $centres $first]] + [scan_gap [lindex $centres $last] $end]}]
    for {set position [expr {$first + 1}]} {$position <= $last} {incr position} {
      set wire [expr {$wire + [scan_gap [lindex $centres [expr {$position - 1}]] [lindex $centres $position]]}]
    }
    set first [expr {$last + 1}]
  }
  return $wire
}

# Every way to hand the odd flops to some of the chains
proc scan_length_choices {count base extra} {
  if {$count == 0} { return [list {}] }
  set choices {}
  if {$extra > 0} {
    foreach rest [scan_length_choices [expr {$count - 1}] $base [expr {$extra - 1}]] {
      lappend choices [concat [expr {$base + 1}] $rest]
    }
  }
  if {$extra < $count} {
    foreach rest [scan_length_choices [expr {$count - 1}] $base $extra] {
      lappend choices [concat $base $rest]
    }
  }
  return $choices
}

# Scan source of each flop of a cut order: the flop before it, or the
# index of its chain where it is the first
proc scan_order_sources {order lengths} {
  set sources {}
  set first 0
  set index 0
  foreach length $lengths {
    lappend sources $index
    for {set position [expr {$first + 1}]} {$position < $first + $length} {incr position} {
      lappend sources [lindex $order [expr {$position - 1}]]
    }
    incr first $length
    incr index
  }
  return $sources
}

# A net that lost its last load goes with the buffers that drove it
proc scan_remove_dead {net} {
  if {[llength [$net getBTerms]] > 0} { return {} }
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { return {} }
  }
  set drivers [lmap term [$net getITerms] { $term getInst }]
  set inputs {}
  foreach inst $drivers {
    set signals {}
    foreach term [$inst getITerms] {
      if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend signals [$term getNet] }
    }
    if {[$inst findITerm SCD] ne "NULL" || [llength $signals] != 1} { return {} }
    lappend inputs {*}$signals
  }
  set removed [list [$net getName]]
  odb::dbNet_destroy $net
  foreach inst $drivers { odb::dbInst_destroy $inst }
  foreach input [lsort -unique $inputs] {
    lappend removed [$input getName]
    lappend removed {*}[scan_remove_dead $input]
  }
  return $removed
}

# EVEN CORE CHAINS
# The core chains run column by column, each from the south-west to the
# south-east corner of its column, so together they form one order. That
# order is cut again into even shares, which moves only the ends of the
# chains where two columns meet. No flop moves and no chain leaves core_clk.
proc even_scan_chains {} {
  global core_chains sync_first_stage eco_touched_nets
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  set order {}
  set old_lengths {}
  set starts {}
  set ends {}
  set in_nets {}
  set out_loads {}
  for {set index 0} {$index < $core_chains} {incr index} {
    set chain [scan_chain_trace $index]
    lappend order {*}[dict get $chain flops]
    lappend old_lengths [llength [dict get $chain flops]]
    set in_net [dict get $chain in_net]
    set driver ""
    foreach term [$in_net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    lappend starts [scan_centre [expr {$driver eq "" ? [lindex [$in_net getBTerms] 0] : $driver}]]
    set out_load [dict get $chain out_load]
    lappend ends [scan_centre [expr {[string match *dbITerm* $out_load] ? [$out_load getInst] : $out_load}]]
    lappend in_nets $in_net
    lappend out_loads $out_load
  }
  set total [llength $order]
  set centres [lmap inst $order { scan_centre $inst }]
  set old_wire [scan_order_wire $centres $old_lengths $starts $ends]

  # Of the even cuts, the shortest wire whose chains end on no synchroniser
  # first stage
  set best ""
  foreach lengths [scan_length_choices $core_chains [expr {$total / $core_chains}] [expr {$total % $core_chains}]] {
    set last -1
    set clean 1
    foreach length $lengths {
      incr last $length
      if {[string match $sync_first_stage [[lindex $order $last] getName]]} { set clean 0 }
    }
    if {!$clean} { continue }
    set wire [scan_order_wire $centres $lengths $starts $ends]
    if {$best eq "" || $wire < $best_wire} {
      set best $lengths
      set best_wire $wire
    }
  }
  if {$best eq ""} { error "scan_rebalance: every even cut ends a chain on a synchroniser first stage" }

  # Flops whose scan predecessor changes, and the last flop of every chain.
  # A link that stays keeps its hold buffers.
  set old_sources [scan_order_sources $order $old_lengths]
  set new_sources [scan_order_sources $order $best]
  set lasts {}
  set last -1
  foreach length $best {
    incr last $length
    lappend lasts [lindex $order $last]
  }

  # Restitch
  set touched {}
  set dropped {}
  set moved 0
  foreach inst $order old_source $old_sources new_source $new_sources {
    if {$old_source eq $new_source} { continue }
    if {[string is integer $new_source]} {
      set source [lindex $in_nets $new_source]
    } else {
      set source [[$new_source findITerm Q] getNet]
    }
    set scan [$inst findITerm SCD]
    set net [$scan getNet]
    if {$net eq "NULL" || $source eq "NULL"} { error "scan_rebalance: [$inst getName] has no scan net to move" }
    $scan disconnect
    $scan connect $source
    lappend touched [$net getName] [$source getName]
    lappend dropped $net
    incr moved
  }
  foreach out_load $out_loads last $lasts {
    set target [[$last findITerm Q] getNet]
    set net [$out_load getNet]
    if {$net eq $target} { continue }
    $out_load disconnect
    $out_load connect $target
    lappend touched [$net getName] [$target getName]
    lappend dropped $net
    incr moved
  }
  foreach net [lsort -unique $dropped] {
    lappend touched {*}[scan_remove_dead $net]
  }
  lappend eco_touched_nets {*}[lsort -unique $touched]

  # Check and report
  set new_wire 0
  set index 0
  foreach start $starts end $ends {
    set chain [scan_chain_trace $index]
    set flops [dict get $chain flops]
    set wire [scan_order_wire [lmap inst $flops { scan_centre $inst }] [list [llength $flops]] [list $start] [list $end]]
    set new_wire [expr {$new_wire + $wire}]
    puts [format "scan: chain %d on core_clk %d flops, was %d, %.0f um, ends on %s" $index [llength $flops] \
      [lindex $old_lengths $index] [expr {double($wire) / $dbu}] [[lindex $flops end] getName]]
    incr index
  }
  if {$new_wire != $best_wire} { error "scan_rebalance: the restitched chains do not trace as cut" }
  puts [format "scan: %d scan connections moved, %d nets touched, scan wire %.0f um to %.0f um (%+.0f um)" \
    $moved [llength [lsort -unique $touched]] [expr {double($old_wire) / $dbu}] [expr {double($new_wire) / $dbu}] \
    [expr {double($new_wire - $old_wire) / $dbu}]]
}

proc decap_capacitance {} {
  global decap_cells
  set total 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $decap_cells $master]} { set total [expr {$total + [dict get $decap_cells $master]}] }
  }
  return $total
}

# Spans of a row sorted and joined
proc decap_merge {spans} {
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span left right
    if {[llength $merged] && $left <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $right)}]
    } else {
      lappend merged [list $left $right]
    }
  }
  return $merged
}

proc decap_clear {spans left right} {
  foreach span $spans {
    if {[lindex $span 0] >= $right} { return 1 }
    if {$left < [lindex $span 1]} { return 0 }
  }
  return 1
}

# DECAP REFILL
# The routed layout keeps its wires until detailed routing, and the
# legalizer's decap insertion sees none of them. A decap cell dropped over a
# Metal1 or Via1 shape of an untouched net breaks M1.b, and the router then
# reroutes that net around it. New decap cells therefore go only into free
# row sites whose box, widened by the Metal1 spacing, is clear of such
# shapes. Sites that held decap in the start database come first, then other
# free sites, spread evenly over the core.
proc refill_decap {} {
  global decap_cells decap_target masters_before places_before
  set db [ord::get_db]
  set block [ord::get_db_block]
  set before [decap_capacitance]
  if {$before >= $decap_target} {
    puts [format "eco: decap %.0f pF in place, no refill needed" $before]
    return
  }

  # Rows
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_width [$row getSpacing]
    set row_height [[$row getSite] getHeight]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set first_row [lindex $row_ys 0]

  # Cells, placement blockages, and the Metal1 and Via1 shapes of routed
  # nets widened by the Metal1 spacing, as taken spans of each row
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced]} { continue }
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock]} {
      foreach y $row_ys {
        if {$y < [$box yMax] && $y + $row_height > [$box yMin]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
      }
    } else {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} { continue }
    set box [$blockage getBBox]
    foreach y $row_ys {
      if {$y < [$box yMax] && $y + $row_height > [$box yMin]} { dict lappend taken $y [list [$box xMin] [$box xMax]] }
    }
  }
  set spacing [[[$db getTech] findLayer Metal1] getSpacing]
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set wire_shapes 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} { continue }
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        if {[[$via getBottomLayer] getName] ne "Metal1"} { continue }
      } elseif {[[$shape getTechLayer] getName] ni {Metal1 Via1}} {
        continue
      }
      incr wire_shapes
      set y_min [expr {[$shape yMin] - $spacing}]
      set y_max [expr {[$shape yMax] + $spacing}]
      set span [list [expr {[$shape xMin] - $spacing}] [expr {[$shape xMax] + $spacing}]]
      set row [expr {$first_row + (($y_min - $first_row) / $row_height) * $row_height}]
      for {} {$row < $y_max} {incr row $row_height} {
        if {$row + $row_height > $y_min} { dict lappend taken $row $span }
      }
    }
  }
  dict for {y spans} $taken { dict set taken $y [decap_merge $spans] }

  set index 0
  while {[$block findInst eco_decap_$index] ne "NULL"} { incr index }
  set added [dict create]
  set total $before

  # Former decap sites
  set reused 0
  dict for {name master} $masters_before {
    if {$total >= $decap_target} { break }
    if {![dict exists $decap_cells $master] || [$block findInst $name] ne "NULL"} { continue }
    lassign [dict get $places_before $name] x y
    if {![dict exists $rows $y]} { continue }
    set right [expr {$x + [[$db findMaster $master] getWidth]}]
    set orient ""
    foreach span [dict get $rows $y] {
      if {$x >= [lindex $span 0] && $right <= [lindex $span 1]} { set orient [lindex $span 2] }
    }
    if {$orient eq ""} { continue }
    if {[dict exists $taken $y] && ![decap_clear [dict get $taken $y] $x $right]} { continue }
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_decap_$index]
    incr index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set taken $y [decap_merge [concat [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}] [list [list $x $right]]]]
    dict incr added $master
    incr reused
    set total [expr {$total + [dict get $decap_cells $master]}]
  }

  # Other free sites, each free gap packed widest cell first on the site grid
  set masters [lsort -real -decreasing -stride 2 -index 1 $decap_cells]
  set candidates {}
  foreach y $row_ys {
    set spans [expr {[dict exists $taken $y] ? [dict get $taken $y] : {}}]
    foreach row [dict get $rows $y] {
      lassign $row row_left row_right orient
      set gaps {}
      set left $row_left
      foreach span $spans {
        lassign $span span_left span_right
        if {$span_right <= $left} { continue }
        if {$span_left >= $row_right} { break }
        if {$span_left > $left} { lappend gaps [list $left $span_left] }
        set left [expr {max($left, $span_right)}]
      }
      if {$left < $row_right} { lappend gaps [list $left $row_right] }
      foreach gap $gaps {
        lassign $gap left right
        set x [expr {$row_left + (($left - $row_left + $site_width - 1) / $site_width) * $site_width}]
        foreach {master capacitance} $masters {
          set width [[$db findMaster $master] getWidth]
          while {$x + $width <= $right} {
            lappend candidates [list $master $x $y $orient $capacitance]
            incr x $width
          }
        }
      }
    }
  }
  set needed [expr {$decap_target - $total}]
  set available [tcl::mathop::+ 0.0 {*}[lmap candidate $candidates { lindex $candidate 4 }]]
  if {$needed > 0 && $available < $needed} {
    error [format "eco_decap: %.0f pF needed, the free sites clear of Metal1 wiring hold %.0f pF" $needed $available]
  }

  # An even stride over the candidates first, then the rest in order
  set chosen {}
  if {$needed > 0} {
    set step [expr {$available / $needed}]
    for {set position 0.0} {$position < [llength $candidates] && $total < $decap_target} {set position [expr {$position + $step}]} {
      set slot [expr {int($position)}]
      lappend chosen $slot
      set total [expr {$total + [lindex $candidates $slot 4]}]
    }
    for {set slot 0} {$slot < [llength $candidates] && $total < $decap_target} {incr slot} {
      if {$slot in $chosen} { continue }
      lappend chosen $slot
      set total [expr {$total + [lindex $candidates $slot 4]}]
    }
  }
  foreach slot $chosen {
    lassign [lindex $candidates $slot] master x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master] eco_decap_$index]
    incr index
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict incr added $master
  }
  global_connect

  set counts [join [lmap {master count} $added { string cat "$count $master" }] ", "]
  puts [format "eco: decap refill %s, %d of them on former decap sites, %d wire shapes kept clear, %.0f pF to %.0f pF" \
    $counts $reused $wire_shapes $before [decap_capacitance]]
}

# RINGS OF WIRE
# A ring through a cell's pin outlives the router's clean-up and a reroute
# in place, since the router finds the same way into the pin. That cell is
# mirrored in its row and its nets are routed again. Returns the router's
# markers after the last route.
proc repair_rings {drc_report markers} {
  set rings [wiring_fault_list]
  if {![llength $rings]} { return $markers }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  global_route -start_incremental
  foreach ring $rings {
    lassign $ring name layer x y
    set point_x [expr {round($x * $dbu)}]
    set point_y [expr {round($y * $dbu)}]
    set found ""
    foreach term [[$block findNet $name] getITerms] {
      set box [$term getBBox]
      if {$point_x >= [$box xMin] && $point_x <= [$box xMax] && $point_y >= [$box yMin] && $point_y <= [$box yMax]} {
        set found [$term getInst]
      }
    }
    if {$found eq ""} { error "eco: no pin of $name holds the ring at ($x, $y)" }

    # The flip turns a cell about its origin, so it moves by its width and
    # can overlap its neighbour. Where the settings ask for it, and always
    # for a firm spare cell, it is shifted back onto its own sites. A spare
    # cell is kept from the repairs and is released for the flip alone.
    set status [$found getPlacementStatus]
    set kept [$found isDoNotTouch]
    set before [$found getBBox]
    set left [$before xMin]
    set bottom [$before yMin]
    $found setDoNotTouch 0
    if {$status eq "FIRM"} { $found setPlacementStatus PLACED }
    $found setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} [$found getOrient]]
    if {$status eq "FIRM" || $::ring_flip_in_place} {
      set after [$found getBBox]
      lassign [$found getLocation] origin_x origin_y
      $found setLocation [expr {$origin_x + $left - [$after xMin]}] [expr {$origin_y + $bottom - [$after yMin]}]
    }
    $found setPlacementStatus $status
    $found setDoNotTouch $kept
    foreach term [$found getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    puts "eco: ring on $name at ($x, $y), [$found getName] mirrored"
  }
  global_route -end_incremental
  check_placement -verbose
  detailed_route -output_drc $drc_report -bottom_routing_layer Metal1 -top_routing_layer Metal5
  return [clean_route]
}

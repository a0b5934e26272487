source [file join [file dirname [info script]] config.tcl]

# A cell is classed by its master first and by the name that the repair or
# the tree builder gave it second, so the synthesized cells keep their class
# through every stage.
set classes {logic registers ties clock_gates clock_buffers port_buffers fanout_buffers
  placement_repair hold_cells antenna_diodes decap fill macros}
if {$spare_cells} { set classes [linsert $classes 0 spares] }

proc cell_class {inst} {
  set master [$inst getMaster]
  set name [$inst getName]
  set cell [$master getName]
  if {[$master isBlock]} { return macros }
  if {$::spare_cells && [string match spare_* $name]} { return spares }
  switch -glob $cell {
    sg13g2_fill_* { return fill }
    sg13g2_decap_* { return decap }
    sg13g2_antennanp { return antenna_diodes }
    sg13g2_tiehi - sg13g2_tielo { return ties }
    sg13g2_*lgcp_* { return clock_gates }
    sg13g2_*df* - sg13g2_dll* { return registers }
  }
  switch -glob $name {
    clkbuf_* - clock_root* { return clock_buffers }
    input* - output* { return port_buffers }
    hold* { return hold_cells }
    fanout* { return fanout_buffers }
    rebuffer* - split* - remap* - wire* - gate_clone* { return placement_repair }
  }
  return logic
}

# The macro pins that a hold cell's chain of buffers and delay cells ends on.
proc drives_macro {inst} {
  set frontier [list $inst]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set next {}
    foreach cell $frontier {
      foreach term [$cell getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} { continue }
        foreach load [[$term getNet] getITerms] {
          if {![$load isInputSignal]} { continue }
          set sink [$load getInst]
          if {[[$sink getMaster] isBlock]} { return 1 }
          if {[string match hold* [$sink getName]]} { lappend next $sink }
        }
      }
    }
    set frontier $next
  }
  return 0
}

# One stage a session, since a session holds one database.
set stage $::env(PNR_CELL_STAGE)
set database $out_dir/$stage.odb
if {![file exists $database]} { error "report_cells: no database $database" }
read_db $database

set counts [dict create]
foreach class $classes { dict set counts $class 0 }
set hold_into_macros 0
foreach inst [[ord::get_db_block] getInsts] {
  set class [cell_class $inst]
  dict incr counts $class
  if {$class eq "hold_cells" && [drives_macro $inst]} { incr hold_into_macros }
}

# Decap cells whose centre lies within 10 um of a clock buffer's centre
set reach [expr {10 * [[ord::get_db_block] getDbUnitsPerMicron]}]
set bins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_class $inst] ne "clock_buffers"} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend bins "[expr {$x / $reach}] [expr {$y / $reach}]" [list $x $y]
}
set decap_near_clock 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[cell_class $inst] ne "decap"} { continue }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set near 0
  foreach column [list [expr {$x / $reach - 1}] [expr {$x / $reach}] [expr {$x / $reach + 1}]] {
    foreach row [list [expr {$y / $reach - 1}] [expr {$y / $reach}] [expr {$y / $reach + 1}]] {
      if {![dict exists $bins "$column $row"]} { continue }
      foreach point [dict get $bins "$column $row"] {
        lassign $point buffer_x buffer_y
        if {hypot($x - $buffer_x, $y - $buffer_y) <= $reach} { set near 1 }
      }
    }
  }
  incr decap_near_clock $near
}

set standard_cells 0
foreach class $classes {
  if {$class ni {fill decap macros}} { incr standard_cells [dict get $counts $class] }
}

set handle [open $out_dir/cell_classes_$stage.txt w]
puts $handle "class $stage"
foreach class $classes { puts $handle "$class [dict get $counts $class]" }
puts $handle "hold_into_macros $hold_into_macros"
puts $handle "decap_near_clock_buffers $decap_near_clock"
puts $handle "standard_cells $standard_cells"
close $handle

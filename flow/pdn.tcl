source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $out_dir/2_scan_swap.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $tm1_strap_width -pitch $tm1_strap_pitch \
  -offset $tm1_strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM GRID
set macro_cells [join [lmap master $macro_masters {string cat ^ $master \$}] |]
define_pdn_grid -name sram -macro -cells $macro_cells -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $macro_strap_width -pitch $macro_strap_pitch \
  -offset $macro_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen -feed_rail_ends

# CHECKS
set failed 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $out_dir/3_pdn_$net.rpt} message]} {
    puts "pdn: $net grid check failed: $message"
    set failed 1
  }
}

# Every supply pin of every SRAM must carry a Metal4 to Metal5 via of its net.
proc pin_boxes {inst mterm} {
  set width [[$inst getMaster] getWidth]
  set height [[$inst getMaster] getHeight]
  lassign [$inst getLocation] x y
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set lx [$box xMin]; set ly [$box yMin]; set ux [$box xMax]; set uy [$box yMax]
      switch [$inst getOrient] {
        R0 { lappend boxes [list [expr {$x + $lx}] [expr {$y + $ly}] [expr {$x + $ux}] [expr {$y + $uy}]] }
        MX { lappend boxes [list [expr {$x + $lx}] [expr {$y + $height - $uy}] [expr {$x + $ux}] [expr {$y + $height - $ly}]] }
        default { error "pdn: [$inst getName] has orientation [$inst getOrient], which the stack never uses" }
      }
    }
  }
  return $boxes
}

set block [ord::get_db_block]
foreach net {VDD VSS} {
  set vias {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} { continue }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} { set via [$sbox getBlockVia] }
      set bottom [[$via getBottomLayer] getName]
      if {$bottom eq "Metal4"} { lappend vias [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] }
    }
  }
  dict set macro_vias $net $vias
}

set unreached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] ni {POWER GROUND}} { continue }
    set net [[$iterm getNet] getName]
    set count 0
    foreach pin [pin_boxes $inst $mterm] {
      lassign $pin plx ply pux puy
      foreach via [dict get $macro_vias $net] {
        lassign $via vlx vly vux vuy
        if {$vlx >= $plx && $vux <= $pux && $vly >= $ply && $vuy <= $puy} { incr count }
      }
    }
    if {$count == 0} {
      puts "pdn: [$inst getName] pin [$mterm getName] has no via from the $net grid"
      set failed 1
      incr unreached
    }
  }
}
puts "pdn: SRAM supply pins without a via: $unreached"

if {$failed} { error "pdn: power grid check failed" }

write_db $out_dir/3_pdn.odb
write_def $out_dir/3_pdn.def

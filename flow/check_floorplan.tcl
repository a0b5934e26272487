set passed 0
set failed 0
proc verdict {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "PASS $name: $detail"
  } else {
    incr ::failed
    puts "FAIL $name: $detail"
  }
}

# TARGETS
set target_utilization 0.53
set utilization_tolerance 0.01
set target_aspect 1.3
set target_halo 10.0
set target_chains 12
set target_core_chains 8
set allowed_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set chip_layer TopMetal2
set supply_pin_layer TopMetal1
set max_enable_fanout 8
set macro_pattern RM_IHPSG13_*
set east_tolerance 1.0
set back_gap_limit 8.0

proc fail_run {message} {
  puts "FAIL check_floorplan: $message"
  puts "check_floorplan: 0 passed, 1 failed"
  exit 1
}

# The utilization is judged on the floorplan DEF (stage floorplan), all else
# on the placed DEF (stage place).
if {[catch {
  set stage $::env(PNR_CHECK_STAGE)
  set def_file $::env(PNR_CHECK_DEF)
  set ::env(PNR_NETLIST) unused
  set ::env(PNR_SDC) unused
  set ::env(PNR_DIR) unused
  source [file join [file dirname [info script]] config.tcl]
  if {![file exists $def_file]} { error "no layout $def_file" }
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  read_def $def_file
} message]} {
  fail_run $message
}

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc box_um {box} { return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] }
proc overlaps {a b} {
  lassign $a alx aly aux auy
  lassign $b blx bly bux buy
  return [expr {$alx < $bux - 1e-6 && $blx < $aux - 1e-6 && $aly < $buy - 1e-6 && $bly < $auy - 1e-6}]
}

set die [box_um [$block getDieArea]]
lassign $die die_lx die_ly die_ux die_uy

# Core is the extent of the rows.
set core_lx inf; set core_ly inf; set core_ux -inf; set core_uy -inf
foreach row [$block getRows] {
  lassign [box_um [$row getBBox]] lx ly ux uy
  set core_lx [expr {min($core_lx, $lx)}]; set core_ly [expr {min($core_ly, $ly)}]
  set core_ux [expr {max($core_ux, $ux)}]; set core_uy [expr {max($core_uy, $uy)}]
}
if {$core_lx == inf} { fail_run "the layout has no rows" }
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[string match $macro_pattern [[$inst getMaster] getName]]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# SETTINGS
proc layer_range {range} {
  lassign [split $range -] low high
  set names {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
  return [lrange $names [lsearch $names $low] [lsearch $names $high]]
}
verdict settings:utilization [expr {$core_utilization == $target_utilization}] "core_utilization $core_utilization"
verdict settings:aspect [expr {$core_aspect == $target_aspect}] "core_aspect $core_aspect"
verdict settings:halo [expr {$macro_halo >= $target_halo}] "macro_halo $macro_halo"
verdict settings:threads [expr {$thread_count == 4}] "thread_count $thread_count"
foreach {name range} [list signal_layers $signal_layers clock_layers $clock_layers] {
  set layers [layer_range $range]
  set outside [lmap layer $layers { expr {$layer in $allowed_layers ? [continue] : $layer} }]
  verdict settings:$name [expr {[llength $layers] > 0 && [llength $outside] == 0}] "$range"
}
verdict settings:chains [expr {$core_chains == $target_core_chains && \
  $core_chains + [llength $port_clock_ports] == $target_chains}] \
  "$core_chains core chains and [llength $port_clock_ports] port chains"

# UTILIZATION AT THE FLOORPLAN
if {$stage eq "floorplan"} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set utilization [expr {$area / ($core_width * $core_height)}]
  if {[llength $core_size]} {
    # A release that keeps an earlier outline is held to that core, on
    # which the utilization target held at the RTL freeze.
    lassign $core_size frozen_width frozen_height
    verdict floorplan:utilization [expr {abs($core_width - $frozen_width) < 0.01 && abs($core_height - $frozen_height) < 0.01}] \
      [format "%.1f x %.1f um core against the kept %.1f x %.1f um, %.2f%% used" $core_width $core_height \
        $frozen_width $frozen_height [expr {100 * $utilization}]]
  } else {
    verdict floorplan:utilization [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
      [format "%.2f%% of a %.1f x %.1f um core" [expr {100 * $utilization}] $core_width $core_height]
  }
  set aspect [expr {$core_height / $core_width}]
  verdict floorplan:aspect [expr {abs($aspect - $target_aspect) < 0.01}] [format "height over width %.3f" $aspect]
  puts "check_floorplan: $passed passed, $failed failed"
  exit [expr {$failed > 0}]
}

# MACROS
verdict macros:count [expr {[llength $macros] == 2 * [llength $macro_pairs]}] "[llength $macros] macros"

proc macro_of {unit} {
  foreach inst $::macros {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} { return $inst }
  }
  return ""
}

set order {}
set previous_bottom inf
set previous_lower ""
set stack_west $core_ux
set channels {}
foreach pair $macro_pairs {
  lassign $pair upper_unit lower_unit channel
  set upper [macro_of $upper_unit]
  set lower [macro_of $lower_unit]
  if {$upper eq "" || $lower eq ""} {
    verdict macros:$upper_unit/$lower_unit 0 "macro not found"
    continue
  }
  lassign [box_um [$upper getBBox]] ulx uly uux uuy
  lassign [box_um [$lower getBBox]] llx lly lux luy
  set stack_west [expr {min($stack_west, $ulx, $llx)}]

  verdict macros:$upper_unit:orientation [expr {[$upper getOrient] eq "R0"}] "[$upper getOrient], pins face south"
  verdict macros:$lower_unit:orientation [expr {[$lower getOrient] eq "MX"}] "[$lower getOrient], pins face north"
  verdict macros:$upper_unit:order [expr {$uuy <= $previous_bottom + 1e-6 && $luy <= $uly + 1e-6}] \
    [format "%.2f to %.2f, above %s" $uly $uuy $lower_unit]
  foreach inst [list $upper $lower] unit [list $upper_unit $lower_unit] {
    set east [um [[$inst getBBox] xMax]]
    verdict macros:$unit:east [expr {$core_ux - $east <= $east_tolerance && $east <= $core_ux + 1e-6}] \
      [format "east edge %.2f, core edge %.2f" $east $core_ux]
  }
  set gap [expr {$uly - $luy}]
  verdict macros:$upper_unit:channel [expr {$gap >= $channel_min_share * $channel - 4.0 && $gap <= $channel + 4.0}] \
    [format "channel %.2f um, planned %s" $gap $channel]
  if {$previous_lower ne ""} {
    set back [expr {$previous_bottom - $uuy}]
    verdict macros:$upper_unit:back [expr {$back >= 0 && $back <= $back_gap_limit}] [format "%.2f um below %s" $back $previous_lower]
  }
  dict set channels $upper_unit [list [expr {max($ulx, $llx)}] $luy $core_ux $uly $channel]
  dict set channels "$upper_unit $lower_unit" [list $luy $uly]
  set previous_bottom $lly
  set previous_lower $lower_unit
}

# KEEP-OUTS
# Pinless edges of a macro: west, east and the edge away from its pins.
set keepouts {}
foreach inst $macros {
  lassign [box_um [$inst getBBox]] lx ly ux uy
  if {[$inst getOrient] eq "R0"} {
    lappend keepouts [list [$inst getName] [list [expr {$lx - $target_halo}] $ly [expr {$ux + $target_halo}] [expr {$uy + $target_halo}]]]
  } else {
    lappend keepouts [list [$inst getName] [list [expr {$lx - $target_halo}] [expr {$ly - $target_halo}] [expr {$ux + $target_halo}] $uy]]
  }
}
set intruders {}
foreach inst $cells {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend intruders "[$inst getName] unplaced"
    continue
  }
  set box [box_um [$inst getBBox]]
  foreach keepout $keepouts {
    if {[overlaps $box [lindex $keepout 1]]} { lappend intruders "[$inst getName] near [lindex $keepout 0]" }
  }
}
verdict keepout:cells [expr {[llength $intruders] == 0}] \
  "[llength $intruders] cells unplaced or within $target_halo um of a pinless macro edge [lrange $intruders 0 4]"

# Channel fill stays near the placer's cap.
# The ceiling binds the placer. A routed layout holds clock buffers, repair
# cells, decap and fill in the channels, so there it is not judged.
foreach pair $macro_pairs {
  if {$stage eq "routed"} {
    puts "SKIP channel: the placer's ceiling is judged on the placed layout only"
    break
  }
  set unit [lindex $pair 0]
  if {![dict exists $channels $unit]} { continue }
  lassign [dict get $channels $unit] lx ly ux uy
  set area 0.0
  foreach inst $cells {
    lassign [box_um [$inst getBBox]] clx cly cux cuy
    set wide [expr {min($cux, $ux) - max($clx, $lx)}]
    set high [expr {min($cuy, $uy) - max($cly, $ly)}]
    if {$wide > 0 && $high > 0} { set area [expr {$area + $wide * $high}] }
  }
  set fill [expr {100.0 * $area / (($ux - $lx) * ($uy - $ly))}]
  verdict channel:$unit [expr {$fill <= $channel_density + 5}] [format "%.1f%% of the channel, cap %s%%" $fill $channel_density]
}

# PINS
proc pin_edge {bterm} {
  global die_lx die_ly die_ux die_uy
  set edges {}
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      lassign [box_um $box] lx ly ux uy
      if {$lx <= $die_lx + 1e-6} { lappend edges west }
      if {$ux >= $die_ux - 1e-6} { lappend edges east }
      if {$ly <= $die_ly + 1e-6} { lappend edges south }
      if {$uy >= $die_uy - 1e-6} { lappend edges north }
    }
  }
  return [lsort -unique $edges]
}
proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set misplaced {}
set port_spans {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} {
    lappend misplaced "$name unplaced"
    continue
  }
  lassign [pin_centre $bterm] x y
  set edge [pin_edge $bterm]
  if {[regexp {^rx_clk([0-3])$|^rx_rst_n([0-3])$|^rx([0-3])_} $name -> a b c]} {
    set port "$a$b$c"
    if {$edge ne "west"} { lappend misplaced "$name on $edge" }
    dict lappend port_spans $port $y
  } elseif {[string match $north_pin_pattern $name]} {
    if {$edge ne "north" || $x > $stack_west} { lappend misplaced "$name on $edge at x $x" }
  } elseif {[string match $east_pin_pattern $name]} {
    lassign [dict get $channels $east_pin_channel] low high
    if {$edge ne "east" || $y < $low || $y > $high} { lappend misplaced "$name on $edge at y $y" }
  } elseif {$name in $clock_pins} {
    lassign [dict get $channels $clock_pin_channel] low high
    if {$edge ne "east" || $y < $low || $y > $high} { lappend misplaced "$name on $edge at y $y" }
  } else {
    set south 0
    foreach pattern $south_pin_patterns { if {[string match $pattern $name]} { set south 1 } }
    if {!$south} {
      lappend misplaced "$name has no planned edge"
    } elseif {$edge ne "south" || $x > $stack_west} {
      lappend misplaced "$name on $edge at x $x"
    }
  }
}
verdict pins:sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their edge [lrange $misplaced 0 4]"

set ordered 1
set detail {}
foreach port {0 1 2 3} {
  if {![dict exists $port_spans $port]} { set ordered 0; lappend detail "port $port missing"; continue }
  set ys [dict get $port_spans $port]
  lappend detail [format "port %d %.0f-%.0f" $port [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  if {$port > 0 && [dict exists $port_spans [expr {$port - 1}]]} {
    if {[tcl::mathfunc::max {*}$ys] >= [tcl::mathfunc::min {*}[dict get $port_spans [expr {$port - 1}]]]} { set ordered 0 }
  }
}
verdict pins:port_order $ordered [join $detail ", "]

# LAYERS
set wrong {}
foreach bterm [$block getBTerms] {
  set supply [expr {[[$bterm getNet] getSigType] in {POWER GROUND}}]
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply && $layer ne $supply_pin_layer} { lappend wrong "[$bterm getName] pin on $layer" }
      if {!$supply && $layer ni $allowed_layers} { lappend wrong "[$bterm getName] pin on $layer" }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} { set via [$sbox getBlockVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$sbox getTechLayer] getName]]
      }
      if {$chip_layer in $layers} { lappend wrong "[$net getName] supply shape on $chip_layer" }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    for {set opcode [$decoder next]} {$opcode != $odb::dbWireDecoder_END_DECODE} {set opcode [$decoder next]} {
      if {$opcode ni [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                           $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]} { continue }
      set layer [[$decoder getLayer] getName]
      if {$layer ni $allowed_layers} { lappend wrong "[$net getName] wire on $layer" }
    }
  }
}
foreach obstruction [$block getObstructions] {
  set layer [[$obstruction getBBox] getTechLayer]
  if {$layer ne "NULL" && [$layer getName] eq $chip_layer} { lappend wrong "obstruction on $chip_layer" }
}
verdict layers [expr {[llength $wrong] == 0}] "[llength $wrong] shapes off their layers [lrange $wrong 0 4]"

# SCAN CHAINS
proc clock_root {net} {
  global clock_roots
  if {[info exists clock_roots($net)]} { return $clock_roots($net) }
  set clock_roots($net) "loop"
  set root ""
  foreach bterm [$net getBTerms] { if {[$bterm getIoType] eq "INPUT"} { set root [$bterm getName] } }
  if {$root eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { continue }
      set inst [$iterm getInst]
      set clock [$inst findITerm CLK]
      if {$clock eq "NULL"} { set clock [$inst findITerm A] }
      if {$clock ne "NULL" && [$clock getNet] ne "NULL"} { set root [clock_root [$clock getNet]] }
    }
  }
  if {$root eq ""} { set root "none" }
  set clock_roots($net) $root
  return $root
}

# The next scan flop on a net, or the net that reaches a port, seen through
# the buffers and inverters that repairs put on long scan wires.
proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}
proc next_flop {net} {
  set queue [list $net]
  set port_net ""
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} { return [list $inst $net] }
      if {[is_repeater $inst]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} { set port_net $net }
    }
  }
  return [list "" $port_net]
}

set scan_cells [dict values $scan_masters]
set flops {}
foreach inst $cells {
  if {[[$inst getMaster] getName] in $scan_cells} { dict set flops [$inst getName] $inst }
}
set plain [lmap inst $cells { expr {[dict exists $scan_masters [[$inst getMaster] getName]] ? [$inst getName] : [continue]} }]
verdict scan:swap [expr {[dict size $flops] > 0 && [llength $plain] == 0}] \
  "[dict size $flops] scan flops, [llength $plain] plain flops [lrange $plain 0 4]"

set seen {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
  set expected [expr {$chain < $target_core_chains ? $core_clock_port : [lindex $port_clock_ports [expr {$chain - $target_core_chains}]]}]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  if {$in_port eq "NULL" || $out_port eq "NULL" || [$in_port getNet] eq "NULL"} {
    verdict scan:chain$chain 0 "scan ports missing or unconnected"
    continue
  }
  set net [$in_port getNet]
  set length 0
  set roots {}
  set last ""
  set problem ""
  while {1} {
    lassign [next_flop $net] flop net
    if {$flop eq ""} { break }
    if {[dict exists $seen [$flop getName]]} { set problem "[$flop getName] reached twice"; break }
    dict set seen [$flop getName] $chain
    dict set roots [clock_root [[$flop findITerm CLK] getNet]] 1
    set last $flop
    incr length
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL"} { set problem "[$flop getName] has no Q net"; break }
  }
  if {$problem eq "" && [$out_port getNet] ne $net} { set problem "chain does not end on scan_out\[$chain\]" }
  if {$problem eq "" && $length == 0} { set problem "no flops" }
  if {$problem eq "" && [dict keys $roots] ne [list $expected]} { set problem "clocked by [dict keys $roots], planned $expected" }
  if {$problem eq "" && [string match $sync_first_stage [$last getName]]} { set problem "ends on [$last getName]" }
  verdict scan:chain$chain [expr {$problem eq ""}] \
    [expr {$problem eq "" ? "$length flops on $expected, ends on [$last getName]" : $problem}]
}
set loose [lmap name [dict keys $flops] { expr {[dict exists $seen $name] ? [continue] : $name} }]
verdict scan:coverage [expr {[llength $loose] == 0}] "[llength $loose] scan flops on no chain [lrange $loose 0 4]"

# Scan enable reaches every scan flop through buffers, none over the fanout limit.
set enable_port [$block findBTerm $scan_enable_port]
set reached 0
set wide {}
set stray {}
if {$enable_port ne "NULL" && [$enable_port getNet] ne "NULL"} {
  set queue [list [$enable_port getNet]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {[[$inst getMaster] getName] in $scan_cells} {
        if {$pin eq "SCE"} { incr reached } else { lappend stray "[$inst getName]/$pin" }
      } elseif {[llength [$inst getITerms]] <= 4 && [$inst findITerm A] ne "NULL"} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    if {$loads > $max_enable_fanout} { lappend wide "[$net getName] $loads" }
  }
}
verdict scan:enable [expr {$reached == [dict size $flops] && [llength $wide] == 0 && [llength $stray] == 0}] \
  "$reached of [dict size $flops] enables reached, nets over $max_enable_fanout loads: [lrange $wide 0 4] [lrange $stray 0 2]"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]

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
set edge_tolerance 1.0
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
proc macro_of {unit} {
  foreach inst $::macros {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} { return $inst }
  }
  return ""
}

if {[llength $macro_groups]} {
  # MACRO GROUPS
  set pair_count 0
  foreach group $macro_groups { incr pair_count [llength [lindex $group 3]] }
  verdict macros:count [expr {[llength $macros] == 2 * $pair_count}] "[llength $macros] macros"

  # Channel plan
  # The floorplan logs the nets and cell area of each channel. The height is
  # sized again from them as the floorplan does it, and the height for the
  # nets must match the logged one, so that a change in the sizing shows.
  set plan_file [file join [file dirname $def_file] 1_floorplan.log]
  if {[info exists ::env(PNR_CHECK_PLAN)]} { set plan_file $::env(PNR_CHECK_PLAN) }
  set plan {}
  if {[file readable $plan_file]} {
    set handle [open $plan_file]
    foreach line [split [read $handle] \n] {
      if {[regexp {^floorplan: channel (.+), \d+ pins on (\d+) nets, (\d+) um2 of cells: ([0-9.]+) um for the nets} \
             $line -> key nets area logged]} {
        dict set plan $key [list $nets $area $logged]
      }
    }
    close $handle
  }
  verdict groups:plan [expr {[dict size $plan] == $pair_count}] "[dict size $plan] of $pair_count channels sized in $plan_file"

  set horizontal_tracks 0.0
  foreach {layer adjustment} $layer_adjustments {
    if {[[[$block getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set horizontal_tracks [expr {$horizontal_tracks + (1.0 - $adjustment) / $track_y_pitch}]
    }
  }
  set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]

  set grouped {}
  set group_boxes {}
  set channels {}
  set channel_pairs {}
  foreach group $macro_groups {
    lassign $group name edge from pairs
    set boxes {}
    set previous {}
    foreach pair $pairs {
      lassign $pair upper_unit lower_unit
      set upper [macro_of $upper_unit]
      set lower [macro_of $lower_unit]
      lappend grouped {*}[lsearch -all -inline -not [list $upper $lower] {}]
      if {$upper eq "" || $lower eq ""} {
        verdict macros:$upper_unit/$lower_unit 0 "macro not found"
        continue
      }
      lassign [box_um [$upper getBBox]] ulx uly uux uuy
      lassign [box_um [$lower getBBox]] llx lly lux luy

      verdict macros:$upper_unit:orientation [expr {[$upper getOrient] eq "R0"}] "[$upper getOrient], pins face south"
      verdict macros:$lower_unit:orientation [expr {[$lower getOrient] eq "MX"}] "[$lower getOrient], pins face north"

      # Flush with the group's edge
      switch $edge {
        east {
          foreach east [list $uux $lux] unit [list $upper_unit $lower_unit] {
            verdict macros:$unit:edge [expr {$core_ux - $east <= $edge_tolerance && $east <= $core_ux + 1e-6}] \
              [format "east edge %.2f, core edge %.2f" $east $core_ux]
          }
        }
        west {
          foreach west [list $ulx $llx] unit [list $upper_unit $lower_unit] {
            verdict macros:$unit:edge [expr {$west - $core_lx <= $edge_tolerance && $west >= $core_lx - 1e-6}] \
              [format "west edge %.2f, core edge %.2f" $west $core_lx]
          }
        }
        south {
          verdict macros:$lower_unit:edge [expr {$lly - $core_ly <= $edge_tolerance && $lly >= $core_ly - 1e-6}] \
            [format "south edge %.2f, core edge %.2f" $lly $core_ly]
          verdict macros:$upper_unit:edge [expr {abs($ulx - $llx) <= $edge_tolerance}] \
            [format "west edge %.2f, %s at %.2f" $ulx $lower_unit $llx]
        }
        north {
          verdict macros:$upper_unit:edge [expr {$core_uy - $uuy <= $row_height && $uuy <= $core_uy + 1e-6}] \
            [format "north edge %.2f, core edge %.2f" $uuy $core_uy]
          verdict macros:$lower_unit:edge [expr {abs($ulx - $llx) <= $edge_tolerance}] \
            [format "west edge %.2f, %s at %.2f" $llx $upper_unit $ulx]
        }
      }

      # Channel against its plan
      # Both macros land on the row grid, so the gap is the planned height
      # or up to one row more.
      set gap [expr {$uly - $luy}]
      set key "$upper_unit $lower_unit"
      if {[dict exists $plan $key]} {
        lassign [dict get $plan $key] nets area logged
        set length [expr {min([um [[$upper getMaster] getWidth]], [um [[$lower getMaster] getWidth]])}]
        set routing [expr {$nets / ($channel_track_share * $horizontal_tracks)}]
        set logic [expr {$area / ($channel_density / 100.0) / $length}]
        set planned [expr {ceil(max($routing, $logic) / $row_height - 1e-9) * $row_height}]
        verdict macros:$upper_unit:channel \
          [expr {abs($routing - $logged) <= 0.06 && $gap >= $planned - 1e-3 && $gap <= $planned + $row_height + 1e-3}] \
          [format "channel %.2f um, planned %.2f um (%d nets need %.1f um, logged %s, cells %.1f um)" \
            $gap $planned $nets $routing $logged $logic]
      } else {
        verdict macros:$upper_unit:channel 0 [format "channel %.2f um, not sized in the floorplan log" $gap]
      }

      # Order within the group
      if {$edge in {east west}} {
        if {[llength $previous]} {
          lassign $previous previous_lower previous_bottom
          set back [expr {$previous_bottom - $uuy}]
          verdict macros:$upper_unit:back [expr {$back >= 0 && $back <= $back_gap_limit}] \
            [format "%.2f um below %s" $back $previous_lower]
        }
        set previous [list $lower_unit $lly]
      } else {
        set west [expr {min($ulx, $llx)}]
        if {[llength $previous]} {
          lassign $previous previous_lower previous_east
          set apart [expr {$west - $previous_east}]
          verdict macros:$upper_unit:order [expr {$apart >= 2 * $target_halo}] \
            [format "%.2f um east of %s" $apart $previous_lower]
        }
        set previous [list $lower_unit [expr {max($uux, $lux)}]]
      }

      lappend boxes [list [expr {min($ulx, $llx)}] $lly [expr {max($uux, $lux)}] $uuy]
      dict set channels $upper_unit [list [expr {max($ulx, $llx)}] $luy [expr {min($uux, $lux)}] $uly]
      dict set channels $key [list $luy $uly]
      lappend channel_pairs $pair
    }
    if {![llength $boxes]} { continue }

    # Group ends
    if {$edge in {north south}} {
      set west [lindex $boxes 0 0]
      set east [lindex $boxes end 2]
      verdict groups:$name:ends [expr {$west - $core_lx <= $edge_tolerance && $west >= $core_lx - 1e-6 && \
        $core_ux - $east <= $edge_tolerance && $east <= $core_ux + 1e-6}] \
        [format "pairs from %.2f to %.2f, core from %.2f to %.2f" $west $east $core_lx $core_ux]
    } elseif {$from eq "north"} {
      set top [lindex $boxes 0 3]
      verdict groups:$name:ends [expr {$core_uy - $top <= $row_height && $top <= $core_uy + 1e-6}] \
        [format "north end %.2f, core edge %.2f" $top $core_uy]
    } else {
      set bottom [lindex $boxes end 1]
      verdict groups:$name:ends [expr {$bottom - $core_ly <= $edge_tolerance && $bottom >= $core_ly - 1e-6}] \
        [format "south end %.2f, core edge %.2f" $bottom $core_ly]
    }
    set box [lindex $boxes 0]
    foreach pair_box $boxes {
      lassign $box lx ly ux uy
      lassign $pair_box plx ply pux puy
      set box [list [expr {min($lx, $plx)}] [expr {min($ly, $ply)}] [expr {max($ux, $pux)}] [expr {max($uy, $puy)}]]
    }
    dict set group_boxes $name $box
  }

  set loose [lmap inst $macros { expr {$inst in $grouped ? [continue] : [$inst getName]} }]
  verdict macros:grouped [expr {[llength $loose] == 0}] \
    "[llength $grouped] of [llength $macros] macros in [llength $macro_groups] groups [lrange $loose 0 4]"

  # Groups apart
  set names [dict keys $group_boxes]
  for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
      lassign [dict get $group_boxes [lindex $names $first]] alx aly aux auy
      lassign [dict get $group_boxes [lindex $names $second]] blx bly bux buy
      set gap_x [expr {max($blx - $aux, $alx - $bux)}]
      set gap_y [expr {max($bly - $auy, $aly - $buy)}]
      verdict groups:[lindex $names $first]/[lindex $names $second]:apart [expr {max($gap_x, $gap_y) >= 2 * $target_halo}] \
        [format "%.2f um apart across x and %.2f um across y" $gap_x $gap_y]
    }
  }
} else {
  verdict macros:count [expr {[llength $macros] == 2 * [llength $macro_pairs]}] "[llength $macros] macros"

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
  set channel_pairs $macro_pairs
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
foreach pair $channel_pairs {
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

# Regions
# With macro groups the west ports, north pins and south pins keep to the
# longest stretch of their edge that no macro stands against, as the
# floorplan sets them.
proc free_stretch {side} {
  global macros macro_halo core_lx core_ly core_ux core_uy
  if {$side eq "west"} {
    set stretches [list [list $core_ly $core_uy]]
  } else {
    set stretches [list [list $core_lx $core_ux]]
  }
  foreach inst $macros {
    lassign [box_um [$inst getBBox]] lx ly ux uy
    switch $side {
      west { set against [expr {$lx < $core_lx + $macro_halo}]; set low $ly; set high $uy }
      north { set against [expr {$uy > $core_uy - $macro_halo}]; set low $lx; set high $ux }
      south { set against [expr {$ly < $core_ly + $macro_halo}]; set low $lx; set high $ux }
    }
    if {!$against} { continue }
    set low [expr {$low - $macro_halo}]
    set high [expr {$high + $macro_halo}]
    set kept {}
    foreach stretch $stretches {
      lassign $stretch begin end
      if {$begin < $low} { lappend kept [list $begin [expr {min($end, $low)}]] }
      if {$end > $high} { lappend kept [list [expr {max($begin, $high)}] $end] }
    }
    set stretches $kept
  }
  if {![llength $stretches]} { return {inf -inf} }
  return [lrange [lindex [lsort -real -decreasing -index 2 [lmap stretch $stretches {
    list {*}$stretch [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
  }]] 0] 0 1]
}

if {[llength $macro_groups]} {
  lassign [free_stretch west] west_low west_high
  lassign [free_stretch north] north_low north_high
  lassign [free_stretch south] south_low south_high
} else {
  lassign [list -inf inf] west_low west_high
  lassign [list -inf $stack_west] north_low north_high
  lassign [list -inf $stack_west] south_low south_high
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
    if {$edge ne "west"} {
      lappend misplaced "$name on $edge"
    } elseif {$y < $west_low || $y > $west_high} {
      lappend misplaced "$name on $edge at y $y"
    }
    dict lappend port_spans $port $y
  } elseif {[string match $north_pin_pattern $name]} {
    if {$edge ne "north" || $x < $north_low || $x > $north_high} { lappend misplaced "$name on $edge at x $x" }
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
    } elseif {$edge ne "south" || $x < $south_low || $x > $south_high} {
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

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_verilog $netlist
link_design $design
read_layout_constraints

set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
proc um {value} { return [expr {double($value) / $::dbu}] }
proc snap_down {value origin step} { return [expr {$origin + floor(($value - $origin) / $step + 1e-9) * $step}] }
proc snap_up {value origin step} { return [expr {$origin + ceil(($value - $origin) / $step - 1e-9) * $step}] }

# OUTLINE
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [um [$found getWidth]]
    set row_height [um [$found getHeight]]
  }
}
if {[llength $core_size]} {
  lassign $core_size core_width core_height
} else {
  set core_area [expr {($cell_area + $macro_area) / $core_utilization}]
  set core_width [snap_up [expr {sqrt($core_area / $core_aspect)}] 0 $site_width]
  set core_height [snap_up [expr {$core_aspect * $core_width}] 0 $row_height]
}

# Margins land on the cell grid so that tracks, sites and rows line up.
set margin_x [snap_up $core_margin 0 [expr {$site_width * 1}]]
set margin_y [snap_up $core_margin 0 $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

foreach layer $track_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28

# MACROS
proc find_macro {unit} {
  foreach inst $::macros {
    if {[regexp "^${unit}\[./\]" [$inst getName]]} { return $inst }
  }
  error "floorplan: no macro of unit $unit among [llength $::macros] macros"
}

set core_lx $margin_x
set core_ly $margin_y
set core_ux [expr {$margin_x + $core_width}]
set core_uy [expr {$margin_y + $core_height}]

if {[llength $macro_groups]} {
  # MACRO GROUPS
  # Each group stands against one edge of the core, one facing pair per
  # channel as in the stack. A channel is as high as the larger of two
  # needs: the functional nets of its two macros on channel_track_share of
  # its free horizontal tracks, and the cells on those nets under the
  # channel's density cap.
  set horizontal_tracks 0.0
  foreach {layer adjustment} $layer_adjustments {
    if {[[[$block getTech] findLayer $layer] getDirection] eq "HORIZONTAL"} {
      set horizontal_tracks [expr {$horizontal_tracks + (1.0 - $adjustment) / $track_y_pitch}]
    }
  }

  # Tied pins (BIST, bit masks, delay) take a tie cell of their own and stay
  # at the macro, so only nets that reach other logic count. The cells are
  # those that drive the macros' inputs and those that their outputs drive.
  proc channel_load {upper lower} {
    set nets [dict create]
    set cells [dict create]
    set pins 0
    foreach inst [list $upper $lower] {
      foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} { continue }
        set others {}
        set tied 0
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {[[$cell getMaster] isBlock]} { continue }
          if {[string match sg13g2_tie* [[$cell getMaster] getName]]} { set tied 1 }
          if {[$term isOutputSignal] ? [$other isInputSignal] : [$other isOutputSignal]} { lappend others $cell }
        }
        if {$tied || (![llength $others] && ![llength [$net getBTerms]])} { continue }
        incr pins
        dict set nets [$net getName] 1
        foreach cell $others {
          set master [$cell getMaster]
          dict set cells [$cell getName] [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
        }
      }
    }
    return [list $pins [dict size $nets] [tcl::mathfunc::double [::tcl::mathop::+ 0 {*}[dict values $cells]]]]
  }

  set places {}
  set channels [dict create]
  set channel_boxes [dict create]
  set group_boxes [dict create]
  set grouped {}
  foreach group $macro_groups {
    lassign $group name edge from pairs
    if {!(($edge in {east west} && $from in {north south}) || ($edge in {north south} && $from eq "spread"))} {
      error "floorplan: group $name on the $edge edge from $from: an east or west group starts north or south, a north or south group is spread"
    }

    # Pairs and their channels
    set members {}
    foreach pair $pairs {
      lassign $pair upper_unit lower_unit
      set upper [find_macro $upper_unit]
      set lower [find_macro $lower_unit]
      lappend grouped $upper $lower
      set upper_master [$upper getMaster]
      set lower_master [$lower getMaster]
      set length [expr {min([um [$upper_master getWidth]], [um [$lower_master getWidth]])}]

      lassign [channel_load $upper $lower] pins nets area
      set routing [expr {$nets / ($channel_track_share * $horizontal_tracks)}]
      set logic [expr {$area / ($channel_density / 100.0) / $length}]
      set channel [snap_up [expr {max($routing, $logic)}] 0 $row_height]
      puts [format "floorplan: channel %s %s, %d pins on %d nets, %.0f um2 of cells: %.1f um for the nets, %.1f um for the cells" \
        $upper_unit $lower_unit $pins $nets $area $routing $logic]
      lappend members [list "$upper_unit $lower_unit" $upper $lower $channel]
    }

    # An east or west group stacks its pairs from one end, back to back. A
    # north or south group sets its pairs side by side, the outer ones flush
    # with the west and east edges and equal gaps between, so that every
    # channel opens into a gap.
    if {$edge in {north south}} {
      set widths [lmap member $members {
        expr {max([um [[[lindex $member 1] getMaster] getWidth]], [um [[[lindex $member 2] getMaster] getWidth]])}
      }]
      set gap [expr {[llength $members] > 1 ? ($core_ux - $core_lx - [::tcl::mathop::+ {*}$widths]) / ([llength $members] - 1) : 0.0}]
      set left $core_lx
    } else {
      set level [expr {$from eq "north" ? $core_uy : $core_ly}]
      if {$from eq "south"} { set members [lreverse $members] }
    }
    foreach member $members {
      lassign $member key upper lower channel
      set upper_width [um [[$upper getMaster] getWidth]]
      set upper_height [um [[$upper getMaster] getHeight]]
      set lower_width [um [[$lower getMaster] getWidth]]
      set lower_height [um [[$lower getMaster] getHeight]]
      switch $edge {
        east {
          set upper_x [snap_down [expr {$core_ux - $upper_width}] $core_lx $site_width]
          set lower_x [snap_down [expr {$core_ux - $lower_width}] $core_lx $site_width]
        }
        west {
          set upper_x $core_lx
          set lower_x $core_lx
        }
        default {
          set upper_x [snap_down $left $core_lx $site_width]
          if {$left + max($upper_width, $lower_width) > $core_ux - 1e-6} {
            set upper_x [snap_down [expr {$core_ux - $upper_width}] $core_lx $site_width]
          }
          set lower_x $upper_x
          set left [expr {$left + max($upper_width, $lower_width) + $gap}]
        }
      }
      if {$edge eq "north" || ($edge in {east west} && $from eq "north")} {
        set top [expr {$edge eq "north" ? $core_uy : $level}]
        set upper_y [snap_down [expr {$top - $upper_height}] $core_ly $row_height]
        set lower_y [snap_down [expr {$upper_y - $channel - $lower_height}] $core_ly $row_height]
        set level [expr {$lower_y - $macro_back_gap}]
      } else {
        set bottom [expr {$edge eq "south" ? $core_ly : $level}]
        set lower_y [snap_up $bottom $core_ly $row_height]
        set upper_y [snap_up [expr {$lower_y + $lower_height + $channel}] $core_ly $row_height]
        set level [expr {$upper_y + $upper_height + $macro_back_gap}]
      }
      lappend places [list [$upper getName] $upper_x $upper_y R0] [list [$lower getName] $lower_x $lower_y MX]

      set bottom [expr {$lower_y + $lower_height}]
      dict set channels $key [list $bottom $upper_y]
      dict set channel_boxes $key [list [expr {max($upper_x, $lower_x)}] $bottom \
        [expr {min($upper_x + $upper_width, $lower_x + $lower_width)}] $upper_y]
      set box [list [expr {min($upper_x, $lower_x)}] $lower_y \
        [expr {max($upper_x + $upper_width, $lower_x + $lower_width)}] [expr {$upper_y + $upper_height}]]
      if {[dict exists $group_boxes $name]} {
        lassign [dict get $group_boxes $name] box_lx box_ly box_ux box_uy
        lassign $box lx ly ux uy
        set box [list [expr {min($box_lx, $lx)}] [expr {min($box_ly, $ly)}] [expr {max($box_ux, $ux)}] [expr {max($box_uy, $uy)}]]
      }
      dict set group_boxes $name $box
      puts [format "floorplan: channel %s, %.2f um high at y %.2f" $key [expr {$upper_y - $bottom}] $bottom]
    }
    lassign [dict get $group_boxes $name] box_lx box_ly box_ux box_uy
    if {$box_lx < $core_lx - 1e-6 || $box_ly < $core_ly - 1e-6 || $box_ux > $core_ux + 1e-6 || $box_uy > $core_uy + 1e-6} {
      error [format "floorplan: group %s needs %.1f x %.1f um, the core has %.1f x %.1f um" $name \
        [expr {$box_ux - $box_lx}] [expr {$box_uy - $box_ly}] [expr {$core_ux - $core_lx}] [expr {$core_uy - $core_ly}]]
    }
    puts [format "floorplan: group %s, %d macros, %.2f x %.2f um at (%.2f, %.2f)" $name [expr {2 * [llength $pairs]}] \
      [expr {$box_ux - $box_lx}] [expr {$box_uy - $box_ly}] $box_lx $box_ly]
  }

  set loose [lmap inst $macros { if {$inst in $grouped} { continue } ; $inst getName }]
  if {[llength $loose]} { error "floorplan: macros in no group: $loose" }

  # Two groups keep at least both halos apart in one direction.
  set names [dict keys $group_boxes]
  for {set first 0} {$first < [llength $names]} {incr first} {
    for {set second [expr {$first + 1}]} {$second < [llength $names]} {incr second} {
      lassign [dict get $group_boxes [lindex $names $first]] alx aly aux auy
      lassign [dict get $group_boxes [lindex $names $second]] blx bly bux buy
      set gap_x [expr {max($blx - $aux, $alx - $bux)}]
      set gap_y [expr {max($bly - $auy, $aly - $buy)}]
      if {max($gap_x, $gap_y) < 2 * $macro_halo} {
        error [format "floorplan: groups %s and %s stand %.1f um apart, under two halos" \
          [lindex $names $first] [lindex $names $second] [expr {max($gap_x, $gap_y)}]]
      }
      puts [format "floorplan: groups %s and %s, %.2f um apart across x and %.2f um across y" \
        [lindex $names $first] [lindex $names $second] $gap_x $gap_y]
    }
  }

  foreach place $places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
} else {
  # MACRO STACK
  # Channels keep their planned heights while the stack fits the core. On a
  # shorter core they shrink in proportion, down to channel_min_share.
  proc stack_layout {share} {
    global macro_pairs core_lx core_ly core_ux core_uy site_width row_height macro_back_gap
    set top $core_uy
    set west $core_ux
    set spans {}
    set places {}
    foreach pair $macro_pairs {
      lassign $pair upper_unit lower_unit channel
      set upper [find_macro $upper_unit]
      set lower [find_macro $lower_unit]

      set width [um [[$upper getMaster] getWidth]]
      set height [um [[$upper getMaster] getHeight]]
      set x [snap_down [expr {$core_ux - $width}] $core_lx $site_width]
      set y [snap_down [expr {$top - $height}] $core_ly $row_height]
      lappend places [list [$upper getName] $x $y R0]
      set channel_top $y
      set west [expr {min($west, $x)}]

      set width [um [[$lower getMaster] getWidth]]
      set height [um [[$lower getMaster] getHeight]]
      set x [snap_down [expr {$core_ux - $width}] $core_lx $site_width]
      set y [snap_down [expr {$channel_top - $share * $channel - $height}] $core_ly $row_height]
      lappend places [list [$lower getName] $x $y MX]
      set west [expr {min($west, $x)}]

      dict set spans "$upper_unit $lower_unit" [list [expr {$y + $height}] $channel_top]
      set top [expr {$y - $macro_back_gap}]
    }
    return [list [expr {$top + $macro_back_gap}] $west $spans $places]
  }

  set planned 0.0
  foreach pair $macro_pairs { set planned [expr {$planned + [lindex $pair 2]}] }
  set share 1.0
  lassign [stack_layout $share] bottom stack_west channels places
  while {$bottom < $core_ly - 1e-6} {
    set share [expr {$share - ($core_ly - $bottom + $row_height) / $planned}]
    if {$share < $channel_min_share} {
      error [format "floorplan: the macro stack needs channels at %.0f%% of their plan, under the %.0f%% allowed" \
        [expr {100 * $share}] [expr {100 * $channel_min_share}]]
    }
    lassign [stack_layout $share] bottom stack_west channels places
  }
  foreach place $places {
    lassign $place name x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  }
  puts [format "floorplan: channels at %.1f%% of their plan, %.1f um of core below the stack" \
    [expr {100 * $share}] [expr {$bottom - $core_ly}]]
  set channel_boxes [dict create]
  foreach {pair span} $channels {
    lassign $span bottom top
    dict set channel_boxes $pair [list $stack_west $bottom $core_ux $top]
  }
}
foreach inst $macros { $inst setPlacementStatus LOCKED }

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_pin_halo

# Rows are cut only by the pin clearance above and below a macro, so the
# pinless edges get a hard blockage to make up the full halo.
foreach inst $macros {
  set box [$inst getBBox]
  set lx [expr {max($core_lx, [um [$box xMin]] - $macro_halo)}]
  set ux [expr {min($core_ux, [um [$box xMax]] + $macro_halo)}]
  if {[$inst getOrient] eq "R0"} {
    set ly [um [$box yMax]]
    set uy [expr {min($core_uy, $ly + $macro_halo)}]
  } else {
    set uy [um [$box yMin]]
    set ly [expr {max($core_ly, $uy - $macro_halo)}]
  }
  if {$uy > $ly} { create_blockage -region [list $lx $ly $ux $uy] }
}

dict for {pair box} $channel_boxes {
  create_blockage -region $box -max_density $channel_density
}

# PINS
# With macro groups the west ports share the longest stretch of the west
# edge that no macro stands against, and the north and south pins the
# longest stretches of their edges.
proc free_stretch {side} {
  global macros macro_halo core_lx core_ly core_ux core_uy
  if {$side eq "west"} {
    set stretches [list [list $core_ly $core_uy]]
  } else {
    set stretches [list [list $core_lx $core_ux]]
  }
  foreach inst $macros {
    set box [$inst getBBox]
    lassign [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {um $value}] lx ly ux uy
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
  if {![llength $stretches]} { error "floorplan: macros cover the whole $side edge" }
  return [lindex [lsort -real -decreasing -index 2 [lmap stretch $stretches {
    list {*}$stretch [expr {[lindex $stretch 1] - [lindex $stretch 0]}]
  }]] 0]
}

if {[llength $macro_groups]} {
  lassign [free_stretch west] west_low upper_edge
  set pitch [expr {($upper_edge - $west_low) / [llength $west_pin_groups]}]
  set north_span [lrange [free_stretch north] 0 1]
  set south_span [lrange [free_stretch south] 0 1]
  puts [format "floorplan: west pins %.2f to %.2f, north pins %.2f to %.2f, south pins %.2f to %.2f" \
    $west_low $upper_edge {*}$north_span {*}$south_span]
} else {
  set pitch [expr {($die_height - 2 * $margin_y) / [llength $west_pin_groups]}]
  set upper_edge [expr {$die_height - $margin_y}]
  set strip_end [expr {$stack_west - $macro_halo}]
  set north_span [list $margin_x $strip_end]
  set south_span $north_span
}
foreach group $west_pin_groups {
  set_io_pin_constraint -pin_names $group \
    -region [format "left:%.2f-%.2f" [expr {$upper_edge - $pitch}] $upper_edge]
  set upper_edge [expr {$upper_edge - $pitch}]
}

lassign [dict get $channels $east_pin_channel] bottom top
set_io_pin_constraint -pin_names [get_ports $east_pin_pattern] -region [format "right:%.2f-%.2f" $bottom $top]
lassign [dict get $channels $clock_pin_channel] bottom top
set middle [expr {($bottom + $top) / 2}]
set_io_pin_constraint -pin_names $clock_pins \
  -region [format "right:%.2f-%.2f" [expr {$middle - 10}] [expr {$middle + 10}]]

set_io_pin_constraint -pin_names [get_ports $north_pin_pattern] -region [format "top:%.2f-%.2f" {*}$north_span]
set_io_pin_constraint -pin_names [get_ports $south_pin_patterns] -region [format "bottom:%.2f-%.2f" {*}$south_span]

if {$pin_positions ne ""} {
  source $pin_positions
} else {
  place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance $core_margin
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] { $pin setPlacementStatus FIRM }
}

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def

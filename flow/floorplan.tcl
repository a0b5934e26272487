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

# MACRO STACK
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

foreach {pair span} $channels {
  lassign $span bottom top
  create_blockage -region [list $stack_west $bottom $core_ux $top] -max_density $channel_density
}

# PINS
set pitch [expr {($die_height - 2 * $margin_y) / [llength $west_pin_groups]}]
set upper_edge [expr {$die_height - $margin_y}]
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

set strip_end [expr {$stack_west - $macro_halo}]
set_io_pin_constraint -pin_names [get_ports $north_pin_pattern] -region [format "top:%.2f-%.2f" $margin_x $strip_end]
set_io_pin_constraint -pin_names [get_ports $south_pin_patterns] -region [format "bottom:%.2f-%.2f" $margin_x $strip_end]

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

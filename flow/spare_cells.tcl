set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[$block getTech] getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# ROWS AND KEEP-OUT
# Spares stay off the SRAMs, their halos and the channels between them,
# which are the placement blockages of the floorplan.
set row_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_spans]]

set halo [expr {round($macro_halo * $dbu)}]
set keep_out {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  lappend keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
# A channel's west mouth is the busiest place of the route, so clusters keep
# spare_channel_clearance west of it. Only a release's channel clusters may
# stand in a channel itself, east of that strip.
set clearance [expr {round($spare_channel_clearance * $dbu)}]
set keep_hard $keep_out
set channels {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set west [expr {[$blockage getMaxDensity] > 0 ? [$box xMin] - $clearance : [$box xMin]}]
  lappend keep_out [list $west [$box yMin] [$box xMax] [$box yMax]]
  if {[$blockage getMaxDensity] > 0} {
    lappend keep_hard [list $west [$box yMin] [$box xMin] [$box yMax]]
    lappend channels [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lappend keep_hard [list $west [$box yMin] [$box xMax] [$box yMax]]
  }
}
set fit_keep $keep_out

proc overlaps {box boxes} {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other u0 v0 u1 v1
    if {$x0 < $u1 && $x1 > $u0 && $y0 < $v1 && $y1 > $v0} { return 1 }
  }
  return 0
}

proc in_rows {x0 x1 first count} {
  global row_spans row_ys
  if {$first < 0 || $first + $count > [llength $row_ys]} { return 0 }
  foreach y [lrange $row_ys $first [expr {$first + $count - 1}]] {
    set inside 0
    foreach span [dict get $row_spans $y] {
      if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} { set inside 1 }
    }
    if {!$inside} { return 0 }
  }
  return 1
}

proc in_logic_region {x y} {
  global row_spans row_ys row_height keep_out
  if {[overlaps [list $x $y [expr {$x + 1}] [expr {$y + 1}]] $keep_out]} { return 0 }
  foreach row_y $row_ys {
    if {$y < $row_y || $y >= $row_y + $row_height} { continue }
    foreach span [dict get $row_spans $row_y] {
      if {$x >= [lindex $span 0] && $x < [lindex $span 1]} { return 1 }
    }
  }
  return 0
}

# CLUSTER FOOTPRINT
# A cluster is a block of whole rows. The nearest free block to the target
# is taken, searched ring by ring in steps of ten sites and one row.
# Clusters keep a few microns apart so the router can reach every pin.
set cluster_row_width [expr {round($spare_row_width * $dbu)}]
set cluster_margin [expr {round(2.0 * $dbu)}]
set taken {}

proc fit_cluster {x y width rows} {
  global block dbu row_ys row_height site_width fit_keep taken cluster_margin
  set step [expr {10 * $site_width}]
  set origin [[$block getCoreArea] xMin]
  set centre_row 0
  foreach row_y $row_ys {
    if {$row_y + $row_height / 2 <= $y} { incr centre_row }
  }
  for {set ring 0} {$ring < 200} {incr ring} {
    set best {}
    for {set dy -$ring} {$dy <= $ring} {incr dy} {
      for {set dx -$ring} {$dx <= $ring} {incr dx} {
        if {max(abs($dx), abs($dy)) != $ring} { continue }
        set first [expr {$centre_row - $rows / 2 + $dy}]
        set x0 [expr {$origin + (($x - $width / 2 - $origin) / $site_width) * $site_width + $dx * $step}]
        set x1 [expr {$x0 + $width}]
        if {![in_rows $x0 $x1 $first $rows]} { continue }
        set y0 [lindex $row_ys $first]
        set y1 [expr {$y0 + $rows * $row_height}]
        if {[overlaps [list $x0 $y0 $x1 $y1] $fit_keep]} { continue }
        set spaced [list [expr {$x0 - $cluster_margin}] [expr {$y0 - $cluster_margin}] \
          [expr {$x1 + $cluster_margin}] [expr {$y1 + $cluster_margin}]]
        if {[overlaps $spaced $taken]} { continue }
        set distance [expr {abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $x0 $first $y1 $x1] }
      }
    }
    if {$best ne ""} {
      lassign $best - x0 first y1 x1
      lappend taken [list $x0 [lindex $row_ys $first] $x1 $y1]
      return [list $x0 $first]
    }
  }
  error "spare_cells: no room for a cluster near ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) um"
}

# CLUSTERS
# A spare flop clocks from its domain's port net, so the tree gives it a
# leaf, and shifts with scan_en, so the stitch puts it in its domain's
# chain. Its data goes to a tie-low cell and its RESET_B to a tie-high cell
# that holds only the cluster's reset pins, so that an ECO can move a reset
# without cutting a gate's input.
# Gate inputs alternate between tie-low and tie-high nets, taken in turn, so
# that no two pins of a cell share a tie net. Two pins of one cell on one
# net let the router close a ring of Metal1 between them, which the wiring
# check reports. A tie net has at most spare_tie_fanout pins.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]

proc cell_kind {master} {
  regsub {^sg13g2_} $master {} kind
  regsub {_[0-9]+$} $kind {} kind
  return $kind
}

proc tie_cluster {cluster pins} {
  global block db spare_tie_fanout
  set ties {}
  foreach level {low high reset} {
    set level_pins [lmap entry $pins { if {[lindex $entry 1] ne $level} { continue } ; lindex $entry 0 }]
    if {![llength $level_pins]} { continue }
    set per_cell [dict create]
    foreach term $level_pins { dict incr per_cell [[$term getInst] getName] }
    set count [expr {max(([llength $level_pins] + $spare_tie_fanout - 1) / $spare_tie_fanout,
      [tcl::mathfunc::max {*}[dict values $per_cell]])}]
    set master [expr {$level eq "low" ? "sg13g2_tielo" : "sg13g2_tiehi"}]
    set first [llength [lsearch -all -glob [lmap tie $ties {$tie getName}] spare_${cluster}_[cell_kind $master]_*]]
    set nets {}
    for {set index 0} {$index < $count} {incr index} {
      set tie [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_[cell_kind $master]_[expr {$first + $index}]]
      set net [odb::dbNet_create $block spare_${cluster}_${level}_$index]
      [$tie findITerm [expr {$level eq "low" ? "L_LO" : "L_HI"}]] connect $net
      lappend nets $net
      lappend ties $tie
    }
    set turn 0
    foreach term $level_pins {
      $term connect [lindex $nets [expr {$turn % $count}]]
      incr turn
    }
  }
  return $ties
}

proc build_cluster {cluster x y mix clock_net} {
  global block db scan_enable_net cluster_row_width site_width row_ys row_spans spare_counts

  set cells {}
  set tied {}
  foreach {master count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master] spare_${cluster}_[cell_kind $master]_$index]
      set level low
      foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} { continue }
        switch [$mterm getName] {
          CLK { $term connect $clock_net }
          SCE { $term connect $scan_enable_net }
          SCD { }
          RESET_B { lappend tied [list $term reset] }
          D { lappend tied [list $term low] }
          default {
            lappend tied [list $term $level]
            set level [expr {$level eq "low" ? "high" : "low"}]
          }
        }
      }
      lappend cells $inst
    }
  }
  lappend cells {*}[tie_cluster $cluster $tied]

  # Widest cells first, one site apart, filled row by row
  set cells [lsort -command {apply {{a b} {expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}}}} $cells]
  set rows 1
  set used 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] + $site_width}]
    if {$used > 0 && $used + $width > $cluster_row_width} {
      incr rows
      set used 0
    }
    incr used $width
  }
  lassign [fit_cluster $x $y $cluster_row_width $rows] x0 first

  set row $first
  set used 0
  foreach inst $cells {
    set width [expr {[[$inst getMaster] getWidth] + $site_width}]
    if {$used > 0 && $used + $width > $cluster_row_width} {
      incr row
      set used 0
    }
    set row_y [lindex $row_ys $row]
    $inst setOrient [lindex [dict get $row_spans $row_y] 0 2]
    $inst setLocation [expr {$x0 + $used}] $row_y
    $inst setPlacementStatus FIRM
    incr used $width
    dict incr spare_counts [[$inst getMaster] getName]
  }
  return $cells
}

# The centre of a set of instances, in database units
proc centre {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set count [llength $insts]
  return [list [expr {round($x / $count)}] [expr {round($y / $count)}]]
}

set spare_counts [dict create]
set clusters {}
set core_clock_net [[$block findBTerm $core_clock_port] getNet]

# UNIT CLUSTERS
# At the centre of each listed unit's placed registers, the only cells that
# keep the unit's name. They go first so they get the places nearest their
# units.
set unit_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(u_[a-z_0-9]+)\.} [$inst getName] -> unit]} { dict lappend unit_cells $unit $inst }
}
foreach {pattern count} $spare_units {
  foreach unit [lsort [dict keys $unit_cells]] {
    if {![string match $pattern $unit]} { continue }
    lassign [centre [dict get $unit_cells $unit]] x y
    for {set index 0} {$index < $count} {incr index} {
      set cluster [string range $unit 2 end]_$index
      build_cluster $cluster $x $y $spare_unit_mix $core_clock_net
      lappend clusters [list $cluster unit $x $y]
    }
  }
}

# PORT DOMAIN FLOPS
# At the centre of the flops that the port clock drives.
foreach port $port_clock_ports {
  set clock_net [[$block findBTerm $port] getNet]
  set flops {}
  foreach term [$clock_net getITerms] {
    if {[[$term getMTerm] getName] eq "CLK"} { lappend flops [$term getInst] }
  }
  if {![llength $flops]} { error "spare_cells: no flops on $port" }
  lassign [centre $flops] x y
  build_cluster $port $x $y [list $spare_flop_master $spare_port_flops] $clock_net
  lappend clusters [list $port port $x $y]
}

# LOGIC CELLS
# The centres of the placed logic, for the channel clusters and the grid's
# test of empty places
set logic_centres {}
if {$spare_min_logic > 0 || $spare_channel_logic > 0} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} { continue }
    set box [$inst getBBox]
    lappend logic_centres [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set reach [expr {$spare_logic_reach * $dbu}]

# CHANNEL CLUSTERS
# The placer puts logic into the SRAM channels up to the channel density,
# where the grid, which keeps out of them, reaches none. A release can give
# a channel one cluster for every spare_channel_logic logic cells in it,
# each at the centre of an equal share of those cells taken west to east.
if {$spare_channel_logic > 0} {
  set fit_keep $keep_hard
  set channel_index 0
  foreach channel [lsort -integer -decreasing -index 1 $channels] {
    lassign $channel cx0 cy0 cx1 cy1
    set inside {}
    foreach {x y} $logic_centres {
      if {$x >= $cx0 && $x <= $cx1 && $y >= $cy0 && $y <= $cy1} { lappend inside [list $x $y] }
    }
    set count [expr {[llength $inside] / $spare_channel_logic}]
    set inside [lsort -integer -index 0 $inside]
    for {set share 0} {$share < $count} {incr share} {
      set members [lrange $inside [expr {$share * [llength $inside] / $count}] \
        [expr {($share + 1) * [llength $inside] / $count - 1}]]
      set x [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 0}]] / double([llength $members]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap m $members {lindex $m 1}]] / double([llength $members]))}]
      set cluster [format "ch%dc%d" $channel_index $share]
      build_cluster $cluster $x $y $spare_mix $core_clock_net
      lappend clusters [list $cluster channel $x $y]
    }
    puts [format "spare_cells: channel %d, %.0f to %.0f um, %d logic cells, %d clusters" $channel_index \
      [expr {$cy0 / double($dbu)}] [expr {$cy1 / double($dbu)}] [llength $inside] $count]
    incr channel_index
  }
  set fit_keep $keep_out
}

# GRID CLUSTERS
# An even grid over the core at no more than the pitch. A grid point over a
# macro, a halo or a channel gets no cluster. A release can also leave out
# grid points with fewer than spare_min_logic logic cells within
# spare_logic_reach, where no change would find its nets.

proc logic_near {x y} {
  global logic_centres reach
  set count 0
  foreach {cx cy} $logic_centres {
    if {hypot($cx - $x, $cy - $y) <= $reach} { incr count }
  }
  return $count
}

set sparse_points {}
set core [$block getCoreArea]
set pitch [expr {$spare_pitch * $dbu}]
set columns [expr {int(ceil([$core dx] / $pitch))}]
set grid_rows [expr {int(ceil([$core dy] / $pitch))}]
set x_pitch [expr {double([$core dx]) / $columns}]
set y_pitch [expr {double([$core dy]) / $grid_rows}]
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $x_pitch)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $y_pitch)}]
    if {![in_logic_region $x $y]} { continue }
    set cluster [format "c%dr%02d" $column $row]
    if {$spare_min_logic > 0} {
      set near [logic_near $x $y]
      if {$near < $spare_min_logic} {
        lappend sparse_points [format "%s (%d)" $cluster $near]
        continue
      }
    }
    build_cluster $cluster $x $y $spare_mix $core_clock_net
    lappend clusters [list $cluster grid $x $y]
  }
}

# The supply pins of the new cells join the grid's nets.
global_connect

# PROTECTION
# Gates and ties are kept from every repair. The flops are kept only once
# the tree is built, since the stitch, the port buffers and the tree must
# still reconnect their pins.
set spare_area 0.0
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]]} { continue }
  set master [$inst getMaster]
  set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master getName] ne $spare_flop_master} { $inst setDoNotTouch 1 }
}
foreach net [$block getNets] {
  if {[string match spare_* [$net getName]]} { $net setDoNotTouch 1 }
}

# REPORT
set total 0
foreach master [lsort [dict keys $spare_counts]] {
  puts [format "spare_cells: %-18s %4d" $master [dict get $spare_counts $master]]
  incr total [dict get $spare_counts $master]
}
set kinds [lmap entry $clusters { lindex $entry 1 }]
puts [format "spare_cells: %d clusters (%d grid, %d unit, %d port, %d channel), grid pitch %.1f x %.1f um over %d x %d points" \
  [llength $clusters] [llength [lsearch -all $kinds grid]] [llength [lsearch -all $kinds unit]] \
  [llength [lsearch -all $kinds port]] [llength [lsearch -all $kinds channel]] [expr {$x_pitch / $dbu}] \
  [expr {$y_pitch / $dbu}] $columns $grid_rows]
puts [format "spare_cells: %d cells, %.0f um2" $total $spare_area]
if {[llength $sparse_points]} {
  puts "spare_cells: grid points left out with fewer than $spare_min_logic logic cells within\
    $spare_logic_reach um: [join $sparse_points {, }]"
}
foreach entry $clusters {
  lassign $entry cluster kind x y
  puts [format "spare_cells: cluster %-16s %-4s target %7.1f %7.1f um" $cluster $kind \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

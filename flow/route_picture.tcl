source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PNR_PICTURE_DEF)
set images $::env(PNR_PICTURE_DIR)

# ROUTED LAYOUT
save_image -width 1000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $images/frer_route.png

# SMALL VIEW FOR THE README
save_image -width 360 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $images/frer_small.png

# CLOCK TREES
# Clock nets alone over the cells, so the trees and the macro leaves show.
save_image -width 1000 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Instances/Physical/Fill cell} false} \
  $images/frer_clock.png

# CONGESTION
# Each global-route marker adds its excess tracks to the 20 um bins that
# it covers, drawn from blue (none) through green and yellow to red (8
# tracks or more). The macros are grey.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set bin 20.0
set scale 6
set full 8.0
set die [$block getDieArea]
set columns [expr {int(ceil([$die xMax] / $dbu / $bin))}]
set rows [expr {int(ceil([$die yMax] / $dbu / $bin))}]

array set excess {}
array set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  for {set column [expr {int([$box xMin] / $dbu / $bin)}]} {$column * $bin * $dbu < [$box xMax]} {incr column} {
    for {set row [expr {int([$box yMin] / $dbu / $bin)}]} {$row * $bin * $dbu < [$box yMax]} {incr row} {
      set blocked($column,$row) 1
    }
  }
}

set handle [open $::env(PNR_PICTURE_CONGESTION) r]
set markers 0
foreach {- tracks x0 y0 x1 y1} [regexp -all -inline \
    {congestion:(\d+)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)} [read $handle]] {
  incr markers
  for {set column [expr {int($x0 / $bin)}]} {$column * $bin < $x1} {incr column} {
    for {set row [expr {int($y0 / $bin)}]} {$row * $bin < $y1} {incr row} {
      if {![info exists excess($column,$row)]} { set excess($column,$row) 0 }
      incr excess($column,$row) $tracks
    }
  }
}
close $handle
puts "route_picture: $markers congestion markers"

proc heat {fill} {
  set fill [expr {max(0.0, min(1.0, $fill))}]
  set red [expr {int(255 * min(1.0, max(0.0, 2 * $fill - 0.5)))}]
  set green [expr {int(255 * min(1.0, 2 * min($fill, 1.0 - $fill) + 0.25 * ($fill < 0.5)))}]
  set blue [expr {int(255 * max(0.0, 1.0 - 2 * $fill))}]
  return [binary format ccc $red $green $blue]
}

set image_rows {}
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    if {[info exists excess($column,$row)]} {
      set pixel [heat [expr {0.25 + 0.75 * $excess($column,$row) / $full}]]
    } elseif {[info exists blocked($column,$row)]} {
      set pixel [binary format ccc 96 96 96]
    } else {
      set pixel [heat 0.0]
    }
    append line [string repeat $pixel $scale]
  }
  for {set copy 0} {$copy < $scale} {incr copy} { lappend image_rows $line }
}

proc png_chunk {type data} {
  return "[binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]"
}
set width [expr {$columns * $scale}]
set raw ""
foreach line $image_rows { append raw \x00 $line }
set handle [open $images/frer_congestion.png wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $width [llength $image_rows] 8 2 0 0 0]]
puts -nonewline $handle [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $handle [png_chunk IEND ""]
close $handle

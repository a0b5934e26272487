source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PNR_PICTURE_DEF)

# LAYOUT
save_image -width 1200 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} true} \
  $::env(PNR_PICTURE_LAYOUT)

# PLACEMENT DENSITY
# The viewer fills its density map only in an interactive session, so the
# map is binned here and written as a PNG of its own.
set block [ord::get_db_block]
set dbu [[$block getTech] getDbUnitsPerMicron]
set bin [expr {20 * $dbu}]
set scale 6
set die [$block getDieArea]
set columns [expr {int(ceil(double([$die xMax]) / $bin))}]
set rows [expr {int(ceil(double([$die yMax]) / $bin))}]

array set area {}
array set blocked {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    for {set column [expr {[$box xMin] / $bin}]} {$column * $bin < [$box xMax]} {incr column} {
      for {set row [expr {[$box yMin] / $bin}]} {$row * $bin < [$box yMax]} {incr row} {
        set blocked($column,$row) 1
      }
    }
    continue
  }
  set column [expr {([$box xMin] + [$box xMax]) / 2 / $bin}]
  set row [expr {([$box yMin] + [$box yMax]) / 2 / $bin}]
  set key $column,$row
  if {![info exists area($key)]} { set area($key) 0.0 }
  set area($key) [expr {$area($key) + double([$box getDX]) * [$box getDY]}]
}

# Blue for an empty bin through green and yellow to red for a full one.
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
    if {[info exists blocked($column,$row)]} {
      set pixel [binary format ccc 96 96 96]
    } elseif {[info exists area($column,$row)]} {
      set pixel [heat [expr {$area($column,$row) / (double($bin) * $bin)}]]
    } else {
      set pixel [heat 0.0]
    }
    append line [string repeat $pixel $scale]
  }
  for {set copy 0} {$copy < $scale} {incr copy} { lappend image_rows $line }
}

# Scale bar under the map, empty on the left to full on the right.
set width [expr {$columns * $scale}]
set line ""
for {set x 0} {$x < $width} {incr x} { append line [heat [expr {double($x) / ($width - 1)}]] }
for {set copy 0} {$copy < 6} {incr copy} { lappend image_rows [string repeat [binary format ccc 0 0 0] $width] }
for {set copy 0} {$copy < 24} {incr copy} { lappend image_rows $line }

proc png_chunk {type data} {
  return "[binary format I [string length $data]]$type$data[binary format I [zlib crc32 $type$data]]"
}
set raw ""
foreach line $image_rows { append raw \x00 $line }
set handle [open $::env(PNR_PICTURE_DENSITY) wb]
puts -nonewline $handle "\x89PNG\r\n\x1a\n"
puts -nonewline $handle [png_chunk IHDR [binary format IIccccc $width [llength $image_rows] 8 2 0 0 0]]
puts -nonewline $handle [png_chunk IDAT [zlib compress $raw 9]]
puts -nonewline $handle [png_chunk IEND ""]
close $handle

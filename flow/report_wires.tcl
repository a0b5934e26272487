source [file join [file dirname [info script]] config.tcl]

# ROUTED WIRE LENGTH
# Signal and clock nets apart, from the final database.
read_db $out_dir/8_final.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lengths [dict create SIGNAL 0 CLOCK 0]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} { continue }
  dict incr lengths $type [[$net getWire] getLength]
}
puts [format "wires: signal %.0f um, clock %.0f um" \
  [expr {[dict get $lengths SIGNAL] / double($dbu)}] [expr {[dict get $lengths CLOCK] / double($dbu)}]]

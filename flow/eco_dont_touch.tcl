source [file join [file dirname [info script]] config.tcl]

# DONT_TOUCH LIST
# A DEF carries no dont_touch, so the cells and nets that the start layout
# holds so (spare cells, tie cells and their nets, clock buffers) are listed
# here and set again on the spliced layout.
read_db $::env(ECO_START_ODB)
set handle [open $::env(ECO_DONT_TOUCH) w]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    puts $handle "inst [$inst getName]"
    incr count
  }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch]} {
    puts $handle "net [$net getName]"
    incr count
  }
}
close $handle
puts "eco: $count dont_touch cells and nets in the start layout"

source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PNR_PICTURE_DEF)

# METAL ECO
# The spare cells in use in one colour, the nets that the ECO routed in
# another, over the whole die and over the ECO's area.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set xs {}
set ys {}
foreach name $::env(PNR_PICTURE_NETS) {
  # A bus bit's name keeps its escaped brackets in the database.
  set net [$block findNet $name]
  if {$net eq "NULL"} { set net [$block findNet [string map {[ \\[ ] \\]} $name]] }
  if {$net eq "NULL"} { puts "eco_picture: no net $name"; exit 1 }
  select -type Net -name [string map {[ \\[ ] \\] \\ \\\\} [$net getName]] -highlight 1
  foreach term [$net getITerms] {
    lassign [[$term getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
}
foreach name $::env(PNR_PICTURE_CELLS) {
  select -type Inst -name $name -highlight 0
}
set die [$block getDieArea]
set options {-display_option {{Nets/Power} false} -display_option {{Nets/Ground} false}}
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  -resolution 1.6 {*}$options $::env(PNR_PICTURE_DIE)
set margin [expr {20.0 * $dbu}]
save_image -area [list [expr {([tcl::mathfunc::min {*}$xs] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::min {*}$ys] - $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$xs] + $margin) / $dbu}] \
  [expr {([tcl::mathfunc::max {*}$ys] + $margin) / $dbu}]] -resolution 0.4 {*}$options $::env(PNR_PICTURE_AREA)
exit

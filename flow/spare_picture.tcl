source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PNR_PICTURE_DEF)

# SPARE CLUSTERS
# A highlight exists only in the viewer, so this script runs under -gui and
# exits itself. The viewer's window has no size offscreen, so the area and
# resolution are given.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
select -type Inst -name spare_* -highlight 1
save_image -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -resolution 1.25 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  $::env(PNR_PICTURE_SPARES)
exit

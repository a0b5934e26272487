source [file join [file dirname [info script]] config.tcl]

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(PNR_PICTURE_DEF)

save_image -width 1200 \
  -display_option {{Misc/Instances/Names} true} \
  -display_option {{Misc/Instances/Blockages} true} \
  $::env(PNR_PICTURE_LAYOUT)

save_image -width 1200 \
  -display_option {{Layers} false} \
  -display_option {{Nets} false} \
  -display_option {{Misc/Instances/Names} true} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PNR_PICTURE_DENSITY)

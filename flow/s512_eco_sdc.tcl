# RELEASE 1.7: THE ECO'S OWN CONSTRAINTS IN ITS LAYOUT STAGES
# Named in PNR_OVERRIDES after flow/s512_config.tcl for every stage in the
# ECO's folder. The ECO adds the word count crossings, which func.sdc and
# shift.sdc do not name; constraints/count_crossing.sdc bounds them in both
# modes (as synthesis and sign-off read it) and is read after each mode's
# constraints: by the layout stages through read_layout_constraints, and by
# the final report, the views and the clock reports through extra_sdc.
set extra_sdc {constraints/count_crossing.sdc}

proc read_layout_constraints {} {
  global sdc_file layout_sdc extra_sdc
  read_sdc $sdc_file
  foreach file $extra_sdc { read_sdc $file }
  read_sdc $layout_sdc
}

# RESTART MARK ECO
# Release 1.2 takes release 1.1's settings, then evens out the core scan
# chains and makes the decap up to the layout's target.
source [file join [file dirname [info script]] eco_config.tcl]
set eco_scan_even 1
set eco_decap_refill 1


# A new flop more than this from the nearest clock leaf with room gets a
# new leaf buffer beside it. Release 1.2's mark registers of one reader
# found room only on leaves 450 um away, whose clock slew then reached 161
# to 275 ps at the typical corner, over the 150 ps limit.
set eco_leaf_reach 100.0               ;# um

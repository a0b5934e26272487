# RESTART MARK ECO
# Release 1.2 takes release 1.1's settings, then evens out the core scan
# chains and makes the decap up to the layout's target.
source [file join [file dirname [info script]] eco_config.tcl]
set eco_scan_even 1
set eco_decap_refill 1

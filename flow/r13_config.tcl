# RELEASE 1.3 SETTINGS
# Read after flow/config.tcl for the fresh layout of release 1.2's RTL. Each
# setting that differs from release 1.0 gives its reason here.

# PLACEMENT
# Tied SRAM pins share a tie cell, within the fanout limit and 40 um of it,
# which takes back about 1,950 of the 2,254 tie cells.
set tie_share_loads 8
set tie_share_reach 40.0               ;# um from the group's centre

# CLOCK TREES
# SRAMs clocked one buffer ahead of their leaf, for the hold of their inputs
set macro_clock_early 1

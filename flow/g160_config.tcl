# RELEASE 1.5 SETTINGS: THE 160 MHZ GRADE
# Read after flow/r13_config.tcl: release 1.3's floorplan, pins, spare cell
# scheme and repair settings, with the changes below, each with its reason.

# GRADE
# The constraints read the core period and its budgets from FRER_GRADE
# (constraints/func.sdc): 6.25 ns, 0.1875 ns setup uncertainty, 4.0625 ns
# on the east edge and 2.5 ns on the north edge.
set ::env(FRER_GRADE) 160

# RELEASE 1.5 SETTINGS: THE 160 MHZ GRADE
# Read after flow/r13_config.tcl: release 1.3's floorplan, pins, spare cell
# scheme and repair settings, with the changes below, each with its reason.

# GRADE
# The constraints read the core period and its budgets from FRER_GRADE
# (constraints/func.sdc): 6.25 ns, 0.1875 ns setup uncertainty, 4.0625 ns
# on the east edge and 2.5 ns on the north edge.
set ::env(FRER_GRADE) 160

# TIMING REPAIR
# Every repair from the tree on aims 0.25 ns past the period. With the
# tree bounded, the east edge's dsc_ready paths came out at 0.087 ns with
# no margin and at 0.207 ns with this one.
set repair_setup_margin 0.25

# CLOCK TREES
# The builder's bound of 0.3 ns gave 0.457 ns of core skew at the slow
# corner on the routed trial layout, against the grade's 0.40 ns. A bound of
# 0.2 ns gave 0.378 ns. Tighter bounds gave less skew but took the useful
# skew from the SRAM read paths, whose setup then fell to 0.10 ns.
set cts_max_skew 0.2

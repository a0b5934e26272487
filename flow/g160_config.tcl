# RELEASE 1.5 SETTINGS: THE 160 MHZ GRADE
# Read after flow/r13_config.tcl: release 1.3's floorplan, pins, spare cell
# scheme and repair settings, with the changes below, each with its reason.

# GRADE
# The constraints read the core period and its budgets from FRER_GRADE
# (constraints/func.sdc): 6.25 ns, 0.1875 ns setup uncertainty, 4.0625 ns
# on the east edge and 2.5 ns on the north edge.
set ::env(FRER_GRADE) 160

# TIMING REPAIR
# Every repair from the tree on aims 0.15 ns past the period. With the
# tree bounded and no margin, the east edge's dsc_ready paths came out at
# 0.087 ns (run 19, tree trials).
set repair_setup_margin 0.15

# CLOCK TREES
# The builder's bound of 0.3 ns gave 0.457 ns of core skew at the slow
# corner on the routed trial layout, against the grade's 0.40 ns. Most of
# it came after the builder: release 1.3's leaf buffers are taken down to
# buf_2 once the tree is built, which the builder never balanced. The
# builder now drives its clusters with buf_2 itself, and its bound is
# 0.2 ns: 0.299 ns of core skew. Tighter bounds take the useful skew from
# the SRAM read paths, whose setup then falls to about 0.05 ns.
set cts_leaf_buffer sg13g2_buf_2
set cts_max_skew 0.2

# SPARE CELLS
# Release 1.3's scheme with its review's findings: seven of its grid
# clusters stood at the core's corners with fewer than 20 logic cells
# within 100 um, and the channels between the SRAMs held logic but no
# cluster. Each channel now takes a cluster for every 300 of its 440 to
# 827 logic cells, east of the clearance at its mouth, and no grid point
# takes one with fewer than 20 logic cells around it.
set spare_channel_logic 300
set spare_min_logic 20

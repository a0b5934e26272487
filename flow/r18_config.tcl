# RELEASE 1.8 SETTINGS
# Read after flow/config.tcl and flow/r13_config.tcl for the fresh layout of
# release 1.8's RTL at 140 MHz on release 1.4's outline, pins and pin order.
# They are release 1.5's settings (flow/g160_config.tcl, which gives the
# reason of each) with the core clock of the 140 MHz grade: the tree drives
# its leaves with buf_2 cells under a 0.2 ns skew bound, every setup repair
# keeps 0.15 ns in hand, and the spare clusters sit by their logic, also in
# the SRAM channels.

set ::env(FRER_GRADE) 140
set repair_setup_margin 0.15
set cts_leaf_buffer sg13g2_buf_2
set cts_max_skew 0.2
set spare_channel_logic 300
set spare_min_logic 20

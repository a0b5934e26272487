# RELEASE 1.3 SETTINGS
# Read after flow/config.tcl for the fresh layout of release 1.2's RTL. Each
# setting that differs from release 1.0 gives its reason here.

# PLACEMENT
# Tied pins share a tie cell within the fanout limit and a 60 um square,
# for the 2,254 ties of SRAM pins and the 873 buffers behind the reset tie.
set tie_share_loads 8
set tie_share_reach 60.0               ;# um, band height and group span

# CLOCK TREES
# SRAMs clocked one buffer ahead of their leaf, for the hold of their inputs
set macro_clock_early 1
set macro_clock_reach 150.0            ;# um from the parent buffer to the SRAM clock pin

# Leaves on buf_2 where the clock slew stays under 0.2 ns at the slow
# corner, about 120 ps at the typical one against sign-off's 150 ps
set clock_leaf_buffer sg13g2_buf_2
set clock_leaf_slew 0.2                ;# ns, slow corner

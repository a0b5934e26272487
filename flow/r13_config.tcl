# RELEASE 1.3 SETTINGS
# Read after flow/config.tcl for the fresh layout of release 1.2's RTL. Each
# setting that differs from release 1.0 gives its reason here.

# FLOORPLAN
# The outline, pins and pin order stay release 1.2's. The smaller netlist
# would shrink the core, and the pin placer orders the north pins by the
# netlist.
set core_size {1439.52 1874.88}
set pin_positions flow/r13_pins.tcl    ;# release 1.2's pins, written by flow/pin_positions.py

# PLACEMENT
# Tied pins share a tie cell within the fanout limit and a 60 um square,
# for the 2,254 ties of SRAM pins and the 873 buffers behind the reset tie.
set tie_share_loads 8
set tie_share_reach 60.0               ;# um, band height and group span

# TIMING REPAIR
# Hold is repaired to 0.07 ns, for the 0.05 ns that the release holds at
# sign-off: the flow's hold slack read up to 14 ps above sign-off's in runs
# 08 to 10. Most hold cells sit on paths into SRAM inputs.
set repair_hold_margin 0.07

# The routed repair's own new wires left one SRAM input at 0.035 ns of
# hold, so the repair on the routed layout runs again where hold ends
# under 0.06 ns.
set eco_rounds 3
set eco_hold_target 0.06               ;# ns, fast corner

# A cell mirrored about its origin for a ring of wire overlapped its
# neighbour in this layout, so it keeps its own sites.
set ring_flip_in_place 1

# CLOCK TREES
# Leaves on buf_2 where the clock slew stays under 0.18 ns at the slow
# corner on placement estimates. Chosen against 0.2 ns, the routed layout
# read 0.210 ns at the slow corner and 0.130 ns at the typical one, against
# sign-off's 150 ps.
set clock_leaf_buffer sg13g2_buf_2
set clock_leaf_slew 0.18               ;# ns, slow corner

# SPARE CELLS
# Releases 1.1 and 1.2 moved base layers for every fix. Spares let a small
# functional change be made in metal alone. The mix follows the cells those
# two ECOs added, by function.
set spare_cells 1
set spare_pitch 150.0                  ;# um, most between grid clusters, which bounds an ECO's new wires
set spare_row_width 24.0               ;# um, cluster rows, so a cluster spans about 25 by 11 um
set spare_tie_fanout 8                 ;# pins on one tie net, the library's fanout limit
set spare_flop_master sg13g2_sdfrbpq_1 ;# the design's scan flop, so a spare is a plain chain member
set spare_mix {
  sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a22oi_1 2 sg13g2_o21ai_1 1 sg13g2_xnor2_1 1
  sg13g2_sdfrbpq_1 1
}                                      ;# grid cluster, the ECOs' shares of inverters, AOI, XOR and flops
set spare_unit_mix {
  sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 3 sg13g2_o21ai_1 2 sg13g2_xor2_1 1
  sg13g2_xnor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 2
}                                      ;# unit cluster, twice the grid mix where the ECOs landed, and a buffer for a reset taken from the tree
set spare_units {
  u_key_fetch 2 u_kbuf_reader* 1 u_ident 2 u_rmw 2
}                                      ;# clusters per unit, the units the ECOs changed and the slot engine
set spare_port_flops 4                 ;# per port clock, no ECO so far added port-domain flops
set spare_channel_clearance 60.0       ;# um west of an SRAM channel's mouth, the route's busiest edges

# CLOCK TREE AND PORT BUFFERS
# With the spare cells placed, four SRAM leaves got a buf_1, and the capture
# registers moved onto them gave 277 ps at a clock pin (150 ps allowed). In
# the same layout a repair took out the only buffer on cfg_in_data[15].
set macro_leaf_buffer sg13g2_buf_4     ;# for the macro pin and seven capture registers
set keep_input_buffers 1               ;# every input keeps a buffer, which sign-off requires

# THE 512-STREAM DERIVATIVE
# Read after flow/config.tcl. Release 1.4's flow with the derivative's
# memories, outline and macro groups. Each setting that differs from
# release 1.0 gives its reason here.

# LIBRARIES
# The stream table and the state and count memories are 512 words deep.
# flow/config.tcl has derived the macro views from its own masters, so they
# are derived again.
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
set macro_lefs [lmap master $macro_masters {file join $sram_dir lef $master.lef}]
set slow_libs [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $macro_masters {file join $sram_dir lib ${master}_slow_1p08V_125C.lib}]]
set fast_libs [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $macro_masters {file join $sram_dir lib ${master}_fast_1p32V_m55C.lib}]]

# FLOORPLAN
# The released stack would be about 2,300 um tall with the 191 um memories,
# on a core of about 2,100 um. The six 512x64 memories stand against the
# east edge from the north, by the compare, the update engine and the
# descriptor queue. The key buffers stand in two pairs along the south
# edge, at its west and east ends, with their channels opening into the gap
# between them, under the port fronts and the key fetch. A column of them
# at the west edge left a corridor of 106 um between the groups, and its
# channel mouths overflowed (the floorplan note).
set macro_groups {
  {stream east north {
    {g_stab.u_stab0 g_stab.u_stab1}
    {g_stab.u_stab2 g_stab.u_stab3}
    {g_state.u_state g_state.u_count}
  }}
  {key south spread {
    {u_kbuf2 u_kbuf3}
    {u_kbuf0 u_kbuf1}
  }}
}
set east_pin_channel {g_state.u_state g_state.u_count}
set clock_pin_channel {g_stab.u_stab0 g_stab.u_stab1}

# PLACEMENT
# Release 1.3's shared tie cells, for the SRAMs' tied pins.
set tie_share_loads 8
set tie_share_reach 60.0               ;# um

# TIMING REPAIR
# Release 1.3's hold margin and routed repair rounds, for the hold cells on
# the SRAM inputs.
set repair_hold_margin 0.07
set eco_rounds 3
set eco_hold_target 0.06               ;# ns, fast corner
set ring_flip_in_place 1

# CLOCK TREE AND PORT BUFFERS
# Release 1.5's tree: buf_2 leaves from the builder itself and a 0.2 ns
# bound, which gave 0.371 ns of core skew there. Release 1.3's stronger
# SRAM leaves and kept input buffers.
set cts_leaf_buffer sg13g2_buf_2
set cts_max_skew 0.2
set macro_leaf_buffer sg13g2_buf_4
set keep_input_buffers 1

# EARLY SRAM CLOCKS
# The 512x64 read takes 6.81 ns from the clock with the 5% derate and
# misses the period before any wire, so the six memories get their clocks
# early. Placement times the advance as latency on their clock pins, and the
# builder delivers it, unevenly by place: at 0.45 ns it gave 0.462 to
# 0.561 ns with spare cells in the layout, and core skew read 0.643 ns. An
# SRAM delivered more than 0.03 ns early therefore gets a buffer at its clock
# pin. Trimmed to 0.418 to 0.438 ns, the reads of the state and count
# memories fell to +0.039 and +0.052 ns, since their capture registers sit
# further off, so the plan is 0.50 ns: 0.429 to 0.484 ns on the routed layout,
# reads at least +0.134 ns and core skew 0.563 ns (run 21).
set macro_clock_advance 0.50           ;# ns
set macro_advance_master RM_IHPSG13_1P_512x64_c2_bm_bist
set macro_advance_trim_cells {sg13g2_buf_2 sg13g2_buf_1 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1}

# SPARE CELLS
# Release 1.5's scheme: release 1.3's clusters and mix, a cluster for every
# 300 logic cells of an SRAM channel, and no grid cluster with fewer than 20
# logic cells within 100 um.
set spare_cells 1
set spare_pitch 150.0                  ;# um
set spare_row_width 24.0               ;# um
set spare_tie_fanout 8
set spare_flop_master sg13g2_sdfrbpq_1
set spare_mix {
  sg13g2_inv_1 2 sg13g2_nand2_1 1 sg13g2_nor2_1 1 sg13g2_a22oi_1 2 sg13g2_o21ai_1 1 sg13g2_xnor2_1 1
  sg13g2_sdfrbpq_1 1
}
set spare_unit_mix {
  sg13g2_inv_1 3 sg13g2_nand2_1 2 sg13g2_nor2_1 2 sg13g2_a22oi_1 3 sg13g2_o21ai_1 2 sg13g2_xor2_1 1
  sg13g2_xnor2_1 2 sg13g2_mux2_1 1 sg13g2_buf_2 1 sg13g2_sdfrbpq_1 2
}
set spare_units {
  u_key_fetch 2 u_kbuf_reader* 1 u_ident 2 u_rmw 2 u_sweep 1 u_cfg 1
}                                      ;# release 1.3's units, and the sweep and configuration unit that the derivative changed
set spare_port_flops 4
set spare_channel_clearance 60.0       ;# um
set spare_channel_logic 300
set spare_min_logic 20

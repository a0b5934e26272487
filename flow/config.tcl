# LIBRARIES
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macro_masters {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}

set tech_lef $platform_dir/lef/sg13g2_tech.lef
set cell_lef $platform_dir/lef/sg13g2_stdcell.lef
set macro_lefs [lmap master $macro_masters {file join $sram_dir lef $master.lef}]
set slow_libs [concat $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $macro_masters {file join $sram_dir lib ${master}_slow_1p08V_125C.lib}]]
set fast_libs [concat $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  [lmap master $macro_masters {file join $sram_dir lib ${master}_fast_1p32V_m55C.lib}]]
set dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# DESIGN
set design frer
set netlist $::env(PNR_NETLIST)
set sdc_file $::env(PNR_SDC)
set layout_sdc constraints/layout.sdc
set out_dir $::env(PNR_DIR)
set thread_count 4

# The layout stages read their own constraints after the functional ones.
proc read_layout_constraints {} {
  global sdc_file layout_sdc
  read_sdc $sdc_file
  read_sdc $layout_sdc
}

# FLOORPLAN
set site CoreSite
set core_utilization 0.53
set core_aspect 1.3                    ;# height over width
set core_margin 20.0                   ;# ring room between core and die
set core_size {}                       ;# um, width and height; none sizes the core from the cells

# Macro stack against the east edge, north to south, one pair per channel.
# The upper macro of a pair keeps R0 so its pins face down, the lower is MX.
set macro_pairs {
  {u_kbuf0 u_kbuf1 130}
  {u_kbuf2 u_kbuf3 130}
  {u_stab0 u_stab1 110}
  {u_stab2 u_stab3 110}
  {u_state u_count 130}
}
set channel_min_share 0.85             ;# least share of a planned channel on a short core
set macro_back_gap 3.78                ;# pinless edges of two pairs, one row apart
set macro_halo 10.0                    ;# keep-out on pinless edges
set macro_pin_halo 2.5                 ;# rows stop short of the pin edge, wells clear of the SRAM's (NW.b1)
set channel_density 50                 ;# percent, placer ceiling inside a channel

# Macro groups in place of the stack, each {name edge from pairs}. An east
# or west group stands flush against its edge from its north or south end,
# pairs listed north to south. A north or south group spreads its pairs
# along its edge, listed west to east. Empty keeps the stack above.
set macro_groups {}
set channel_track_share 0.70           ;# most of a group channel's free horizontal tracks that its macros' nets take

# Pins by edge. Ports on the west edge run north to south in port order.
set pin_hor_layer Metal3
set pin_ver_layer Metal2
set west_pin_groups {}
foreach port {0 1 2 3} {
  lappend west_pin_groups [concat rx_clk$port rx_rst_n$port rx${port}_valid rx${port}_sof \
    rx${port}_eof rx${port}_err [lmap bit {0 1 2 3 4 5 6 7} {string cat rx${port}_data\[$bit\]}]]
}
set north_pin_pattern cfg_*
set east_pin_pattern dsc_*
set east_pin_channel {u_state u_count}
set clock_pins {core_clk core_rst_n}
set clock_pin_channel {u_stab0 u_stab1}
set south_pin_patterns {scan_en test_mode scan_in* scan_out*}
set pin_positions ""                   ;# place_pin commands that replace the pin placer

# TRACKS AND LAYERS
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_x_pitch 0.48
set track_y_pitch 0.42
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# POWER GRID
set rail_width 0.44
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.5
set m5_strap_width 2.2
set m5_strap_pitch 50.0
set m5_strap_offset 12.0
set tm1_strap_width 4.0
set tm1_strap_pitch 75.6
set tm1_strap_offset 13.6
# Macro straps cross the Metal4 supply pins of each SRAM. The pitch is under
# the height of the shortest pin (VDD!, 38.8 um on the single-port macro) so
# both halves of the VDD pins get a crossing.
set macro_strap_width 2.2
set macro_strap_pitch 20.0
set macro_strap_offset 4.0

# SCAN
set scan_masters {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set core_clock_port core_clk
set core_chains 8
set port_clock_ports {rx_clk0 rx_clk1 rx_clk2 rx_clk3}
set first_port_chain 8
set sync_first_stage *stage1_q*

# PLACEMENT
set place_density 0.60
set place_seed 1
set tie_share_loads 1                  ;# tied SRAM pins on one tie cell, 1 keeps one each

# TIMING REPAIR
set repair_setup_margin 0.0            ;# ns, every repair from the tree on
set repair_hold_margin 0.1             ;# ns, every repair from the tree on
set ring_flip_in_place 0               ;# a cell mirrored for a ring of wire keeps its sites
set eco_rounds 1                       ;# repair rounds on the routed layout
set eco_hold_target 0.0                ;# ns, fast-corner hold under which another round follows

# CLOCK TREES
set clock_leaf_buffer ""               ;# leaf buffer master after the tree, empty keeps the builder's
set cts_leaf_buffer ""                 ;# leaf buffer master for the tree builder, empty lets it choose
set cts_max_skew 0.3                   ;# ns, the tree builder's bound: half of the 0.6 ns allowed in a domain, the rest for routing and the fast corner

# Early SRAM clocks: the SRAMs of one master get their clocks this much
# before the registers' mean. Until the tree stands, the advance is timed as
# latency on their clock pins (constraints/layout.sdc).
set macro_clock_advance 0.0            ;# ns, none unless a layout plans it
set macro_advance_master ""
set macro_advance_trim_cells {}        ;# buffers, first the one inserted, that may delay an early SRAM delivered too early
set macro_advance_tolerance 0.03       ;# ns, early delivery that is kept

# CLOCK TREE AND PORT BUFFERS
set macro_leaf_buffer ""               ;# least buffer on an SRAM's leaf, none unless a release names one
set keep_input_buffers 0               ;# keep an input's placement buffer as its port buffer, off unless a release sets it

# SPARE CELLS
# Off unless a release's settings turn them on (flow/spare_cells.tcl).
set spare_cells 0
set spare_channel_logic 0              ;# logic cells in an SRAM channel for each cluster there, 0 for none
set spare_min_logic 0                  ;# logic cells a grid cluster needs within spare_logic_reach, 0 for none
set spare_logic_reach 100.0            ;# um

# DECOUPLING CAPACITANCE
# About four times what the workload switches in a cycle (222 pF, from
# 44.7 mW at 1.2 V and 140 MHz), in a third of the free core area. Each
# cell's capacitance comes from the deck in flow/decap_capacitance.sp.
set decap_target 1000.0                                        ;# pF
set decap_cells {sg13g2_decap_8 0.0355 sg13g2_decap_4 0.0179}  ;# pF, typical corner at 1.2 V

# RELEASE SETTINGS
# A release laid out afresh names files of its own settings, which come
# last, in the order given, and change only what they name.
if {[info exists ::env(PNR_OVERRIDES)]} {
  foreach overrides $::env(PNR_OVERRIDES) {
    source $overrides
  }
}

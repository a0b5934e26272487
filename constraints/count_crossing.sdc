# WORD COUNT CROSSINGS

# Release 1.7 of the derivative adds each port's Gray count of the words
# written into its key buffer. It crosses as the write pointer does, each bit
# straight into the first stage of a two-flop synchroniser, with the skew
# between bits under one core period in both modes.
set core_period [get_property [get_clocks core_clk] period]
foreach port {0 1 2 3} {
    set counter [get_cells -hierarchical "u_rx_front${port}*wr_count_gray*"]
    set count_sync [get_cells -hierarchical "u_kbuf_reader${port}*g_count_sync*stage1_q*"]
    set_max_delay $core_period -ignore_clock_latency -from $counter -to $count_sync
    set_false_path -hold -from $counter -to $count_sync
}

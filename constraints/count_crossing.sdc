# WORD COUNT CROSSINGS

# Release 1.7 of the derivative adds each port's Gray count of the words
# written into its key buffer. It crosses as the write pointer does, each bit
# straight into the first stage of a two-flop synchroniser, with the skew
# between bits under one functional core period in both modes: the clocks
# stay unrelated in shift, so the shift period is no bound here.
if {[info exists FRER_GRADE]} {
    set count_grade $FRER_GRADE
} elseif {[info exists ::env(FRER_GRADE)]} {
    set count_grade $::env(FRER_GRADE)
} else {
    set count_grade 140
}
switch -- $count_grade {
    140 { set count_period 7.143 }
    160 { set count_period 6.25 }
    default { error "FRER_GRADE $count_grade: the grades are 140 and 160" }
}
foreach port {0 1 2 3} {
    set counter [get_cells -hierarchical "u_rx_front${port}*wr_count_gray*"]
    set count_sync [get_cells -hierarchical "u_kbuf_reader${port}*g_count_sync*stage1_q*"]
    set_max_delay $count_period -ignore_clock_latency -from $counter -to $count_sync
    set_false_path -hold -from $counter -to $count_sync
}

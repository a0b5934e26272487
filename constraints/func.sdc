# CORE CLOCK GRADE

# One body serves both speed grades. FRER_GRADE, a Tcl or environment
# variable, names the grade: 140 (the default: releases 1.0 to 1.4) or 160
# (release 1.5). The core period and the budgets that follow from it are the
# specification's limits for that grade: 3% of the period as setup
# uncertainty, 65% on the east edge and 40% on the north edge.
if {[info exists FRER_GRADE]} {
    set frer_grade $FRER_GRADE
} elseif {[info exists ::env(FRER_GRADE)]} {
    set frer_grade $::env(FRER_GRADE)
} else {
    set frer_grade 140
}
switch -- $frer_grade {
    140 { set core_period 7.143; set core_setup_uncertainty 0.2143; set east_budget 4.64; set north_budget 2.86 }
    160 { set core_period 6.25; set core_setup_uncertainty 0.1875; set east_budget 4.0625; set north_budget 2.5 }
    default { error "FRER_GRADE $frer_grade: the grades are 140 and 160" }
}

# CLOCKS

create_clock -name core_clk -period $core_period [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 7.999 [get_ports rx_clk$port]
}

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -setup 0.24 [get_clocks {rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS

# Functional mode: scan shift off, clock gates under their enables
set_case_analysis 0 [get_ports scan_en]
# Functional mode: reset synchronisers in use
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# PORT BUDGETS

source /opt/signoff/sdc.tcl

foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    set inputs [get_ports [list rx${port}_valid rx${port}_sof rx${port}_eof rx${port}_err rx${port}_data*]]
    set_input_delay {*}$outside -max 3.6 $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
}

set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $east_budget [get_ports dsc_ready]
set_input_delay {*}$outside -min 0.0 [get_ports dsc_ready]
set_output_delay {*}$outside -max $east_budget [get_ports {dsc_valid dsc_port* dsc_frame* dsc_hit dsc_handle* dsc_pass dsc_tag_op* dsc_seq*}]
set_output_delay {*}$outside -min 0.0 [get_ports {dsc_valid dsc_port* dsc_frame* dsc_hit dsc_handle* dsc_pass dsc_tag_op* dsc_seq*}]

set_input_delay {*}$outside -max $north_budget [get_ports {cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready}]
set_input_delay {*}$outside -min 0.0 [get_ports {cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready}]
set_output_delay {*}$outside -max $north_budget [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]
set_output_delay {*}$outside -min 0.0 [get_ports {cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]

# SCAN PORTS

# Chains 0 to 7 shift on core_clk and chain 8 + N on rx_clkN. Both ends get
# 40% of their clock here, which also closes them in the slower shift mode.
set outside [at_mean_arrival core_clk]
for {set chain 0} {$chain < 8} {incr chain} {
    set_input_delay {*}$outside -max $north_budget [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max $north_budget [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    set chain [expr {8 + $port}]
    set_input_delay {*}$outside -max 3.2 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 3.2 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# POINTER CROSSINGS

# Each Gray pointer bit goes from its launching register straight into the
# first stage of a two-flop synchroniser in the other clock. The bound keeps
# the skew between bits under one core period, so a capture sees either the
# old or the new pointer. Hold has no meaning between unrelated clocks.
foreach port {0 1 2 3} {
    set writer [get_cells -hierarchical "u_rx_front${port}*wr_ptr_gray*"]
    set write_sync [get_cells -hierarchical "u_kbuf_reader${port}*g_wr_sync*stage1_q*"]
    set_max_delay $core_period -ignore_clock_latency -from $writer -to $write_sync
    set_false_path -hold -from $writer -to $write_sync

    set reader [get_cells -hierarchical "u_kbuf_reader${port}*rd_ptr_gray*"]
    set read_sync [get_cells -hierarchical "u_rx_front${port}*g_rd_sync*stage1_q*"]
    set_max_delay $core_period -ignore_clock_latency -from $reader -to $read_sync
    set_false_path -hold -from $reader -to $read_sync
}

# ASYNCHRONOUS INPUTS

# Resets assert at any time and are released through synchronisers in every
# clock that they reach, so they get a bound on the wire and no hold check.
set async_inputs [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

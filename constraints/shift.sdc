# CORE CLOCK GRADE

# FRER_GRADE names the speed grade as in func.sdc: 140 (the default) or 160.
# The crossing and test-pin bounds below are one core period of the grade.
if {[info exists FRER_GRADE]} {
    set frer_grade $FRER_GRADE
} elseif {[info exists ::env(FRER_GRADE)]} {
    set frer_grade $::env(FRER_GRADE)
} else {
    set frer_grade 140
}
switch -- $frer_grade {
    140 { set core_period 7.143 }
    160 { set core_period 6.25 }
    default { error "FRER_GRADE $frer_grade: the grades are 140 and 160" }
}

# CLOCKS

create_clock -name core_clk -period 40.0 [get_ports core_clk]
foreach port {0 1 2 3} {
    create_clock -name rx_clk$port -period 40.0 [get_ports rx_clk$port]
}

set_clock_uncertainty -setup 1.2 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST PINS

# Shift mode: every register takes its scan input, clock gates open
set_case_analysis 1 [get_ports scan_en]
# Shift mode: reset synchronisers bypassed
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS

set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# SCAN PORTS

source /opt/signoff/sdc.tcl

# The tester drives and strobes the chains with 40% of the shift period.
set outside [at_mean_arrival core_clk]
for {set chain 0} {$chain < 8} {incr chain} {
    set_input_delay {*}$outside -max 16.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 16.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
foreach port {0 1 2 3} {
    set outside [at_mean_arrival rx_clk$port]
    set chain [expr {8 + $port}]
    set_input_delay {*}$outside -max 16.0 [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -max 16.0 [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# FUNCTIONAL PORTS

set held_inputs [get_ports {rx0_* rx1_* rx2_* rx3_* dsc_ready cfg_in_valid cfg_in_last cfg_in_data* cfg_out_ready}]
set unstrobed_outputs [get_ports {dsc_valid dsc_port* dsc_frame* dsc_hit dsc_handle* dsc_pass dsc_tag_op* dsc_seq* cfg_in_ready cfg_out_valid cfg_out_last cfg_out_data*}]

# The tester holds the functional inputs still while the chains shift, so
# they get a bound on the wire and no hold check.
set_max_delay 16.0 -ignore_clock_latency -from $held_inputs
set_false_path -hold -from $held_inputs

# The tester does not strobe the functional outputs while the chains shift.
set_max_delay 16.0 -ignore_clock_latency -to $unstrobed_outputs
set_false_path -hold -to $unstrobed_outputs

# POINTER CROSSINGS

# The clocks stay unrelated in shift, so the functional bound holds here too.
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

# With the synchronisers bypassed the reset pins reach every register
# directly. The tester holds them still while the chains shift.
set async_inputs [get_ports {core_rst_n rx_rst_n0 rx_rst_n1 rx_rst_n2 rx_rst_n3}]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

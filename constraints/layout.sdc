# TEST PINS

# Read by the layout stages after func.sdc. Scan paths exist only in the
# layout, so both test pins are released here and the scan paths are
# repaired at the functional period, which also closes the slower shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Static during shift and capture, and fanned out to every clock
set test_inputs [get_ports {scan_en test_mode}]
set_max_delay 7.143 -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

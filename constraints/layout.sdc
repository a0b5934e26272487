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

# TEST PINS

# Read by the layout stages after func.sdc. Scan paths exist only in the
# layout, so both test pins are released here and the scan paths are
# repaired at the functional period, which also closes the slower shift mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Static during shift and capture, and fanned out to every clock
set test_inputs [get_ports {scan_en test_mode}]
set_max_delay $core_period -ignore_clock_latency -from $test_inputs
set_false_path -hold -from $test_inputs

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

# EARLY SRAM CLOCKS

# A layout whose settings plan an advance for the SRAMs of one master
# (macro_clock_advance, macro_advance_master) times their port A clocks
# that much early until the tree is built, which then delivers it.
if {[info exists ::macro_clock_advance] && $::macro_clock_advance > 0} {
    set advanced_clock_pins [get_pins -quiet -of_objects [get_cells -filter "ref_name == $::macro_advance_master" *] \
        -filter "name == A_CLK"]
    if {[llength $advanced_clock_pins] == 0} {
        error "layout.sdc: no A_CLK pin of $::macro_advance_master"
    }
    if {[info exists ::clock_tree_built]} {
        unset_clock_latency $advanced_clock_pins
    } else {
        set_clock_latency [expr {-$::macro_clock_advance}] $advanced_clock_pins
    }
}

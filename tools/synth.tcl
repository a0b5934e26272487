set out_dir [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
if {$out_dir eq "" || ![llength $rtl_files]} {
    error "usage: gatesyn tools/synth.tcl OUT_DIR RTL_FILE..."
}

# LIBRARIES

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set macros {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist}
if {[info exists ::env(SYN_MACROS)] && $::env(SYN_MACROS) ne ""} {
    set macros $::env(SYN_MACROS)
}
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $kit/sg13g2_sram/lef/$macro.lef
}

# Scan flops are swapped in by the layout flow and delay cells are for its
# hold repair. The library bars the scan clock gate, which the RTL places.
set_dont_use {
    sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp
}
set_dont_use -quiet sg13g2_IOPad*
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port
set_thread_count 4

# DESIGN

read_rtl -top frer {*}$rtl_files

# The equivalence check pairs registers by name and polarity, and sign-off's
# RTL check cannot follow registers that are joined or dropped.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# The derivative's release 1.7 adds its word count crossings in a file of
# their own (SYN_SDC).
set sdc_files constraints/func.sdc
if {[info exists ::env(SYN_SDC)] && $::env(SYN_SDC) ne ""} {
    set sdc_files $::env(SYN_SDC)
}
foreach sdc $sdc_files {
    read_sdc -read_dir /opt/signoff $sdc
}

# SYNTHESIS

file mkdir $out_dir/stages
synthesize -effort high -stages $out_dir/stages

# REPORTS

report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_design_area > $out_dir/area.txt
report_check_types > $out_dir/design_rules.txt
write_register_record $out_dir/registers.tsv

set total 0
set buffers 0
set ties 0
set macros 0
foreach cell [get_cells *] {
    incr total
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
    } elseif {[get_property $cell is_buffer]} {
        incr buffers
    } elseif {[string match sg13g2_tie* $master]} {
        incr ties
    }
}
set summary [open $out_dir/counts.txt w]
puts $summary "synth_cells $total"
puts $summary "logic_cells [expr {$total - $buffers - $ties}]"
puts $summary "buffers $buffers"
puts $summary "ties $ties"
puts $summary "macros $macros"
close $summary

foreach clock {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3} {
    report_checks -to [get_clocks $clock] -path_count 5 -format end > $out_dir/paths_$clock.txt
    report_checks -to [get_clocks $clock] -path_count 5 >> $out_dir/paths_$clock.txt
}

# NETLIST

write_netlist -flat $out_dir/frer.v

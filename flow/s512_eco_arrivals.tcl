# RELEASE 1.7: CLOCK ARRIVALS AT EVERY REGISTER, ONE CORNER
# One session a corner (ARRIVALS_CORNER), so that every arrival belongs to
# that corner alone, as the clock check measures them: the late arrival of
# the rising edge at each edge-triggered register's clock pin, functional
# mode with propagated clocks, on a database (ARRIVALS_ODB) and its
# extracted parasitics (ARRIVALS_SPEF). Writes one line a pin to
# ARRIVALS_OUT; flow/s512_eco_arrivals.py judges the new flops against
# release 1.6's range.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

set corner $::env(ARRIVALS_CORNER)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $::env(ARRIVALS_ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
if {[info exists extra_sdc]} { foreach file $extra_sdc { read_sdc $file } }
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVALS_SPEF)

set out [open $::env(ARRIVALS_OUT) w]
# Registers only: the SRAMs' clock pins, the early ones among them, are
# no registers (the clock check and flow/report_macro_clocks.tcl count them).
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins -edge_triggered] {
  set term [$block findITerm [get_full_name $pin]]
  if {$term ne "NULL" && [[[$term getInst] getMaster] isBlock]} { continue }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock [get_property $pin clocks] {
    puts $out [format "%s %s %s %.4f" $corner [get_name $clock] [get_full_name $pin] $arrival]
  }
}
close $out
puts "arrivals: $corner written to $::env(ARRIVALS_OUT)"

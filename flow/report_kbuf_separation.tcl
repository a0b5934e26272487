# KEY BUFFER SEPARATION
# One corner (PNR_TREE_CORNER) of the final layout on its extracted
# parasitics, functional mode with propagated clocks. For each port the
# smallest time at the key buffer's pins from the write of a word to an
# early read of it:
#
#   3 T + d_min - window + (count launch - macro write pin) + (macro read pin - first stage)
#
# The word count moves on the edge that writes the word. The first stage can
# take the new count at the first core edge no earlier than its arrival
# minus the window, the second stage one period later, the reader registers
# the read one period after that and the macro takes it at the next edge.
# Arrivals are taken at their worst: the count's launch and the read pin
# early, the write pin and the first stage late. COUNT_REGISTER and
# COUNT_SYNC name the count's launching and first-stage registers.
source [file join [file dirname [info script]] config.tcl]
source [file join [file dirname [info script]] corners.tcl]
set_thread_count $thread_count

set corner $::env(PNR_TREE_CORNER)
foreach lib [dict get $corner_libs $corner] { read_liberty $lib }
read_db $out_dir/8_final.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $out_dir/final_$corner.spef

set core_period [get_property [get_clocks core_clk] period]
set stages [expr {[info exists ::env(SEPARATION_STAGES)] ? $::env(SEPARATION_STAGES) : 3}]
set window 0.3                         ;# ns, capture window of the first stage, taken wide
set limit 8.0                          ;# ns, one port period
set count_register $::env(COUNT_REGISTER)
set count_sync $::env(COUNT_SYNC)

proc clock_pin {cells pin} {
  set pins {}
  foreach cell $cells { lappend pins [get_pins -of_objects $cell -filter "name == $pin"] }
  return $pins
}
proc earliest {pins} { return [tcl::mathfunc::min {*}[lmap pin $pins {get_property $pin arrival_min_rise}]] }
proc latest {pins} { return [tcl::mathfunc::max {*}[lmap pin $pins {get_property $pin arrival_max_rise}]] }

set failed 0
foreach port {0 1 2 3} {
  set launch [get_cells -hierarchical "u_rx_front${port}*${count_register}*"]
  set capture [get_cells -hierarchical "u_kbuf_reader${port}*${count_sync}*stage1_q*"]
  if {[llength $launch] == 0 || [llength $capture] != [llength $launch]} {
    error "kbuf_separation: port $port has [llength $launch] count registers and [llength $capture] first stages"
  }
  set macro [get_cells u_kbuf$port.u_mem]
  if {[llength $macro] != 1} { error "kbuf_separation: no key buffer macro u_kbuf$port.u_mem" }

  set write_pin [latest [get_pins -of_objects $macro -filter "name == A_CLK"]]
  set read_pin [earliest [get_pins -of_objects $macro -filter "name == B_CLK"]]
  set count_clock [earliest [clock_pin $launch CLK]]
  set sync_clock [latest [clock_pin $capture CLK]]

  # Shortest launch to first stage, clock to output included. The hold
  # check of the crossing is cut, so the data pins' own arrivals give it.
  set shortest inf
  foreach cell $capture {
    set data [get_pins -of_objects $cell -filter "name == D"]
    set arrival [tcl::mathfunc::min [get_property $data arrival_min_rise] [get_property $data arrival_min_fall]]
    set delay [expr {$arrival - $count_clock}]
    if {$delay < $shortest} { set shortest $delay }
  }
  if {$shortest == inf || $shortest < 0.0} { error "kbuf_separation: no arrival from the count of port $port at its synchroniser" }

  set separation [expr {$stages * $core_period + $shortest - $window + ($count_clock - $write_pin) + ($read_pin - $sync_clock)}]
  set verdict [expr {$separation >= $limit ? "pass" : "FAIL"}]
  if {$separation < $limit} { set failed 1 }
  puts [format "kbuf_separation: %s port %d write pin %.3f count launch %.3f first stage %.3f read pin %.3f shortest %.3f separation %.3f limit %.1f %s" \
    $corner $port $write_pin $count_clock $sync_clock $read_pin $shortest $separation $limit $verdict]
}
if {$failed} { error "kbuf_separation: a separation under $limit ns at $corner" }

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count

foreach lib $slow_libs { read_liberty $lib }
read_db $out_dir/1_floorplan.odb
read_layout_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# SCAN ENABLE NET
set enable_port [$block findBTerm $scan_enable_port]
if {$enable_port eq "NULL"} { error "scan_swap: no port $scan_enable_port" }
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block $scan_enable_port]
  $enable_port connect $enable_net
}

# FLOP SWAP
# The scan flop is a different master with two more pins, so each flop is
# rebuilt under its own name rather than swapped in place.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_masters $master_name]} { continue }
  set scan_master [$db findMaster [dict get $scan_masters $master_name]]
  if {$scan_master eq "NULL"} { error "scan_swap: no master [dict get $scan_masters $master_name]" }

  set name [$inst getName]
  set scan_inst [odb::dbInst_create $block $scan_master "${name}_scan_swap"]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL"} { continue }
    set pin [[$iterm getMTerm] getName]
    set scan_iterm [$scan_inst findITerm $pin]
    if {$scan_iterm eq "NULL"} { error "scan_swap: $name pin $pin has no match on [$scan_master getName]" }
    $iterm disconnect
    $scan_iterm connect $net
  }
  [$scan_inst findITerm SCE] connect $enable_net
  odb::dbInst_destroy $inst
  $scan_inst rename $name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[dict exists $scan_masters [[$inst getMaster] getName]]} { incr plain }
}
puts "scan_swap: $swapped flops swapped to scan flops, $plain plain flops left"
if {$swapped == 0 || $plain != 0} { error "scan_swap: swap incomplete" }

write_db $out_dir/2_scan_swap.odb
write_def $out_dir/2_scan_swap.def

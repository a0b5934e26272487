# ROUTER HOOKS
# The layout scripts keep to OpenROAD's commands. What laypnr does with
# commands or options of its own is called through these procs, which the
# make stages load from PNR_HOOKS.

# No repair buffers against crosstalk, which no limit asks for. The setting
# is kept in the database.
proc no_crosstalk_repair {} {
  set_signoff_parts -noise_cures 0
}

# The tree builder spends skew on timing unless -max_skew bounds it.
proc tree_skew_options {max_skew} {
  return [list -max_skew $max_skew]
}

# Mends the router's last markers and opens rings of wire. Returns the
# markers left.
proc clean_route {} {
  return [finish_route]
}

# Opens, dead ends and rings by metal alone.
proc wiring_faults {} {
  return [check_wiring]
}

# The router's own checker on the routed layout, without routing.
proc router_violations {report} {
  file delete $report
  detailed_route -check_only -output_drc $report
  if {![file exists $report]} { error "router_violations: the checker wrote no report" }
  set handle [open $report r]
  set count [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  return $count
}

# The same faults as a list of {net layer x y}, places in microns. A fault
# line that can't be read is an error, so no fault goes unrepaired unseen.
proc wiring_fault_list {} {
  set count [tee -variable text -quiet {check_wiring -verbose}]
  set faults {}
  foreach line [split $text \n] {
    if {[regexp {^[A-Z][a-z ]+ (\S+) (\S+) \(([-0-9.]+), ([-0-9.]+)\)$} $line -> net layer x y]} {
      lappend faults [list $net $layer $x $y]
    }
  }
  if {[llength $faults] != $count} {
    error "wiring_fault_list: read [llength $faults] of $count faults"
  }
  return $faults
}

# The builder makes the latency that the constraints set on a clock pin
# into skew on purpose and removes the latency, so early SRAM clocks come
# from the tree itself.
proc tree_latency_options {} {
  return [list -latency_as_skew]
}

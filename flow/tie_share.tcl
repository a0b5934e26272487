# SHARED TIE CELLS
# The repair gives every tied SRAM pin a tie cell of its own. Pins of one
# macro and one value are taken in order along the pin edge and share a
# tie in groups of at most tie_share_loads pins, each within tie_share_reach
# of the group's centre, so that the tie net stays short and within the
# library's fanout limit. The group's first tie is kept and moved to the
# centre, the others go with their nets. Shared ties and their nets are
# kept from the later repairs.

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return NULL
}

proc tie_groups {loads} {
  global tie_share_loads tie_share_reach
  set reach [expr {$tie_share_reach * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups {}
  set group {}
  foreach load [lsort -integer -index 1 $loads] {
    set first [lindex $group 0 1]
    if {[llength $group] == $tie_share_loads || ([llength $group] && [lindex $load 1] - $first > 2 * $reach)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  if {[llength $group]} { lappend groups $group }
  return $groups
}

set block [ord::get_db_block]
set tied [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match sg13g2_tie* $master] || [[$inst getMaster] isBlock]} { continue }
  set net [[output_term $inst] getNet]
  if {$net eq "NULL"} { continue }
  set loads {}
  foreach term [$net getITerms] {
    if {[$term isInputSignal]} { lappend loads $term }
  }
  if {[llength $loads] != 1 || ![[[[lindex $loads 0] getInst] getMaster] isBlock]} { continue }
  set load [lindex $loads 0]
  lassign [$load getAvgXY] - x y
  dict lappend tied "[[$load getInst] getName] $master" [list $inst $x $y $load]
}

set removed 0
set kept 0
dict for {key loads} $tied {
  foreach group [tie_groups $loads] {
    lassign [lindex $group 0] keeper
    set net [[output_term $keeper] getNet]
    set xs [lmap load $group {lindex $load 1}]
    set centre [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    lassign [$keeper getLocation] - y
    $keeper setLocation [expr {$centre - [[$keeper getMaster] getWidth] / 2}] $y
    foreach load [lrange $group 1 end] {
      lassign $load inst - - term
      set old [$term getNet]
      $term disconnect
      $term connect $net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      incr removed
    }
    # The later repairs would give each pin its own tie again.
    $net setDoNotTouch 1
    $keeper setDoNotTouch 1
    incr kept
  }
}
puts "tie_share: [expr {$kept + $removed}] tied SRAM pins on $kept tie cells, $removed tie cells removed"

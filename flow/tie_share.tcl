# SHARED TIE CELLS
# The repairs give every tied SRAM pin a tie cell of its own and drive the
# reset pins of the flops without a reset through a tree of buffers from a
# single tie. Both are rebuilt here: the constant trees are taken apart,
# and the tied pins of one value, taken in bands of tie_share_reach and in
# order along each band, share a new tie cell at the centre of each group
# of at most tie_share_loads pins that spans at most tie_share_reach. The tie nets thus stay short and within the
# library's fanout limit, and are kept from the later repairs, which would
# split them again. Ties already kept, such as the spare cells', stay.

proc constant_loads {net value} {
  global constant_buffers
  set loads {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} { continue }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
      lappend constant_buffers $inst
      set output_value [expr {[string match sg13g2_inv_* $master] ? !$value : $value}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[constant_loads [$output getNet] $output_value]
        }
      }
    } else {
      lappend loads [list $term $value]
    }
  }
  return $loads
}

set block [ord::get_db_block]
set tie_masters [dict create 0 [[ord::get_db] findMaster sg13g2_tielo] 1 [[ord::get_db] findMaster sg13g2_tiehi]]

# Constant trees
set constant_buffers {}
set ties {}
set loads {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_tiehi sg13g2_tielo} || [$inst isDoNotTouch]} { continue }
  lappend ties $inst
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
      lappend loads {*}[constant_loads [$term getNet] [expr {$master eq "sg13g2_tiehi"}]]
    }
  }
}
foreach term [lmap load $loads {lindex $load 0}] {
  $term disconnect
}
set old_nets {}
foreach inst [concat $constant_buffers $ties] {
  foreach term [$inst getITerms] {
    if {[$term getNet] ne "NULL" && [[$term getNet] getSigType] eq "SIGNAL"} { lappend old_nets [$term getNet] }
  }
  odb::dbInst_destroy $inst
}
foreach net [lsort -unique $old_nets] {
  odb::dbNet_destroy $net
}

# Groups by value, band and span
set reach [expr {int($tie_share_reach * [$block getDbUnitsPerMicron])}]
set bands [dict create]
foreach load $loads {
  lassign $load term value
  lassign [$term getAvgXY] - x y
  dict lappend bands "$value [expr {$y / $reach}]" [list $term $x $y]
}
set groups {}
dict for {key members} $bands {
  set group {}
  foreach member [lsort -integer -index 1 $members] {
    if {[llength $group] == $tie_share_loads || ([llength $group] && [lindex $member 1] - [lindex $group 0 1] > $reach)} {
      lappend groups [list [lindex $key 0] $group]
      set group {}
    }
    lappend group $member
  }
  lappend groups [list [lindex $key 0] $group]
}

# One tie a group
set count 0
foreach entry $groups {
  lassign $entry value group
  set xs [lmap member $group {lindex $member 1}]
  set ys [lmap member $group {lindex $member 2}]
  set master [dict get $tie_masters $value]
  set tie [odb::dbInst_create $block $master tie_share_$count]
  set net [odb::dbNet_create $block tie_share_net_$count]
  [$tie findITerm [expr {$value ? "L_HI" : "L_LO"}]] connect $net
  foreach member $group {
    [lindex $member 0] connect $net
  }
  $tie setLocation [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] - [$master getWidth]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  $tie setPlacementStatus PLACED
  $net setDoNotTouch 1
  $tie setDoNotTouch 1
  incr count
}
puts "tie_share: [llength $loads] tied pins from [llength $ties] tie cells and [llength $constant_buffers] buffers on $count tie cells"

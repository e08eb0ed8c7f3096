# Spare clusters of the top's units

# Place each unit's cluster at the median of its registers, once global placement has placed them
# The median keeps a unit's few outlying registers, such as BIST's at the west column, from pulling
# the cluster into a channel.
source [file join [file dirname [info script]] spare_procs.tcl]
foreach {unit name clock} $::env(SPARE_UNITS) {
  set xs {}
  set ys {}
  foreach inst [$::block getInsts] {
    if {[string match "$unit.*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      lassign [$inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] == 0} {
    utl::error FLW 833 "no registers found in $unit"
  }
  set x [lindex [lsort -integer $xs] [expr {[llength $xs] / 2}]]
  set y [lindex [lsort -integer $ys] [expr {[llength $ys] / 2}]]
  place_cluster $name $x $y
}

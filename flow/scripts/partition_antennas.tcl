# Antenna diodes at the partitions

# The partition's abstract carries no antenna values, so a long top wire into one of its inputs,
# or out of one of its outputs into a gate, can break the rule in the GDS while the router's
# check passes. Put a diode beside each partition input and beside each gate that a partition
# output drives.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $::env(ANTENNA_DIODE)]
set diode_pin [lindex [lmap mterm [$diode_master getMTerms] {
  expr {[$mterm getSigType] eq "SIGNAL" ? [$mterm getName] : [continue]}
}] 0]

# Place a diode near a point and tie it to a net
proc ::add_diode {block master pin net x y} {
  set inst [odb::dbInst_create $block $master antenna_partition_$::diode_count]
  incr ::diode_count
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm $pin] connect $net
}
set ::diode_count 0

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(TRUNK_MASTER)} continue
  set box [$inst getBBox]
  set west [ord::dbu_to_microns [$box xMin]]
  set east [ord::dbu_to_microns [$box xMax]]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    lassign [::iterm_center $iterm] x y
    set outside [expr {abs($x - $west) < abs($x - $east) ? $west - 3.0 : $east + 3.0}]
    if {[$iterm isInputSignal]} {
      ::add_diode $block $diode_master $diode_pin $net $outside $y
      continue
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [$load getInst] eq $inst} continue
      if {[[[$load getInst] getMaster] isBlock]} continue
      lassign [::iterm_center $load] load_x load_y
      ::add_diode $block $diode_master $diode_pin $net $load_x $load_y
    }
  }
}
puts "partition antennas: $::diode_count diodes"
detailed_placement
global_connect

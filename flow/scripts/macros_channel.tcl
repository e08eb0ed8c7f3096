# Channel macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_width [expr {round(0.48 * $dbu)}]

proc srams_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  set found [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
  if {[llength $found] != 2} {
    utl::error FLW 821 "expected two $pattern, found [llength $found]"
  }
  return $found
}

# Place a pair, FS south and N north
proc place_pair {block pair x_left} {
  lassign $pair south north
  set height [[$south getMaster] getHeight]
  set core [$block getCoreArea]
  $south setOrient MX
  $south setLocation $x_left [$core yMin]
  $south setPlacementStatus FIRM
  $north setOrient R0
  $north setLocation $x_left [expr {[$core yMax] - $height}]
  $north setPlacementStatus FIRM
  foreach inst $pair {
    set box [$inst getBBox]
    puts [format "macro %-40s %-32s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
      [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
  }
}

# Place sample SRAMs west
set samples [srams_of $block RM_IHPSG13_1P_256x48_*]
set west_x [expr {[$core xMin] + 20 * $dbu}]
set west_x [expr {$west_x - $west_x % $site_width}]
place_pair $block $samples $west_x

# Place soft-decision SRAMs east, 40 um in so that the LLR pin registers fit beside them
set soft [srams_of $block RM_IHPSG13_1P_256x16_*]
set soft_width [[[lindex $soft 0] getMaster] getWidth]
set east_x [expr {[$core xMax] - 40 * $dbu - $soft_width}]
set east_x [expr {$east_x - $east_x % $site_width}]
place_pair $block $soft $east_x

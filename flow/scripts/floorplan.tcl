# Floorplan hook

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Block the keep-out
if {[info exists ::env(KEEPOUT_AREA)]} {
  lassign [lmap value $::env(KEEPOUT_AREA) {ord::microns_to_dbu $value}] x1 y1 x2 y2

  # Hold the cells two sites and a row away from the keep-out
  # A cell's n-well and implants reach up to 0.24 um past its outline, so cells that end on the
  # keep-out's edge put well shapes into it.
  set halo_x [ord::microns_to_dbu 0.96]
  set halo_y [ord::microns_to_dbu 3.78]
  odb::dbBlockage_create $block [expr {$x1 - $halo_x}] [expr {$y1 - $halo_y}] $x2 $y2
  set low [[$tech findLayer Metal1] getNumber]
  set high [[$tech findLayer TopMetal2] getNumber]
  foreach layer [$tech getLayers] {
    if {[$layer getNumber] >= $low && [$layer getNumber] < $high} {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
  }
  puts "keep-out: $::env(KEEPOUT_AREA) um, blocked below TopMetal2"
}

# Swap the flops before the grid is built, so that its global_connect also ties the new cells
source [file join [file dirname [info script]] scan_swap.tcl]

# Keep the west column's cells at their own width in global placement, west of the strip that the
# narrower stack frees. Placement otherwise fills the strip with the descriptor queue's storage,
# drawn toward its reader, and the hclk tree then spans the die.
if {[info exists ::env(WEST_COLUMN_EDGE)]} {
  lassign [lmap value $::env(STACK_ORIGIN) {ord::microns_to_dbu $value}] stack_x stack_y
  set core [$block getCoreArea]
  set edge [ord::microns_to_dbu $::env(WEST_COLUMN_EDGE)]
  odb::dbBlockage_create $block $edge [$core yMin] $stack_x [$core yMax]
  puts "west column: cells held west of $::env(WEST_COLUMN_EDGE) um in global placement"
}

# Guide the AHB-side units toward their pins
# Without its hold multiplexers the descriptor queue's storage, whose words are the first
# registers behind ahb_hwdata, has nothing on the AHB side but the gates' enables, and global
# placement draws it toward its reader in the west column. The guide covers the east column's
# south end, below the LLR queue SRAMs, so that the column's other units keep their room.
if {[info exists ::env(AHB_UNITS)]} {
  lassign [lmap value $::env(AHB_UNITS_AREA) {ord::microns_to_dbu $value}] x1 y1 x2 y2
  set region [odb::dbRegion_create $block ahb_units]
  $region setRegionType SUGGESTED
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region ahb_units]
  set count 0
  foreach inst [$block getInsts] {
    foreach unit $::env(AHB_UNITS) {
      if {[string match "$unit.*" [$inst getName]]} {
        $group addInst $inst
        incr count
        break
      }
    }
  }
  puts "ahb units: $count cells of $::env(AHB_UNITS) guided to $::env(AHB_UNITS_AREA) um"
}

# Report outline utilization
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
puts [format "outline: core %.2f x %.2f um, cells %.0f um2, macros %.0f um2, utilization %.1f%%" \
  [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]] $cell_area $macro_area \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

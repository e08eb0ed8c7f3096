# Bank macro placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc instances_of {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc report_macro {inst} {
  set box [$inst getBBox]
  puts [format "macro %-10s %-32s %s at %.2f %.2f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}

# Stack partitions south to north
set channels [instances_of $block bdm_channel]
if {[llength $channels] != 4} {
  utl::error FLW 841 "expected four channel partitions, found [llength $channels]"
}
lassign [lmap value $::env(STACK_ORIGIN) {ord::microns_to_dbu $value}] stack_x stack_y
set gap [ord::microns_to_dbu $::env(STACK_CHANNEL)]
set y $stack_y
foreach inst $channels {
  $inst setOrient R0
  $inst setLocation $stack_x $y
  $inst setPlacementStatus FIRM
  report_macro $inst
  set y [expr {$y + [[$inst getMaster] getHeight] + $gap}]
}

# Block the channels between partitions
# The channels are for wires only, and without a hard blockage the placer fills them with top cells.
foreach lower [lrange $channels 0 end-1] upper [lrange $channels 1 end] {
  set lower_box [$lower getBBox]
  set upper_box [$upper getBBox]
  odb::dbBlockage_create $block [$lower_box xMin] [$lower_box yMax] [$lower_box xMax] [$upper_box yMin]
  puts [format "channel blockage %s to %s, y %.2f to %.2f um" [$lower getName] [$upper getName] \
    [ord::dbu_to_microns [$lower_box yMax]] [ord::dbu_to_microns [$upper_box yMin]]]
}

# Pair LLR queue SRAMs, pins facing
lassign $::env(KEEPOUT_AREA) keepout_x keepout_y
set queue [instances_of $block RM_IHPSG13_1P_256x32_*]
if {[llength $queue] != 2} {
  utl::error FLW 842 "expected two LLR queue SRAMs, found [llength $queue]"
}
lassign $queue lower upper
set sram_width [[$upper getMaster] getWidth]
set sram_height [[$upper getMaster] getHeight]
set column_x [ord::microns_to_dbu $keepout_x]
set column_width [expr {[[$block getDieArea] xMax] - $column_x}]
set site [ord::microns_to_dbu 0.48]
set row [ord::microns_to_dbu 3.78]
set x [expr {$column_x + ($column_width - $sram_width) / 2}]
set x [expr {$x - $x % $site}]
set upper_y [expr {[ord::microns_to_dbu $keepout_y] - [ord::microns_to_dbu 16] - $sram_height}]
set upper_y [expr {$upper_y - $upper_y % $row}]
set lower_y [expr {$upper_y - [ord::microns_to_dbu 120] - $sram_height}]
set lower_y [expr {$lower_y - $lower_y % $row}]
$upper setOrient R0
$upper setLocation $x $upper_y
$lower setOrient MX
$lower setLocation $x $lower_y
foreach inst $queue {
  $inst setPlacementStatus FIRM
  report_macro $inst
}

# Clock trunk to the partitions

# Build a balanced trunk from the clock port to the partitions' clock pins. The level-one
# buffers stand midway between two neighbouring pins and the root midway between them, all on
# one upright line in the west column, so every pin is the same wire length from the root.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
set buffer_master [$db findMaster $::env(TRUNK_BUFFER)]
set trunk_x [ord::microns_to_dbu $::env(TRUNK_X)]

# Split the partitions' pins from the other macro pins
set partition_pins {}
set others {}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  if {[[[$block findInst $name] getMaster] getName] eq $::env(TRUNK_MASTER)} {
    lappend partition_pins [list $name $pin [lindex [::iterm_center [[$block findInst $name] findITerm $pin]] 1]]
  } else {
    lappend others $entry
  }
}
set ::sram_clock_pins $others
set partition_pins [lsort -real -index 2 $partition_pins]
if {[llength $partition_pins] != 4} {
  utl::error FLW 861 "expected four partition clock pins, found [llength $partition_pins]"
}

# Place a trunk buffer and its output net
proc ::trunk_buffer {block master name x y input_net} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $x [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      $iterm connect $output_net
    }
  }
  return $output_net
}

# Buffer the clock port beside its pin
# The router keeps a net at the default width where it leaves a pin, and it can run a long leg
# along the pin's column that way. The port net therefore ends at a buffer at the core's edge,
# and every load of the port moves behind that buffer.
set port_net [$block findNet $::env(CLOCK_PORT)]
set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
set pin_box [[$block findBTerm $::env(CLOCK_PORT)] getBBox]
set pin_y [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set input_net [::trunk_buffer $block $buffer_master clock_trunk_input [[$block getCoreArea] xMin] $pin_y $port_net]
foreach iterm $port_loads {
  $iterm disconnect
  $iterm connect $input_net
}

# Build the root and the two level-one buffers
set ys [lmap entry $partition_pins {lindex $entry 2}]
set south_y [expr {([lindex $ys 0] + [lindex $ys 1]) / 2.0}]
set north_y [expr {([lindex $ys 2] + [lindex $ys 3]) / 2.0}]
set root_y [expr {($south_y + $north_y) / 2.0}]
set root_net [::trunk_buffer $block $buffer_master clock_trunk_root $trunk_x $root_y $input_net]
set south_net [::trunk_buffer $block $buffer_master clock_trunk_south $trunk_x $south_y $root_net]
set north_net [::trunk_buffer $block $buffer_master clock_trunk_north $trunk_x $north_y $root_net]
set ::trunk_nets [list $::env(CLOCK_PORT) [$input_net getName] [$root_net getName] [$south_net getName] \
  [$north_net getName]]

# Hang the partitions on the level-one buffers
foreach entry $partition_pins net [list $south_net $south_net $north_net $north_net] {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] connect $net
}
puts [format "clock trunk: root at y %.2f um, level one at %.2f and %.2f um, pins at %s um" \
  $root_y $south_y $north_y [join [lmap y $ys {format %.2f $y}] ", "]]
detailed_placement
foreach name {clock_trunk_input clock_trunk_root clock_trunk_south clock_trunk_north} {
  set box [[$block findInst $name] getBBox]
  puts [format "clock trunk: %s at %.2f %.2f um" $name [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
estimate_parasitics -placement

# Balance the top's registers against the partitions' port registers
# The routed partition's mean clock latency from its clock pin to the registers at its ports,
# at slow, is written beside its views. The cross-level paths start or end at those registers,
# while the view's max_clock_tree_path is the latest register of all and left the top's
# registers late.
set latency_file [open $::env(TRUNK_LATENCY)]
set latency [read $latency_file]
close $latency_file
if {![regexp {port_register_mean_ns ([-0-9.eE]+)} $latency -> inside]} {
  utl::error FLW 862 "no port_register_mean_ns in $::env(TRUNK_LATENCY)"
}
set pin_arrivals [lmap entry $partition_pins {::rise_arrival [get_pins [lindex $entry 0]/[lindex $entry 1]] slow}]
set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / 4.0}]
set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
puts [format "clock trunk: partition pins %s ns, %.3f ns inside, top registers %.3f ns at slow" \
  [join [lmap value $pin_arrivals {format %.3f $value}] ", "] $inside $register_mean]

# Delay the earlier side at its root, one delay cell at a time
set top_root [lindex [lmap iterm [$input_net getITerms] {
  expr {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_trunk_root" ? $iterm : [continue]}
}] 0]
set top_root_pin [get_pins [[$top_root getInst] getName]/[[$top_root getMTerm] getName]]
set trunk_root_pin [get_pins clock_trunk_root/A]
for {set step 1} {$step <= 12} {incr step} {
  set gap [expr {$pin_mean + $inside - $register_mean}]
  if {abs($gap) <= $::env(TRUNK_BALANCE)} break
  set pin [expr {$gap > 0 ? $top_root_pin : $trunk_root_pin}]
  set name [expr {$gap > 0 ? "clock_top_delay" : "clock_trunk_delay"}]
  set cell [expr {abs($gap) > 0.4 ? $::env(TRUNK_DELAY_CELL) : $::env(TRUNK_BUFFER)}]
  set_dont_touch [insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name $name -net_name $name]
  estimate_parasitics -placement
  set pin_arrivals [lmap entry $partition_pins {::rise_arrival [get_pins [lindex $entry 0]/[lindex $entry 1]] slow}]
  set pin_mean [expr {[tcl::mathop::+ {*}$pin_arrivals] / 4.0}]
  set register_mean [mean_clock_arrival $::env(CLOCK_PORT) slow]
  puts [format "clock trunk: %s %s, gap now %.3f ns" $name $cell [expr {$pin_mean + $inside - $register_mean}]]
}
detailed_placement
estimate_parasitics -placement

# Keep the trunk through the repairs
foreach name {clock_trunk_input clock_trunk_root clock_trunk_south clock_trunk_north} {
  set_dont_touch [get_cells $name]
}
foreach net [lrange $::trunk_nets 1 end] {
  set_dont_touch [get_nets $net]
}

# SRAM clock and hold report

# Print, for each SRAM, its clock lead on the registers at each corner, its worst hold slack
# and the hold cells in front of its inputs
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set clock_name $::env(CLOCK_PORT)
set ::clock_tree_built 1
foreach scene {slow fast} {
  set sink_mean($scene) [mean_clock_arrival $clock_name $scene]
}
set total_hold_cells 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[info exists ::env(TRUNK_MASTER)] && [[$inst getMaster] getName] eq $::env(TRUNK_MASTER)} continue
  set name [$inst getName]
  set hold_cells 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    while {1} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![string match hold* [[$driver getInst] getName]]} break
      incr hold_cells
      set input [lindex [lmap it [[$driver getInst] getITerms] {expr {[$it isInputSignal] ? $it : [continue]}}] 0]
      if {$input eq "" || [$input getNet] eq "NULL"} break
      set net [$input getNet]
    }
  }
  incr total_hold_cells $hold_cells
  set clock_pin [lindex [get_pins -of_objects [get_cells $name] -filter "is_clock"] 0]
  set line [format "sram %-16s hold cells %4d" $name $hold_cells]
  foreach scene {slow fast} {
    set arrival [::rise_arrival $clock_pin $scene]
    set lead [expr {$sink_mean($scene) - $arrival}]
    set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input"]
    with_output_to_variable text {
      report_checks -path_delay min -scene $scene -to $inputs -format end -digits 3
    }
    set hold "-"
    regexp {\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $text -> hold
    append line [format "   %s: lead %.3f ns, hold slack %s ns" $scene $lead $hold]
  }
  puts $line
}
puts "sram hold cells: $total_hold_cells"

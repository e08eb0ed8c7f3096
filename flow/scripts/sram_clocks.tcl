# SRAM clock taps

# The registers' mean latency at the slow corner sets the aim. Each SRAM gets a buffer of its
# own, fed from the tree net nearest the aim that lies close to its clock pins and still has
# room under the fanout limit of 8.
source [file join [file dirname [info script]] clock_arrival.tcl]
set block [ord::get_db_block]
set clock_name $::env(CLOCK_PORT)
set lead $::env(SRAM_CLOCK_LEAD)
set register_mean [mean_clock_arrival $clock_name slow]
set aim [expr {$register_mean - $lead}]
puts [format "sram clocks: register mean %.3f ns at slow, aim %.3f ns" $register_mean $aim]

# Collect the upright nets of the tree
set taps {}
set front [list [list [$block findNet $clock_name] 0]]
while {[llength $front]} {
  set next {}
  foreach entry $front {
    lassign $entry net inverted
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set lib_cell [get_lib_cells -of_objects [get_cells [$inst getName]]]
      set inverter [get_property [lindex $lib_cell 0] is_inverter]
      if {![get_property [lindex $lib_cell 0] is_buffer] && !$inverter} continue
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        set output_net [$output getNet]
        set flipped [expr {$inverted ^ $inverter}]
        lappend next [list $output_net $flipped]
        if {$flipped} continue
        set fanout [expr {[llength [$output_net getITerms]] - 1}]
        if {$fanout >= 8} continue
        set arrival [::rise_arrival [get_pins [$inst getName]/[[$output getMTerm] getName]] slow]
        if {$arrival eq ""} continue
        lappend taps [list [$output_net getName] $arrival {*}[::iterm_center $output]]
      }
    }
  }
  set front $next
}
puts "sram clocks: [llength $taps] tree nets with room for a tap"

# Group the detached pins by SRAM
set srams [dict create]
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  dict lappend srams $name $pin
}

# Pick the tap nearest the aim within reach of a pin, widening the reach until one comes within
# 50 ps of the aim
proc ::pick_tap {taps pin_x pin_y delay aim} {
  set best ""
  foreach reach {300 450 600 900} {
    foreach tap $taps {
      lassign $tap net_name arrival tap_x tap_y
      set distance [expr {abs($tap_x - $pin_x) + abs($tap_y - $pin_y)}]
      if {$distance > $reach} continue
      set miss [expr {abs($arrival + $delay - $aim)}]
      if {$best eq "" || $miss < [lindex $best 0]} {
        set best [list $miss $net_name $arrival $distance]
      }
    }
    if {$best ne "" && [lindex $best 0] <= 0.05} break
  }
  return [lrange $best 1 end]
}

# Hang each SRAM on its tap, guessing 0.3 ns for the new buffer and its wires
set first_delay 0.3
set buffers {}
dict for {name pins} $srams {
  set inst [$block findInst $name]
  lassign [::iterm_center [$inst findITerm [lindex $pins 0]]] pin_x pin_y
  lassign [::pick_tap $taps $pin_x $pin_y $first_delay $aim] net_name arrival distance
  set tap_net [$block findNet $net_name]
  foreach pin $pins {
    [$inst findITerm $pin] connect $tap_net
  }
  set load_pins [lmap pin $pins {get_pins $name/$pin}]
  set buffer_name sram_clock_[string map {. _} [lindex [split $name .] 0]]
  set buffer [insert_buffer -buffer_cell $::env(SRAM_CLOCK_BUFFER) -load_pins $load_pins \
    -location [list $pin_x $pin_y] -buffer_name $buffer_name -net_name $buffer_name]
  set taps [lsearch -all -inline -not -index 0 $taps $net_name]
  dict set buffers $name [list [get_full_name $buffer] $net_name $arrival $pin_x $pin_y [lindex $load_pins 0]]
}
detailed_placement
estimate_parasitics -placement

# Move a tap where the buffer and its wires took more or less than guessed
for {set round 1} {$round <= 3} {incr round} {
  set moved 0
  dict for {name entry} $buffers {
    lassign $entry buffer_name net_name arrival pin_x pin_y load_pin
    set reached [::rise_arrival $load_pin slow]
    set delay [expr {$reached - $arrival}]
    if {abs($register_mean - $reached - $lead) <= 0.05} continue
    lassign [::pick_tap [concat $taps [list [list $net_name $arrival $pin_x $pin_y]]] $pin_x $pin_y $delay $aim] \
      new_net new_arrival distance
    if {$new_net eq $net_name} continue
    set input [lindex [lmap iterm [[$block findInst $buffer_name] getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    $input disconnect
    $input connect [$block findNet $new_net]
    set taps [lsearch -all -inline -not -index 0 $taps $new_net]
    dict set buffers $name [list $buffer_name $new_net $new_arrival $pin_x $pin_y $load_pin]
    incr moved
  }
  estimate_parasitics -placement
  if {!$moved} break
}

# Keep the taps through the repairs
dict for {name entry} $buffers {
  lassign $entry buffer_name net_name arrival pin_x pin_y load_pin
  set_dont_touch [get_cells $buffer_name]
  set_dont_touch [get_nets -of_objects $load_pin]
  puts [format "sram clocks: %s on %s (%.3f ns), clock pin at %.3f ns" $name $net_name $arrival \
    [::rise_arrival $load_pin slow]]
}

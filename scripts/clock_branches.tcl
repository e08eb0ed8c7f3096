# Clock latency of a routed level's registers by clock branch
#
# Reads a routed level at the slow corner and groups every register's clock latency by the first
# clock gate above it, or by the root where none is. It judges nothing and prints one line a branch
# and one for all registers, to show where the spread of the insertion delay comes from.
# Inputs: BRANCH_DB, BRANCH_SPEF, BRANCH_SDC, BRANCH_LIBS, BRANCH_CLOCK.

foreach name {BRANCH_DB BRANCH_SPEF BRANCH_SDC BRANCH_LIBS BRANCH_CLOCK} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "clock branches: FAIL $name is not set"
    exit 1
  }
}
foreach file [concat $::env(BRANCH_DB) $::env(BRANCH_SPEF) $::env(BRANCH_SDC) $::env(BRANCH_LIBS)] {
  if {![file readable $file]} {
    puts "clock branches: FAIL $file is missing"
    exit 1
  }
}

read_db $::env(BRANCH_DB)
define_corners slow
foreach file $::env(BRANCH_LIBS) {
  read_liberty -corner slow $file
}
set ::mode func
set ::clock_tree_built 1
source $::env(BRANCH_SDC)
read_spef -corner slow $::env(BRANCH_SPEF)

proc latency {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Walk up the clock net through buffers and inverters to the first clock gate
proc branch_of {pin} {
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $pin]
    if {![llength $net]} {
      return root
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $driver]} {
      return root
    }
    set cell [get_cells -of_objects [lindex $driver 0]]
    set master [get_property $cell ref_name]
    if {[regexp {gcp} $master]} {
      return [get_full_name $cell]
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} {
      return "root ($master)"
    }
    set pin [lindex $inputs 0]
  }
  return root
}

proc spread {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  format "%5d at %.3f ns (%.3f to %.3f)" [llength $values] $mean \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]
}

set all {}
array set group {}
foreach pin [get_pins -quiet [all_registers -clock $::env(BRANCH_CLOCK) -clock_pins]] {
  if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set value [latency $pin]
  lappend all $value
  lappend group([branch_of $pin]) $value
}
if {![llength $all]} {
  puts "clock branches: FAIL no register on $::env(BRANCH_CLOCK)"
  exit 1
}
set gated {}
set free {}
foreach name [lsort [array names group]] {
  puts "clock branches: [spread $group($name)] $name"
  if {[string match root* $name]} {
    lappend free {*}$group($name)
  } else {
    lappend gated {*}$group($name)
  }
}
if {[llength $gated]} {
  puts "clock branches: gated [spread $gated]"
}
if {[llength $free]} {
  puts "clock branches: free  [spread $free]"
}
puts "clock branches: all   [spread $all]"

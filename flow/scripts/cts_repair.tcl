# Repair after the clock tree

# Read the constraints again, now that the tree is built, so that the port budgets count from
# the registers' mean clock arrival
set ::clock_tree_built 1
source $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement
set ::trunk_nets [list $::env(CLOCK_PORT)]

# Build the trunk to the partitions
if {[info exists ::env(TRUNK_MASTER)]} {
  source [file join [file dirname [info script]] clock_trunk.tcl]
}

# Hang the SRAMs ahead of the registers
if {[info exists ::sram_clock_pins] && [llength $::sram_clock_pins]} {
  source [file join [file dirname [info script]] sram_clocks.tcl]
}

# Repair setup and hold
repair_timing_helper

# Size up the cells of paths under the sizing margin, without new buffers
# The flat timing of the bank reads about 0.3 ns less on the partition's worst paths than the
# partition alone, and a repair that buffered to that margin took 1.3% more of the core.
if {[info exists ::env(SETUP_SIZING_MARGIN)]} {
  repair_timing -setup -setup_margin $::env(SETUP_SIZING_MARGIN) -skip_buffering -skip_gate_cloning -skip_pin_swap
}
detailed_placement
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
source [file join [file dirname [info script]] sram_report.tcl]

# Take in the nets of the first buffer behind the clock port
set block [ord::get_db_block]
if {![info exists ::env(TRUNK_MASTER)]} {
  foreach iterm [[$block findNet $::env(CLOCK_PORT)] getITerms] {
    if {![$iterm isInputSignal]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend ::trunk_nets [[$output getNet] getName]
      }
    }
  }
}

# Double width and spacing on the first clock nets
create_ndr -name clock_double -width *2 -spacing *2
foreach net $::trunk_nets {
  assign_ndr -ndr clock_double -net $net
  puts "clock rule: clock_double on $net"
}

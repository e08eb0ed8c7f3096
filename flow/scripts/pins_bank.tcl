# Bank pins

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    utl::error FLW 851 "no port matches $patterns"
  }
  return $names
}

lassign $::env(KEEPOUT_AREA) keepout_x keepout_y
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]

# Place samples, clock and reset west
set_io_pin_constraint -region left:* -pin_names [port_names {smp_* rst_core_n}]

# Bring clk_core in through the channel between u_ch1 and u_ch2
set channel_height [ord::dbu_to_microns [[[ord::get_db] findMaster bdm_channel] getHeight]]
set clock_low [expr {[lindex $::env(STACK_ORIGIN) 1] + 2 * $channel_height + $::env(STACK_CHANNEL)}]
set clock_high [expr {$clock_low + $::env(STACK_CHANNEL)}]
set clock_region left:[expr {int($clock_low) + 2}]-[expr {int($clock_high) - 2}]
set_io_pin_constraint -region $clock_region -pin_names [port_names clk_core]

# Place LLRs east
set_io_pin_constraint -region right:0-[expr {int($keepout_y) - 20}] -pin_names [port_names llr_*]

# Place AHB-Lite and test pins south
set ahb_region bottom:[expr {int($keepout_x) + 20}]-[expr {int($width) - 20}]
set_io_pin_constraint -region $ahb_region -pin_names [port_names {ahb_* hclk hresetn}]
set_io_pin_constraint -region bottom:20-600 -pin_names [port_names {scan_* test_mode}]

# Hold the signal pins where release 1.0 handed them to the chip
# The regions above only bound them. The file is written from release 1.0's LEF view.
if {[info exists ::env(BANK_PINS)]} {
  source $::env(BANK_PINS)
  puts "bank pins: held at the places of $::env(BANK_PINS)"
}

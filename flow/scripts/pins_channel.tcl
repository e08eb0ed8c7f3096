# Channel pins

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports -quiet $pattern] {
      lappend names [get_full_name $port]
    }
  }
  if {$names eq ""} {
    utl::error FLW 831 "no port matches $patterns"
  }
  return $names
}

set height [expr {[ord::dbu_to_microns [[[ord::get_db_block] getDieArea] dy]]}]

# Place inputs and test west
set_io_pin_constraint -region left:* -pin_names [port_names {smp_* desc_* bist_* clk_core rst_core_n scan_*}]

# Place LLRs and status southeast
set_io_pin_constraint -region right:0-[expr {round($height / 3)}] -pin_names [port_names {llr_* sts_*}]

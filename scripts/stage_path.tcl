# Worst setup path through one pin at one stage of the top's layout, at slow
# Run inside the layout flow's environment (make stage-path-bdm_bank), which gives the libraries
# and corner. STAGE_DB names the stage's database and constraints in the flow's results folder,
# STAGE_PARASITICS says how the wires are taken (placement, global_routing, or a SPEF file), and
# STAGE_PIN names the pin. The path is printed in full, then one summary line.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(STAGE_DB).odb $::env(STAGE_DB).sdc

set parasitics $::env(STAGE_PARASITICS)
switch -- $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { read_spef $parasitics }
}

set pin [get_pins $::env(STAGE_PIN)]
if {[llength $pin] != 1} {
  puts "stage path: FAIL no pin $::env(STAGE_PIN) in $::env(STAGE_DB)"
  exit 1
}
set paths [find_timing_paths -through $pin -path_delay max]
if {[llength $paths] != 1} {
  puts "stage path: FAIL no timed path through $::env(STAGE_PIN) in $::env(STAGE_DB)"
  exit 1
}
report_checks -path_delay max -through $pin -fields {cap slew fanout} -digits 3
set path [lindex $paths 0]
puts [format "stage path: %s (%s) through %s: arrival %.3f ns, required %.3f ns, slack %.3f ns" \
  $::env(STAGE_DB) [file tail $parasitics] $::env(STAGE_PIN) \
  [get_property $path arrival] [get_property $path required] [get_property $path slack]]

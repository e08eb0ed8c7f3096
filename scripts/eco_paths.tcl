# Timing of the ECO's new input paths
# Run inside the layout flow's environment with both corners loaded (make eco-paths), on the ECO's
# final database, because the constraints name the slow library's driver. Setup is reported at
# slow and hold at fast, each on its corner's parasitics. The worst path from each port is printed
# in full, then one summary line a check.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
read_spef -corner slow $::env(ECO_SLOW_SPEF)
read_spef -corner fast $::env(ECO_FAST_SPEF)

foreach {corner delay} {slow max fast min} {
set worst ""
foreach name $::env(ECO_PORTS) {
  set port [get_ports $name]
  if {[llength $port] != 1} {
    puts "eco paths: FAIL no port $name"
    exit 1
  }
  set paths [find_timing_paths -from $port -path_delay $delay -corner $corner]
  if {[llength $paths] != 1} {
    puts "eco paths: FAIL no timed path from $name"
    exit 1
  }
  report_checks -from $port -path_delay $delay -corner $corner -fields {cap slew fanout} -digits 3
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "eco paths: %s %s from %s to %s: slack %.3f ns" $corner $delay $name \
    [get_full_name [get_property $path endpoint]] $slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
}
puts [format "eco paths: %s %s worst slack %.3f ns over %d ports" $corner $delay $worst [llength $::env(ECO_PORTS)]]
if {$worst < 0} {
  puts "eco paths: FAIL"
  exit 1
}
}

# Routing of the ECO's changed nets

# Read the design with every other net held as a special net
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_HELD_DEF)

# Route the changed nets on Metal1 to Metal4
# Metal1 is open to them, because held Metal2 wires cover some spare pins that the base left free.
set_routing_layers -signal Metal1-Metal4
global_route -verbose
detailed_route -bottom_routing_layer Metal1 -top_routing_layer Metal4 -output_drc $::env(ECO_OUT)/route_drc.rpt \
  -verbose 1

# Check the antennas of the new wiring
check_antennas -report_file $::env(ECO_OUT)/antenna.rpt
write_def $::env(ECO_OUT)/routed.def
puts "eco route: done"

# Bank power grid

# Connect supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins

# Widen the TopMetal1 straps of the west column
# The partitions don't conduct in the bank's IR analysis, so the west column, the east channel
# and the east column carry all the upright current. The column's straps are 16 um wide, at
# 64% of TopMetal1 below its 70% density limit. The first run also lays the pair at the stack's
# west edge, which the partitions cut into stubs. The second run goes on at the partition's
# 4 um from there to the east edge.
add_pdn_stripe -grid core -layer TopMetal1 -width 16.0 -pitch 50.16 -spacing 9.08 -offset 12.54 \
  -number_of_straps 4
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.16 -spacing 21.08 -offset 163.02
# Pair the TopMetal2 straps 6 um apart at a fifth of the stack period, so that one pair runs along
# each channel and margin and four cross each partition. At 16 um they carry the current across
# the stack to the partitions' pins with a third less drop than at 10 um, and cover 29% of the die.
set partition_height [ord::dbu_to_microns [[[ord::get_db] findMaster bdm_channel] getHeight]]
set stack_period [expr {$partition_height + $::env(STACK_CHANNEL)}]
set strap_pitch [expr {round($stack_period / 5.0 * 100) / 100.0}]
set core_y [lindex $::env(CORE_AREA) 1]

set strap_width 16.0
set strap_spacing 6.0

# Centre a pair on the first channel, with the VDD strap's centre half a width and spacing below
# the pair's middle
set channel_middle [expr {[lindex $::env(STACK_ORIGIN) 1] + $partition_height + $::env(STACK_CHANNEL) / 2.0}]
set strap_offset [expr {fmod($channel_middle - ($strap_width + $strap_spacing) / 2.0 - $core_y, $strap_pitch)}]
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch -spacing $strap_spacing \
  -offset $strap_offset -starts_with POWER -extend_to_boundary
# Keep the via stacks down to the rails four cuts wide
# Under the 16 um straps a full-width stack at every rail took most of Metal2 to Metal5 in the
# west column, and a net rerouted around them there broke the antenna rule at a partition pin.
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 4
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Join partition supply pins
define_pdn_grid -name channels -macro -cells bdm_channel -grid_over_boundary
add_pdn_connect -grid channels -layers {TopMetal1 TopMetal2}

# Cross SRAM supply pins
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary -halo 4
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -spacing 5.56 -offset 3.78
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

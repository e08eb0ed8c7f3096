# Legalization after global placement

# Open the strip between the west column and the stack once the cells have their places
# Repair buffers, clock cells and the partitions' antenna diodes may then use it.
if {[info exists ::env(WEST_COLUMN_EDGE)]} {
  set block [ord::get_db_block]
  set edge [ord::microns_to_dbu $::env(WEST_COLUMN_EDGE)]
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMin] == $edge} {
      odb::dbBlockage_destroy $blockage
      puts "west column: strip to the stack opened after global placement"
    }
  }
}

# Place the units' spare clusters beside their registers
if {[info exists ::env(SPARE_UNITS)]} {
  source [file join [file dirname [info script]] spare_units.tcl]
}

# Buffer the unread inputs
source [file join [file dirname [info script]] unread_inputs.tcl]

# Legalize before the repair
# Global placement leaves a few cells inside the channel blockages and the keep-out, and the
# legalizer can move them by a millimetre. Legalized here, their long nets are buffered by the
# repair that follows instead of being left to the detailed placement.
detailed_placement

# Legalization after global placement

# Open the strip between the west column and the stack once the cells have their places
# Its rows were cut for global placement, which spreads cells into a blockage that has rows.
# Repair buffers, clock cells and the partitions' antenna diodes may use it from here on, up to
# the rows' halo of 4 um around the partitions.
if {[info exists ::env(WEST_COLUMN_EDGE)]} {
  set block [ord::get_db_block]
  set edge [ord::microns_to_dbu $::env(WEST_COLUMN_EDGE)]
  lassign [lmap value $::env(STACK_ORIGIN) {ord::microns_to_dbu $value}] stack_x stack_y
  foreach blockage [$block getBlockages] {
    if {[[$blockage getBBox] xMin] == $edge} {
      odb::dbBlockage_destroy $blockage
    }
  }
  set added 0
  foreach row [$block getRows] {
    if {[[$row getBBox] xMax] != $edge} continue
    set site [$row getSite]
    set sites [expr {($stack_x - [ord::microns_to_dbu 4] - $edge) / [$site getWidth]}]
    lassign [$row getOrigin] x y
    odb::dbRow_create $block [$row getName]_strip $site $edge $y [$row getOrient] HORIZONTAL $sites [$row getSpacing]
    incr added
  }
  puts "west column: strip to the stack opened after global placement, $added rows added"
}

# Legalize before the repair
# Global placement leaves a few cells inside the channel blockages and the keep-out, and the
# legalizer can move them by a millimetre. Legalized here, their long nets are buffered by the
# repair that follows instead of being left to the detailed placement.
detailed_placement

# Row cutting

# Cut rows around macros
cut_rows -halo_width_x 4 -halo_width_y 4

# Cut rows under hard placement blockages
# Global placement sees a blockage over rows only as a dense area and leaves cells in it. It leaves
# fewer where there are no rows, so the rows under the keep-out and the channels are removed.
# The strip between the west column and the stack keeps its rows for the cells placed after global
# placement, which opens it.
set block [ord::get_db_block]
set strip_x [expr {[info exists ::env(WEST_COLUMN_EDGE)] ? [ord::microns_to_dbu $::env(WEST_COLUMN_EDGE)] : -1}]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft] || [$blockage getInstance] != "NULL" || [[$blockage getBBox] xMin] == $strip_x} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin] || [$row_box xMin] >= [$box xMax] \
        || [$row_box xMax] <= [$box xMin]} {
      continue
    }
    set name [$row getName]
    set site [$row getSite]
    set site_width [$site getWidth]
    set orient [$row getOrient]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] x y
    set west_sites [expr {max(0, ([$box xMin] - $x) / $site_width)}]
    set east_x [expr {$x + (([$box xMax] - $x + $site_width - 1) / $site_width) * $site_width}]
    set east_sites [expr {max(0, ([$row_box xMax] - $east_x) / $site_width)}]
    odb::dbRow_destroy $row
    incr removed
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_west $site $x $y $orient HORIZONTAL $west_sites $spacing
    }
    if {$east_sites > 0} {
      odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL $east_sites $spacing
    }
  }
}
puts "rows: $removed rows cut under placement blockages"

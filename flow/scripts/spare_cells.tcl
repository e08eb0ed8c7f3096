# Spare cell clusters

source [file join [file dirname [info script]] spare_procs.tcl]

# Add the clusters
# A partition gets columns of clusters at the pitch. A column clear of the SRAMs holds SPARE_ROWS
# clusters at even heights. Where SRAMs cut a column, each free span gets clusters in proportion to
# its height, evenly spread over it, so that the cells between an SRAM pair stay within reach. The
# top gets one cluster for each unit that SPARE_UNITS names, on that unit's clock.
set count 0
if {[info exists ::env(SPARE_PITCH)]} {
  set core [$block getCoreArea]
  set pitch [ord::microns_to_dbu $::env(SPARE_PITCH)]
  set row_count $::env(SPARE_ROWS)
  set columns [expr {max(1, ([$core dx] + $pitch / 2) / $pitch)}]
  set column_pitch [expr {[$core dx] / $columns}]
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {[$core xMin] + (2 * $column + 1) * $column_pitch / 2}]
    set row 0
    foreach span [free_spans $x] {
      lassign $span y1 y2
      set clusters [expr {max(1, round(double($row_count) * ($y2 - $y1) / [$core dy]))}]
      for {set k 0} {$k < $clusters} {incr k} {
        set y [expr {$y1 + (2 * $k + 1) * ($y2 - $y1) / (2 * $clusters)}]
        set name [format "c%02dr%d" $column $row]
        add_cluster $name $::env(CLOCK_PORT)
        place_cluster $name $x $y
        incr row
        incr count
      }
    }
  }
}
if {[info exists ::env(SPARE_UNITS)]} {
  foreach {unit name clock} $::env(SPARE_UNITS) {
    add_cluster $name $clock
    incr count
  }
  puts "spare cells: the units' clusters are placed after global placement, beside their registers"
}

# Tie the new cells to the grid
global_connect
puts "spare cells: $count clusters"

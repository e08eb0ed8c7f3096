# Bank supply taps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set top_metal [$tech findLayer TopMetal2]
set die [$block getDieArea]
set tap_width [ord::microns_to_dbu 10.0]
set clearance [ord::microns_to_dbu 4.0]

# Read the taps as rail, edge and west side in um
set taps $::env(SUPPLY_TAPS)

proc strap_boxes {net layer} {
  set boxes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] == $layer} {
        lappend boxes $box
      }
    }
  }
  return $boxes
}

# Drop the pins that the grid puts where its straps meet the die edge, because sign-off feeds the
# grid at every pin
foreach rail {VDD VSS} {
  set bterm [$block findBTerm $rail]
  if {$bterm != "NULL"} {
    foreach pin [$bterm getBPins] {
      odb::dbBPin_destroy $pin
    }
  }
}

# Tell whether a via up to TopMetal2 lands on a piece of strap
proc piece_has_via {net layer x1 y1 x2 y2} {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getTechVia]
      if {$via == "NULL"} {
        set via [$box getBlockVia]
      }
      if {[$via getTopLayer] == $layer && [$box xMax] > $x1 && [$box xMin] < $x2 && [$box yMax] > $y1 && [$box yMin] < $y2} {
        return 1
      }
    }
  }
  return 0
}

# Cut the other rail's TopMetal2 straps and vias where a tap or link crosses them
proc cut_gap {other top_metal gap_x1 y1 gap_x2 y2} {
  foreach wire [$other getSWires] {
    foreach box [$wire getWires] {
      if {[$box xMax] <= $gap_x1 || [$box xMin] >= $gap_x2 || [$box yMax] <= $y1 || [$box yMin] >= $y2} {
        continue
      }
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via == "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] == $top_metal} {
          odb::dbSBox_destroy $box
        }
        continue
      }
      if {[$box getTechLayer] != $top_metal} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] bx1 by1 bx2 by2 shape
      odb::dbSBox_destroy $box

      # Keep a piece of the cut strap only where a via joins it to the grid
      if {$bx1 < $gap_x1 && [piece_has_via $other $top_metal $bx1 $by1 $gap_x1 $by2]} {
        odb::dbSBox_create $wire $top_metal $bx1 $by1 $gap_x1 $by2 $shape
      }
      if {$bx2 > $gap_x2 && [piece_has_via $other $top_metal $gap_x2 $by1 $bx2 $by2]} {
        odb::dbSBox_create $wire $top_metal $gap_x2 $by1 $bx2 $by2 $shape
      }
    }
  }
}

foreach {rail edge x_um} $taps {
  set net [$block findNet $rail]
  set other [$block findNet [expr {$rail eq "VDD" ? "VSS" : "VDD"}]]
  set x1 [ord::microns_to_dbu $x_um]
  set x2 [expr {$x1 + $tap_width}]

  # Find the nearest own strap
  set reach ""
  foreach box [strap_boxes $net $top_metal] {
    if {[$box xMin] > $x1 || [$box xMax] < $x2} {
      continue
    }
    if {$edge eq "north"} {
      if {$reach eq "" || [$box yMin] > $reach} {
        set reach [$box yMin]
      }
    } elseif {$reach eq "" || [$box yMax] < $reach} {
      set reach [$box yMax]
    }
  }
  if {$reach eq ""} {
    utl::error FLW 861 "no $rail strap on TopMetal2 across x $x_um um"
  }
  if {$edge eq "north"} {
    set y1 $reach
    set y2 [$die yMax]
  } else {
    set y1 [$die yMin]
    set y2 $reach
  }

  # Cut crossed straps and vias
  cut_gap $other $top_metal [expr {$x1 - $clearance}] $y1 [expr {$x2 + $clearance}] $y2

  # Draw the tap pin
  set bterm [$block findBTerm $rail]
  if {$bterm == "NULL"} {
    set bterm [odb::dbBTerm_create $net $rail]
    $bterm setIoType INOUT
    $bterm setSigType [$net getSigType]
    $bterm setSpecial
  }
  set wire [lindex [$net getSWires] 0]
  odb::dbSBox_create $wire $top_metal $x1 $y1 $x2 $y2 STRIPE
  set pin [odb::dbBPin_create $bterm]
  odb::dbBox_create $pin $top_metal $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  puts [format "supply tap %s %s at x %.2f um, TopMetal2 from y %.2f to %.2f um" $rail $edge $x_um \
    [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2]]
}

# Find the northern partition
set north_partition ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bdm_channel"} {
    continue
  }
  if {$north_partition eq "" || [[$inst getBBox] yMax] > [[$north_partition getBBox] yMax]} {
    set north_partition $inst
  }
}
set partition_box [$north_partition getBBox]

# Link the north taps over the stack to the straps over the northern partition
# Such a tap feeds a strap in the north margin, which crosses no partition pin, so its current
# would run along the margin to the columns. A TopMetal2 link as wide as a strap carries it from
# the tap's strap down to the nearest strap of its rail over the partition instead.
foreach {rail edge x_um} $taps {
  set x1 [ord::microns_to_dbu $x_um]
  set x2 [expr {$x1 + $tap_width}]
  if {$edge ne "north" || $x1 < [$partition_box xMin] || $x2 > [$partition_box xMax]} {
    continue
  }
  set net [$block findNet $rail]
  set other [$block findNet [expr {$rail eq "VDD" ? "VSS" : "VDD"}]]

  # Find the tap's strap and the nearest own strap over the partition
  set tap_strap ""
  set partition_strap ""
  foreach box [strap_boxes $net $top_metal] {
    if {[$box xMin] > $x1 || [$box xMax] < $x2 || [$box getDX] <= [$box getDY]} {
      continue
    }
    if {[$box yMin] >= [$partition_box yMax]} {
      if {$tap_strap eq "" || [$box yMin] < [$tap_strap yMin]} {
        set tap_strap $box
      }
    } elseif {[$box yMin] >= [$partition_box yMin] && [$box yMax] <= [$partition_box yMax]} {
      if {$partition_strap eq "" || [$box yMin] > [$partition_strap yMin]} {
        set partition_strap $box
      }
    }
  }
  if {$tap_strap eq "" || $partition_strap eq ""} {
    utl::error FLW 862 "no $rail strap on TopMetal2 to link at x $x_um um"
  }
  set strap_width [$tap_strap getDY]
  set y1 [$partition_strap yMin]
  set y2 [$tap_strap yMax]

  # Centre the link on the tap
  set link_x1 [expr {($x1 + $x2 - $strap_width) / 2}]
  set link_x2 [expr {$link_x1 + $strap_width}]

  # Move it east until its gap clears every via of the other rail, because a via lost there
  # leaves a TopMetal1 strap of the margin rows fed only through the Metal1 rails
  set step [ord::microns_to_dbu 1.0]
  while {[piece_has_via $other $top_metal [expr {$link_x1 - $clearance}] $y1 [expr {$link_x2 + $clearance}] $y2]} {
    incr link_x1 $step
    incr link_x2 $step
  }

  # Draw the link with a gap in the other rail's straps
  cut_gap $other $top_metal [expr {$link_x1 - $clearance}] $y1 [expr {$link_x2 + $clearance}] $y2
  odb::dbSBox_create [lindex [$net getSWires] 0] $top_metal $link_x1 $y1 $link_x2 $y2 STRIPE
  puts [format "supply link %s at x %.2f to %.2f um, TopMetal2 from y %.2f to %.2f um" $rail \
    [ord::dbu_to_microns $link_x1] [ord::dbu_to_microns $link_x2] [ord::dbu_to_microns $y1] [ord::dbu_to_microns $y2]]
}

# Check grid connectivity
foreach rail {VDD VSS} {
  check_power_grid -net $rail -floorplanning
}

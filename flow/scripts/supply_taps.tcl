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
  set gap_x1 [expr {$x1 - $clearance}]
  set gap_x2 [expr {$x2 + $clearance}]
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
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$box getWireShapeType]] bx1 by1 bx2 by2 shape
      odb::dbSBox_destroy $box

      # Keep a piece of the cut strap only where a via joins it to the grid
      if {$bx1 < $gap_x1 && [piece_has_via $other $layer $bx1 $by1 $gap_x1 $by2]} {
        odb::dbSBox_create $wire $layer $bx1 $by1 $gap_x1 $by2 $shape
      }
      if {$bx2 > $gap_x2 && [piece_has_via $other $layer $gap_x2 $by1 $bx2 $by2]} {
        odb::dbSBox_create $wire $layer $gap_x2 $by1 $bx2 $by2 $shape
      }
    }
  }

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

# Check grid connectivity
foreach rail {VDD VSS} {
  check_power_grid -net $rail -floorplanning
}

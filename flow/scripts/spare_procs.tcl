# Spare cell procedures

# Hooks are sourced inside a procedure, so the names shared with the procedures below are global
set ::block [ord::get_db_block]
set ::db [ord::get_db]
set block $::block

# Cluster contents, in placement order
# The flip-flop is left free of dont_touch, because the tree builder stops on a marked sink.
set ::spare_gates {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1
  aoi21 sg13g2_a21oi_1
  oai21 sg13g2_o21ai_1
  mux2 sg13g2_mux2_1
  inv0 sg13g2_inv_1
  inv1 sg13g2_inv_1
  buf2 sg13g2_buf_2
  buf4 sg13g2_buf_4
  delay sg13g2_dlygate4sd3_1
  diode0 sg13g2_antennanp
  diode1 sg13g2_antennanp
}
set ::spare_flop sg13g2_sdfrbpq_1
set ::tie_low_count 3
set ::tie_fanout 7

# Collect the rows and what already stands in them
# Macros cut the rows, so only fixed cells and hard blockages can sit on a row's sites.
set ::rows {}
foreach row [$block getRows] {
  lappend ::rows $row
}
set ::taken {}
foreach inst [$block getInsts] {
  if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend ::taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc overlaps_taken {x1 y1 x2 y2} {
  foreach box $::taken {
    lassign $box bx1 by1 bx2 by2
    if {$x1 < $bx2 && $x2 > $bx1 && $y1 < $by2 && $y2 > $by1} {
      return 1
    }
  }
  return 0
}

# Find the free run of sites nearest to a point in one row: ROW, WIDTH, X
proc free_run {row width x} {
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set sites [expr {([$box xMax] - $origin) / $site}]
  set needed [expr {($width + $site - 1) / $site}]
  set centre [expr {($x - $origin) / $site - $needed / 2}]
  for {set step 0} {$step < $sites} {incr step} {
    foreach start [list [expr {$centre - $step}] [expr {$centre + $step}]] {
      if {$start < 0 || $start + $needed > $sites} {
        continue
      }
      set x1 [expr {$origin + $start * $site}]
      if {![overlaps_taken $x1 [$box yMin] [expr {$x1 + $width}] [$box yMax]]} {
        return $x1
      }
    }
  }
  return ""
}

# Place masters side by side in the nearest free run of the nearest row: INSTANCES, X, Y
proc place_run {insts x y} {
  set width 0
  foreach inst $insts {
    incr width [[$inst getMaster] getWidth]
  }
  set candidates {}
  foreach row $::rows {
    set box [$row getBBox]
    if {[$box xMax] - [$box xMin] < $width} {
      continue
    }
    lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
  }
  foreach candidate [lsort -integer -index 0 $candidates] {
    set row [lindex $candidate 1]
    set start [free_run $row $width $x]
    if {$start eq ""} {
      continue
    }
    set y1 [[$row getBBox] yMin]
    lappend ::taken [list $start $y1 [expr {$start + $width}] [[$row getBBox] yMax]]
    foreach inst $insts {
      $inst setOrient [$row getOrient]
      $inst setLocation $start $y1
      $inst setPlacementStatus FIRM
      incr start [[$inst getMaster] getWidth]
    }
    return
  }
  utl::error FLW 831 "no free row run of [ord::dbu_to_microns $width] um near ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"
}

# Build one cluster, unplaced: NAME, CLOCK PORT
proc add_cluster {name clock} {
  set block $::block
  set scan_en_net [[$block findBTerm scan_en] getNet]
  set clock_net [[$block findBTerm $clock] getNet]

  # Create the gates, the flip-flop and the ties
  set gates {}
  foreach {kind master_name} $::spare_gates {
    set inst [odb::dbInst_create $block [$::db findMaster $master_name] spare_${name}_$kind]
    lappend gates $inst
  }
  set flop [odb::dbInst_create $block [$::db findMaster $::spare_flop] spare_${name}_flop]
  set ties {}
  set tie_nets {}
  for {set k 0} {$k < $::tie_low_count} {incr k} {
    set tie [odb::dbInst_create $block [$::db findMaster sg13g2_tielo] spare_${name}_tie_low$k]
    set net [odb::dbNet_create $block spare_${name}_low$k]
    [$tie findITerm L_LO] connect $net
    lappend ties $tie
    lappend tie_nets $net
  }
  set high_tie [odb::dbInst_create $block [$::db findMaster sg13g2_tiehi] spare_${name}_tie_high]
  set high_net [odb::dbNet_create $block spare_${name}_high]
  [$high_tie findITerm L_HI] connect $high_net
  lappend ties $high_tie
  lappend tie_nets $high_net

  # Tie every gate input, at most tie_fanout pins a tie, and leave the diodes open
  set pins {}
  foreach inst $gates {
    if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins $iterm
      }
    }
  }
  lappend pins [$flop findITerm D]
  set index 0
  foreach iterm $pins {
    $iterm connect [lindex $tie_nets [expr {$index / $::tie_fanout}]]
    incr index
  }
  if {$index > $::tie_fanout * ($::tie_low_count + 1) - 1} {
    utl::error FLW 832 "cluster $name has $index inputs for its ties"
  }

  # Hang the flip-flop on the clock, the scan enable and an inactive reset
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SCE] connect $scan_en_net
  [$flop findITerm RESET_B] connect $high_net

  # Mark the gates and ties so that sizing and repair leave them alone
  foreach inst [concat $gates $ties] {
    $inst setDoNotTouch 1
  }
  foreach net $tie_nets {
    $net setDoNotTouch 1
  }

  puts "spare cells: cluster $name, [expr {[llength $gates] + [llength $ties] + 1}] cells, flop on $clock"
}

# Place a cluster at a point, the ties and the flip-flop in one row and the gates in the next: NAME, X, Y
proc place_cluster {name x y} {
  set first {}
  set second {}
  foreach {kind master_name} $::spare_gates {
    lappend second [$::block findInst spare_${name}_$kind]
  }
  for {set k 0} {$k < $::tie_low_count} {incr k} {
    lappend first [$::block findInst spare_${name}_tie_low$k]
  }
  lappend first [$::block findInst spare_${name}_tie_high] [$::block findInst spare_${name}_flop]
  if {[lsearch -exact [concat $first $second] NULL] >= 0} {
    utl::error FLW 834 "cluster $name is incomplete"
  }
  place_run $first $x $y
  place_run $second $x $y
  puts [format "spare cells: cluster %s placed at (%.1f, %.1f) um" $name [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# List the free spans of a vertical line through the core, between the macros and their halos
proc free_spans {x} {
  set core [$::block getCoreArea]
  set halo [ord::microns_to_dbu 4]
  set spans [list [list [$core yMin] [$core yMax]]]
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x <= [$box xMin] - $halo || $x >= [$box xMax] + $halo} {
      continue
    }
    set low [expr {[$box yMin] - $halo}]
    set high [expr {[$box yMax] + $halo}]
    set kept {}
    foreach span $spans {
      lassign $span y1 y2
      if {$y2 <= $low || $y1 >= $high} {
        lappend kept $span
        continue
      }
      if {$y1 < $low} {
        lappend kept [list $y1 $low]
      }
      if {$y2 > $high} {
        lappend kept [list $high $y2]
      }
    }
    set spans $kept
  }
  return $spans
}


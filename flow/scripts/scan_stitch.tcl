# Scan chain stitching by location

set block [ord::get_db_block]
set db [ord::get_db]

# Trace a clock pin to its port
proc clock_port_of {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net != "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next == "NULL"} {
      set inputs {}
      foreach candidate [$inst getITerms] {
        if {[$candidate isInputSignal]} {
          lappend inputs $candidate
        }
      }
      if {[llength $inputs] != 1} {
        return ""
      }
      set next [lindex $inputs 0]
    }
    set net [$next getNet]
  }
  return ""
}

proc flop_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Group scan flops by clock
set flops_by_clock [dict create]
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data == "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  set clock [clock_port_of [$inst findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 811 "cannot trace the clock of [$inst getName]"
  }
  dict lappend flops_by_clock $clock $inst
}

# Keep each synchronizer's first stage just ahead of its second stage in the chain, so that no chain
# ends on a first stage and its output gains no new load
set follower [dict create]
foreach inst [$block getInsts] {
  if {![string match *stage1_q* [$inst getName]] || [$inst findITerm SCD] == "NULL"} {
    continue
  }
  set q_net [[$inst findITerm Q] getNet]
  foreach load [$q_net getITerms] {
    if {[$load getMTerm] != "NULL" && [[$load getMTerm] getName] eq "D" && [[$load getInst] findITerm SCD] != "NULL"} {
      dict set follower [$inst getName] [$load getInst]
    }
  }
  if {![dict exists $follower [$inst getName]]} {
    utl::error FLW 812 "no second stage found after [$inst getName]"
  }
}
set followers {}
foreach inst [dict values $follower] {
  lappend followers [$inst getName]
}

# List the buckets on a square ring around a bucket
proc ring_keys {column row ring} {
  if {$ring == 0} {
    return [list "$column,$row"]
  }
  set keys {}
  for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
    lappend keys "$i,[expr {$row - $ring}]" "$i,[expr {$row + $ring}]"
  }
  for {set j [expr {$row - $ring + 1}]} {$j < $row + $ring} {incr j} {
    lappend keys "[expr {$column - $ring}],$j" "[expr {$column + $ring}],$j"
  }
  return $keys
}

# Order flops by nearest neighbour from the southwest corner
proc nearest_order {insts bucket} {
  set buckets [dict create]
  set first ""
  foreach inst $insts {
    lassign [flop_center $inst] x y
    set place($inst) [list $x $y]
    dict lappend buckets "[expr {$x / $bucket}],[expr {$y / $bucket}]" $inst
    lappend xs $x
    lappend ys $y
    if {$first eq "" || $x + $y < $first_sum} {
      set first $inst
      set first_sum [expr {$x + $y}]
    }
  }
  set reach [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $bucket + 2}]

  set ordered {}
  lassign $place($first) x y
  while {[dict size $buckets] > 0} {
    set column [expr {$x / $bucket}]
    set row [expr {$y / $bucket}]
    set best ""
    set found_ring -1

    # Search one ring past the first hit, because a corner of a ring can be farther than the next ring
    for {set ring 0} {$ring <= $reach && ($found_ring < 0 || $ring <= $found_ring + 1)} {incr ring} {
      foreach key [ring_keys $column $row $ring] {
        if {![dict exists $buckets $key]} {
          continue
        }
        foreach inst [dict get $buckets $key] {
          lassign $place($inst) px py
          set distance [expr {abs($px - $x) + abs($py - $y)}]
          if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_key $key
            set best_distance $distance
          }
        }
      }
      if {$found_ring < 0 && $best ne ""} {
        set found_ring $ring
      }
    }

    lappend ordered $best
    set members [lsearch -all -inline -not -exact [dict get $buckets $best_key] $best]
    if {[llength $members]} {
      dict set buckets $best_key $members
    } else {
      dict unset buckets $best_key
    }
    lassign $place($best) x y
  }
  return $ordered
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set buffer_master [$db findMaster sg13g2_buf_1]
set dbu [$block getDbUnitsPerMicron]
set bucket [expr {20 * $dbu}]

# Read the chain list
set chains_by_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] clock index
  dict lappend chains_by_clock $clock $index
}

dict for {clock indexes} $chains_by_clock {
  if {![dict exists $flops_by_clock $clock]} {
    utl::error FLW 813 "no scan flops on clock $clock"
  }
  set units {}
  foreach inst [dict get $flops_by_clock $clock] {
    if {[lsearch -exact $followers [$inst getName]] < 0} {
      lappend units $inst
    }
  }

  # Split flops into one band a chain by height
  set by_y {}
  foreach inst $units {
    lappend by_y [list [lindex [flop_center $inst] 1] $inst]
  }
  set by_y [lsort -integer -index 0 $by_y]
  set chain_count [llength $indexes]
  set total [llength $by_y]
  for {set k 0} {$k < $chain_count} {incr k} {
    set first [expr {$k * $total / $chain_count}]
    set last [expr {($k + 1) * $total / $chain_count - 1}]
    set group {}
    foreach item [lrange $by_y $first $last] {
      lappend group [lindex $item 1]
    }
    set chain {}
    foreach inst [nearest_order $group $bucket] {
      lappend chain $inst
      if {[dict exists $follower [$inst getName]]} {
        lappend chain [dict get $follower [$inst getName]]
      }
    }

    # Connect the chain in order
    set index [lindex $indexes $k]
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in == "NULL" || $scan_out == "NULL"} {
      utl::error FLW 814 "scan port $index missing"
    }
    set previous [$scan_in getNet]
    foreach inst $chain {
      set scan_data [$inst findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      [$inst findITerm SCE] connect $scan_en_net
      set q [$inst findITerm Q]
      if {[$q getNet] == "NULL"} {
        $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$q getNet]
    }

    # Drive scan_out through a buffer
    set out_net [$scan_out getNet]
    set last_inst [lindex $chain end]
    set buffer "NULL"
    foreach iterm [$out_net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] getName] eq "sg13g2_buf_1"} {
        set buffer $driver
      } else {
        $iterm disconnect
        odb::dbInst_destroy $driver
      }
    }
    if {$buffer == "NULL"} {
      set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
      [$buffer findITerm X] connect $out_net
    }
    set buffer_input [$buffer findITerm A]
    set old_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    lassign [flop_center $last_inst] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    # Remove the unused tie cell
    if {$old_net != "NULL" && [llength [$old_net getBTerms]] == 0} {
      set readers 0
      set ties {}
      foreach iterm [$old_net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend ties [$iterm getInst]
        } else {
          incr readers
        }
      }
      if {$readers == 0} {
        foreach tie $ties {
          odb::dbInst_destroy $tie
        }
        odb::dbNet_destroy $old_net
      }
    }

    puts "scan chain $index on $clock: [llength $chain] flops, [[lindex $chain 0] getName] to [$last_inst getName]"
  }
}

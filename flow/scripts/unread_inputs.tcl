# Unread input buffers

# Give every input that drives nothing a buffer beside its pin, with its output open
# A metal-only change that later reads the port then connects only the buffer's output, so the
# port keeps a buffer and its pin wire never reaches a far gate.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_buf_2]
set added {}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] > 0} {
    continue
  }
  set port [$bterm getName]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  set inst [odb::dbInst_create $block $master unread_buffer_[string map {[ _ ] {}} $port]]
  [$inst findITerm A] connect $net
  $inst setDoNotTouch 1
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED

  # Join the group of a region at the pin, or legalization moves the buffer out of that region
  set reach [ord::microns_to_dbu 10]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach region_box [$region getBoundaries] {
      if {$x >= [$region_box xMin] - $reach && $x <= [$region_box xMax] + $reach
          && $y >= [$region_box yMin] - $reach && $y <= [$region_box yMax] + $reach} {
        $group addInst $inst
      }
    }
  }
  lappend added $port
}
global_connect
puts "unread inputs: [llength $added] buffered beside their pins ([join $added {, }])"

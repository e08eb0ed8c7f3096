# Input port buffers

# Buffer every input that still drives logic straight after port buffering
# Port buffering can leave out an input whose only load is a gate, which the
# sign-off's electrical check then fails. Clock ports keep their trees.
set block [ord::get_db_block]
set added {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name eq $::env(CLOCK_PORT)} {
    continue
  }
  set net [[$block findBTerm $name] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {!$direct} {
    continue
  }
  set box [[$block findBTerm $name] getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_1 -location [list $x $y] \
    -buffer_name input_buffer -net_name input_net
  lappend added $name
}
puts "port buffers: [llength $added] inputs buffered after global placement ([join $added {, }])"

# Carrier loop stage report

# Name the registers that end each stage
set loop_stages {
  C0 {u_datapath\.u_loop_filter\.(phase|integ|phase_index)\[}
  C1 {u_datapath\.u_nco_rotator\.(sine|cosine)\[}
  C2 {u_datapath\.u_nco_rotator\.z_[iq]\[}
  C3 {u_datapath\.u_soft_demapper\.phase_error\[}
}

# Report the worst path into each stage
foreach {stage pattern} $loop_stages {
  set registers {}
  foreach cell [get_cells -quiet u_datapath.*] {
    if {[regexp "^$pattern" [get_full_name $cell]] && [get_property $cell is_sequential]} {
      lappend registers $cell
    }
  }
  if {[llength $registers] == 0} {
    utl::error FLW 871 "no registers end carrier loop stage $stage"
  }
  set path [lindex [find_timing_paths -path_delay max -to $registers -group_path_count 1] 0]
  puts [format "loop stage %s: %d registers, worst slack %.3f ns into %s" $stage [llength $registers] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  report_checks -path_delay max -to $registers -fields {fanout} -digits 3
}

# Partition clock latency

# Load the routed partition at the slow corner
read_db $::env(LATENCY_DB)
define_corners slow
foreach file $::env(LATENCY_LIBS) {
  read_liberty -corner slow $file
}
set ::mode func
set ::clock_tree_built 1
source $::env(LATENCY_SDC)
read_spef -corner slow $::env(LATENCY_SPEF)
set clock $::env(CLOCK_PORT)

# Find the registers at the partition's ports
# Scan and test inputs reach every flip-flop and are left out. The registers nearest each other
# port are taken, through port buffers and the skid buffers' multiplexers.
set block [ord::get_db_block]
set skip [list $clock scan_en test_mode scan_in* scan_out*]

proc is_register {inst} {
  expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}
}

proc is_logic {inst} {
  expr {[[$inst getMaster] getType] eq "CORE" && ![regexp {^sg13g2_(antenna|fill|decap|tie)} [[$inst getMaster] getName]]}
}

proc loads_of {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      lappend found [$inst getName]
    } elseif {$depth < 4 && [is_logic $inst]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads_of [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

proc driver_of {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_register $inst]} {
      return [list [$inst getName]]
    } elseif {$depth < 4 && [is_logic $inst]} {
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driver_of [$input getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return {}
}

set port_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [lsearch -glob $skip [regsub {\[.*} $name {}]] >= 0} {
    continue
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  set registers [expr {[$bterm getIoType] eq "INPUT" ? [loads_of $net 0] : [driver_of $net 0]}]
  if {![llength $registers]} {
    utl::warn FLW 872 "port $name reaches no register within four cells"
  }
  foreach instance $registers {
    dict set port_registers $instance 1
  }
}

# Average the clock arrival at their clock pins
set sum 0.0
set count 0
foreach instance [dict keys $port_registers] {
  set clock_pins [get_pins -quiet $instance/CLK]
  if {![llength $clock_pins]} {
    continue
  }
  with_output_to_variable text {report_arrival -digits 4 $clock_pins}
  if {[regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    set sum [expr {$sum + ($early + $late) / 2.0}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 871 "no port register of $clock found"
}
set port_mean [expr {$sum / $count}]
set register_mean [mean_clock_arrival $clock slow]
puts [format "partition latency: %d port registers, mean %.3f ns; all registers, mean %.3f ns, at slow" \
  $count $port_mean $register_mean]

# Write the figures for the top's trunk
set out [open $::env(LATENCY_OUT) w]
puts $out "port_register_mean_ns $port_mean"
puts $out "port_registers $count"
puts $out "register_mean_ns $register_mean"
close $out

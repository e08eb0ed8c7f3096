# Narrow-write ECO on the spare cells

read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set out $::env(ECO_OUT)
set ::changed {}

proc fail {message} {
  puts "eco map: FAIL $message"
  exit 1
}

# Find the register of the AHB block named NAME, with its synthesis suffix
proc register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set plain [string map {"\\" ""} [$inst getName]]
    if {[string first "u_ahb_regs.$name\$" $plain] == 0 && [[$inst getMaster] isSequential]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] registers match u_ahb_regs.$name"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  fail "net [$net getName] has no driver"
}

proc input_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  return $nets
}

proc note_changed {net} {
  if {[lsearch -exact $::changed [$net getName]] < 0} {
    lappend ::changed [$net getName]
  }
}

proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  note_changed $net
  return $net
}

# Connect a pin to a net, moving it off its old net
# Spares, their ties and the unread input buffers are marked dont_touch, which stays on afterwards.
proc hook {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  set marked {}
  foreach object [list $inst $old $net] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      lappend marked $object
      $object setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    note_changed $old
    $iterm disconnect
  }
  $iterm connect $net
  note_changed $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}

proc spare {cluster kind} {
  set inst [[ord::get_db_block] findInst spare_${cluster}_$kind]
  if {$inst eq "NULL"} {
    fail "no spare spare_${cluster}_$kind"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      fail "spare [$inst getName] is already in use"
    }
  }
  lappend ::used [$inst getName]
  return $inst
}

proc tie_net {cluster level} {
  set name [expr {$level ? "spare_${cluster}_high" : "spare_${cluster}_low0"}]
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    fail "no tie net $name"
  }
  return $net
}

# Find the write access shared by the plain write decodes
# GAINS, IRQ_ENABLE and IRQ_STATUS are decoded from the address phase's write and their address
# alone, so the one input net that their decode gates share is the write access.
set shared {}
foreach name {write_gains_q write_irq_enable_q write_irq_status_q} {
  set nets [input_nets [driver [pin_net [register $name] D]]]
  if {$shared eq ""} {
    set shared $nets
  } else {
    set shared [lmap net $shared {if {[lsearch -exact $nets $net] >= 0} {set net} else continue}]
  }
}
if {[llength $shared] != 1} {
  fail "the write decodes share [llength $shared] nets ($shared)"
}
set write_access [$block findNet [lindex $shared 0]]
puts "eco map: write access is net [$write_access getName], driven by [[driver $write_access] getName]"

# Find the push address decode
# The push and CTRL decodes share the address phase's error term, so the push decode's other
# input is the address match alone.
set push_inputs [input_nets [driver [pin_net [register push_wait_q] D]]]
set ctrl_inputs [input_nets [driver [pin_net [register write_ctrl_q] D]]]
set push_only [lmap net $push_inputs {if {[lsearch -exact $ctrl_inputs $net] < 0} {set net} else continue}]
if {[llength $push_only] != 1} {
  fail "the push decode has [llength $push_only] inputs of its own ($push_only)"
}
set push_address [$block findNet [lindex $push_only 0]]
puts "eco map: push address decode is net [$push_address getName]"

# Take the size and offset from the unread inputs' buffers
foreach port {ahb_hsize[0] ahb_hsize[1] ahb_hsize[2] ahb_haddr[0] ahb_haddr[1]} {
  set name [string map {[ _ ] {}} $port]
  set buffer [$block findInst unread_buffer_$name]
  if {$buffer eq "NULL"} {
    fail "no buffer on $port"
  }
  set input($port) [new_net eco_$name]
  hook $buffer X $input($port)
}

# Decode a word write on the AHB cluster
# word = hsize[1] & !hsize[2] & !hsize[0] & !haddr[1] & !haddr[0]
set ::used {}
set size_ok [new_net eco_size_ok]
set gate [spare ahb nor2]
hook $gate A $input(ahb_hsize[2])
hook $gate B $input(ahb_hsize[0])
hook $gate Y $size_ok

set offset_ok [new_net eco_offset_ok]
set gate [spare ahb oai21]
hook $gate A1 $input(ahb_haddr[1])
hook $gate A2 $input(ahb_haddr[0])
hook $gate B1 [tie_net ahb 1]
hook $gate Y $offset_ok

# The AHB cluster's AND gate has a reset net's via stack over its output, so the descriptor
# cluster's gate is taken
set aligned [new_net eco_aligned]
set gate [spare descriptor and2]
hook $gate A $size_ok
hook $gate B $offset_ok
hook $gate X $aligned

set not_word [new_net eco_not_word]
set gate [spare ahb nand2]
hook $gate A $aligned
hook $gate B $input(ahb_hsize[1])
hook $gate Y $not_word

set word [new_net eco_word]
set gate [spare ahb inv0]
hook $gate A $not_word
hook $gate Y $word

# Gate the write access with the word decode for every reader of the write access
# With the access gated, a refused write acts on the registers as an idle address phase.
set word_access [new_net eco_word_access]
set readers {}
foreach iterm [$write_access getITerms] {
  if {[$iterm isInputSignal]} {
    lappend readers [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}
foreach reader $readers {
  hook {*}$reader $word_access
}
set gate [spare ahb mux2]
hook $gate A1 $write_access
hook $gate S $word
hook $gate X $word_access
puts "eco map: [llength $readers] readers moved to the word access"

# Flag a refused write: access & !word
set refused [new_net eco_refused]
set gate [spare ahb xor2]
hook $gate A $write_access
hook $gate B $word_access
hook $gate X $refused

# Start the two-cycle ERROR on a refused write
set flop [register error_first_q]
set next [new_net eco_error_first_d]
set gate [spare ahb or2]
hook $gate A [pin_net $flop D]
hook $gate B $refused
hook $gate X $next
hook $flop D $next

set flop [register hresp_q]
set next [new_net eco_hresp_d]
set gate [spare descriptor or2]
hook $gate A [pin_net $flop D]
hook $gate B $refused
hook $gate X $next
hook $flop D $next

# Pull HREADYOUT low through its NAND gate, whose net to the register runs on Metal5
# HREADYOUT resets to 1 and is held inverted in a flip-flop that resets to 0, so its D must rise on
# a refused write. One NAND input comes from the gated write access, the other is the one whose
# driver does not read the word access, and forcing that one to 0 raises D.
set nand [driver [pin_net [register hreadyout_q] D]]
set free_inputs {}
foreach iterm [$nand getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set source [driver [$iterm getNet]]
  if {[lsearch -exact [input_nets $source] [$word_access getName]] < 0} {
    lappend free_inputs [[$iterm getMTerm] getName]
  }
}
if {[llength $free_inputs] != 1 || [[$nand getMaster] getName] ne "sg13g2_nand2_1"} {
  fail "the HREADYOUT gate [$nand getName] is not a NAND with one input off the word access"
}
set pin [lindex $free_inputs 0]
set forced [new_net eco_hreadyout_hold]
set gate [spare descriptor mux2]
hook $gate A0 [pin_net $nand $pin]
hook $gate A1 [tie_net descriptor 0]
hook $gate S $refused
hook $gate X $forced
hook $nand $pin $forced

# Set PUSH_ERROR on a refused push
set flop [register {irq_status_q[3]}]
set push_error_n [new_net eco_push_error_n]
set gate [spare ahb aoi21]
hook $gate A1 $refused
hook $gate A2 $push_address
hook $gate B1 [pin_net $flop D]
hook $gate Y $push_error_n
set next [new_net eco_irq_push_d]
set gate [spare ahb inv1]
hook $gate A $push_error_n
hook $gate Y $next
hook $flop D $next

# Remove the wiring of every changed net, which the routing step lays again
foreach name $::changed {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# Write the patched design and the changed nets
set file [open $out/changed_nets.txt w]
puts $file [join [lsort $::changed] \n]
close $file
set file [open $out/used_spares.txt w]
puts $file [join $::used \n]
close $file
write_db $out/patched.odb
write_def $out/patched.def
puts "eco map: [llength $::used] spares used, [llength $::changed] nets changed"
puts "eco map: PASS"

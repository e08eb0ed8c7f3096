# SRAM clocks off the register tree

# Detach the macro clock pins, so that the tree is built for the registers alone and the
# SRAMs can be hung at an earlier point of it afterwards
set block [ord::get_db_block]
set clock_net [$block findNet $::env(CLOCK_PORT)]
set ::sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
}
foreach entry $::sram_clock_pins {
  lassign $entry name pin
  [[$block findInst $name] findITerm $pin] disconnect
}
puts "sram clocks: [llength $::sram_clock_pins] pins taken off $::env(CLOCK_PORT) before the tree"

# Limit the clock slew for the tree builder
# Without a limit the leaves aim at 92.5 ps, and the tree takes larger buffers than the sign-off
# clock slew limit (150 ps at typical) and the data paths need. A limit of 0.18 ns gives leaves
# aimed at about 139 ps at slow and 130 ps at typical, and a partition clock network about an
# eighth lower. The limit holds in this session only, not in the sign-off constraints.
if {[info exists ::env(CTS_CLOCK_SLEW)]} {
  set_max_transition $::env(CTS_CLOCK_SLEW) -clock_path [all_clocks]
  puts "clock slew: at most $::env(CTS_CLOCK_SLEW) ns on the clock paths while the tree is built"
}

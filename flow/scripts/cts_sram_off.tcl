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

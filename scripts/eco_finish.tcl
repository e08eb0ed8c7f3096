# Database of the ECO layout

# Read the spliced DEF and write it as the flow's filled database
foreach lef $::env(ECO_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)
write_db $::env(ECO_ODB)
puts "eco finish: wrote $::env(ECO_ODB)"

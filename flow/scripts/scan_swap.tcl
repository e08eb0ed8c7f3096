# Scan flip-flop swap

set block [ord::get_db_block]
set db [ord::get_db]

# Map flops to scan twins
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

set scan_en_net [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master_name]} {
    # Rebuild the instance under its own name, because swapMaster needs equal pin lists
    set name [$inst getName]
    $inst rename "${name}_unscanned"
    set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net != "NULL"} {
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$scan_inst findITerm $pin] connect $net
      }
    }
    odb::dbInst_destroy $inst
    set inst $scan_inst
    incr swapped
  } elseif {[lsearch -exact [dict values $scan_twin] $master_name] < 0} {
    continue
  } else {
    incr kept
  }
  [$inst findITerm SCE] connect $scan_en_net
}

# Stop on any other sequential cell, because it would stay off the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} {
    continue
  }
  set name [$master getName]
  if {[lsearch -exact [dict values $scan_twin] $name] < 0 && ![string match *lgcp* $name]} {
    utl::error FLW 801 "[$inst getName] ($name) has no scan twin"
  }
}

puts "scan swap: $swapped flops swapped, $kept already scan, SCE on scan_en"

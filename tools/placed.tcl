# Placed design export and checks

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set faults {}

# Load the placed database
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
read_db $::env(ODB)
set block [ord::get_db_block]

# Write the DEF and the netlist for the later checks
# Fill and decap cells carry no logic, so the netlist leaves them out.
write_def $out_dir/$level.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} $out_dir/$level.v
puts "placed $level: wrote $out_dir/$level.def and $out_dir/$level.v"

# Time the placement in mission mode
set mode func
read_sdc constraints/$level.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report setup slack before any repair
report_worst_slack -max -digits 3
report_tns -digits 3

# Count unconstrained endpoints and unclocked registers
foreach check {unconstrained_endpoints no_clock loops} {
    set report $out_dir/check_$check.txt
    check_setup -verbose -$check > $report
    set file [open $report]
    set text [read $file]
    close $file
    set count 0
    foreach {match number} [regexp -all -inline {There (?:are|is) (\d+)} $text] {
        incr count $number
    }
    puts "placed $level: $check $count"
    if {$count > 0} {
        lappend faults "$count $check (see $report)"
    }
}

# Check that each macro is fixed inside the core and overlaps no other
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [string compare [$other getName] $name] <= 0} {
            continue
        }
        set bounds [$other getBBox]
        if {[$box xMin] < [$bounds xMax] && [$bounds xMin] < [$box xMax] && [$box yMin] < [$bounds yMax] && [$bounds yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}
puts "placed $level: [llength $macros] macros checked"

# Check that every supply pin of every instance is on a supply net
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || ![$net isSpecial]} {
            incr open_supplies
            if {$open_supplies <= 10} {
                puts "placed $level: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
            }
        }
    }
}
puts "placed $level: supply pins on no supply net $open_supplies"
if {$open_supplies > 0} {
    lappend faults "$open_supplies supply pins on no supply net"
}

# Check that each supply net is one connected grid
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    if {[catch {check_power_grid -floorplanning -net $name -error_file $out_dir/grid_$name.rpt} message]} {
        lappend faults "grid of $name: $message"
    } else {
        puts "placed $level: grid of $name connected"
    }
}

# Report the verdict
if {[llength $faults]} {
    foreach fault $faults {
        puts "placed $level: FAIL $fault"
    }
    exit 1
}
puts "placed $level: PASS"

# Flat supply analysis of the bank

set label "flat ir"
set volts $::env(FLAT_IR_VOLTS)
set limit_pct $::env(FLAT_IR_LIMIT_PCT)
set out $::env(FLAT_IR_OUT)
set partitions $::env(FLAT_IR_PARTITIONS)
set skip_cells $::env(FLAT_IR_SKIP_CELLS)

proc note {text} {
    puts "$::label: $text"
}

proc stop {text} {
    puts "$::label: FAIL $text"
    exit 1
}

# Check that every input is there
set lefs $::env(FLAT_IR_LEFS)
set layout $::env(FLAT_IR_DEF)
set top_power $::env(FLAT_IR_TOP_POWER)
set partition_power $::env(FLAT_IR_PARTITION_POWER)
set missing {}
foreach file [concat $lefs [list $layout $top_power $partition_power]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    stop "missing input: [join $missing {, }]"
}
file mkdir $out

# Read the flat layout
foreach file $lefs {
    if {[catch {read_lef $file} message]} {
        stop "can't read $file: $message"
    }
}
if {[catch {read_def $layout} message]} {
    stop "can't read $layout: $message"
}
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Check that every layer of the grid has a resistance
foreach layer [$tech getLayers] {
    set type [$layer getType]
    if {($type eq "ROUTING" || $type eq "CUT") && [$layer getResistance] <= 0} {
        stop "layer [$layer getName] has no resistance in the LEF"
    }
}

# Name every instance as the power tables do
set instances [dict create]
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
note "[dict size $instances] instances in $layout"

# Read a power table: instance, cell, internal, switching, leakage and total watts
proc read_power {path} {
    set rows {}
    set file [open $path]
    set header [split [gets $file] "\t"]
    if {[lindex $header 0] ne "instance" || [lindex $header end] ne "total_w"} {
        close $file
        stop "$path: unexpected header '$header'"
    }
    while {[gets $file line] >= 0} {
        set fields [split $line "\t"]
        if {[llength $fields] != [llength $header] || ![string is double -strict [lindex $fields end]]} {
            close $file
            stop "$path: unparsed line '$line'"
        }
        lappend rows [list [lindex $fields 0] [lindex $fields 1] [lindex $fields end]]
    }
    close $file
    if {![llength $rows]} {
        stop "$path: no instances"
    }
    return $rows
}

# Give each instance its power
# The top's rows for the partitions stand for their cells, which take the partition's own rows.
set assigned [dict create]
set unmatched {}
set view_watts 0.0
set resized {}
proc assign {name cell watts} {
    global instances assigned unmatched resized skip_cells
    if {[regexp "^(${skip_cells})\$" $cell]} {
        return
    }
    if {![dict exists $instances $name]} {
        lappend unmatched $name
        return
    }
    if {[[[dict get $instances $name] getMaster] getName] ne $cell} {
        lappend resized $name
    }
    if {[dict exists $assigned $name]} {
        stop "instance $name has two powers"
    }
    dict set assigned $name $watts
}
foreach row [read_power $top_power] {
    lassign $row name cell watts
    if {[lsearch -exact $partitions $name] >= 0} {
        set view_watts [expr {$view_watts + $watts}]
        continue
    }
    assign $name $cell $watts
}
set partition_rows [read_power $partition_power]
foreach partition $partitions {
    foreach row $partition_rows {
        lassign $row name cell watts
        assign "$partition/$name" $cell $watts
    }
}
if {[llength $unmatched]} {
    stop "[llength $unmatched] powered instances not in the layout, first [lrange $unmatched 0 4]"
}
if {[llength $resized]} {
    stop "[llength $resized] instances have another cell than their power's, first [lrange $resized 0 4]"
}
set unpowered {}
dict for {name inst} $instances {
    if {![dict exists $assigned $name]} {
        lappend unpowered $name
    }
}
if {[llength $unpowered]} {
    stop "[llength $unpowered] instances have no power, first [lrange $unpowered 0 4]"
}
set total_watts 0.0
set top_watts 0.0
dict for {name watts} $assigned {
    set_pdnsim_inst_power -inst [[dict get $instances $name] getName] -power $watts
    set total_watts [expr {$total_watts + $watts}]
    if {![regexp {^([^/]+)/} $name -> owner] || [lsearch -exact $partitions $owner] < 0} {
        set top_watts [expr {$top_watts + $watts}]
    }
}
note [format "power %.2f mW in all, %.2f mW in the top's cells, %.2f mW in the partitions (their views in the top's run: %.2f mW)" \
    [expr {$total_watts * 1e3}] [expr {$top_watts * 1e3}] [expr {($total_watts - $top_watts) * 1e3}] [expr {$view_watts * 1e3}]]

# Feed each rail at its pins only
set supply_nets {}
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type eq "POWER"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage $volts
        lappend supply_nets [$net getName]
    } elseif {$type eq "GROUND"} {
        set_pdnsim_net_voltage -net [$net getName] -voltage 0
        lappend supply_nets [$net getName]
    }
}
if {[llength $supply_nets] != 2} {
    stop "expected one power and one ground net, found '$supply_nets'"
}
foreach name $supply_nets {
    set net [$block findNet $name]
    set pins 0
    foreach port [$net getBTerms] {
        incr pins [llength [$port getBPins]]
    }
    if {$pins == 0} {
        stop "net $name has no pins to feed it"
    }
    note "$name fed at $pins pins"
}

# Solve each rail and find its worst drop
set faults 0
foreach name $supply_nets {
    set voltage_file [file join $out $name.voltage.csv]
    set current_file [file join $out $name.current.csv]
    file delete -force $voltage_file $current_file
    if {[catch {
        analyze_power_grid -net $name -voltage_file $voltage_file -enable_em -em_outfile $current_file
    } message]} {
        stop "analysis of $name failed: $message"
    }
    if {![file exists $voltage_file] || ![file exists $current_file]} {
        stop "analysis of $name wrote no voltage or current file"
    }
    set nominal [expr {[[$block findNet $name] getSigType] eq "POWER" ? $volts : 0.0}]
    set worst 0.0
    set worst_place ""
    set points 0
    set file [open $voltage_file]
    gets $file
    while {[gets $file line] >= 0} {
        set fields [split $line ","]
        set voltage [lindex $fields end]
        if {![string is double -strict $voltage]} {
            close $file
            stop "$voltage_file: unparsed line '$line'"
        }
        set drop [expr {abs($voltage - $nominal)}]
        if {$drop > $worst} {
            set worst $drop
            set worst_place [lrange $fields 0 end-1]
        }
        incr points
    }
    close $file
    if {$points == 0} {
        stop "$voltage_file holds no points"
    }
    set pct [expr {100.0 * $worst / $volts}]
    set verdict [expr {$pct <= $limit_pct ? "pass" : "FAIL"}]
    if {$verdict ne "pass"} {
        incr faults
    }
    note [format "%s worst drop %.2f mV (%.3f%%) at %s, limit %.2f%%, over %d pins: %s" \
        $name [expr {$worst * 1e3}] $pct $worst_place $limit_pct $points $verdict]
}

if {$faults} {
    puts "$label: FAIL $faults rails over the limit"
    exit 1
}
puts "$label: PASS"

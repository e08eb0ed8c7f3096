# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set instances [expr {[info exists ::env(FLAT_INSTANCES)] ? $::env(FLAT_INSTANCES) : {}}]
set label "flat $top $mode $corner"
set faults {}

proc note {text} {
    puts "$::label: $text"
}

proc stop {text} {
    puts "$::label: FAIL $text"
    exit 1
}

proc nanoseconds {value} {
    format %.3f $value
}

# Check that every input is there
set libraries $::env(FLAT_LIBS)
set netlists [list $::env(FLAT_TOP_NETLIST)]
set spefs [list $::env(FLAT_TOP_SPEF)]
if {[llength $instances]} {
    lappend netlists $::env(FLAT_PARTITION_NETLIST)
    lappend spefs $::env(FLAT_PARTITION_SPEF)
}
set missing {}
foreach file [concat $libraries $netlists $spefs [list $::env(FLAT_SDC)]] {
    if {$file eq "" || ![file readable $file]} {
        lappend missing $file
    }
}
if {![llength $libraries]} {
    lappend missing "Liberty files (none named)"
}
if {[llength $missing]} {
    stop "missing input: [join $missing {, }]"
}

# Read the libraries and netlists
foreach file [concat $libraries $netlists] {
    if {[catch {
        if {[string match *.lib $file]} {
            read_liberty $file
        } else {
            read_verilog $file
        }
    } message]} {
        stop "can't read $file: $message"
    }
}

# Link the top from Liberty alone
# A cell that no library holds would link as an empty box and drop its paths, so the link is
# refused instead, and a second link names the first such instances.
if {[catch {link_design -no_black_boxes $top} linked] || !$linked} {
    catch {link_design $top}
    set boxes {}
    foreach cell [get_cells -quiet -hierarchical *] {
        if {![get_property $cell is_hierarchical] && [get_property $cell liberty_cell] in {"" NULL}} {
            lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    stop "$top does not link, cells in no library: [join [lrange $boxes 0 9] {, }]"
}
note "linked $top, [llength [get_cells -hierarchical *]] instances"

# Check the partition instances
if {[llength $instances]} {
    set partition $::env(FLAT_PARTITION)
    foreach instance $instances {
        set cell [get_cells -quiet $instance]
        if {![llength $cell]} {
            stop "$instance is not in the top's netlist"
        }
        if {![get_property $cell is_hierarchical] || [get_property $cell ref_name] ne $partition} {
            stop "$instance is [get_property $cell ref_name], not the netlist of $partition"
        }
    }
    set found [get_cells -quiet -filter "ref_name == $partition" *]
    if {[llength $found] != [llength $instances]} {
        stop "the top holds [llength $found] instances of $partition, not the [llength $instances] named"
    }
}

# Read the parasitics, the partition's once for each instance
if {[catch {read_spef $::env(FLAT_TOP_SPEF)} message]} {
    stop "can't read $::env(FLAT_TOP_SPEF): $message"
}
note "parasitics of the top from $::env(FLAT_TOP_SPEF)"
foreach instance $instances {
    if {[catch {read_spef -path $instance $::env(FLAT_PARTITION_SPEF)} message]} {
        stop "can't read $::env(FLAT_PARTITION_SPEF) for $instance: $message"
    }
}
if {[llength $instances]} {
    note "parasitics of $instances from $::env(FLAT_PARTITION_SPEF)"
}

# Read the constraints in this mode, with port budgets on the built tree
set ::mode $mode
set ::clock_tree_built 1
if {[catch {read_sdc $::env(FLAT_SDC)} message]} {
    stop "can't read $::env(FLAT_SDC): $message"
}
set_propagated_clock [all_clocks]

# Count the drivers without parasitics
set limit [expr {[info exists ::env(FLAT_UNANNOTATED_LIMIT)] ? $::env(FLAT_UNANNOTATED_LIMIT) : 0}]
with_output_to_variable text report_parasitic_annotation
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "can't read the parasitic annotation report: $text"
}
note "drivers without parasitics $unannotated, in part $partial (limit $limit)"
if {$unannotated + $partial > $limit} {
    # Leave out drivers with no load, such as the unread AHB inputs, which have no wire
    with_output_to_variable listing {report_parasitic_annotation -report_unannotated}
    set loaded {}
    set unloaded 0
    foreach line [split $listing \n] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} {
            continue
        }
        set port [get_ports -quiet $name]
        set pin [get_pins -quiet $name]
        set net [expr {[llength $port] ? [get_nets -quiet -of_objects $port] : [get_nets -quiet -of_objects $pin]}]
        if {![llength $port] && ![llength $pin]} {
            lappend loaded $name
        } elseif {![llength $net] || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
            incr unloaded
        } else {
            lappend loaded $name
        }
    }
    note "drivers without parasitics and without load $unloaded, with load [llength $loaded]"
    if {[llength $loaded] > $limit} {
        lappend faults "[llength $loaded] drivers with loads lack parasitics, such as [join [lrange $loaded 0 9] {, }]"
    }
}

# Report the worst slack at each clock
# Only paths from register to register are judged here. A port's budget counts from the mean
# clock arrival at the registers, which in a flat run takes in every partition's registers, while
# each level's sign-off takes its own. Port paths are therefore reported but judged by sign-off.
proc worst_path {side args} {
    set ends [find_timing_paths -path_delay $side {*}$args -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    return [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0]
}

set worst(max) {}
set worst(min) {}
set registers [all_registers]
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set captures [all_registers -clock $name]
        set found [worst_path $side -from $registers -to $captures]
        if {![llength $found]} {
            note "$check $name: no timed path between registers"
            continue
        }
        lassign $found slack end
        set failing 0
        foreach other [find_timing_paths -path_delay $side -from $registers -to $captures -slack_max 0 \
                           -group_path_count 1000000 -endpoint_path_count 1] {
            if {[get_property $other slack] < 0} {
                incr failing
            }
        }
        note "$check $name worst [nanoseconds $slack] ns between registers, $failing failing endpoints, at [get_full_name [get_property $end endpoint]] from [get_full_name [get_property $end startpoint]]"
        if {$worst($side) eq "" || $slack < $worst($side)} {
            set worst($side) $slack
        }
        if {[info exists ::env(FLAT_REPORTS)]} {
            file mkdir $::env(FLAT_REPORTS)
            report_checks -path_delay $side -from $registers -to $captures -format full_clock_expanded \
                -fields {slew cap fanout} -digits 3 > $::env(FLAT_REPORTS)/worst_${check}_$name.rpt
        }
        set any [worst_path $side -to $clock]
        if {[llength $any] && [lindex $any 0] < $slack} {
            lassign $any port_slack port_end
            note "$check $name worst [nanoseconds $port_slack] ns on a port path, not judged here, at [get_full_name [get_property $port_end endpoint]] from [get_full_name [get_property $port_end startpoint]]"
        }
    }
    if {$worst($side) eq ""} {
        lappend faults "no $check check was timed"
    } elseif {$worst($side) < 0} {
        lappend faults "$check slack [nanoseconds $worst($side)] ns"
    }
}

# Report the worst paths across the partition pins
set boundary {}
foreach instance $instances {
    lappend boundary {*}[get_pins $instance/*]
}
if {[llength $boundary]} {
    foreach side {max min} {
        set check [expr {$side eq "max" ? "setup" : "hold"}]
        set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -sort_by_slack]
        set ranked [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]]
        foreach pair [lrange $ranked 0 4] {
            lassign $pair slack end
            note "$check across the boundary [nanoseconds $slack] ns, [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
        }
        if {[info exists ::env(FLAT_REPORTS)]} {
            file mkdir $::env(FLAT_REPORTS)
            report_checks -path_delay $side -through $boundary -group_path_count 3 -sort_by_slack \
                -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $::env(FLAT_REPORTS)/boundary_$check.rpt
        }
    }
}

# Measure the clock skew at the partition pins
# A register's latency is the mean of its early and late clock arrival. Only paths from register
# to register count, so that resets and scan ports, which reach the pins straight from the top's
# ports, don't stand for pin registers. The skew is the partition side's mean less the top's.
proc clock_pin {pin} {
    if {$pin in {"" NULL} || [get_property $pin is_port]} {
        return {}
    }
    if {[get_property $pin is_register_clock]} {
        return $pin
    }
    foreach other [get_pins -of_objects [get_cells -of_objects $pin]] {
        if {[get_property $other is_register_clock]} {
            return $other
        }
    }
    return {}
}

proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

proc spread {values} {
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return "[llength $values] at [nanoseconds $mean] ns\
        ([nanoseconds [tcl::mathfunc::min {*}$values]] to [nanoseconds [tcl::mathfunc::max {*}$values]])"
}

foreach instance $instances {
    array unset seen
    set inside {}
    set outside {}
    set ends [find_timing_paths -path_delay max -through [get_pins $instance/*] -group_path_count 1000000 -endpoint_path_count 1]
    foreach end $ends {
        set launch [clock_pin [get_property $end startpoint]]
        set capture [clock_pin [get_property $end endpoint_clock_pin]]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        foreach pin [list $launch $capture] {
            set name [get_full_name $pin]
            if {[info exists seen($name)]} {
                continue
            }
            set seen($name) 1
            if {[string match $instance/* $name]} {
                lappend inside [latency $pin]
            } else {
                lappend outside [latency $pin]
            }
        }
    }
    if {![llength $inside] || ![llength $outside]} {
        note "skew $instance: no register pair across its pins"
        continue
    }
    set skew [expr {[tcl::mathop::+ {*}$inside] / [llength $inside] - [tcl::mathop::+ {*}$outside] / [llength $outside]}]
    note "skew $instance [nanoseconds $skew] ns, own pin registers [spread $inside], top registers [spread $outside]"
}

# Measure insertion delay and skew over every register and SRAM of each clock
# The top's own registers, each partition instance's and the SRAM clock pins are reported apart,
# and the skew over the registers of all levels is the spread of their latencies.
foreach clock [all_clocks] {
    set name [get_full_name $clock]
    array unset group
    foreach pin [get_pins -quiet [all_registers -clock $name -clock_pins]] {
        set full [get_full_name $pin]
        set where top
        foreach instance $instances {
            if {[string match $instance/* $full]} {
                set where $instance
            }
        }
        if {[string match RM_IHPSG13_* [get_property [get_cells -of_objects $pin] ref_name]]} {
            append where " SRAM"
        }
        lappend group($where) [latency $pin]
    }
    if {![array size group]} {
        note "insertion $name: no register clock pin"
        continue
    }
    set registers {}
    foreach where [lsort [array names group]] {
        note "insertion $name $where [spread $group($where)]"
        if {![string match "* SRAM" $where]} {
            lappend registers {*}$group($where)
        }
    }
    if {[llength $registers]} {
        set skew [expr {[tcl::mathfunc::max {*}$registers] - [tcl::mathfunc::min {*}$registers]}]
        note "skew $name over [llength $registers] registers of all levels [nanoseconds $skew] ns"
    }
}

# Give the verdict
if {[llength $faults]} {
    foreach fault $faults {
        note "FAIL $fault"
    }
    exit 1
}
note "PASS setup [nanoseconds $worst(max)] ns, hold [nanoseconds $worst(min)] ns"

# Partition pin paths, on the partition's timing view and flat

set step $::env(PORT_STEP)
set corner $::env(PORT_CORNER)
set side $::env(PORT_SIDE)
set check [expr {$side eq "max" ? "setup" : "hold"}]
set instances $::env(PORT_INSTANCES)
set table $::env(PORT_TABLE)
set count $::env(PORT_COUNT)
set label "port paths $step $check $corner"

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
set libraries $::env(PORT_LIBS)
set netlists $::env(PORT_NETLISTS)
set spefs $::env(PORT_SPEFS)
set missing {}
foreach file [concat $libraries $netlists [lmap pair $spefs {lindex $pair 1}] [list $::env(PORT_SDC)]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {$step eq "flat" && ![file readable $table]} {
    lappend missing $table
}
if {[llength $missing]} {
    stop "missing input: [join $missing {, }]"
}

# Read the libraries, netlists and parasitics
foreach file $libraries {
    if {[catch {read_liberty $file} message]} {
        stop "can't read $file: $message"
    }
}
foreach file $netlists {
    if {[catch {read_verilog $file} message]} {
        stop "can't read $file: $message"
    }
}
if {[catch {link_design -no_black_boxes bdm_bank} linked] || !$linked} {
    stop "bdm_bank does not link from the libraries and netlists given"
}
foreach pair $spefs {
    lassign $pair path file
    set options [expr {$path eq "" ? {} : [list -path $path]}]
    if {[catch {read_spef {*}$options $file} message]} {
        stop "can't read $file: $message"
    }
}
note "linked bdm_bank from [llength $netlists] netlists, [llength $spefs] parasitics files"

# Read the constraints in mission mode on the built tree
set ::mode func
set ::clock_tree_built 1
if {[catch {read_sdc $::env(PORT_SDC)} message]} {
    stop "can't read $::env(PORT_SDC): $message"
}
set_propagated_clock [all_clocks]

# Find the worst path through one partition pin
proc worst_through {pin} {
    set ends [find_timing_paths -path_delay $::side -through $pin -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        return {}
    }
    set end [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0 1]
    list [get_property $end slack] [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]
}

# Time every data pin of every partition instance on its timing view
if {$step eq "hier"} {
    set rows {}
    foreach instance $instances {
        foreach pin [get_pins $instance/*] {
            set name [get_full_name $pin]
            if {[get_property $pin is_clock] || [string match */clk_core $name]} {
                continue
            }
            set direction [expr {[get_property $pin direction] eq "input" ? "into" : "out of"}]
            set found [worst_through $pin]
            if {![llength $found]} {
                continue
            }
            lappend rows [list $name $direction {*}$found]
        }
    }
    if {![llength $rows]} {
        stop "no path through a partition pin"
    }
    set file [open $table w]
    foreach row [lsort -real -index 2 $rows] {
        puts $file [join $row \t]
    }
    close $file
    note "[llength $rows] partition pins timed, worst [nanoseconds [lindex [lsort -real -index 2 $rows] 0 2]] ns, written to $table"
    exit 0
}

# Time the same pins flat and compare
set rows {}
set file [open $table]
while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 5 || ![string is double -strict [lindex $fields 2]]} {
        close $file
        stop "$table: unparsed line '$line'"
    }
    lappend rows $fields
}
close $file

# Take the worst pins of each direction on the view, then the worst flat paths across the pins
set chosen {}
foreach direction {into "out of"} {
    set taken 0
    foreach row $rows {
        if {[lindex $row 1] eq $direction && $taken < $count} {
            dict set chosen [lindex $row 0] $row
            incr taken
        }
    }
}
set boundary {}
foreach instance $instances {
    lappend boundary {*}[get_pins $instance/*]
}
foreach end [find_timing_paths -path_delay $side -through $boundary -group_path_count $count -sort_by_slack] {
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        if {[lsearch -exact $instances [lindex [split $name /] 0]] >= 0 && [llength [split $name /]] == 2} {
            set match [lsearch -exact -index 0 -inline $rows $name]
            if {![llength $match]} {
                set match [list $name "?" NaN - -]
            }
            dict set chosen $name $match
            break
        }
    }
}

set report {}
foreach name [dict keys $chosen] {
    lassign [dict get $chosen $name] name direction view_slack view_start view_end
    set pin [get_pins $name]
    set found [worst_through $pin]
    if {![llength $found]} {
        stop "no flat path through $name"
    }
    lassign $found flat_slack flat_start flat_end
    lappend report [list $name $direction $view_slack $flat_slack $view_start $view_end $flat_start $flat_end]
}

# Print the table, worst flat slack first
set out [open $::env(PORT_REPORT) w]
set header [format "%-28s %-7s %9s %9s %8s  %s" pin path "view" flat "flat-view" "flat path"]
note $header
puts $out "# $check at $corner, mode func: slack on the partition's timing view and flat (ns)"
puts $out $header
foreach row [lsort -real -index 3 $report] {
    lassign $row name direction view_slack flat_slack view_start view_end flat_start flat_end
    if {$view_slack eq "NaN"} {
        set view_text -
        set difference -
    } else {
        set view_text [nanoseconds $view_slack]
        set difference [nanoseconds [expr {$flat_slack - $view_slack}]]
    }
    set line [format "%-28s %-7s %9s %9s %8s  %s -> %s" $name $direction $view_text [nanoseconds $flat_slack] \
        $difference $flat_start $flat_end]
    note $line
    puts $out $line
    puts $out [format "%-28s %-7s %9s %9s %8s  view: %s -> %s" "" "" "" "" "" $view_start $view_end]
}
close $out
note "[llength $report] pins compared, written to $::env(PORT_REPORT)"

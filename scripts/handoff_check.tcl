# Hand-off views in the timing tool

set level $::env(CHECK_LEVEL)
set folder $::env(CHECK_DIR)
set step $::env(CHECK_STEP)
set label "handoff-check $level $step"

proc note {text} {
    puts "$::label: $text"
}

proc stop {text} {
    puts "$::label: FAIL $text"
    exit 1
}

# Run a command and fail on an error or on a warning that something was not found
proc quietly {what command} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $command} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        stop "$what: $message"
    }
    set warnings [regexp -all -inline -line {^.*(?:Warning|Error).*$} $text]
    set serious [lsearch -all -inline -regexp $warnings {not found|does nothing|unknown|no such|not defined|syntax}]
    if {[llength $serious]} {
        stop "$what: [lindex $serious 0] ([llength $serious] such lines)"
    }
    return [llength $warnings]
}

proc require {path} {
    if {![file readable $path] || [file size $path] == 0} {
        stop "missing view $path"
    }
    return $path
}

# Signal pins of the LEF
proc lef_pins {path} {
    set file [open $path]
    set pins {}
    set name ""
    set supply 0
    while {[gets $file line] >= 0} {
        if {[regexp {^  PIN (\S+)} $line -> found]} {
            set name $found
            set supply 0
        } elseif {$name ne "" && [regexp {^\s+USE (POWER|GROUND)} $line]} {
            set supply 1
        } elseif {$name ne "" && [string trim $line] eq "END $name"} {
            if {!$supply} {
                lappend pins $name
            }
            set name ""
        }
    }
    close $file
    return [lsort $pins]
}

# Liberty view of one corner: the level's cell with the LEF's pins
# Every corner's view names its library after the level, so each is read in a session of its own.
if {$step eq "liberty"} {
    set lef_signals [lef_pins [require $folder/$level.lef]]
    foreach corner [list $::env(CHECK_CORNER)] {
        set path [require $folder/${level}_$corner.lib]
        quietly "read_liberty $path" [list read_liberty $path]
        set file [open $path]
        set head [read $file 4096]
        close $file
        if {![regexp {library\s*\(\s*"?([^")\s]+)"?\s*\)} $head -> library]} {
            stop "$path names no library"
        }
        set cell [get_lib_cells -quiet $library/$level]
        if {![llength $cell]} {
            stop "$path holds no cell $level"
        }
        set names [lmap pin [get_lib_pins -quiet -of_objects $cell] {regsub {\[\d+\]$} [get_name $pin] ""}]
        set names [lsort -unique $names]
        set expected [lsort -unique [lmap name $lef_signals {regsub {\[\d+\]$} $name ""}]]
        if {$names ne $expected} {
            set extra [lmap name $names {if {$name in $expected} continue; set name}]
            set lost [lmap name $expected {if {$name in $names} continue; set name}]
            stop "$path: pins differ from the LEF, only in Liberty [join $extra {, }], only in LEF [join $lost {, }]"
        }
        note "$path: library $library, cell $level, [llength $expected] pins and buses as in the LEF"
    }
    note "PASS liberty $::env(CHECK_CORNER)"
    exit 0
}

# Netlist, parasitics and constraints at one corner in one mode
set corner $::env(CHECK_CORNER)
foreach path $::env(CHECK_LIBS) {
    quietly "read_liberty $path" [list read_liberty [require $path]]
}
set netlist [require $folder/$::env(CHECK_NETLIST)]
quietly "read_verilog $netlist" [list read_verilog $netlist]
# Read the netlists of partitions that the level holds as modules, not as Liberty cells
set modules [expr {[info exists ::env(CHECK_MODULES)] ? $::env(CHECK_MODULES) : {}}]
foreach path $modules {
    quietly "read_verilog $path" [list read_verilog [require $path]]
}
if {![link_design -no_black_boxes $level]} {
    catch {link_design $level}
    set boxes {}
    foreach cell [get_cells -quiet *] {
        if {[get_property $cell liberty_cell] in {"" NULL}} {
            lappend boxes "[get_full_name $cell] ([get_property $cell ref_name])"
        }
    }
    stop "$netlist does not link, cells in no library: [join [lrange $boxes 0 9] {, }]"
}
set instances [llength [get_cells *]]
note "linked $netlist, $instances instances"

# Compare the netlists with and without supply pins
set counts $::env(CHECK_COUNTS)
if {$step eq "supply"} {
    if {![file readable $counts]} {
        stop "$counts is missing; the netlist without supply pins was not read first"
    }
    set file [open $counts]
    set expected [string trim [read $file]]
    close $file
    if {$instances != $expected} {
        stop "$netlist holds $instances instances, the netlist without supply pins $expected"
    }
    note "PASS supply netlist, $instances instances as in $level.v"
    exit 0
}
set file [open $counts w]
puts $file $instances
close $file

# Read the parasitics of this corner
set spef [require $folder/${level}_$corner.spef]
quietly "read_spef $spef" [list read_spef $spef]
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set text [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    stop "can't read the parasitic annotation report"
}
set loaded {}
foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name] || [string match "*:" $name]} {
        continue
    }
    set object [get_ports -quiet $name]
    if {[llength $object]} {
        set net [get_nets -quiet $name]
    } else {
        set object [get_pins -quiet $name]
        set net [expr {[llength $object] ? [get_nets -quiet -of_objects $object] : {}}]
    }
    if {![llength $object] || ([llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
        lappend loaded $name
    }
}
if {$partial > 0 || [llength $loaded] > 0} {
    stop "$spef leaves $partial drivers in part and [llength $loaded] loaded drivers without parasitics, such as [join [lrange $loaded 0 4] {, }]"
}
note "read $spef, $unannotated drivers without parasitics, none of them loaded"

# Read the constraints of this mode and time the level
set sdc [require $folder/${level}_$::env(CHECK_MODE).sdc]
quietly "read_sdc $sdc" [list read_sdc $sdc]
set clocks [lmap clock [all_clocks] {get_full_name $clock}]
if {![llength $clocks]} {
    stop "$sdc defines no clock"
}
note "read $sdc, clocks [join $clocks {, }]"
foreach side {max min} {
    set check [expr {$side eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
        stop "no $check path is timed"
    }
    lassign [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] $end}]] 0] worst end
    note "worst $check slack [format %.3f $worst] ns, [get_full_name [get_property $end startpoint]] to [get_full_name [get_property $end endpoint]]"
}
note "PASS $corner $::env(CHECK_MODE)"

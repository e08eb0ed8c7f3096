# Hand-off netlists and constraints

set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set out $::env(HANDOFF_OUT)
set label "handoff $level $mode"

proc note {text} {
    puts "$::label: $text"
}

proc stop {text} {
    puts "$::label: FAIL $text"
    exit 1
}

# Check that every input is there
set libraries $::env(HANDOFF_LIBS)
set database $::env(HANDOFF_ODB)
set spef $::env(HANDOFF_SPEF)
set constraints $::env(HANDOFF_SDC)
set missing {}
foreach file [concat $libraries [list $database $spef $constraints]] {
    if {![file readable $file]} {
        lappend missing $file
    }
}
if {[llength $missing]} {
    stop "missing input: [join $missing {, }]"
}

# Read the final database
foreach file $libraries {
    if {[catch {read_liberty $file} message]} {
        stop "can't read $file: $message"
    }
}
if {[catch {read_db $database} message]} {
    stop "can't read $database: $message"
}
set block [ord::get_db_block]
note "read $database, [llength [$block getInsts]] instances"

# Write the netlists without fill cells
# Antenna diodes stay in, because the parasitics name their pins. Both netlists hold the same
# instances, and only the supply connections differ.
if {$mode eq "func"} {
    set physical {}
    foreach master [lsort -unique [lmap inst [$block getInsts] {$inst getMaster}]] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        set type [$master getType]
        if {!$signals || [string match *SPACER $type]} {
            if {![$master isBlock]} {
                lappend physical [$master getName]
            }
        }
    }
    note "left out of the netlists: [join [lsort $physical] {, }]"
    write_verilog -remove_cells $physical $out/$level.v
    write_verilog -include_pwr_gnd -remove_cells $physical $out/${level}_pg.v
    note "wrote $out/$level.v and $out/${level}_pg.v"
}

# Read the constraints of this mode on the routed design
# The port budgets count from the registers' mean clock arrival, which the constraints find on
# the built tree at the slow corner with the sign-off extraction.
if {[catch {read_spef $spef} message]} {
    stop "can't read $spef: $message"
}
set ::mode $mode
set ::clock_tree_built 1
if {[catch {read_sdc $constraints} message]} {
    stop "can't read $constraints: $message"
}
set_propagated_clock [all_clocks]

# Write the resolved constraints
set sdc $out/${level}_$mode.sdc
write_sdc -no_timestamp -digits 4 $sdc
set file [open $sdc]
set text [read $file]
close $file
foreach {pattern meaning} {
    {create_clock} "no clock"
    {set_input_delay} "no input delay"
    {set_output_delay} "no output delay"
    {set_case_analysis} "no case analysis"
} {
    if {![regexp -line "^$pattern " $text]} {
        stop "$sdc has $meaning"
    }
}
if {[regexp {source |::mode|at_mean_arrival} $text]} {
    stop "$sdc still depends on the constraints' Tcl"
}
note "wrote $sdc, [llength [split $text \n]] lines"

# Synthesis of one level

lassign $argv level out_dir
set sources [lrange $argv 2 end]
if {$level eq "" || $out_dir eq "" || ![llength $sources]} {
    error "usage: gatesyn tools/synth.tcl LEVEL OUT_DIR SOURCES.."
}
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set threads [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]
set_thread_count $threads

# Read the standard cells first, since the first library sets the units
puts "synth $level: reading libraries"
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
if {$level eq "bdm_bank"} {
    set srams {RM_IHPSG13_1P_256x32_c2_bm_bist}
} else {
    set srams {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
}
foreach sram $srams {
    read_liberty $pdk/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}

# Read the routed channel's view
# The top's netlist follows the channel's timing, so it is never built without the view.
set channel_view [file normalize build/bdm_channel/views/bdm_channel_slow.lib]
if {$level eq "bdm_bank"} {
    if {![file exists $channel_view]} {
        puts "synth $level: FAIL the channel's view $channel_view is missing"
        exit 1
    }
    puts "synth $level: channel timing from $channel_view"
    read_liberty $channel_view
}

# Read the LEF, so that wire loads come from the process and not from the wire-load model
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach sram $srams {
    read_lef $pdk/sg13g2_sram/lef/$sram.lef
}

# Bar the cells that layout places
# Scan flip-flops, delay cells and the antenna diode come from the layout scripts, and the
# plain clock gate has no test enable. sg13g2_slgcp_1 stays allowed for the instantiated gates.
set_dont_use {sg13g2_sdf* sg13g2_dlygate* sg13g2_dlh* sg13g2_dll* sg13g2_lgcp_1 sg13g2_sighold
              sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_dfrbp_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# Keep every register by name and polarity
# The sign-off RTL check and the equivalence check pair the netlist's registers with the RTL's.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Read the RTL
if {$level eq "bdm_bank"} {
    set_reset_inputs {rst_core_n hresetn}
    read_rtl -top bdm_bank -blackbox bdm_channel $sources
} else {
    set_reset_inputs {rst_core_n}
    read_rtl -top $level $sources
}

# Read the constraints in mission mode
set mode func
read_sdc -read_dir /opt/signoff constraints/$level.sdc

# Build the netlist
puts "synth $level: building with $threads threads"
file mkdir $out_dir/reports
synthesize -stages $out_dir/stages

# Write the netlist and reports
write_netlist $out_dir/$level.v
report_results > $out_dir/reports/results.txt
report_cell_usage > $out_dir/reports/cells.txt
report_estimate > $out_dir/reports/estimate.txt
report_checks -path_count 50 -format end > $out_dir/reports/endpoints.txt
report_checks -path_count 10 > $out_dir/reports/paths.txt
report_check_types > $out_dir/reports/design_rules.txt
write_register_record $out_dir/reports/registers.tsv

# Count cells with and without buffers, ties and macros
set file [open $out_dir/reports/cells.txt]
set usage [read $file]
close $file
set cells 0
set buffers 0
set ties 0
set macros 0
set cell_area 0.0
foreach line [split $usage \n] {
    if {![regexp {^\s*(\d+)\s+([\d.]+)\s+(\S+)$} $line -> count area name] || $name eq "cells"} {
        continue
    }
    incr cells $count
    if {[string match sg13g2_buf_* $name]} {
        incr buffers $count
    } elseif {[string match sg13g2_tie* $name]} {
        incr ties $count
    } elseif {![string match sg13g2_* $name]} {
        incr macros $count
        continue
    }
    set cell_area [expr {$cell_area + $area}]
}
set logic [expr {$cells - $buffers - $ties - $macros}]
puts [format "synth %s: %d cells, %d logic cells without %d buffers and %d ties, %d macros, %.0f um2 of standard cells" \
    $level $cells $logic $buffers $ties $macros $cell_area]
puts "synth $level: [report_self_check]"
puts "synth $level: wrote $out_dir/$level.v"

# Channel partition constraints

# Select the mode
if {[info exists ::mode]} {
    set mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "bdm_channel.sdc: mode '$mode' is neither func nor shift"
}

# Core clock
set core_period [expr {$mode eq "func" ? 7.27 : 40.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
    # Mission mode: flip-flops take their functional data and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
} else {
    # Shift mode: every flip-flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# Port budgets against the mean clock arrival
# Inputs arrive 3.0 ns and outputs are due 3.6 ns before the edge. That leaves the top a
# register's clock-to-output and about 1.5 mm of buffered wire, the run from the LLR pins of
# u_ch3 down the east channel into the east column.
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]
set input_max [expr {$mode eq "func" ? 3.0 : 10.0}]
set output_max [expr {$mode eq "func" ? 3.6 : 10.0}]

# Descriptors, samples and reset, west edge
set west_inputs [get_ports {rst_core_n desc_valid desc_data* smp_valid smp_data* smp_last}]
set west_outputs [get_ports {desc_ready smp_ready}]
set_input_delay {*}$core_ref -max $input_max $west_inputs
set_input_delay {*}$core_ref -min 0.0 $west_inputs
set_output_delay {*}$core_ref -max $output_max $west_outputs
set_output_delay {*}$core_ref -min 0.0 $west_outputs

# BIST, west edge
set bist_inputs [get_ports {bist_en bist_men bist_wen bist_ren bist_addr* bist_data bist_check bist_expect bist_clear}]
set_input_delay {*}$core_ref -max $input_max $bist_inputs
set_input_delay {*}$core_ref -min 0.0 $bist_inputs
set_output_delay {*}$core_ref -max $output_max [get_ports bist_fail*]
set_output_delay {*}$core_ref -min 0.0 [get_ports bist_fail*]

# LLRs and status, east edge
set east_outputs [get_ports {llr_valid llr_data* llr_last llr_abort sts_idle}]
set_input_delay {*}$core_ref -max $input_max [get_ports llr_ready]
set_input_delay {*}$core_ref -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_ref -max $output_max $east_outputs
set_output_delay {*}$core_ref -min 0.0 $east_outputs

# Scan, west edge
set test_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_ref -max $input_max $test_inputs
set_input_delay {*}$core_ref -min 0.0 $test_inputs
set_output_delay {*}$core_ref -max $output_max [get_ports scan_out*]
set_output_delay {*}$core_ref -min 0.0 [get_ports scan_out*]

# Bank top constraints

# Select the mode
if {[info exists ::mode]} {
    set mode $::mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode func
}
if {$mode ni {func shift}} {
    error "bdm_bank.sdc: mode '$mode' is neither func nor shift"
}

# Core clock
set core_period [expr {$mode eq "func" ? 7.27 : 40.0}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
set_clock_uncertainty -setup 0.22 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]

# AHB clock
set ahb_period [expr {$mode eq "func" ? 20.0 : 40.0}]
create_clock -name hclk -period $ahb_period [get_ports hclk]
set_clock_uncertainty -setup 0.6 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Test controls
if {$mode eq "func"} {
    # Mission mode: flip-flops take their functional data and clock gates follow their enables.
    set_case_analysis 0 [get_ports scan_en]
    # Mission mode: the reset synchronizers and the reset pipeline drive the reset trees, not the raw pins.
    set_case_analysis 0 [get_ports test_mode]
} else {
    # Shift mode: every flip-flop takes its scan input and every clock gate is open.
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: the raw reset pins, which the tester holds inactive, bypass the synchronizers.
    set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.020 [get_ports {llr_valid llr_data* llr_last}]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core_ref [at_mean_arrival clk_core]
set ahb_ref [at_mean_arrival hclk]

# Samples, west edge
set sample_max [expr {$mode eq "func" ? 3.3 : 10.0}]
set sample_inputs [get_ports {smp_valid smp_data* smp_last}]
set_input_delay {*}$core_ref -max $sample_max $sample_inputs
set_input_delay {*}$core_ref -min 0.0 $sample_inputs
set_output_delay {*}$core_ref -max $sample_max [get_ports smp_ready]
set_output_delay {*}$core_ref -min 0.0 [get_ports smp_ready]

# LLRs, east edge
set llr_max [expr {$mode eq "func" ? 3.6 : 10.0}]
set llr_outputs [get_ports {llr_valid llr_data* llr_last}]
set_input_delay {*}$core_ref -max $llr_max [get_ports llr_ready]
set_input_delay {*}$core_ref -min 0.0 [get_ports llr_ready]
set_output_delay {*}$core_ref -max $llr_max $llr_outputs
set_output_delay {*}$core_ref -min 0.0 $llr_outputs

# AHB-Lite and its reset, south edge
set ahb_max [expr {$mode eq "func" ? 8.0 : 10.0}]
set ahb_inputs [get_ports {hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hrdata* ahb_hresp ahb_irq}]
set_input_delay {*}$ahb_ref -max $ahb_max $ahb_inputs
set_input_delay {*}$ahb_ref -min 0.0 $ahb_inputs
set_output_delay {*}$ahb_ref -max $ahb_max $ahb_outputs
set_output_delay {*}$ahb_ref -min 0.0 $ahb_outputs

# Scan, south edge
# Chains 0 to 9 shift on clk_core and chain 10 on hclk. In mission mode the scan ports carry
# nothing, so they get a token 1 ns and nearly the whole period is left to the wires across the die.
set scan_max [expr {$mode eq "func" ? 1.0 : 10.0}]
set core_scan_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                                  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                                  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9]}]
set_input_delay {*}$core_ref -max $scan_max $core_scan_inputs
set_input_delay {*}$core_ref -min 0.0 $core_scan_inputs
set_output_delay {*}$core_ref -max $scan_max $core_scan_outputs
set_output_delay {*}$core_ref -min 0.0 $core_scan_outputs
set_input_delay {*}$ahb_ref -max $scan_max [get_ports {scan_in[10]}]
set_input_delay {*}$ahb_ref -min 0.0 [get_ports {scan_in[10]}]
set_output_delay {*}$ahb_ref -max $scan_max [get_ports {scan_out[10]}]
set_output_delay {*}$ahb_ref -min 0.0 [get_ports {scan_out[10]}]

# Core reset
if {$mode eq "func"} {
    # rst_core_n is asynchronous and in this mode clears only its synchronizers, in both domains.
    # The bound brings its assertion to each of them within one clk_core period.
    set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
    # Its release is resynchronized in each domain, so it has no hold relation to either clock.
    set_false_path -hold -from [get_ports rst_core_n]
} else {
    # Shift mode: the raw reset reaches every flip-flop through the bypass muxes, so it is
    # timed like the other inputs.
    set_input_delay {*}$core_ref -max 10.0 [get_ports rst_core_n]
    set_input_delay {*}$core_ref -min 0.0 [get_ports rst_core_n]
}

# Crossings between clk_core and hclk
# The clocks are asynchronous, and every crossing passes a two-stage synchronizer or is held
# until a synchronized pointer or toggle qualifies it. One clk_core period keeps the bits of a
# Gray pointer within one source cycle of each other and settles held words before they are read.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]
# hresetn also clears the synchronizer that carries it into clk_core. Its arrival counts from
# the AHB input delay, so the bound adds one clk_core period to that delay.
set_max_delay [expr {$ahb_max + $core_period}] -ignore_clock_latency -from [get_ports hresetn] -to [get_clocks clk_core]
# Edges of asynchronous clocks drift through every phase, so hold between them is never a real check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# Edges of asynchronous clocks drift through every phase, so hold between them is never a real check.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]

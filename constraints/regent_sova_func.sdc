# Regent-SOVA functional mode

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# channel clocks
create_clock -name ch0_clk -period 12.048 [get_ports ch0_clk]
create_clock -name ch1_clk -period 12.048 [get_ports ch1_clk]
set_clock_uncertainty -setup 0.362 [get_clocks {ch0_clk ch1_clk}]
set_clock_uncertainty -hold 0.050 [get_clocks {ch0_clk ch1_clk}]

# core clock
create_clock -name core_clk -period 13.333 [get_ports core_clk]
set_clock_uncertainty -setup 0.400 [get_clocks core_clk]
set_clock_uncertainty -hold 0.050 [get_clocks core_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode low, so that each clock mux passes its functional clock and
# the reset synchronizers drive their domains.
set_case_analysis 0 [get_ports test_mode]

# Hold scan_en low. It changes only while test_mode is high, when every
# domain runs on scan_clk, so the shift mode times it and the capture cycle.
set_case_analysis 0 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have only a typical timing view, so their own delays carry 10%.
foreach sram {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$sram]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$sram]
}

# The SRAM views' own 0.04 ns address slew limit is taken out of the flow's
# copy, so the design limit below is the one that the address pins are held to.
set_max_transition 0.75 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# channel 0 samples, start and lock
set ch0_outside [at_mean_arrival ch0_clk]
set ch0_inputs [get_ports {ch0_sample* ch0_cw_start ch0_lock}]
set_input_delay {*}$ch0_outside -max 4.8 $ch0_inputs
set_input_delay {*}$ch0_outside -min 0.0 $ch0_inputs

# channel 1 samples, start and lock
set ch1_outside [at_mean_arrival ch1_clk]
set ch1_inputs [get_ports {ch1_sample* ch1_cw_start ch1_lock}]
set_input_delay {*}$ch1_outside -max 4.8 $ch1_inputs
set_input_delay {*}$ch1_outside -min 0.0 $ch1_inputs

# report stream
set core_outside [at_mean_arrival core_clk]
set report_inputs [get_ports {rpt_data* rpt_type* rpt_valid}]
set_input_delay {*}$core_outside -max 6.7 $report_inputs
set_input_delay {*}$core_outside -min 0.0 $report_inputs
set_output_delay {*}$core_outside -max 6.7 [get_ports rpt_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports rpt_ready]

# hard-decision stream
set decision_outputs [get_ports {hd_data* hd_tag* hd_valid}]
set_output_delay {*}$core_outside -max 6.0 $decision_outputs
set_output_delay {*}$core_outside -min 0.0 $decision_outputs
set_input_delay {*}$core_outside -max 6.0 [get_ports hd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports hd_ready]

# rewrite requests
set rewrite_outputs [get_ports {rw_data* rw_valid}]
set_output_delay {*}$core_outside -max 7.3 $rewrite_outputs
set_output_delay {*}$core_outside -min 0.0 $rewrite_outputs
set_input_delay {*}$core_outside -max 7.3 [get_ports rw_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports rw_ready]

# scan chain ports
# The sky130 scan flip-flops check SCD against the clock whatever SCE holds,
# so scan_in and scan_out keep budgets on the clock of the chains that they
# serve, with 40% of its period outside the block.
set_input_delay {*}$ch0_outside -max 4.8 [get_ports {scan_in[0] scan_in[1]}]
set_input_delay {*}$ch0_outside -min 0.0 [get_ports {scan_in[0] scan_in[1]}]
set_output_delay {*}$ch0_outside -max 4.8 [get_ports {scan_out[0] scan_out[1]}]
set_output_delay {*}$ch0_outside -min 0.0 [get_ports {scan_out[0] scan_out[1]}]
set_input_delay {*}$ch1_outside -max 4.8 [get_ports {scan_in[2] scan_in[3]}]
set_input_delay {*}$ch1_outside -min 0.0 [get_ports {scan_in[2] scan_in[3]}]
set_output_delay {*}$ch1_outside -max 4.8 [get_ports {scan_out[2] scan_out[3]}]
set_output_delay {*}$ch1_outside -min 0.0 [get_ports {scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 5.3 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_outside -max 5.3 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# rst_n is asserted asynchronously and released through each domain's reset
# synchronizer, so it has no clock. Bound it to the synchronizers' clears
# and drop its hold check, which the release logic makes safe.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Channel words, levels and pointers cross between each channel clock and
# the core clock through two-stage synchronizers or as data held stable
# under one. Bound each direction to 12 ns, below either period, so that a
# Gray pointer's bits arrive within one cycle of each other, and drop the
# hold checks, which the synchronizers make meaningless.
foreach channel {ch0_clk ch1_clk} {
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks $channel] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks $channel] -to [get_clocks core_clk]
  set_max_delay 12.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $channel]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $channel]
}

# Regent-SOVA scan shift mode

set tree_built [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

# scan clock
create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.2 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.050 [get_clocks scan_clk]

if {$tree_built} {
  set_propagated_clock [all_clocks]
}

# Hold test_mode high, so that every clock mux passes scan_clk and every
# reset synchronizer output stays inactive. scan_en stays free, so this
# mode times the shift and the capture cycle on scan_clk in all three
# domains, and the paths between them.
set_case_analysis 1 [get_ports test_mode]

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

set_max_transition 0.75 [current_design]

# port drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains
set_input_delay {*}$scan_outside -max 16.0 [get_ports {scan_en scan_in*}]
set_input_delay {*}$scan_outside -min 0.0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$scan_outside -max 16.0 [get_ports {scan_out*}]
set_output_delay {*}$scan_outside -min 0.0 [get_ports {scan_out*}]

# The tester drives and strobes the functional ports on scan_clk too.
set functional_inputs [get_ports {
  ch0_sample* ch0_cw_start ch0_lock ch1_sample* ch1_cw_start ch1_lock
  rpt_data* rpt_type* rpt_valid hd_ready rw_ready
}]
set functional_outputs [get_ports {hd_data* hd_tag* hd_valid rpt_ready rw_data* rw_valid}]
set_input_delay {*}$scan_outside -max 16.0 $functional_inputs
set_input_delay {*}$scan_outside -min 0.0 $functional_inputs
set_output_delay {*}$scan_outside -max 16.0 $functional_outputs
set_output_delay {*}$scan_outside -min 0.0 $functional_outputs

# rst_n has no clock in this mode either and still reaches the reset
# synchronizers' clears, so bound it as in functional mode and drop its hold
# check.
set_max_delay 12.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Global route

source [file join [file dirname [info script]] open.tcl]
read_checkpoint scan_clock
set ::clock_tree_built 1
read_constraints

set output_dir $build_dir/groute
file mkdir $output_dir

# Buffer the long SRAM inputs before the routes (see buffer_sram_inputs).
source [file join [file dirname [info script]] distribution.tcl]
set block [ord::get_db_block]
estimate_parasitics -placement
if {[buffer_sram_inputs] > 0} {
  legalize
}

# Leave room on the lower layers for pin access and the detailed router.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -congestion_report_file $output_dir/congestion.rpt -allow_congestion -verbose

# time on the routes
estimate_parasitics -global_routing
report_timing_summary $output_dir/timing_before_repair.txt

# repair on the routes, then legalize and reroute what moved
global_route -start_incremental -allow_congestion
repair_electrical routes
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_iterations $repair_iterations
repair_hold $hold_margin -allow_setup_violations
legalize
global_route -end_incremental -allow_congestion -congestion_report_file $output_dir/congestion_repair.rpt

check_placement -verbose

# Antennas
#
# Repair antennas on the global routes, so that the one detailed route
# takes the diodes in. After detailed routing each repair started the
# router again from 24,000 to 26,000 violations (runs route-1 and
# groute-8), and neither reroute finished. Diodes in the exclusive channel
# regions are legalized again by repair_antennas_in_regions, which in run
# groute-2 had not yet been written and stopped the repair with DPL-0036.
check_antennas -report_file $output_dir/antennas_before.txt
repair_antennas_in_regions global $antenna_iterations
check_antennas -report_file $output_dir/antennas.txt

# reports
estimate_parasitics -global_routing
report_timing_summary $output_dir/timing.txt
foreach corner $corners {
  foreach clock {ch0_clk ch1_clk core_clk} {
    report_checks -scenes $corner -path_delay max -to [get_clocks $clock] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/paths_${corner}_$clock.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.txt
report_design_area
write_checkpoint groute

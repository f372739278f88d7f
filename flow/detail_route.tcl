# Detailed route

source [file join [file dirname [info script]] open.tcl]
read_checkpoint groute
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers

set output_dir $build_dir/route
file mkdir $output_dir

set route_end_iteration 30

# The passes stop after a fixed number, so that a route that stalls still
# writes its checkpoint and its violations: in run route-1 the count fell
# from 54,892 to 323 over 24 passes of 4 to 6 minutes and then stayed near
# 330.
detailed_route -output_drc $output_dir/drc.rpt \
  -droute_end_iter $route_end_iteration \
  -verbose 1
write_checkpoint route

# Repair antennas on the routed wires, and route again. The SRAM LEF
# copies carry antenna gate area, so the macro inputs count. A repair
# after global route, on 876 estimated nets, put 1,899 diodes into the
# crowded channel regions and kept the incremental global route busy for
# over ten minutes, so the repair works on the real wires instead.
set round 0
while {[check_antennas -report_file $output_dir/antennas_$round.txt] && $round < $antenna_iterations} {
  repair_antennas $antenna_diode_cell -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $output_dir/drc.rpt \
    -droute_end_iter $route_end_iteration \
    -verbose 1
  incr round
  write_checkpoint route
}

report_design_area
write_checkpoint route

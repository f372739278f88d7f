# Detailed route

source [file join [file dirname [info script]] open.tcl]
read_checkpoint groute
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers

set output_dir $build_dir/route
file mkdir $output_dir

# The passes stop after a fixed number, so that a route that stalls still
# writes its checkpoint and its violations: in run route-1 the count fell
# from 54,892 to 323 over 24 passes of 4 to 6 minutes and then stayed near
# 200, with 175 left after the 30th. Every fifth pass writes its
# violations, because route-3's late passes slowed to 5 to 20 minutes on
# one to three cores and the report of the end alone could not show where.
detailed_route -output_drc $output_dir/drc.rpt \
  -drc_report_iter_step 5 \
  -droute_end_iter $route_end_iteration \
  -verbose 1

report_design_area
write_checkpoint route

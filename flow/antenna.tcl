# Antenna repair

source [file join [file dirname [info script]] open.tcl]
read_checkpoint route
set_thread_count $route_thread_count
set_routing_layers -signal $signal_layers -clock $clock_layers

set output_dir $build_dir/antenna
file mkdir $output_dir

# Repair what the global route's repair left on the routed wires, and
# route again. The SRAM LEF copies carry antenna gate area, so the macro
# inputs count. ANTENNA_ROUNDS, when set, overrides the number of repair
# rounds. With 0 the routed database passes through unrepaired, with its
# violations reported.
if {[info exists ::env(ANTENNA_ROUNDS)] && $::env(ANTENNA_ROUNDS) ne ""} {
  set antenna_route_rounds $::env(ANTENNA_ROUNDS)
}

set round 0
while {[check_antennas -report_file $output_dir/antennas_$round.txt] && $round < $antenna_route_rounds} {
  repair_antennas_in_regions
  route_again $output_dir/drc.rpt
  incr round
}
puts "antenna repair: $round rounds"

report_design_area
write_checkpoint antenna

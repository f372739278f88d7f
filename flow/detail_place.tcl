# Repair and detailed placement

source [file join [file dirname [info script]] open.tcl]
read_checkpoint stitch
source [file join [file dirname [info script]] distribution.tcl]
read_constraints

set output_dir $build_dir/place
file mkdir $output_dir

estimate_parasitics -placement

# Buffer the ports. buffer_ports skips inputs under case analysis, so
# scan_en is let go while it runs.
unset_case_analysis [get_ports $scan_enable_port]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
set_case_analysis 0 [get_ports $scan_enable_port]

# Scan enable trees
#
# scan_en reaches all 7,458 scan flip-flops. The repair's buffer chains
# took 6.2 ns in run groute-8 (20 buf_16 in a row), and one buffer tree
# over the whole die took 4.1 ns, its stages slowed to 0.5 to 0.6 ns by
# their loads and two more buffers that the repair added. So each region,
# and the core outside them, gets an inverter tree of its own, fed from the
# port buffer: repeaters along the wire to the middle of its flip-flops, a
# hub there, the levels of scan_enable_fanouts below it, and leaves of at
# most scan_enable_leaf_sinks flip-flops within scan_enable_leaf_span
# microns. An inverter drives a load in about half the time of a buffer of
# its size, and the resizer does not take inverters out as it does buffers.
set scan_enable_net [[$block findBTerm $scan_enable_port] getNet]
set port_buffer {}
foreach iterm [$scan_enable_net getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq "" || [llength [$scan_enable_net getITerms]] != 1} {
  error "expected one port buffer on $scan_enable_port"
}
$port_buffer swapMaster [[ord::get_db] findMaster $scan_enable_port_cell]
set root_net [[$port_buffer findITerm X] getNet]
lassign [sinks_through_buffers $root_net] sinks old_buffers
foreach sink $sinks {
  [lindex $sink 2] disconnect
}
remove_buffer_cells $old_buffers
array set tree [list \
  inner [[ord::get_db] findMaster $scan_enable_inner_cell] \
  leaf [[ord::get_db] findMaster $scan_enable_leaf_cell] \
  leaf_sinks $scan_enable_leaf_sinks \
  leaf_span $scan_enable_leaf_span \
  repeater_length $scan_enable_repeater_length \
  sig_type SIGNAL]
set domain_sinks [dict create]
foreach sink $sinks {
  set group [[[lindex $sink 2] getInst] getGroup]
  set domain [expr {$group eq "NULL" ? "core" : [string map {_group {}} [$group getName]]}]
  dict lappend domain_sinks $domain $sink
}
lassign [centre_of [$port_buffer getBBox]] x0 y0
dict for {domain members} $domain_sinks {
  set tree(cells) 0
  set fanouts [dict get $scan_enable_fanouts [expr {$domain eq "core" ? "core" : "channel"}]]
  lassign [build_inverter_tree $root_net $x0 $y0 $members $fanouts scan_enable_$domain] length repeaters
  puts [format "scan enable tree %-5s %5d flip-flops, wire of %4.0f um with %d repeaters, %d inverters" \
    $domain [llength $members] $length $repeaters $tree(cells)]
}
if {[llength $old_buffers]} {
  puts "scan enable: [llength $old_buffers] earlier buffers taken out"
}
legalize

# repair slew, capacitance, fanout and long wires
repair_electrical

# repair setup
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
legalize

# repair what legalizing moved, and legalize again
estimate_parasitics -placement
repair_electrical
legalize
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
report_timing_summary $output_dir/timing.txt
foreach corner $corners {
  foreach clock {ch0_clk ch1_clk core_clk} {
    report_checks -scenes $corner -path_delay max -to [get_clocks $clock] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/paths_${corner}_$clock.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.txt

# SRAM address slews at the slow corner
set handle [open $output_dir/sram_address_slew.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^addr[01]\[} $pin_name]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes ss -digits 3 [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
    set line [string trim [sta::redirect_string_end]]
    regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $line -> rise fall
    puts $handle [format "%-48s %-9s %.3f ns" [$inst getName] $pin_name [expr {max($rise, $fall)}]]
  }
}
close $handle

report_design_area
write_checkpoint place

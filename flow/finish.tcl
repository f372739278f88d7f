# Fill and final database

source [file join [file dirname [info script]] open.tcl]
read_checkpoint eco

set output_dir $build_dir/final
file mkdir $output_dir
set block [ord::get_db_block]

# Fill every free site with decap and fill cells in one pass. Their only
# metal is the met1 rails that every cell shares, so they can go in after
# routing. A pass of decap cells alone stopped on gaps that only the
# narrower fill cells close (DPL-0002).
filler_placement -prefix FILL_ [concat $decap_cells $fill_cells]
check_placement -verbose

# connect the supplies of the new cells
add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}

# global_connect skips dont_touch cells, so lift the mark while it runs
set untouchable {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    lappend untouchable $inst
    $inst setDoNotTouch 0
  }
}
global_connect
foreach inst $untouchable {
  $inst setDoNotTouch 1
}

# Write the database, DEF and netlist before any extraction, which would
# drop the router's patches.
write_def $output_dir/$design_name.def
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_cell] $output_dir/$design_name.v
report_design_area
write_checkpoint final

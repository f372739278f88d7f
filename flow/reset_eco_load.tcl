# Reset synchronizer ECO: the database from the spliced DEF
#
# Reads the DEF that reset_eco_splice.py wrote (the held nets as the
# release routed them, the changed nets as the routing session routed
# them), checks the placement and the antennas on it, and writes the ECO's
# database, DEF and netlist. The check of both modes at ss and ff follows
# in reset_eco_check.tcl, after extraction.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# the stage's folder, as reset_eco.tcl names it
set eco_stage [expr {[info exists ::env(RESET_ECO_STAGE)] && $::env(RESET_ECO_STAGE) ne "" ? $::env(RESET_ECO_STAGE) : "reset_eco"}]
set output_dir $build_dir/$eco_stage
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $output_dir/spliced.def

check_placement -verbose
if {[check_antennas -report_file $output_dir/antennas.txt]} {
  error "antenna violations on the spliced database, see $output_dir/antennas.txt"
}

# the cells added and removed by both sessions
set lines {}
foreach file {changed_cells_placed.txt changed_cells_routed.txt} {
  set handle [open $output_dir/$file]
  append lines [read $handle]
  close $handle
}
set handle [open $output_dir/changed_cells.txt w]
puts -nonewline $handle $lines
close $handle

write_def $output_dir/$design_name.def
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_cell] $output_dir/$design_name.v
report_design_area
file mkdir $output_dir
write_db $output_dir/$design_name.odb
puts "wrote $output_dir/$design_name.odb"

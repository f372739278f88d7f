# Timing model of one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set corner $::env(VIEW_CORNER)
set views_dir $build_dir/views

# Load this corner alone. With several corners in one session the fast
# model takes the slow corner's clock-to-output.
read_liberty $corner_lib($corner)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $build_dir/final/$design_name.odb

# Read the functional constraints without their driving cell: the model
# would count the cell's delay into every arc from an input, and the
# integrator's own drivers come on top of the model.
set ::clock_tree_built 1
set handle [open $project_root/constraints/${design_name}_func.sdc]
set constraints [read $handle]
close $handle
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints "# driving cell left out of the timing model" constraints]
if {$dropped != 1} {
  error "expected one set_driving_cell line in the functional constraints, found $dropped"
}
set model_sdc $views_dir/${design_name}_model_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $model_sdc
read_spef $views_dir/${design_name}_$corner.spef
write_timing_model -library_name ${design_name}_$corner -cell_name $design_name $views_dir/${design_name}_$corner.lib
puts "wrote $views_dir/${design_name}_$corner.lib"

# Timing model of one mode at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
# The views of the release's final database, or of another stage's
# database in a folder of its own (VIEW_STAGE=reset_eco)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "final"}]
set views_dir [expr {$view_stage eq "final" ? "$build_dir/views" : "$build_dir/$view_stage/views"}]
set stamp "run $::env(RUN_NAME), commit $::env(VIEW_COMMIT)"

# Load this corner alone. With several corners in one session the fast
# model takes the slow corner's clock-to-output.
read_liberty $corner_lib($corner)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $build_dir/$view_stage/$design_name.odb

# Read the mode's constraints without their driving cell: the model would
# count the cell's delay into every arc from an input, and the integrator's
# own drivers come on top of the model. The edited copy is deleted once
# read, because it sources the sign-off helper and is no view.
set ::clock_tree_built 1
set handle [open $project_root/constraints/${design_name}_$mode.sdc]
set constraints [read $handle]
close $handle
set dropped [regsub -all -line {^set_driving_cell .*$} $constraints "# driving cell left out of the timing model" constraints]
if {$dropped != 1} {
  error "expected one set_driving_cell line in the $mode constraints, found $dropped"
}
set model_sdc $views_dir/${design_name}_model_${mode}_$corner.sdc
set handle [open $model_sdc w]
puts -nonewline $handle $constraints
close $handle
read_sdc $model_sdc
file delete $model_sdc
read_spef $views_dir/${design_name}_$corner.spef

# write the model and name its origin in the library comment
set lib $views_dir/${design_name}_${mode}_$corner.lib
write_timing_model -library_name ${design_name}_${mode}_$corner -cell_name $design_name $lib
set handle [open $lib]
set model [read $handle]
close $handle
set comment "$design_name $mode mode at $corner, $stamp"
if {![regsub {comment\s*: "";} $model "comment : \"$comment\";" model]} {
  error "the timing model has no empty library comment to fill"
}
set handle [open $lib w]
puts -nonewline $handle $model
close $handle
puts "wrote $lib"

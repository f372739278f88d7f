# Hand-off views

source [file join [file dirname [info script]] open.tcl]
read_checkpoint final
set views_dir $build_dir/views
file mkdir $views_dir

# abstract and netlist
write_abstract_lef -bloat_occupied_layers $views_dir/$design_name.lef
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_cell] $views_dir/$design_name.v
puts "wrote $views_dir/$design_name.lef and $design_name.v"

# parasitics of each corner, the typical one included
foreach corner {ss tt ff} {
  extract_parasitics -ext_model_file $extraction_rules($corner)
  write_spef $views_dir/${design_name}_$corner.spef
  if {![file exists $views_dir/${design_name}_$corner.spef]} {
    error "extraction wrote no parasitics for $corner"
  }
  puts "wrote $views_dir/${design_name}_$corner.spef"
}

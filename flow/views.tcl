# Hand-off views

source [file join [file dirname [info script]] open.tcl]
# The views of the release's final database, or of another stage's
# database in a folder of its own (VIEW_STAGE=reset_eco)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "final"}]
set views_dir [expr {$view_stage eq "final" ? "$build_dir/views" : "$build_dir/$view_stage/views"}]
read_checkpoint $view_stage
file mkdir $views_dir
set stamp "run $::env(RUN_NAME), commit $::env(VIEW_COMMIT)"
set block [ord::get_db_block]

# put header lines in front of a written view
proc prepend_header {path comment lines} {
  set source [open $path r]
  set target [open $path.new w]
  foreach line $lines {
    puts $target "$comment $line"
  }
  fconfigure $source -translation binary
  fconfigure $target -translation binary
  fcopy $source $target
  close $source
  close $target
  file rename -force $path.new $path
  puts "wrote $path"
}

# copy the layout and note its origin
set gds $views_dir/$design_name.gds
file copy -force $build_dir/$view_stage/$design_name.gds $gds
set handle [open $gds.info w]
puts $handle "$design_name.gds"
puts $handle $stamp
puts $handle "streamed from the routed database of stage $view_stage"
puts $handle "sha256 [lindex [exec sha256sum $gds] 0]"
close $handle
puts "wrote $gds and $gds.info"

# Write the abstract with every used layer blocked over the die, then open
# the keep-out on li1 to met3. The integrator places the read channel's
# trim fuse bank there and routes to it on those layers, which the block
# leaves empty. The wells stay blocked: the nwell of the cells that abut
# the keep-out reaches 0.19 um into it.
set keepout ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "li1" && [$box xMin] == 0 && [$box yMin] == 0} {
    set keepout $box
  }
}
if {$keepout eq ""} {
  error "no li1 obstruction at the die origin, where the keep-out must be"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {[$die xMax] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set keepout_right [expr {[$keepout xMax] / double($dbu)}]
set keepout_top [expr {[$keepout yMax] / double($dbu)}]
puts [format "keep-out 0 0 %.3f %.3f um, open on li1 to met3" $keepout_right $keepout_top]

set lef $views_dir/$design_name.lef
write_abstract_lef -bloat_occupied_layers $lef
set handle [open $lef]
set abstract [read $handle]
close $handle
set around_keepout [format "RECT  %.3f 0 %.3f %.3f ;\n\\2RECT  0 %.3f %.3f %.3f ;" \
  $keepout_right $die_right $die_top $keepout_top $die_right $die_top]
foreach layer {li1 met1 met2 met3} {
  if {![regsub "(LAYER $layer ;\n(\\s+))RECT\\s+0 0 \\S+ \\S+ ;" $abstract "\\1$around_keepout" abstract]} {
    error "the abstract has no whole-die obstruction on $layer"
  }
}
set handle [open $lef w]
puts -nonewline $handle $abstract
close $handle
prepend_header $lef # [list "$design_name abstract" $stamp]

# netlist for simulation and timing, and one with supplies for LVS
set netlist $views_dir/$design_name.v
write_verilog -remove_cells [concat $decap_cells $fill_cells $tap_cell] $netlist
prepend_header $netlist // [list "$design_name netlist without supply pins" $stamp]
set supply_netlist $views_dir/${design_name}_supplies.v
write_verilog -include_pwr_gnd -remove_cells [concat $fill_cells $tap_cell] $supply_netlist
prepend_header $supply_netlist // [list "$design_name netlist with supply pins and decap cells" $stamp]

# parasitics of each corner, the typical one included
foreach corner {ss tt ff} {
  set spef $views_dir/${design_name}_$corner.spef
  extract_parasitics -ext_model_file $extraction_rules($corner)
  write_spef $spef
  if {![file exists $spef]} {
    error "extraction wrote no parasitics for $corner"
  }
  prepend_header $spef // [list "$design_name parasitics at $corner, [file tail $extraction_rules($corner)]" $stamp]
}

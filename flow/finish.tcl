# Fill and final database

source [file join [file dirname [info script]] open.tcl]
read_checkpoint eco

set output_dir $build_dir/final
file mkdir $output_dir
set block [ord::get_db_block]

# Keep the decap cells off the padded cells. Legalization leaves a free
# site beside each one, and the filler placement below put decap_12 there:
# in run route-6 sign-off found npc.2 (NPC spacing, 0.27 um) at the west
# edges of two and2_0 that abutted a decap_12. A fill_1, which has no NPC
# shape, goes in each free site beside a padded cell first.
set site_width [expr {round(0.46 * [$block getDbUnitsPerMicron])}]
set starts [dict create]
set ends [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict set starts "[$box yMin] [$box xMin]" 1
  dict set ends "[$box yMin] [$box xMax]" 1
}
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
}
proc site_in_row {rows y x0 x1} {
  if {![dict exists $rows $y]} {
    return 0
  }
  foreach span [dict get $rows $y] {
    if {$x0 >= [lindex $span 0] && $x1 <= [lindex $span 1]} {
      return 1
    }
  }
  return 0
}
set fill_master [[ord::get_db] findMaster sky130_fd_sc_hd__fill_1]
set guards 0
set guarded [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $padded_cells} {
    continue
  }
  set box [$inst getBBox]
  set y [$box yMin]
  # On legal rows the site west of a cell is taken exactly when another
  # cell ends at its west edge, and the site east of it when another cell
  # starts at its east edge.
  set sites {}
  if {![dict exists $ends "$y [$box xMin]"]} {
    lappend sites [expr {[$box xMin] - $site_width}]
  }
  if {![dict exists $starts "$y [$box xMax]"]} {
    lappend sites [$box xMax]
  }
  foreach x $sites {
    if {[dict exists $guarded "$y $x"] || ![site_in_row $rows $y $x [expr {$x + $site_width}]]} {
      continue
    }
    set guard [odb::dbInst_create $block $fill_master FILL_GUARD_$guards]
    $guard setOrient [$inst getOrient]
    $guard setLocation $x $y
    $guard setPlacementStatus PLACED
    dict set guarded "$y $x" 1
    incr guards
  }
}
puts "$guards fill_1 cells beside the padded cells"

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

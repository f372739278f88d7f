# Reset synchronizer ECO: the delay cells and the new clears
#
# The first of the stage's three sessions, on the release's final
# database: each synchronizer's delay cell takes the place of fill beside
# its pair, the second stage's clear moves onto the delayed first stage
# output, and the changed nets lose their wires. It writes placed.def and
# the list of changed nets; reset_eco_route.tcl routes those nets alone,
# and reset_eco_splice.py and reset_eco_load.tcl make the ECO's database.

source [file join [file dirname [info script]] open.tcl]
read_checkpoint final
set ::clock_tree_built 1
read_constraints
# The change is five cells and a few nets, so four threads serve it.
set_thread_count 4

set output_dir $build_dir/reset_eco
file mkdir $output_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/$corner.spef
}

# The delay cell between the first stage's output and the second stage's
# clear sets the removal margin at edge k, since the first stage's
# clock-to-output alone is shorter than the second stage's removal time.
# With dlygate4sd1_1 the placed ECO of run reset-eco-1 had +0.053 ns of
# removal slack at ff, less than the 0.05 ns hold margin plus the 0.03 ns
# by which the flow's extraction and sign-off's differ. By the Liberty
# tables dlygate4sd3_1 adds about 0.24 ns at ff and 0.66 ns at ss, out of
# more than 11 ns of recovery slack, and it takes exactly a decap_8's place.
set clear_delay_cell sky130_fd_sc_hd__dlygate4sd3_1
set clear_delay_master [[ord::get_db] findMaster $clear_delay_cell]
set clear_delay_width [$clear_delay_master getWidth]
set synchronizers {
  u_core_reset_sync
  u_ch0.u_base_reset_sync
  u_ch1.u_base_reset_sync
  u_ch0.u_datapath_reset_sync
  u_ch1.u_datapath_reset_sync
}

# find the synchronizer flip-flops
set pairs [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(.+)\.sync_stage([12])\$} [$inst getName] -> synchronizer stage]} {
    continue
  }
  if {$synchronizer in $synchronizers} {
    dict set pairs $synchronizer $stage $inst
  }
}
foreach synchronizer $synchronizers {
  if {![dict exists $pairs $synchronizer 1] || ![dict exists $pairs $synchronizer 2]} {
    error "reset synchronizer $synchronizer has no pair of flip-flops in the database"
  }
}
puts "found [dict size $pairs] reset synchronizers"

# place the delay cells
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]
source [file join [file dirname [info script]] reset_eco_cells.tcl]
set changed_nets [dict create]
foreach synchronizer $synchronizers {
  set first [dict get $pairs $synchronizer 1]
  set second [dict get $pairs $synchronizer 2]
  set first_output [[$first findITerm Q] getNet]
  set second_clear [$second findITerm RESET_B]
  set old_clear [$second_clear getNet]
  if {$first_output eq "NULL" || $old_clear eq "NULL"} {
    error "$synchronizer: first stage output or second stage clear is unconnected"
  }

  lassign [centre_of_iterm [$first findITerm Q]] x0 y0
  lassign [centre_of_iterm $second_clear] x1 y1
  set group [$second getGroup]
  set window [filler_window [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] $clear_delay_width \
    [group_boxes $group] $region_boxes_all]
  if {$window eq ""} {
    error "$synchronizer: no run of fill cells $clear_delay_width units wide within $search_radius um"
  }
  lassign $window distance x y fillers

  # the delay cell in the place of the fill cells, in the synchronizer's
  # group, named as the patched RTL's wrapper instance
  set count_before [llength $removed]
  set orient [take_window $fillers $synchronizer]
  set name $synchronizer.u_clear_delay.u_delay
  set delay [place_new_cell $clear_delay_master $name $orient $x $y $group $synchronizer]

  # move the second stage's clear onto the delayed first stage output
  set delayed [odb::dbNet_create $block $synchronizer.stage2_clear_n]
  [$delay findITerm A] connect $first_output
  [$delay findITerm X] connect $delayed
  $second_clear disconnect
  $second_clear connect $delayed
  foreach net [list $first_output $delayed $old_clear] {
    dict set changed_nets [$net getName] $net
  }
  puts [format "%s: %s at (%.2f, %.2f) um, %.1f um from its pair, in place of %s" $synchronizer $name \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($distance) / $dbu}] \
    [join [lmap filler [lrange $removed $count_before end] {lindex $filler 0}] {, }]]
}
check_placement -verbose

# Report the new removal and recovery checks before routing, with the new
# nets still unannotated.
proc second_stage_checks {file} {
  set lines {}
  foreach synchronizer $::synchronizers {
    set pin [get_pins -of_objects [get_cells [[dict get $::pairs $synchronizer 2] getName]] -filter "name == RESET_B"]
    foreach corner $::corners {
      foreach {delay role} {max recovery min removal} {
        set path [find_timing_paths -scenes $corner -path_delay $delay -to $pin]
        set slack [expr {[llength $path] ? [format %.3f [get_property $path slack]] : "unchecked"}]
        lappend lines [format "%-28s %-3s %-9s %9s" $synchronizer $corner $role $slack]
      }
    }
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
second_stage_checks $output_dir/second_stages_placed.txt

# Strip the changed nets. The net that fed an old clear keeps its wires to
# a pin that it has lost, so it loses them all and is routed anew too. The
# routing session (reset_eco_route.tcl) routes these nets alone, with
# every other net held as it is.
foreach net [dict values $changed_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set handle [open $output_dir/changed_nets.txt w]
puts $handle [join [lsort [dict keys $changed_nets]] \n]
close $handle
puts "[dict size $changed_nets] nets to route again: [lsort [dict keys $changed_nets]]"
write_changed_cells $output_dir/changed_cells_placed.txt
puts "[llength $added] cells added, [llength $removed] fill cells removed"
write_def $output_dir/placed.def

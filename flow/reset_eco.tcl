# Reset synchronizer ECO: placement session

source [file join [file dirname [info script]] open.tcl]
read_checkpoint final
set ::clock_tree_built 1
read_constraints
# The change is five cells and a few nets, so four threads serve it.
set_thread_count 4

set eco_stage [expr {[info exists ::env(RESET_ECO_STAGE)] && $::env(RESET_ECO_STAGE) ne "" ? $::env(RESET_ECO_STAGE) : "reset_eco"}]
set output_dir $build_dir/$eco_stage
file mkdir $output_dir
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner $corners {
  read_spef -corner $corner $build_dir/final/$corner.spef
}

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

set second_stages [dict create]
# The second stage's clear is released by the first stage's output, one
# clock-to-output after the edge that the removal check is made at. The
# clear of dfbbp_1 has a removal time of about -0.03 to +0.02 ns at ff,
# against 0.19 to 0.26 ns for dfrtp_1, so the first stage's clock-to-output
# covers it with no delay cell.
set second_cell sky130_fd_sc_hd__dfbbp_1
set second_master [[ord::get_db] findMaster $second_cell]
set second_width [$second_master getWidth]
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]
source [file join [file dirname [info script]] reset_eco_cells.tcl]
set changed_nets [dict create]
set removed_cells {}
proc one_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  return [lindex $drivers 0]
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc note_removed {inst owner} {
  lassign [$inst getLocation] x y
  lappend ::removed_cells [list [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $owner]
}
foreach synchronizer $synchronizers {
  set first [dict get $pairs $synchronizer 1]
  set second [dict get $pairs $synchronizer 2]
  set first_output [[$first findITerm Q] getNet]
  set tie [[$first findITerm D] getNet]
  set clock [[$second findITerm CLK] getNet]
  set second_output [[$second findITerm Q] getNet]
  set old_clear [[$second findITerm RESET_B] getNet]
  set old_data [[$second findITerm D] getNet]
  foreach {what net} [list "first stage output" $first_output "first stage D" $tie "second stage clock" $clock \
      "second stage output" $second_output "second stage clear" $old_clear "second stage D" $old_data] {
    if {$net eq "NULL"} {
      error "$synchronizer: $what is unconnected"
    }
  }
  # The first stage's D is tied high by a tie cell, which ties the new
  # second stage's D and set too.
  set tie_driver [one_driver $tie]
  if {$tie_driver eq "" || [[$tie_driver getInst] getMaster] ne [[ord::get_db] findMaster $tie_cell] ||
      [[$tie_driver getMTerm] getName] ne "HI"} {
    error "$synchronizer: the first stage's D is not driven by a tie cell's HI"
  }
  # The first stage's output reaches the old second stage's D alone,
  # directly or through one hold buffer, which goes.
  set hold_buffer ""
  if {$old_data ne $first_output} {
    set hold_buffer [[one_driver $old_data] getInst]
    set loads [loads_of $first_output]
    if {[llength $loads] != 1 || [[lindex $loads 0] getInst] ne $hold_buffer ||
        [llength [loads_of $old_data]] != 1 || ![string match sky130_fd_sc_hd__dlygate* [[$hold_buffer getMaster] getName]]} {
      error "$synchronizer: the first stage reaches the second stage's D through more than one hold buffer"
    }
  } elseif {[llength [loads_of $first_output]] != 1} {
    error "$synchronizer: the first stage feeds more than the second stage's D"
  }

  # The new flip-flop goes in the old one's place where that and the fill
  # beside it give room, else beside the first stage. The old second stage
  # and the hold buffer leave their sites vacant, and the vacant sites that
  # the new cell does not take are refilled below.
  set group [$second getGroup]
  lassign [centre_of_iterm [$second findITerm CLK]] old_x old_y
  lassign [centre_of_iterm [$first findITerm Q]] first_x first_y
  set old_name [$second getName]
  set vacant [vacate $second]
  note_removed $second $synchronizer
  odb::dbInst_destroy $second
  if {$hold_buffer ne ""} {
    vacate $hold_buffer
    note_removed $hold_buffer $synchronizer
    odb::dbInst_destroy $hold_buffer
    odb::dbNet_destroy $old_data
  }
  set window [filler_window $old_x $old_y $second_width [group_boxes $group] $region_boxes_all 1 $vacant]
  set where "in place of $old_name"
  if {$window eq ""} {
    set window [filler_window $first_x $first_y $second_width [group_boxes $group] $region_boxes_all 1]
    set where "beside the first stage"
  }
  if {$window eq ""} {
    error "$synchronizer: no run of fill or vacant sites $second_width units wide within $search_radius um"
  }
  lassign $window distance x y fillers
  set count_before [llength $removed]
  set orient [take_window $fillers $synchronizer]
  set name $synchronizer.sync_stage2_reg
  set new_second [place_new_cell $second_master $name $orient $x $y $group $synchronizer]
  [$new_second findITerm CLK] connect $clock
  [$new_second findITerm D] connect $tie
  [$new_second findITerm SET_B] connect $tie
  [$new_second findITerm RESET_B] connect $first_output
  [$new_second findITerm Q] connect $second_output
  dict set second_stages $synchronizer $name
  foreach net [list $first_output $tie $clock $second_output $old_clear] {
    dict set changed_nets [$net getName] $net
  }
  puts [format "%s: %s at (%.2f, %.2f) um, %s, %.1f um from the old second stage's clock pin, in place of %s" \
    $synchronizer $name [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $where \
    [expr {double($distance) / $dbu}] \
    [join [lmap entry $fillers {lindex $entry 2}] {, }]]
}

# Refill the vacant sites that no new cell took, with the flow's decap and
# fill cells, as the finish stage fills every free site.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
filler_placement -prefix FILL_ECO_ [concat $decap_cells $fill_cells]
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    foreach {pin supply} [list VPWR $power VPB $power VGND $ground VNB $ground] {
      [$inst findITerm $pin] connect $supply
    }
    lassign [$inst getLocation] x y
    lappend added [list [$inst getName] [[$inst getMaster] getName] \
      [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] refill]
  }
}
lappend removed {*}$removed_cells

check_placement -verbose

# Report the new clears' removal and recovery before routing, first with
# the changed nets unannotated and then, since they include the second
# stages' clock nets, with every net estimated from placement.
proc second_stage_checks {file} {
  set lines {}
  foreach synchronizer $::synchronizers {
    set pin [get_pins -of_objects [get_cells [dict get $::second_stages $synchronizer]] -filter "name == RESET_B"]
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
estimate_parasitics -placement
second_stage_checks $output_dir/second_stages_estimated.txt

# Free the nets whose wires cross a new flip-flop. Fill cells hold no
# metal but their rails, so the release's wires cross them on li1 and met1,
# where dfbbp_1 has its pins and obstructions; the routing session holds
# every other net as fixed shapes and would not see the shorts.
set new_boxes [lmap synchronizer $synchronizers {[$block findInst [dict get $second_stages $synchronizer]] getBBox}]
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set crossing {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed_nets [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  odb::dbWirePathItr_begin $paths [$net getWire]
  set found 0
  while {!$found && [odb::dbWirePathItr_getNextPath $paths $path]} {
    while {!$found && [odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set layer [[$via getBottomLayer] getName]
      } else {
        set layer [[$shape getTechLayer] getName]
      }
      if {$layer ni {li1 met1}} {
        continue
      }
      foreach box $new_boxes {
        if {[$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] &&
            [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax]} {
          set found 1
          break
        }
      }
    }
  }
  if {$found} {
    lappend crossing [$net getName]
    dict set changed_nets [$net getName] $net
  }
}
puts "[llength $crossing] nets cross a new flip-flop on li1 or met1 and are routed again: $crossing"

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
puts "[llength $added] cells added, [llength $removed] cells removed"
write_def $output_dir/placed.def

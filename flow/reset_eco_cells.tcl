# Reset synchronizer ECO: room for new cells among fill and decap cells
#
# Sourced by the ECO's placement and routing sessions, with block, dbu,
# power and ground set. A new cell takes the place of a run of abutting
# fill and decap cells, and of sites that a removed cell left vacant, of
# exactly its width or, where vacant sites may be refilled, at least its
# width. The cells it displaces are listed in removed.

# A new cell may go no further than this (um) from the pins it serves.
set search_radius 40.0
set used_fillers [dict create]
set added {}
set removed {}

# index the fill and decap cells by row
set filler_masters [concat $decap_cells $fill_cells]
set fillers_by_row [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match FILL_* $name] || [[$inst getMaster] getName] ni $filler_masters} {
    continue
  }
  set box [$inst getBBox]
  dict lappend fillers_by_row [$box yMin] [list [$box xMin] [$box xMax] $name $inst [$inst getOrient]]
}
dict for {y fillers} $fillers_by_row {
  dict set fillers_by_row $y [lsort -integer -index 0 $fillers]
}

proc centre_of_iterm {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inside_boxes {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    if {$x0 >= [$box xMin] && $x1 <= [$box xMax] && $y0 >= [$box yMin] && $y1 <= [$box yMax]} {
      return 1
    }
  }
  return 0
}

# Find the run of abutting fill and decap cells, and vacant sites, nearest
# a point whose width equals a new cell's, so that the cell takes their
# place exactly and leaves no free site; with at_least set, a run may be
# wider and its rest is refilled afterwards. With only_key set, the run
# must hold that entry (a vacant slot: the cell goes in place). The guards
# beside padded cells stay (npc.2).
proc filler_window {x y width region_boxes other_boxes {at_least 0} {only_key ""}} {
  set limit [expr {round($::search_radius * $::dbu)}]
  set height [expr {round($::row_height * $::dbu)}]
  set best {}
  dict for {row_y fillers} $::fillers_by_row {
    set distance_y [expr {abs($row_y + $height / 2 - $y)}]
    if {$distance_y > $limit} {
      continue
    }
    set count [llength $fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $fillers $first 0]
      set end $start
      set run {}
      for {set index $first} {$index < $count && $end - $start < $width} {incr index} {
        lassign [lindex $fillers $index] x0 x1 key filler
        if {$x0 != $end || [string match FILL_GUARD_* $key] || [dict exists $::used_fillers $key]} {
          break
        }
        lappend run [lindex $fillers $index]
        set end $x1
      }
      if {$end - $start < $width || (!$at_least && $end - $start != $width)} {
        continue
      }
      if {$only_key ne "" && $only_key ni [lmap entry $run {lindex $entry 2}]} {
        continue
      }
      set box [list $start $row_y [expr {$start + $width}] [expr {$row_y + $height}]]
      if {[llength $region_boxes] && ![inside_boxes $region_boxes {*}$box]} {
        continue
      }
      if {[llength $region_boxes] == 0 && [llength $other_boxes]} {
        set outside 1
        foreach other $other_boxes {
          if {[lindex $box 2] > [$other xMin] && [lindex $box 0] < [$other xMax] &&
              [lindex $box 3] > [$other yMin] && [lindex $box 1] < [$other yMax]} {
            set outside 0
          }
        }
        if {!$outside} {
          continue
        }
      }
      set distance [expr {abs($start + $width / 2 - $x) + $distance_y}]
      if {$distance <= $limit && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $start $row_y $run]
      }
    }
  }
  return $best
}

# Make the sites of a cell about to be removed a vacant entry among the
# fill cells of its row, which a new cell may take.
proc vacate {inst} {
  set box [$inst getBBox]
  set key "vacant:[$inst getName]"
  set row [expr {[dict exists $::fillers_by_row [$box yMin]] ? [dict get $::fillers_by_row [$box yMin]] : {}}]
  lappend row [list [$box xMin] [$box xMax] $key "" [$inst getOrient]]
  dict set ::fillers_by_row [$box yMin] [lsort -integer -index 0 $row]
  return $key
}

set region_boxes_all {}
foreach group [$block getGroups] {
  if {[$group getRegion] ne "NULL"} {
    lappend region_boxes_all {*}[[$group getRegion] getBoundaries]
  }
}

# Take out the fill cells of a window from filler_window, listing each one
# against the net or synchronizer that it made room for, and give the
# orientation of the row. Vacant entries are marked used.
proc take_window {fillers owner} {
  set orient [lindex $fillers 0 4]
  foreach entry $fillers {
    lassign $entry x0 x1 key filler
    dict set ::used_fillers $key 1
    if {$filler eq ""} {
      continue
    }
    lassign [$filler getLocation] filler_x filler_y
    lappend ::removed [list [$filler getName] [[$filler getMaster] getName] \
      [expr {double($filler_x) / $::dbu}] [expr {double($filler_y) / $::dbu}] $owner]
    odb::dbInst_destroy $filler
  }
  return $orient
}

# Create a cell in a window's place, in the group of the cells it serves,
# with its supplies connected.
proc place_new_cell {master name orient x y group owner} {
  set inst [odb::dbInst_create $::block $master $name]
  if {$group ne "NULL"} {
    $group addInst $inst
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  foreach {pin supply} [list VPWR $::power VPB $::power VGND $::ground VNB $::ground] {
    [$inst findITerm $pin] connect $supply
  }
  lappend ::added [list $name [$master getName] [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}] $owner]
  return $inst
}

# The region boxes of a cell's group, or none
proc group_boxes {group} {
  if {$group ne "NULL" && [$group getRegion] ne "NULL"} {
    return [[$group getRegion] getBoundaries]
  }
  return {}
}

# Write the cells added and the fill cells removed.
proc write_changed_cells {file} {
  set handle [open $file w]
  foreach cell $::added {
    puts $handle [format "added   %-52s %-32s %10.2f %10.2f %s" {*}$cell]
  }
  foreach cell $::removed {
    puts $handle [format "removed %-52s %-32s %10.2f %10.2f %s" {*}$cell]
  }
  close $handle
}

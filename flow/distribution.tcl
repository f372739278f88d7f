# Distribution trees built by location
#
# The clock trees, the scan enable tree and the scan clock legs are built
# by the same procedures: sinks are cut into groups by where they lie, and
# each group gets a driver at its centre. Sourced after open.tcl, once a
# database is read.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc centre_of {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}

# Move a point that falls on an SRAM to the nearest free side of it.
proc clear_of_macros {x y} {
  set margin [expr {round(4.0 * $::dbu)}]
  foreach box $::macro_boxes {
    if {$x <= [$box xMin] - $margin || $x >= [$box xMax] + $margin
        || $y <= [$box yMin] - $margin || $y >= [$box yMax] + $margin} {
      continue
    }
    set moves [list \
      [list [expr {$x - [$box xMin] + $margin}] [expr {[$box xMin] - $margin}] $y] \
      [list [expr {[$box xMax] + $margin - $x}] [expr {[$box xMax] + $margin}] $y] \
      [list [expr {$y - [$box yMin] + $margin}] $x [expr {[$box yMin] - $margin}]] \
      [list [expr {[$box yMax] + $margin - $y}] $x [expr {[$box yMax] + $margin}]]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
  }
  return [list $x $y]
}

# Cut sinks ({x y iterm} each) into parts groups, a power of two, across
# the longer side of their box, at its middle unless that leaves less than
# a quarter of them on one side.
proc split_sinks {sinks parts} {
  if {$parts == 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $sinks]
  set values [expr {$axis ? $ys : $xs}]
  set middle [expr {([tcl::mathfunc::max {*}$values] + [tcl::mathfunc::min {*}$values]) / 2}]
  set half 0
  foreach sink $sorted {
    if {[lindex $sink $axis] >= $middle} {
      break
    }
    incr half
  }
  set count [llength $sorted]
  if {$half < $count / 4 || $half > $count - $count / 4} {
    set half [expr {$count / 2}]
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] [expr {$parts / 2}]] \
    [split_sinks [lrange $sorted $half end] [expr {$parts / 2}]]]
}

proc centroid {sinks} {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 0]
    incr sum_y [lindex $sink 1]
  }
  return [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
}

# half perimeter of the sinks' box, in microns
proc span_of {sinks} {
  set xs [lmap sink $sinks {lindex $sink 0}]
  set ys [lmap sink $sinks {lindex $sink 1}]
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Place a driver centred on x y, fed from the net given, and return the new
# net on its output, which is named after the driver.
proc place_driver {master name input_net x y {sig_type CLOCK}} {
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  set output {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $input_net
    } elseif {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType $sig_type
  $output connect $net
  return $net
}

# Follow a net through the buffers on it down to the first pins that are
# not buffer inputs. Returns the sinks as {x y iterm} and the buffers
# passed.
proc sinks_through_buffers {net} {
  set sinks {}
  set buffers {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
        lappend buffers $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
        continue
      }
      lassign [centre_of [$iterm getBBox]] x y
      lappend sinks [list $x $y $iterm]
    }
  }
  return [list $sinks $buffers]
}

# Take out buffers found by sinks_through_buffers, with the nets that they
# drive.
proc remove_buffer_cells {buffers} {
  foreach inst $buffers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        $iterm disconnect
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
          odb::dbNet_destroy $net
        }
      }
    }
    odb::dbInst_destroy $inst
  }
}

# Trees
#
# A tree is a driver at the middle of its sinks and the levels of fan-outs
# given below it. The array tree holds the cells: tree(inner) and
# tree(leaf) are the masters of the inner and leaf drivers, tree(sig_type)
# the type of the nets made, and tree(cells) counts the drivers placed.
proc build_level {input_net sinks fanouts name} {
  if {![llength $fanouts]} {
    build_leaves $input_net $sinks $name
    return
  }
  lassign [clear_of_macros {*}[centroid $sinks]] x y
  set net [place_driver $::tree(inner) $name $input_net $x $y $::tree(sig_type)]
  incr ::tree(cells)
  set index 0
  foreach group [split_sinks $sinks [lindex $fanouts 0]] {
    build_level $net $group [lrange $fanouts 1 end] ${name}_$index
    incr index
  }
}

# Each SRAM pin gets a leaf driver of its own beside it, and the other
# sinks are shared out so that no leaf drives more than tree(leaf_sinks)
# and no leaf's group spans more than tree(leaf_span) microns of half
# perimeter.
proc build_leaves {input_net sinks name} {
  set registers {}
  set index 0
  foreach sink $sinks {
    set iterm [lindex $sink 2]
    if {![[[$iterm getInst] getMaster] isBlock]} {
      lappend registers $sink
      continue
    }
    lassign [clear_of_macros [lindex $sink 0] [lindex $sink 1]] x y
    set net [place_driver $::tree(leaf) ${name}_macro_$index $input_net $x $y $::tree(sig_type)]
    $iterm disconnect
    $iterm connect $net
    incr ::tree(cells)
    incr index
  }
  if {![llength $registers]} {
    return
  }
  set parts 1
  while {[llength $registers] > $parts * $::tree(leaf_sinks)} {
    set parts [expr {$parts * 2}]
  }
  set groups {}
  foreach group [split_sinks $registers $parts] {
    lappend groups {*}[split_wide $group]
  }
  set index 0
  foreach group $groups {
    lassign [clear_of_macros {*}[centroid $group]] x y
    set leaf_name [expr {[llength $groups] > 1 ? "${name}_$index" : $name}]
    set net [place_driver $::tree(leaf) $leaf_name $input_net $x $y $::tree(sig_type)]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    incr ::tree(cells)
    incr index
  }
}

# Halve a group until its box's half perimeter is within tree(leaf_span).
proc split_wide {group} {
  if {[llength $group] < 2 || [span_of $group] <= $::tree(leaf_span)} {
    return [list $group]
  }
  set halves [split_sinks $group 2]
  return [concat [split_wide [lindex $halves 0]] [split_wide [lindex $halves 1]]]
}

# An inverter tree from a driver at x0 y0 to sinks: repeaters along the
# wire to the middle of the sinks, north or south first and then across,
# one for every tree(repeater_length) microns, then a hub there and the
# levels of fan-outs below it. The number of repeaters is raised by one
# where that makes the inversions on every path even.
proc build_inverter_tree {input_net x0 y0 sinks fanouts name} {
  lassign [clear_of_macros {*}[centroid $sinks]] x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set repeaters [expr {int([microns $length] / $::tree(repeater_length))}]
  if {($repeaters + [llength $fanouts] + 1) % 2} {
    incr repeaters
  }
  set net $input_net
  for {set index 1} {$index <= $repeaters} {incr index} {
    set distance [expr {$length * $index / ($repeaters + 1)}]
    if {$distance <= $rise} {
      set x $x0
      set y [expr {$y0 + ($y1 > $y0 ? $distance : -$distance)}]
    } else {
      set x [expr {$x0 + ($x1 > $x0 ? 1 : -1) * ($distance - $rise)}]
      set y $y1
    }
    lassign [clear_of_macros $x $y] x y
    set net [place_driver $::tree(inner) ${name}_repeater_$index $net $x $y $::tree(sig_type)]
    incr ::tree(cells)
  }
  build_level $net $sinks $fanouts ${name}_hub
  return [list [microns $length] $repeaters]
}

# Reset and clock trees

source [file join [file dirname [info script]] open.tcl]
read_checkpoint place
read_constraints

set output_dir $build_dir/cts
file mkdir $output_dir
source [file join [file dirname [info script]] distribution.tcl]

# Walk a buffered net down to its sinks and return the sink count and the
# largest number of buffers passed on the way.
proc tree_size {net} {
  set sinks 0
  set depth 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {__(buf|clkbuf)_\d+$} $master]} {
      set output [[$inst findITerm X] getNet]
      lassign [tree_size $output] below below_depth
      incr sinks $below
      set depth [expr {max($depth, $below_depth + 1)}]
    } else {
      incr sinks
    }
  }
  return [list $sinks $depth]
}

# Reset trees
#
# Each reset synchronizer output reaches its whole domain. Buffer the nets
# for slew and length before the clock tree, so that the tree builder sees
# the final cells, and report each tree's size.
set reset_nets {u_ch0.base_rst_n u_ch0.datapath_rst_n u_ch1.base_rst_n u_ch1.datapath_rst_n core_rst_n}
estimate_parasitics -placement
repair_electrical
foreach name $reset_nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no reset net $name"
  }
  lassign [tree_size $net] sinks depth
  puts [format "reset tree %-24s %5d sinks, %d buffer levels" $name $sinks $depth]
}

# Clock roots
#
# Each clock port feeds one clock mux. The placer left the core mux near
# scan_clk, 1.7 mm from core_clk, so the SDC's buf_2 port driver charged the
# whole trunk. Every mux moves beside its clock pin.
set core [$block getCoreArea]
foreach clock {ch0_clk ch1_clk core_clk} {
  set port [$block findBTerm $clock]
  set mux($clock) [[lindex [[$port getNet] getITerms] 0] getInst]
  lassign [centre_of [[lindex [$port getBPins] 0] getBBox]] x y
  set x [expr {min(max($x, [$core xMin] + 4 * $dbu), [$core xMax] - 12 * $dbu)}]
  set y [expr {min(max($y, [$core yMin] + 4 * $dbu), [$core yMax] - 8 * $dbu)}]
  $mux($clock) setLocation $x $y
  set mux_net($clock) [[$mux($clock) findITerm X] getNet]
  puts "$clock: [$mux($clock) getName] beside the pin at [microns $x] [microns $y]"
}

# Clock trees
#
# The stock tree builder's binary H-tree of clkbuf_16 gave the core clock
# six levels below its root and 4.05 ns of insertion at ss, where each
# buffer level costs about 0.45 ns. A clkinv_16 drives the same load in
# about half that time, so every tree here is made of inverters, an even
# number of them on every path. A clkinv_8 beside the mux drives the wire
# to the tree, with a clkinv_16 halfway along a wire longer than
# root_repeater_length. There the root inverter is a clkinv_16 as well,
# since in run route-2 the core clock's clkinv_8 drove the first 1,093 um
# at 0.477 ns of slew at ss. The tree is a hub at the middle of its sinks
# and the levels of tree_fanouts below it. The sinks are cut in two across
# the longer side of their box, at its middle unless that leaves less than
# a quarter of them on one side, and each group gets an inverter at its
# centre. Equal counts instead made the sparse groups wide and their
# branches 0.75 ns late. The SRAM clock pins are sinks like any register.
# A leaf drives at most leaf_sinks registers within leaf_span microns of
# half perimeter: in run groute-8 a leaf of 16 registers spread over
# 243 by 340 um in the grader gave 61 clock pins 176.8 ps of slew at
# typical, against 150 ps.
set root_inverter_cell sky130_fd_sc_hd__clkinv_8
set tree_inverter_cell sky130_fd_sc_hd__clkinv_16
set root_repeater_length 800.0
set leaf_inverter_cell sky130_fd_sc_hd__clkinv_8
set leaf_sinks 24
set leaf_span 200.0
set wide_group_leaves 4
set root_master [[ord::get_db] findMaster $root_inverter_cell]
set tree_master [[ord::get_db] findMaster $tree_inverter_cell]
array set tree [list \
  inner $tree_master \
  leaf [[ord::get_db] findMaster $leaf_inverter_cell] \
  leaf_sinks $leaf_sinks \
  leaf_span $leaf_span \
  sig_type CLOCK]

# number of leaves that build_leaves would give these sinks
proc leaf_count {sinks} {
  set registers {}
  set count 0
  foreach sink $sinks {
    if {[[[[lindex $sink 2] getInst] getMaster] isBlock]} {
      incr count
    } else {
      lappend registers $sink
    }
  }
  if {![llength $registers]} {
    return $count
  }
  set parts 1
  while {[llength $registers] > $parts * $::tree(leaf_sinks)} {
    set parts [expr {$parts * 2}]
  }
  foreach group [split_sinks $registers $parts] {
    incr count [llength [split_wide $group]]
  }
  return $count
}

proc register_span {sinks} {
  set registers {}
  foreach sink $sinks {
    if {![[[[lindex $sink 2] getInst] getMaster] isBlock]} {
      lappend registers $sink
    }
  }
  if {[llength $registers] < 2} {
    return 0.0
  }
  return [span_of $registers]
}

# Build the levels of fan-outs as build_level does, except at the last
# level above the leaves. There a group whose registers span more than
# leaf_span gets an inverter of its own, beside the one that its narrow
# siblings share and on the same input, so that the inversions on its paths
# stay even. In run route-2 the wide groups' leaves all hung on one
# clkinv_16, which drove 13 leaves in the grader at 0.584 ns of slew at ss
# and made the core skew 0.900 ns.
proc build_clock_level {input_net sinks fanouts name} {
  if {[llength $fanouts] > 1} {
    lassign [clear_of_macros {*}[centroid $sinks]] x y
    set net [place_driver $::tree(inner) $name $input_net $x $y $::tree(sig_type)]
    incr ::tree(cells)
    set index 0
    foreach group [split_sinks $sinks [lindex $fanouts 0]] {
      build_clock_level $net $group [lrange $fanouts 1 end] ${name}_$index
      incr index
    }
    share_load [$::block findInst $name] $input_net
    return
  }

  set shared {}
  set index 0
  foreach group [split_sinks $sinks [lindex $fanouts 0]] {
    if {[register_span $group] > $::tree(leaf_span)} {
      build_wide_group $input_net $group ${name}_$index
    } else {
      lappend shared [list $group ${name}_$index]
    }
    incr index
  }
  if {![llength $shared]} {
    return
  }
  set narrow {}
  foreach entry $shared {
    lappend narrow {*}[lindex $entry 0]
  }
  lassign [clear_of_macros {*}[centroid $narrow]] x y
  set net [place_driver $::tree(inner) $name $input_net $x $y $::tree(sig_type)]
  incr ::tree(cells)
  foreach entry $shared {
    build_leaves $net {*}$entry
  }
  share_load [$::block findInst $name] $input_net
}

# Give a wide group an inverter at its centre over its leaves, halving it
# first while it needs more than wide_group_leaves leaves.
proc build_wide_group {input_net sinks name} {
  if {[llength $sinks] > 1 && [leaf_count $sinks] > $::wide_group_leaves} {
    set index 0
    foreach half [split_sinks $sinks 2] {
      build_wide_group $input_net $half ${name}_$index
      incr index
    }
    return
  }
  lassign [clear_of_macros {*}[centroid $sinks]] x y
  set net [place_driver $::tree(inner) ${name}_driver $input_net $x $y $::tree(sig_type)]
  incr ::tree(cells)
  incr ::tree(wide)
  build_leaves $net $sinks $name
  share_load [$::block findInst ${name}_driver] $input_net
}

# Halve the load of an inverter that would drive more than
# max_driver_load with a second inverter on the same input, at the middle
# of the loads that it takes over or beside the first. Each level is checked after the levels
# below it have shared their loads, up to the root, since every copy adds
# to its parent's load. The load is the inputs and wire_capacitance per
# micron of the rectilinear spanning tree from the driver to its loads.
# Run route-3 checked only the three levels above the leaves, by the half
# perimeter of the loads' box, and core_clk_hub_1 came to drive six
# clkinv_16 over 2,922 um of spanning tree. On a global route of its tree
# that net held 0.62 pF of wire, and its loads saw up to 1.47 ns of slew
# at ss. There the core tree nets held 0.19 to 0.22 fF per micron of
# spanning tree, and a clkinv_16 gave about 1.1 ns of slew per pF at ss.
# A smaller inverter may drive a share of that load in proportion to its
# input capacitance.
set max_driver_load 0.30
set wire_capacitance 0.00022
set input_capacitance {
  sky130_fd_sc_hd__clkinv_4 0.0102
  sky130_fd_sc_hd__clkinv_8 0.0202
  sky130_fd_sc_hd__clkinv_16 0.0377
}

# length in microns of the rectilinear spanning tree over points {x y ...}
proc spanning_length {points} {
  set reached [list [lindex $points 0]]
  set left [lrange $points 1 end]
  set length 0
  while {[llength $left]} {
    set shortest {}
    set index 0
    foreach point $left {
      lassign $point x y
      foreach node $reached {
        set distance [expr {abs($x - [lindex $node 0]) + abs($y - [lindex $node 1])}]
        if {$shortest eq "" || $distance < $shortest} {
          set shortest $distance
          set nearest $index
        }
      }
      incr index
    }
    incr length $shortest
    lappend reached [lindex $left $nearest]
    set left [lreplace $left $nearest $nearest]
  }
  return [microns $length]
}

proc driver_load {inst} {
  set points [list [centre_of [$inst getBBox]]]
  set load 0.0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    lappend points [centre_of [$iterm getBBox]]
    set master [[[$iterm getInst] getMaster] getName]
    set load [expr {$load + ([dict exists $::input_capacitance $master] ? [dict get $::input_capacitance $master] : 0.002)}]
  }
  return [expr {$load + $::wire_capacitance * [spanning_length $points]}]
}

proc share_load {inst input_net {placement centre}} {
  set loads {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [centre_of [$iterm getBBox]] x y
      lappend loads [list $x $y $iterm]
    }
  }
  set master [$inst getMaster]
  set limit [expr {$::max_driver_load * [dict get $::input_capacitance [$master getName]]
    / [dict get $::input_capacitance $::tree_inverter_cell]}]
  if {[llength $loads] < 2 || [driver_load $inst] <= $limit} {
    return
  }
  lassign [split_sinks $loads 2] kept moved
  if {$placement eq "beside"} {
    lassign [centre_of [$inst getBBox]] x y
  } else {
    lassign [clear_of_macros {*}[centroid $kept]] x y
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    lassign [clear_of_macros {*}[centroid $moved]] x y
  }
  set copy 1
  while {[$::block findInst [$inst getName]_share_$copy] ne "NULL"} {
    incr copy
  }
  set name [$inst getName]_share_$copy
  set net [place_driver $master $name $input_net $x $y $::tree(sig_type)]
  foreach load $moved {
    set iterm [lindex $load 2]
    $iterm disconnect
    $iterm connect $net
  }
  incr ::tree(cells)
  incr ::tree(halved)
  share_load $inst $input_net $placement
  share_load [$::block findInst $name] $input_net $placement
}

foreach clock {ch0_clk ch1_clk core_clk} {
  set sinks {}
  foreach iterm [$mux_net($clock) getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [centre_of [$iterm getBBox]] x y
    lappend sinks [list $x $y $iterm]
  }

  # root inverter, and a repeater halfway along a long root wire
  lassign [centre_of [$mux($clock) getBBox]] x0 y0
  lassign [clear_of_macros {*}[centroid $sinks]] x1 y1
  set inversions [expr {2 + [llength $tree_fanouts($clock)]}]
  set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$length > $root_repeater_length} {
    set net [place_driver $tree_master ${clock}_root $mux_net($clock) $x0 $y0]
    lassign [clear_of_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
    set net [place_driver $tree_master ${clock}_root_repeater $net $x $y]
    incr inversions
    puts [format "%s: root wire of %.0f um split at %.0f %.0f um" $clock $length [microns $x] [microns $y]]
  } else {
    set net [place_driver $root_master ${clock}_root $mux_net($clock) $x0 $y0]
  }
  if {$inversions % 2} {
    error "$clock would reach its registers inverted: change its tree_fanouts"
  }

  set tree(cells) 0
  set tree(wide) 0
  set tree(halved) 0
  build_clock_level $net $sinks $tree_fanouts($clock) ${clock}_hub

  # Share the hubs among copies of the root repeater beside it, and leave
  # the root inverter alone on the clock mux. In run cts-u1 the copies
  # moved to the middle of their hubs, and on a global route the root
  # inverter drove 2,555 um to one of them at 0.64 ns of slew at ss. In
  # run cts-u2 they stayed halfway to their hubs, four root inverters
  # beside the mux2_4 drove them, and the mux output had 0.75 ns of slew
  # at ss. In run cts-u3 the one root inverter drove four repeaters, with
  # 0.39 pF on a global route and 0.43 ns of slew at ss.
  set repeater [$block findInst ${clock}_root_repeater]
  if {$repeater ne "NULL"} {
    share_load $repeater [[[$block findInst ${clock}_root] findITerm Y] getNet] beside
  }
  puts [format "%s: %d sinks, %d inverters below the root, %d over wide groups, %d sharing a load" \
    $clock [llength $sinks] $tree(cells) $tree(wide) $tree(halved)]
}

# Give the root wires twice the width and spacing, to cut their resistance
# and coupling.
create_ndr -name clock_trunk -width {met1 0.14 met2 0.14 met3 0.6 met4 0.6} -spacing {met1 0.14 met2 0.14 met3 0.6 met4 0.6}
foreach net [$block getNets] {
  if {[regexp {_clk_root(_repeater)?(_share_\d+)*_net$} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
  }
}
set_placement_padding -masters $padded_cells -left 1 -right 1
legalize

# Time with the tree. Port budgets follow the mean arrival, so the SDC is
# read again once the tree is built.
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_timing_summary $output_dir/timing_before_repair.txt

# Size the trees for slew. Sign-off allows 150 ps at every register clock
# pin at typical, which the flow does not time. In run route-2 the clock
# pin slew at ss was 1.48 to 1.87 times that at typical, so a clock pin
# may have clock_pin_slew_limit at ss, about 120 ps at typical. An
# inverter inside the tree may have inner_slew_limit.
set clock_pin_slew_limit 0.18
set inner_slew_limit 0.30
set larger {
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}
set smaller {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
}

proc slew_at {pin} {
  expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}
}

proc tree_children {inst} {
  set children {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set child [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *_hub* [$child getName]]} {
      lappend children $child
    }
  }
  return $children
}

# worst slew at the clock pins below an inverter
proc clock_pin_slew {inst} {
  set children [tree_children $inst]
  if {[llength $children]} {
    set worst 0.0
    foreach child $children {
      set worst [expr {max($worst, [clock_pin_slew $child])}]
    }
    return $worst
  }
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[[$inst findITerm Y] getNet] getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [slew_at $pin])}]
    }
  }
  return $worst
}

proc slew_fits {inst} {
  if {[llength [tree_children $inst]]
      && [slew_at [get_pins [$inst getName]/Y]] > $::inner_slew_limit} {
    return 0
  }
  return [expr {[clock_pin_slew $inst] <= $::clock_pin_slew_limit}]
}

# Size up each inverter whose own clock pins or output are over the limits.
proc size_up_tree {clock} {
  set resized 0
  foreach inst [$::block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match ${clock}_hub* [$inst getName]] || ![dict exists $::larger $name]} {
      continue
    }
    if {[llength [tree_children $inst]]} {
      set over [expr {[slew_at [get_pins [$inst getName]/Y]] > $::inner_slew_limit}]
    } else {
      set over [expr {[clock_pin_slew $inst] > $::clock_pin_slew_limit}]
    }
    if {$over} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $::larger $name]]
      incr resized
    }
  }
  return $resized
}

foreach clock {ch0_clk ch1_clk core_clk} {
  for {set round 1} {$round <= 2} {incr round} {
    set resized [size_up_tree $clock]
    puts "$clock slew round $round: $resized inverters sized up"
    if {!$resized} {
      break
    }
    estimate_parasitics -placement
  }
}

# Balance the branches at ss. The groups differ in density, so a sparse
# branch arrives early and a dense one late. Find the topmost inverters
# whose sinks are all early by more than balance_window, size each one step
# down, and time again. That slows the early branch at its own level and
# lightens its parent. A late branch is left alone: a larger inverter loads
# its parent and makes the whole branch later. A step that pushes a slew
# in its branch past its limit is undone, and the next round tries the
# inverters below it instead. A window of 0.40 ns and six rounds left the
# core skew at 0.708 ns at ss in run cts-u3. With 0.30 ns the balance
# settled after nine rounds in run cts-u4, at 0.674 ns.
set balance_window 0.30

# latest arrival at the output of any leaf below an inverter
proc subtree_latest {inst} {
  set latest -1.0
  set children [tree_children $inst]
  foreach child $children {
    set latest [expr {max($latest, [subtree_latest $child])}]
  }
  if {![llength $children]} {
    set latest [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  }
  dict set ::latest_below [$inst getName] $latest
  return $latest
}

proc early_branches {inst limit} {
  set name [[$inst getMaster] getName]
  if {[dict get $::latest_below [$inst getName]] < $limit && [dict exists $::smaller $name]
      && ![dict exists $::kept $inst]} {
    return [list $inst]
  }
  set found {}
  foreach child [tree_children $inst] {
    lappend found {*}[early_branches $child $limit]
  }
  return $found
}

foreach clock {ch0_clk ch1_clk core_clk} {
  set hubs {}
  foreach inst [$block getInsts] {
    if {[regexp "^${clock}_hub(_share_\\d+)*\$" [$inst getName]]} {
      lappend hubs $inst
    }
  }
  set kept [dict create]
  for {set round 1} {$round <= 10} {incr round} {
    set latest_below [dict create]
    set latest -1.0
    foreach hub $hubs {
      set latest [expr {max($latest, [subtree_latest $hub])}]
    }
    set tried {}
    foreach hub $hubs {
      lappend tried {*}[early_branches $hub [expr {$latest - $balance_window}]]
    }
    foreach inst $tried {
      dict set kept $inst [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster [dict get $smaller [[$inst getMaster] getName]]]
    }
    estimate_parasitics -placement
    set undone 0
    foreach inst $tried {
      if {[slew_fits $inst]} {
        dict unset kept $inst
      } else {
        $inst swapMaster [dict get $kept $inst]
        incr undone
      }
    }
    puts [format "%s balance round %d: latest leaf %.3f ns, %d inverters sized down, %d undone for slew" \
      $clock $round $latest [expr {[llength $tried] - $undone}] $undone]
    if {![llength $tried]} {
      break
    }
    if {$undone} {
      estimate_parasitics -placement
    }
  }
}
legalize
estimate_parasitics -placement
report_timing_summary $output_dir/timing_balanced.txt

# repair slew and length, then setup and hold at both corners
repair_electrical
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_iterations $repair_iterations
repair_hold $hold_margin -allow_setup_violations
legalize
check_placement -verbose

# reports
estimate_parasitics -placement
report_timing_summary $output_dir/timing.txt
foreach corner $corners {
  foreach clock {ch0_clk ch1_clk core_clk} {
    report_checks -scenes $corner -path_delay max -to [get_clocks $clock] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/paths_${corner}_$clock.txt
    report_checks -scenes $corner -path_delay min -to [get_clocks $clock] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/hold_${corner}_$clock.txt
  }
}
report_clock_skew > $output_dir/skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/electrical.txt
report_design_area
write_checkpoint cts

# Reset and clock trees

source [file join [file dirname [info script]] open.tcl]
read_checkpoint place
read_constraints

set output_dir $build_dir/cts
file mkdir $output_dir
source [file join [file dirname [info script]] distribution.tcl]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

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
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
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
# root_repeater_length. The tree is a hub at the middle of its sinks and
# the levels of tree_fanouts below it. The sinks are cut in two across the
# longer side of their box, at its middle unless that leaves less than a
# quarter of them on one side, and each group gets an inverter at its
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
set root_master [[ord::get_db] findMaster $root_inverter_cell]
set tree_master [[ord::get_db] findMaster $tree_inverter_cell]
array set tree [list \
  inner $tree_master \
  leaf [[ord::get_db] findMaster $leaf_inverter_cell] \
  leaf_sinks $leaf_sinks \
  leaf_span $leaf_span \
  sig_type CLOCK]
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
  set net [place_driver $root_master ${clock}_root $mux_net($clock) $x0 $y0]
  set inversions [expr {2 + [llength $tree_fanouts($clock)]}]
  set length [microns [expr {abs($x1 - $x0) + abs($y1 - $y0)}]]
  if {$length > $root_repeater_length} {
    lassign [clear_of_macros [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]] x y
    set net [place_driver $tree_master ${clock}_root_repeater $net $x $y]
    incr inversions
    puts [format "%s: root wire of %.0f um split at %.0f %.0f um" $clock $length [microns $x] [microns $y]]
  }
  if {$inversions % 2} {
    error "$clock would reach its registers inverted: change its tree_fanouts"
  }

  set tree(cells) 0
  build_level $net $sinks $tree_fanouts($clock) ${clock}_hub
  set groups [expr [join $tree_fanouts($clock) *]]
  puts [format "%s: %d sinks, %d inverters below the root, %d groups above the leaves" $clock [llength $sinks] $tree(cells) $groups]
}

# Give the root wires twice the width and spacing, to cut their resistance
# and coupling.
create_ndr -name clock_trunk -width {met1 0.14 met2 0.14 met3 0.6 met4 0.6} -spacing {met1 0.14 met2 0.14 met3 0.6 met4 0.6}
foreach net [$block getNets] {
  if {[regexp {_clk_root(_repeater)?_net$} [$net getName]]} {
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

# Balance the branches at ss. The groups differ in density, so a sparse
# branch arrives early and a dense one late. Find the topmost inverters
# whose sinks are all early by more than balance_window, size each one step
# down, and time again. That slows the early branch at its own level and
# lightens its parent. A late branch is left alone: a larger inverter loads
# its parent and makes the whole branch later. A step that could double an
# output slew past leaf_slew_limit (inner_slew_limit above the leaves) is
# taken further down the branch instead, which keeps the clock pin slew at
# typical under 150 ps.
set balance_window 0.40
set leaf_slew_limit 0.08
set inner_slew_limit 0.20
set smaller {
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
}

# latest arrival at the output of any leaf below an inverter
proc subtree_latest {inst} {
  set latest -1.0
  set children 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set child [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *_hub* [$child getName]]} {
      set latest [expr {max($latest, [subtree_latest $child])}]
      incr children
    }
  }
  if {!$children} {
    set latest [get_property [get_pins [$inst getName]/Y] arrival_max_rise]
  }
  dict set ::latest_below [$inst getName] $latest
  return $latest
}

proc slow_early_branches {inst limit} {
  set name [[$inst getMaster] getName]
  set pin [get_pins [$inst getName]/Y]
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  set leaf [expr {[dict get $::latest_below [$inst getName]] == [get_property $pin arrival_max_rise]}]
  if {[dict get $::latest_below [$inst getName]] < $limit && [dict exists $::smaller $name]
      && $slew < ($leaf ? $::leaf_slew_limit : $::inner_slew_limit)} {
    $inst swapMaster [[ord::get_db] findMaster [dict get $::smaller $name]]
    incr ::resized
    return
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    set child [$iterm getInst]
    if {[$iterm isInputSignal] && [string match *_hub* [$child getName]]} {
      slow_early_branches $child $limit
    }
  }
}

foreach clock {ch0_clk ch1_clk core_clk} {
  set hub [$block findInst ${clock}_hub]
  for {set round 1} {$round <= 4} {incr round} {
    set latest_below [dict create]
    set latest [subtree_latest $hub]
    set resized 0
    slow_early_branches $hub [expr {$latest - $balance_window}]
    puts [format "%s balance round %d: latest leaf %.3f ns, %d inverters sized down" $clock $round $latest $resized]
    if {!$resized} {
      break
    }
    estimate_parasitics -placement
  }
}
legalize
estimate_parasitics -placement
report_timing_summary $output_dir/timing_balanced.txt

# repair slew and length, then setup and hold at both corners
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 0 -max_iterations $repair_iterations
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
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

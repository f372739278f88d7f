# Clock branch delays

source [file join [file dirname [info script]] open.tcl]
read_checkpoint cts
source [file join [file dirname [info script]] distribution.tcl]
set ::clock_tree_built 1
read_constraints

set output_dir $build_dir/clock_delay
file mkdir $output_dir
set block [ord::get_db_block]

proc is_tree_cell {inst clock} {
  set name [$inst getName]
  expr {[string match ${clock}_hub* $name] || [string match ${clock}_delay_* $name]}
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# earliest and latest arrival at ss at the sinks below a tree net
proc sink_range {net clock} {
  set key [$net getName]
  if {[dict exists $::sink_ranges $key]} {
    return [dict get $::sink_ranges $key]
  }
  set earliest 1e9
  set latest -1e9
  foreach pin [get_pins -of_objects [get_nets $key]] {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set full_name [get_full_name $pin]
    set inst [$::block findInst [string range $full_name 0 [expr {[string last / $full_name] - 1}]]]
    if {$inst ne "NULL" && [is_tree_cell $inst $clock]} {
      lassign [sink_range [output_net $inst] $clock] low high
    } else {
      set low [get_property $pin arrival_max_rise]
      set high $low
    }
    set earliest [expr {min($earliest, $low)}]
    set latest [expr {max($latest, $high)}]
  }
  dict set ::sink_ranges $key [list $earliest $latest]
  return [list $earliest $latest]
}

# The topmost tree cells below a net whose sinks all arrive more than
# the window before the target.
proc early_children {net clock target window} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![is_tree_cell $inst $clock]} {
      continue
    }
    set below [output_net $inst]
    lassign [sink_range $below $clock] low high
    if {$target - $high > $window} {
      lappend found $iterm
    } elseif {![string match ${clock}_delay_* [$inst getName]]} {
      lappend found {*}[early_children $below $clock $target $window]
    }
  }
  return $found
}

# Put a delay cell in front of each early branch, in front of the delay
# cells already there too, and return the count of cells placed. A slower
# cell in place of a fast one overshot by up to 0.76 ns on the routes.
proc delay_early_branches {clock root_nets window} {
  set ::sink_ranges [dict create]
  set latest -1e9
  foreach net $root_nets {
    set latest [expr {max($latest, [lindex [sink_range $net $clock] 1])}]
  }
  set placed 0
  foreach net $root_nets {
    foreach iterm [early_children $net $clock $latest $window] {
      set name ${clock}_delay_$::delay_count
      incr ::delay_count
      lassign [centre_of [[$iterm getInst] getBBox]] x y
      set input_net [$iterm getNet]
      $iterm disconnect
      set output [place_driver [[ord::get_db] findMaster $::delay_cell] $name $input_net $x $y]
      $iterm connect $output
      incr placed
    }
  }
  return $placed
}

proc report_sink_ranges {label} {
  foreach clock {ch0_clk ch1_clk core_clk} {
    set ::sink_ranges [dict create]
    set earliest 1e9
    set latest -1e9
    foreach net [dict get $::tree_roots $clock] {
      lassign [sink_range $net $clock] low high
      set earliest [expr {min($earliest, $low)}]
      set latest [expr {max($latest, $high)}]
    }
    puts [format "%s %-8s sinks %.3f to %.3f ns at ss, spread %.3f ns" $label $clock $earliest $latest [expr {$latest - $earliest}]]
  }
}

# Route the design globally, as the global route stage does, to time the
# trees on routes.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 50 -allow_congestion
estimate_parasitics -global_routing
report_timing_summary $output_dir/timing_before.txt

# the nets on the outputs of the top hubs
set tree_roots [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(ch0_clk|ch1_clk|core_clk)_hub(_share_\d+)*$} [$inst getName] -> clock]} {
    dict lappend tree_roots $clock [output_net $inst]
  }
}

# Size the leaves for slew on the routes. The tree stage sizes them
# against clock_pin_slew_limit at ss on placement estimates, and in run
# route-6 sign-off then found 180.74 ps at typical (limit 150 ps) at 112
# clock pins, below clkinv_4 leaves that drove 20 to 25 registers in the
# core's west half. Here the same limit is applied on the global routes,
# before the branch delays, so that the delays balance the sized tree.
set clock_pin_slew_limit 0.18
set larger {
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
}

proc is_leaf {inst clock} {
  foreach iterm [[output_net $inst] getITerms] {
    if {[$iterm isInputSignal] && [is_tree_cell [$iterm getInst] $clock]} {
      return 0
    }
  }
  return 1
}

proc leaf_slew {inst} {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets [[output_net $inst] getName]]] {
    if {[get_property $pin direction] eq "input"} {
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  set over {}
  foreach inst [$block getInsts] {
    foreach clock {ch0_clk ch1_clk core_clk} {
      if {[string match ${clock}_hub* [$inst getName]] && [is_leaf $inst $clock]} {
        set slew [leaf_slew $inst]
        if {$slew > $clock_pin_slew_limit} {
          lappend over $inst $slew
        }
      }
    }
  }
  set resized 0
  set unsized 0
  global_route -start_incremental -allow_congestion
  foreach {inst slew} $over {
    set master [[$inst getMaster] getName]
    if {[dict exists $larger $master]} {
      $inst swapMaster [[ord::get_db] findMaster [dict get $larger $master]]
      incr resized
    } else {
      incr unsized
    }
  }
  legalize
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  puts "leaf slew round $round: [expr {[llength $over] / 2}] leaves over $clock_pin_slew_limit ns at ss, $resized sized up, $unsized already largest"
  if {!$resized} {
    break
  }
}

# Delay the early branches of the core tree. The tree stage balances on
# placement estimates, and on global routes the detours round the SRAMs
# spread the core tree's sinks over 0.95 ns at ss, the north-east branches
# earliest. Sizing their inverters down stopped at the slew limit. So each
# branch whose sinks all arrive more than branch_delay_window before the
# latest gets a buffer at its input, and one more each round while it stays
# early. The window is larger than the buffer's delay, so that no branch
# comes out later than the latest. The changes are timed on incremental
# routes, and the global route stage routes the whole design again in a
# session of its own, because repair_design after these rounds stopped
# with EST-0104 in the same session.
set delay_cell sky130_fd_sc_hd__clkbuf_4
set branch_delay_window 0.45
set delay_count 0
report_sink_ranges "before the branch delays:"
for {set round 1} {$round <= 8} {incr round} {
  global_route -start_incremental -allow_congestion
  set placed [delay_early_branches core_clk [dict get $tree_roots core_clk] $branch_delay_window]
  legalize
  global_route -end_incremental -allow_congestion
  estimate_parasitics -global_routing
  report_sink_ranges "branch delay round $round, $placed buffers placed:"
  if {!$placed} {
    break
  }
}
report_timing_summary $output_dir/timing.txt
write_checkpoint clock_delay

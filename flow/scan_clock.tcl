# Scan clock legs and shift-mode hold

source [file join [file dirname [info script]] open.tcl]
read_checkpoint clock_delay
source [file join [file dirname [info script]] distribution.tcl]
set ::clock_tree_built 1
read_constraints shift

set output_dir $build_dir/scan_clock
file mkdir $output_dir

# Scan clock legs
#
# In shift mode scan_clk passes all three clock muxes, and every domain
# runs on it. Each mux stands beside its own clock's pin, and scan_clk
# enters on the south edge. In run groute-8 the repair's buffers took
# scan_clk 1.4 ns to the ch1 mux, 2.1 ns to the ch0 mux and 3.4 ns to the
# core mux in the north-east corner, and below the muxes the core tree
# takes 2.9 ns and the channel trees 1.3 to 1.4 ns at ss. The core
# registers were then clocked 3.6 ns after those of channel 1, which failed
# hold between the domains by 2.8 ns and the port registers' skew on
# scan_clk by 1.7 ns. Here the repair's buffers go; a root buffer at the
# pin drives one leg of repeaters to each mux, and a chain of delay buffers
# in front of an early domain's mux brings the domains' mean register
# arrivals at ss within scan_clock_balance_window of the latest.
set port_net [[$block findBTerm scan_clk] getNet]
lassign [sinks_through_buffers $port_net] sinks old_buffers
set clocks {ch0_clk ch1_clk core_clk}
foreach clock $clocks {
  set port [$block findBTerm $clock]
  set mux($clock) [[lindex [[$port getNet] getITerms] 0] getInst]
}
if {[llength $sinks] != 3} {
  error "scan_clk reaches [llength $sinks] pins, expected the three clock muxes"
}
foreach sink $sinks {
  set iterm [lindex $sink 2]
  foreach clock $clocks {
    if {[$iterm getInst] eq $mux($clock)} {
      set mux_pin($clock) $iterm
    }
  }
  $iterm disconnect
}
foreach clock $clocks {
  if {![info exists mux_pin($clock)]} {
    error "scan_clk does not reach the $clock mux"
  }
}
remove_buffer_cells $old_buffers

# root buffer beside the pin
set core [$block getCoreArea]
set root_master [[ord::get_db] findMaster $scan_clock_root_cell]
set leg_master [[ord::get_db] findMaster $scan_clock_leg_cell]
set delay_master [[ord::get_db] findMaster $scan_clock_delay_cell]
lassign [centre_of [[lindex [[$block findBTerm scan_clk] getBPins] 0] getBBox]] x y
set x0 [expr {min(max($x, [$core xMin] + 4 * $dbu), [$core xMax] - 12 * $dbu)}]
set y0 [expr {min(max($y, [$core yMin] + 4 * $dbu), [$core yMax] - 8 * $dbu)}]
set root_net [place_driver $root_master scan_clk_root $port_net $x0 $y0]
set made [list scan_clk_root]

# one leg to each mux, north from the root and then across, with a
# repeater every scan_clock_leg_length microns
foreach clock $clocks {
  lassign [centre_of [$mux_pin($clock) getBBox]] x1 y1
  set rise [expr {abs($y1 - $y0)}]
  set length [expr {$rise + abs($x1 - $x0)}]
  set repeaters [expr {int([microns $length] / $scan_clock_leg_length)}]
  set net $root_net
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
    set name scan_clk_${clock}_leg_$index
    set net [place_driver $leg_master $name $net $x $y]
    lappend made $name
  }
  set leg_end($clock) $net
  $mux_pin($clock) connect $net
  set delays($clock) 0
  puts [format "scan_clk leg to the %s mux: %.0f um, %d repeaters" $clock [microns $length] $repeaters]
}

# Clock pins below a mux: through the tree's inverters and buffers to the
# first pins that are neither.
proc clock_pins_below {inst} {
  set pins {}
  set insts [list $inst]
  while {[llength $insts]} {
    set inst [lindex $insts 0]
    set insts [lrange $insts 1 end]
    set net NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set child [$iterm getInst]
      if {[regexp {__(clkinv|clkbuf|inv|buf)_\d+$} [[$child getMaster] getName]]} {
        lappend insts $child
      } else {
        lappend pins "[$child getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach name $pins {
    set sum [expr {$sum + [get_property [get_pins $name] arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

foreach clock $clocks {
  set pins($clock) [clock_pins_below $mux($clock)]
}

# Add delay buffers in front of each early mux, a few at a time, until
# the domains' mean arrivals lie within the window. Each round is timed
# after legalizing: delay buffers stacked at the mux and spread only at the
# end put 0.45 ns more into the ch1 leg than the balance had measured.
# A delay buffer adds about 0.18 ns at ss; each round adds three quarters
# of what the gap asks for.
set unit_estimate 0.18
for {set round 1} {$round <= 20} {incr round} {
  legalize
  estimate_parasitics -placement
  set latest -1.0
  foreach clock $clocks {
    set arrival($clock) [mean_arrival $pins($clock)]
    set latest [expr {max($latest, $arrival($clock))}]
  }
  set report {}
  set added 0
  foreach clock $clocks {
    set gap [expr {$latest - $arrival($clock)}]
    lappend report [format "%s %.3f ns" $clock $arrival($clock)]
    if {$gap <= $scan_clock_balance_window} {
      continue
    }
    set count [expr {max(1, int(0.75 * $gap / $unit_estimate))}]
    for {set index 0} {$index < $count} {incr index} {
      lassign [centre_of [$mux($clock) getBBox]] x y
      set name scan_clk_${clock}_delay_[incr delays($clock)]
      $mux_pin($clock) disconnect
      set net [place_driver $delay_master $name $leg_end($clock) $x $y]
      $mux_pin($clock) connect $net
      set leg_end($clock) $net
      lappend made $name
      incr added
    }
  }
  puts "scan_clk balance round $round: mean register arrival at ss [join $report {, }]; $added delay buffers added"
  if {!$added} {
    break
  }
}

# The legs are the scan clock's tree. In functional mode scan_clk has no
# clock, and the repairs there must leave its cells as built. Their nets
# stay free: the antenna repair after global routing puts diodes on them.
foreach name $made {
  set_dont_touch [get_cells $name]
}
legalize
estimate_parasitics -placement

# Shift-mode hold. The functional repairs see the paths between domains as
# crossings, which have no hold check; in shift mode they are timed on one
# clock. Repair what the balance leaves, at both corners.
proc report_shift_summary {file} {
  set lines {}
  foreach corner $::corners {
    set setup [worst_slack_of [find_timing_paths -scenes $corner -path_delay max -group_path_count 1]]
    set hold [worst_slack_of [find_timing_paths -scenes $corner -path_delay min -group_path_count 1]]
    set failing [find_timing_paths -scenes $corner -path_delay min -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max 0.0]
    lappend lines [format "%-3s scan_clk  setup WNS %8.3f ns hold WNS %8.3f ns failing hold endpoints %6d" \
      $corner $setup $hold [llength $failing]]
  }
  foreach clock $::clocks {
    lappend lines [format "mean register arrival at ss, %-8s %.3f ns (%d pins)" $clock \
      [mean_arrival $::pins($clock)] [llength $::pins($clock)]]
  }
  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}
report_shift_summary $output_dir/timing_before_repair.txt
repair_hold $shift_hold_margin
legalize
check_placement -verbose

estimate_parasitics -placement
report_shift_summary $output_dir/timing.txt
foreach corner $corners {
  report_checks -scenes $corner -path_delay min -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/hold_$corner.txt
}
report_design_area
write_checkpoint scan_clock

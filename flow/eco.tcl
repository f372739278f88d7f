# Timing ECO on the routed database

source [file join [file dirname [info script]] open.tcl]

# The functional round (ECO_MODE func) repairs the routed database; the
# shift round then repairs hold in shift mode on the functional round's
# result, in a session of its own, because a second mode's SDC can't be
# read over the first one's port delays.
set mode [expr {[info exists ::env(ECO_MODE)] && $::env(ECO_MODE) ne "" ? $::env(ECO_MODE) : "func"}]
set source_stage [dict get {func antenna shift eco} $mode]
# Later functional rounds repair the previous round's result.
if {[info exists ::env(ECO_SOURCE)] && $::env(ECO_SOURCE) ne ""} {
  set source_stage $::env(ECO_SOURCE)
}
read_checkpoint $source_stage
set ::clock_tree_built 1
read_constraints $mode
set_thread_count $route_thread_count

set output_dir $build_dir/eco
file mkdir $output_dir
set block [ord::get_db_block]

# Time on the parasitics extracted from the routed database. Extracting here
# would drop the router's patches from the database that this stage writes.
foreach corner $corners {
  read_spef -corner $corner $build_dir/$source_stage/$corner.spef
}
if {$mode eq "func"} {
  report_timing_summary $output_dir/timing_before.txt
}

# Note each cell's master and place, to find what a repair touched.
proc cell_snapshot {} {
  set cells [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $cells
}

# Pins and nets that break a slew, capacitance or fanout limit
proc electrical_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [string trim [sta::redirect_string_end]]
}

proc violating_nets {report} {
  set nets [dict create]
  foreach line [split $report \n] {
    if {![regexp {^(\S+/\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {$net ne "NULL"} {
      dict set nets [$net getName] 1
    }
  }
  return $nets
}

# An undone resize leaves its net as it was before the repair. Each such
# net that broke a limit before the repair gets a buffer beside its driver
# instead, which drives the old wire, so that only the stub from the driver
# to the buffer is new. In the first clean rebuild of release 1.0 the undo
# put back u_ch0.u_survivor.cell_4539/X at 1.09 ns of slew, and every
# later stage went on with it.
proc buffer_undone_nets {undone} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set count 0
  foreach name $undone {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || ![dict exists $::violating_before [$net getName]]} {
        continue
      }
      lassign [centre_of_box [$iterm getBBox]] x y
      set buffer_name eco_split_buffer_[llength [get_cells -quiet eco_split_buffer_*]]
      insert_buffer -buffer_cell $::eco_split_buffer_cell -net [get_nets [$net getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name $buffer_name -net_name ${buffer_name}_net
      puts "ECO: $buffer_name beside $name drives [$net getName]"
      incr count
    }
  }
  puts "ECO: $count nets of undone resizes buffered beside their drivers"
}

# A net that the repair left as it was, with the same driver and pins,
# still breaks its limit. In run route-9 the net from wire19049, a buf_16,
# ran 925 um to one scan input with 34 antenna diodes on it, and kept
# 0.82 ns of slew at its far end through three rounds, since a larger
# driver does not shorten the wire. Such a net gets a buffer halfway
# between its driver and its loads, which splits the wire in two.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]/[[[$iterm getInst] getMaster] getName]
  }
  return [lsort $pins]
}

set long_net_buffer_cell sky130_fd_sc_hd__buf_8

proc split_unrepaired_nets {signatures} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  dict for {name signature} $signatures {
    set net [$block findNet $name]
    if {$net eq "NULL" || [net_signature $net] ne $signature} {
      continue
    }
    set driver ""
    set x_sum 0.0
    set y_sum 0.0
    set loads 0
    foreach iterm [$net getITerms] {
      lassign [centre_of_box [$iterm getBBox]] x y
      if {[$iterm isOutputSignal]} {
        set driver [list $x $y]
      } elseif {[[[$iterm getInst] getMaster] getName] ne $::antenna_diode_cell} {
        set x_sum [expr {$x_sum + $x}]
        set y_sum [expr {$y_sum + $y}]
        incr loads
      }
    }
    if {$driver eq "" || $loads == 0} {
      continue
    }
    set x [expr {([lindex $driver 0] + $x_sum / $loads) / 2.0 / $dbu}]
    set y [expr {([lindex $driver 1] + $y_sum / $loads) / 2.0 / $dbu}]
    set buffer_name eco_split_buffer_[llength [get_cells -quiet eco_split_buffer_*]]
    insert_buffer -buffer_cell $::long_net_buffer_cell -net [get_nets $name] -location [list $x $y] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts [format "ECO: %s at (%.0f, %.0f) um splits %s, which the repair left over its limit" $buffer_name $x $y $name]
    incr count
  }
  puts "ECO: $count nets that the repair left over a limit split halfway"
}

# Nets from a port through its chain of buffers, up to the first cell that
# is not a buffer
proc port_buffer_nets {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    return {}
  }
  set nets {}
  set frontier [list [$bterm getNet]]
  while {[llength $frontier] > 0} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL" || [lsearch -exact $nets [$net getName]] >= 0} {
      continue
    }
    lappend nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal]} {
          lappend frontier [$out getNet]
        }
      }
    }
  }
  return $nets
}

proc centre_of_box {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Legalize the new and resized cells around the others, and strip the
# wires of every net on a cell that changed.
proc place_changed_cells {before} {
  # Hold unchanged cells in place, so that only new and resized ones move.
  # A resized cell that stood FIRM is let go: in run route-6 an sdfrtp_1
  # that the repair sized up stayed FIRM and overlapped its neighbour.
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    set resized [expr {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]}]
    if {!$resized && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    } elseif {$resized && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  legalize

  # Undo each resize that did not fit where the cell stood. In run route-6
  # the repair sized u_core.u_buffer_manager1.histogram[0][124] from
  # sdfxtp_1 to sdfxtp_2, legalizing moved it 38 um, and the global route
  # of the ECO then sent the net from update_slot[1] 200 um round
  # congestion (18 fF of wire before, 112 fF after): sign-off found that
  # flip-flop's Q at 1.18 ns of slew and the core's worst setup path behind
  # it. A resized cell that moved more than eco_resize_move goes back to its
  # master and place, with every other old cell held, and the new cells
  # are legalized round it.
  set limit [expr {round($::eco_resize_move * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set undone {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      continue
    }
    lassign [dict get $before $name] master location orient
    if {$master eq [[$inst getMaster] getName]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($x - [lindex $location 0]) + abs($y - [lindex $location 1]) <= $limit} {
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    lappend locked $inst
    lappend undone $name
  }
  if {[llength $undone]} {
    puts "ECO: [llength $undone] resizes undone, since the cells moved more than $::eco_resize_move um: $undone"
    buffer_undone_nets $undone
    legalize
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Strip the wires of every net on a new, resized or moved cell.
  set touched [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO touched [dict size $touched] nets"
}

set setup_worst [worst_slack_of [find_timing_paths -path_delay max -group_path_count 1]]
set hold_worst [worst_slack_of [find_timing_paths -path_delay min -group_path_count 1]]
set electrical ""
if {$mode eq "func"} {
  set electrical [electrical_violators]
}
set violating_before [violating_nets $electrical]
puts [format "before the %s ECO: setup %.3f ns, hold %.3f ns, electrical %s" $mode $setup_worst $hold_worst \
  [expr {$mode ne "func" ? "not checked in this mode" : $electrical eq "" ? "clean" : "violated"}]]
foreach corner $corners {
  report_checks -scenes $corner -path_delay min -group_path_count 5 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/hold_before_${mode}_$corner.txt
}

# Setup is repaired here only when the miss is small and functional. A
# larger one comes from the placement or the global routes, and buffers on
# the routed database would only lengthen the detailed route.
set repair_setup [expr {$mode eq "func" && $setup_worst < 0.0 && $setup_worst > -$eco_setup_limit}]

# ECO_REPAIR=0 passes the database through unrepaired, for a sign-off run
# that can't wait for the route after the repair.
set repair_allowed [expr {![info exists ::env(ECO_REPAIR)] || $::env(ECO_REPAIR) ne "0"}]
if {!$repair_allowed} {
  puts "ECO_REPAIR=0: no repair"
}
if {$repair_allowed && ($repair_setup || $hold_worst < $eco_hold_trigger || $electrical ne "")} {
  set before [cell_snapshot]
  set signatures [dict create]
  foreach name [dict keys $violating_before] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      dict set signatures $name [net_signature $net]
    }
  }

  # Route the clock root nets again without their trunk rule. In run
  # route-5 the route after the repair stopped with DRT-0206
  # (checkConnectivity) on seven of the nine nets that carried it, each
  # with pins not visited by its wires, whether or not the rule was taken
  # off first.
  set trunk_nets {}
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      lappend trunk_nets $net
    }
  }

  global_route -start_incremental -allow_congestion
  foreach net $trunk_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # An SRAM read port may carry only about 28 fF, and a detour around the
  # macro's edge takes more. Put a buffer right outside each such pin.
  set dbu [$block getDbUnitsPerMicron]
  set halo [expr {round(2.0 * $dbu)}]
  set height [expr {round($row_height * $dbu)}]
  foreach line [split $electrical \n] {
    if {![regexp {^(\S+[./]u_macro/dout\S+)\s.*VIOLATED} $line -> name]} {
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set iterm [sta::sta_to_db_pin $pin]
    set box [$iterm getBBox]
    set macro [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ? [$macro yMin] - $halo - $height : [$macro yMax] + $halo}]
    set buffer_name read_port_buffer_[llength [get_cells -quiet read_port_buffer_*]]
    insert_buffer -buffer_cell $port_buffer_cell -net $net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name $buffer_name -net_name ${buffer_name}_net
    puts "buffered [get_full_name $pin]"
  }

  # Buffer the SRAM inputs that break the antenna rule after the antenna
  # stage. Their nets run up to 560 um and reach the pin, whose gate area is
  # 0.06 um2, on met4, so that 40 diodes beside the pin left the met4 side
  # area over the limit (23 din0 pins of u_buffer_manager0's hard-decision
  # SRAM after two rounds in run route-5). A buffer beside the pin leaves a
  # short wire on it, and the long wire ends on the buffer and the diodes.
  # The buffers go in with the repair, since a second incremental route
  # after it stopped with DRT-0352.
  if {$mode eq "func"} {
    check_antennas -report_file $output_dir/antennas_before.txt
    set macro_pins {}
    set handle [open $output_dir/antennas_before.txt]
    foreach line [split [read $handle] \n] {
      if {[regexp {^\s*Pin:\s+(\S+[./]u_macro/\S+)\s} $line -> name]} {
        lappend macro_pins $name
      }
    }
    close $handle
    set count 0
    foreach name $macro_pins {
      set iterm [$block findITerm $name]
      set pin [get_pins -quiet $name]
      if {$iterm eq "NULL" || [llength $pin] != 1} {
        puts "antenna buffer: pin $name not found, left unbuffered"
        continue
      }
      set box [$iterm getBBox]
      set macro [[$iterm getInst] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ? [$macro yMin] - $halo - $height : [$macro yMax] + $halo}]
      insert_buffer -buffer_cell $port_buffer_cell -load_pins $pin \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name antenna_buffer_$count -net_name antenna_buffer_${count}_net
      incr count
    }
    puts "antenna buffer: $count SRAM inputs buffered"
  }

  if {$mode eq "func"} {
    repair_electrical routes
  }
  if {$repair_setup} {
    repair_timing -setup -setup_margin 0.0 -repair_tns 100 -max_iterations $repair_iterations
  }
  # Each lock input's buffer chain feeds the start count's hold, the
  # closest functional setup path (+0.200 ns at ss in run route-18), and
  # the datapath reset synchronizer's first-stage clear, whose removal is
  # the closest shift-mode hold path. The shift session sees no functional
  # setup, and in run route-19 its repair buffered the chain for that
  # removal, which took the functional setup from +0.119 to -0.279 ns, and
  # the next round's setup repair then stopped with RSZ-0074 on the start
  # count's net. So the shift repair leaves the chain alone, and delays the
  # clear after the gate that joins lock to the other clear terms instead.
  set kept_nets {}
  if {$mode eq "shift"} {
    foreach port {ch0_lock ch1_lock} {
      foreach name [port_buffer_nets $port] {
        lappend kept_nets [get_nets $name]
      }
    }
    set_dont_touch $kept_nets
    puts "shift hold repair: [llength $kept_nets] nets of the lock inputs' buffer chains left alone"
  }
  repair_hold $hold_margin -allow_setup_violations
  if {[llength $kept_nets] > 0} {
    unset_dont_touch $kept_nets
  }
  if {$mode eq "func"} {
    split_unrepaired_nets $signatures
  }
  foreach corner $corners {
    report_checks -scenes $corner -path_delay min -group_path_count 5 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/hold_repaired_${mode}_$corner.txt
  }

  place_changed_cells $before

  global_route -end_incremental -allow_congestion -congestion_report_file $output_dir/congestion_$mode.rpt
  route_again $output_dir/drc_$mode.rpt
  set round 0
  while {[check_antennas -report_file $output_dir/antennas_${mode}_$round.txt] && $round < 2} {
    repair_antennas_in_regions
    route_again $output_dir/drc_$mode.rpt
    incr round
  }
}

report_design_area
write_checkpoint eco

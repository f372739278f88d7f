# OpenROAD session set-up

source [file join [file dirname [info script]] settings.tcl]
if {[info exists stage_corners]} {
  set corners $stage_corners
}
set_thread_count $thread_count

# timing views at both corners
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $corner_lib($corner)
  foreach lib $sram_libs {
    read_liberty -corner $corner $lib
  }
}

proc checkpoint {stage} {
  return $::build_dir/$stage/$::design_name.odb
}

proc read_checkpoint {stage} {
  puts "reading [checkpoint $stage]"
  read_db [checkpoint $stage]
}

proc write_checkpoint {stage} {
  file mkdir $::build_dir/$stage
  write_db [checkpoint $stage]
  puts "wrote [checkpoint $stage]"
}

# Read the constraints of a mode, functional unless named, and estimate
# wires with the platform's layer RC scaled to each corner. The flow times
# and repairs the functional mode; the shift mode is read for the scan
# clock legs and for hold in shift and capture.
proc read_constraints {{mode func}} {
  utl::teeStringBegin
  read_sdc $::project_root/constraints/${::design_name}_$mode.sdc
  set messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-\d+\][^\n]* not found[^\n]*} $messages missing]} {
    error "the constraints name something that the design lacks: $missing"
  }

  set handle [open $::platform_dir/setRC.tcl]
  set lines [split [read $handle] \n]
  close $handle
  foreach line $lines {
    if {![regexp {^set_layer_rc\s+(-layer|-via)\s+(\S+)(.*)$} $line -> kind layer values]} {
      continue
    }
    foreach corner $::corners {
      set arguments [list $kind $layer -corner $corner]
      foreach quantity {capacitance resistance} {
        if {[regexp -- "-$quantity\\s+(\\S+)" $values -> value]} {
          lappend arguments -$quantity [expr {$value * $::rc_scale($corner)}]
        }
      }
      set_layer_rc {*}$arguments
    }
  }
  foreach corner $::corners {
    set_wire_rc -corner $corner -signal -layers $::signal_wire_layers
    set_wire_rc -corner $corner -clock -layers $::clock_wire_layers
  }

  foreach pattern [concat $::dont_use_cells $::repair_dont_use_cells $::hold_delay_cells] {
    set_dont_use [get_lib_cells */$pattern]
  }
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Repair slew, capacitance, fanout and long wires. The resizer leaves nets
# under case analysis alone, so test_mode and scan_en are let go while it
# runs, to get their buffer trees like any other input, and then held low
# again.
#
# repair_design strings buffers 10 to 20 um apart along a long net whose
# driver was weak: 1,502 of them in the placement of run route-3, up to 40
# on the rewrite queue's write path (-0.497 ns at ss). Such chains are
# taken out and the nets repaired again with repeaters at most
# max_wire_length apart, which left that path at +6.84 ns. On routes the
# chains are only counted, since the wires are estimated from them, and
# the wire length is not capped: the scan clock legs run 600 um between
# cells that must not be touched (RSZ-3006 in run route-3).
proc repair_electrical {{parasitics placement}} {
  set held [get_ports [list test_mode $::scan_enable_port]]
  unset_case_analysis $held
  if {$parasitics eq "placement"} {
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin -max_wire_length $::max_wire_length
    set chain [buffer_chains]
    if {[llength $chain] > 0} {
      remove_buffers {*}$chain
      puts "removed [llength $chain] buffers that stood in chains"
      estimate_parasitics -placement
      repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin -max_wire_length $::max_wire_length
    }
  } else {
    repair_design -slew_margin $::slew_margin -cap_margin $::cap_margin
    puts "[llength [buffer_chains]] buffers stand in chains"
  }
  set_case_analysis 0 $held
}

# Find the resizer's buffers that a buffer drives alone from less than
# buffer_chain_distance away.
proc buffer_chains {} {
  set block [ord::get_db_block]
  set limit [expr {round($::buffer_chain_distance * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![regexp {^(wire|load_slew|rebuffer)\d+$} $name] || [$inst isDoNotTouch]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || [llength [$input getITerms]] != 2} {
      continue
    }
    set driver ""
    foreach iterm [$input getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {abs($x - $driver_x) + abs($y - $driver_y) < $limit} {
      lappend names $name
    }
  }
  return $names
}

# Repair hold with the delay cells, which every other repair leaves alone.
# Each reset synchronizer's first stage must drive its second stage's
# clear and nothing else, so those nets are held out of the repair. Their
# removal check is met without delay, and a buffer there would give the
# first stage a load that is not a flip-flop.
proc repair_hold {margin args} {
  set delay_cells {}
  foreach pattern $::hold_delay_cells {
    lappend delay_cells {*}[get_lib_cells */$pattern]
  }
  set held_nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(u_core_reset_sync|u_ch[01]\.u_(base|datapath)_reset_sync)\.sync_stage1} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
      $net setDoNotTouch 1
      lappend held_nets $net
    }
  }
  if {[llength $held_nets] != 5} {
    error "repair_hold: found [llength $held_nets] reset synchronizer first stages, expected 5"
  }
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $margin {*}$args
  set_dont_use $delay_cells
  foreach net $held_nets {
    $net setDoNotTouch 0
  }
}

# Buffers that the resizer adds join no group, and legalizing would push
# them out of a channel's region. Put each one that lies in a region, or
# between a region and the die edge, into that region's group.
proc adopt_new_cells {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set adopted 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes [$region getBoundaries]
    foreach inst [$block getInsts] {
      if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      lassign [$inst getLocation] x y
      set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
      set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
      foreach box $boxes {
        if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
          $group addInst $inst
          incr adopted
          break
        }
      }
    }
  }
  puts "$adopted new cells joined a region's group"
}

# Repair antennas, then legalize the diodes again. In run route-1 the
# legalizer inside repair_antennas left one diode unplaced in the ch1 region
# (DPL-0036 on ANTENNA_210), since it had joined no group, and put two
# others against tie cells, ignoring their padding, and fixed them there.
# On global routes (routes = global) the cells that the legalizing moves
# are routed again incrementally. On detailed routes every placed cell is
# locked, so that only the diodes move, and only the nets that gained a
# diode lose their wires.
proc repair_antennas_in_regions {{routes detailed} {iterations 1}} {
  set block [ord::get_db_block]
  set existing [dict create]
  set locked {}
  foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {$routes eq "detailed" && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }

  if {[catch {repair_antennas $::antenna_diode_cell -ratio_margin $::antenna_ratio_margin \
        -iterations $iterations} message]} {
    if {![string match *DPL-0036* $message]} {
      error $message
    }
    puts "repair_antennas left diodes unplaced, legalizing them again"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_diode_cell && [$inst getPlacementStatus] eq "FIRM"} {
      $inst setPlacementStatus PLACED
    }
  }
  if {$routes eq "global"} {
    global_route -start_incremental -allow_congestion
  }
  legalize
  if {$routes eq "global"} {
    global_route -end_incremental -allow_congestion
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # strip the wires of the nets that gained a diode
  if {$routes eq "detailed"} {
    set nets [dict create]
    foreach inst [$block getInsts] {
      if {[dict exists $existing [$inst getName]]} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
    foreach net [dict values $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "antenna repair: [dict size $nets] nets to route again"
  }
  check_placement -verbose
}

# Route again after a repair. The router can stop on a pin without an
# access point (DRT-1231 after the antenna repair of run route-1), on a net
# that the repair did not touch. That net's wires are destroyed and the
# route runs again, which in route-1 passed the pin and stopped on the next.
proc route_again {drc_file} {
  # Strip the asynchronous reset nets first. On routed wires the router
  # found no access point on sdfrtp_1 RESET_B pins even with nothing
  # repaired, and each stop cost a new pin access of 4.5 minutes. With
  # them and the repaired nets stripped, and every cell locked, the reroute
  # of route-2's antenna repair began at 6,143 violations, against 24,000
  # to 26,000 in route-1 and groute-8, where the router's first passes
  # routed the stripped nets against every other wire as fixed.
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] in {RESET_B SET_B}} {
        odb::dbWire_destroy [$net getWire]
        break
      }
    }
  }
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $drc_file -droute_end_iter $::route_end_iteration -verbose 1} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }

    # Route globally again when the router finds the guides marked
    # congested (DRT-0352). In run route-6 the second antenna round of the
    # ECO stopped so, after guides that the antenna repair had saved.
    if {[string match *DRT-0352* $message] && ![info exists rerouted]} {
      puts "route attempt $attempt found the guides marked congested; routing globally again"
      foreach {layer adjustment} $::layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
      }
      global_route -congestion_iterations 50 -allow_congestion
      set rerouted 1
      continue
    }
    if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $log -> pin]} {
      error $message
    }
    set iterm [[ord::get_db_block] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "the router named pin $pin, which the database lacks"
    }
    set net [$iterm getNet]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "route attempt $attempt stopped at pin $pin; destroyed the wires of [$net getName]"
  }
  error "the detailed route stopped on pins without access points 12 times"
}

# Buffer each SRAM input whose net spans more than sram_input_span, with
# a buffer right outside the macro's edge beside the pin. The pins have
# 0.06 um2 of gate area, so a long wire that ends on one on met4 breaks the
# side-area rule however many diodes stand beside it: in run route-6, 23
# din0 pins of u_buffer_manager0's hard-decision SRAM stayed over the limit
# after the antenna stage, and the ECO's buffers then needed a reroute that
# lengthened other nets. The same long nets gave the SRAM data inputs up to
# 0.81 ns of slew at ss after detailed routing (limit 0.75 ns). With the
# buffer in before the global route, the long wire ends on the buffer and
# is repaired and routed with everything else.
proc buffer_sram_inputs {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span_limit [expr {round($::sram_input_span * $dbu)}]
  set halo [expr {round(2.0 * $dbu)}]
  set height [expr {round($::row_height * $dbu)}]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set macro [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set x0 1e15; set y0 1e15; set x1 -1e15; set y1 -1e15
      foreach other [$net getITerms] {
        lassign [centre_of [$other getBBox]] x y
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
      }
      if {($x1 - $x0) + ($y1 - $y0) <= $span_limit} {
        continue
      }
      set name [$inst getName]/[[$iterm getMTerm] getName]
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {[$box yMin] - [$macro yMin] < [$macro yMax] - [$box yMax] ? [$macro yMin] - $halo - $height : [$macro yMax] + $halo}]
      insert_buffer -buffer_cell $::port_buffer_cell -load_pins [get_pins $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name sram_input_buffer_$count -net_name sram_input_buffer_${count}_net
      incr count
    }
  }
  puts "SRAM inputs: $count pins on nets over $::sram_input_span um buffered"
  return $count
}

# Legalize. Buffers that the resizer put in the keep-out, which has no rows,
# move up to its width to reach one.
proc legalize {} {
  adopt_new_cells
  set_placement_padding -masters $::padded_cells -left 1 -right 1
  detailed_placement -max_displacement $::legalize_displacement
}

# Write the worst and total setup slack by capturing clock at each corner,
# and the worst hold slack, to a report and the log.
proc worst_slack_of {paths} {
  set worst 1e9
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

proc report_timing_summary {file} {
  set lines {}
  foreach corner $::corners {
    foreach clock {ch0_clk ch1_clk core_clk} {
      set worst [worst_slack_of [find_timing_paths -scenes $corner -path_delay max -to [get_clocks $clock] -group_path_count 1]]
      set failing [find_timing_paths -scenes $corner -path_delay max -to [get_clocks $clock] \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      lappend lines [format "%-3s %-9s setup WNS %8.3f ns TNS %10.3f ns failing endpoints %6d" \
        $corner $clock $worst $total [llength $failing]]
    }
    set hold [worst_slack_of [find_timing_paths -scenes $corner -path_delay min -group_path_count 1]]
    lappend lines [format "%-3s %-9s hold  WNS %8.3f ns" $corner all $hold]
  }

  set handle [open $file w]
  puts $handle [join $lines \n]
  close $handle
  puts [join $lines \n]
}

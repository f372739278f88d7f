# Reset synchronizer ECO check

source [file join [file dirname [info script]] open.tcl]
set_thread_count 4

set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
set stage [expr {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) ne "" ? $::env(CHECK_STAGE) : "reset_eco"}]
set output_dir $build_dir/$stage
# where the reports go: the stage's folder unless named
set report_dir [expr {[info exists ::env(CHECK_REPORT_DIR)] && $::env(CHECK_REPORT_DIR) ne "" ? $::env(CHECK_REPORT_DIR) : $output_dir}]
set synchronizers {
  u_core_reset_sync
  u_ch0.u_base_reset_sync
  u_ch1.u_base_reset_sync
  u_ch0.u_datapath_reset_sync
  u_ch1.u_datapath_reset_sync
}

set lines {}
set failures {}
proc note {line} {
  lappend ::lines $line
  puts $line
}
proc fail {message} {
  lappend ::failures $message
  note "FAIL  $message"
}

read_checkpoint $stage
set ::clock_tree_built 1
read_constraints $mode
foreach corner $corners {
  set spef $output_dir/$corner.spef
  if {![file exists $spef]} {
    fail "no extracted parasitics at $spef"
    continue
  }
  read_spef -corner $corner $spef
}
set block [ord::get_db_block]
note "== $stage in mode $mode"

# routing: the router's markers and every signal net wired
set drc_file $output_dir/drc.rpt
if {![file exists $drc_file]} {
  fail "no router violation report at $drc_file"
} else {
  set handle [open $drc_file]
  set markers [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  note "routing: $markers violations in [file tail $drc_file]"
  if {$markers > 0} {
    fail "routing: $markers router violations"
  }
}
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
note "routing: [llength $unrouted] signal nets without wires"
if {[llength $unrouted]} {
  fail "routing: unrouted nets [lrange $unrouted 0 4]"
}

# antennas
set antenna_nets [check_antennas -report_file $report_dir/check_antennas_$mode.txt]
note "antennas: $antenna_nets nets over the ratio"
if {$antenna_nets > 0} {
  fail "antennas: $antenna_nets nets, see $report_dir/check_antennas_$mode.txt"
}

# slew, capacitance and fanout
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -max_fanout -violators
set electrical [string trim [sta::redirect_string_end]]
set electrical_pins [regexp -all -line {VIOLATED} $electrical]
note "electrical: $electrical_pins pins over a slew, capacitance or fanout limit"
if {$electrical ne ""} {
  fail "electrical: limits broken\n$electrical"
}

# any failing endpoint at either corner
foreach corner $corners {
  foreach delay {max min} {
    set failing {}
    foreach path [find_timing_paths -scenes $corner -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0] {
      if {[get_property $path slack] < 0.0} {
        lappend failing "[$path check_role] [get_full_name [get_property $path endpoint]] [format %.3f [get_property $path slack]]"
      }
    }
    note [format "%s %s checks: %d endpoints failing" $corner $delay [llength $failing]]
    if {[llength $failing]} {
      fail "$corner $delay: [llength $failing] endpoints, first [lindex $failing 0]"
    }
  }
}

# Worst setup and hold by capturing clock. Reset checks are reported apart,
# below and in the failing endpoints above.
note [format "%-3s %-9s %9s %9s" corner clock setup hold]
foreach corner $corners {
  foreach clock [lmap clock [all_clocks] {get_full_name $clock}] {
    set worst [dict create max {} min {}]
    foreach delay {max min} {
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -to [get_clocks $clock] \
          -group_path_count 200 -endpoint_path_count 1] {
        if {[$path check_role] in {recovery removal}} {
          continue
        }
        set slack [get_property $path slack]
        if {[dict get $worst $delay] eq "" || $slack < [dict get $worst $delay]} {
          dict set worst $delay $slack
        }
      }
    }
    if {[dict get $worst max] eq "" || [dict get $worst min] eq ""} {
      fail "$corner $clock: no setup or hold path found"
      continue
    }
    note [format "%-3s %-9s %9.3f %9.3f" $corner $clock [dict get $worst max] [dict get $worst min]]
  }
}

# Every second stage's clear must be timed from its first stage, with a
# recovery and a removal check at both corners.
note [format "%-28s %-3s %9s %9s" "second stage" corner recovery removal]
foreach synchronizer $synchronizers {
  set pin [get_pins -quiet $synchronizer.sync_stage2*/RESET_B]
  if {[llength $pin] != 1} {
    fail "$synchronizer: found [llength $pin] second stage clears"
    continue
  }
  foreach corner $corners {
    set slacks [dict create]
    foreach {delay role} {max recovery min removal} {
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -to $pin \
          -group_path_count 100 -endpoint_path_count 100] {
        if {[$path check_role] ne $role} {
          continue
        }
        set start [get_full_name [get_property $path startpoint]]
        if {![string match $synchronizer.sync_stage1* $start]} {
          fail "$synchronizer $corner: a $role path starts at $start, not at the first stage"
        }
        if {$worst eq "" || [get_property $path slack] < $worst} {
          set worst [get_property $path slack]
        }
      }
      if {$worst eq ""} {
        dict set slacks $role unchecked
        fail "$synchronizer $corner: no $role check at its second stage"
        continue
      }
      dict set slacks $role [format %.3f $worst]
    }
    note [format "%-28s %-3s %9s %9s" $synchronizer $corner [dict get $slacks recovery] [dict get $slacks removal]]
  }
}

# Structure. Each first stage's output reaches exactly one pin, its second
# stage's clear, with no cell between them, and the second stage's D and
# set are tied high by a tie cell. rst_n, through any logic, reaches no
# register pin but the five first stages' clears.
proc instance_of {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    return ""
  }
  return [[ord::get_db_block] findInst [get_full_name [lindex $cells 0]]]
}
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}
# The register and macro pins that a net reaches through combinational
# cells, and those cells; a cell with more than one signal input is listed
# apart, since only buffers, inverters and delay cells may lie between the
# stages.
proc cone_of {start_net} {
  set reached {}
  set passed {}
  set gates {}
  set seen [dict create]
  set pending [list $start_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} {
        lappend reached "[$inst getName]/[[$iterm getMTerm] getName]"
        continue
      }
      lappend passed [$inst getName]
      set inputs 0
      foreach other [$inst getITerms] {
        if {[$other isInputSignal]} {
          incr inputs
        }
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
      if {$inputs > 1} {
        lappend gates [$inst getName]
      }
    }
  }
  return [list [lsort -unique $reached] [lsort -unique $passed] [lsort -unique $gates]]
}
# The net's pins other than its driver and antenna diodes, and the diodes
proc pins_of {net} {
  set pins {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if {[[[$iterm getInst] getMaster] getName] eq $::antenna_diode_cell} {
      lappend diodes $name
    } else {
      lappend pins $name
    }
  }
  return [list [lsort $pins] [lsort $diodes]]
}
# whether a net is driven by one tie cell's HI pin alone
proc tied_high {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [expr {$drivers eq [list "$::tie_cell/HI"] && [llength [$net getBTerms]] == 0}]
}
foreach synchronizer $synchronizers {
  set first [instance_of $synchronizer.sync_stage1*]
  set second [instance_of $synchronizer.sync_stage2*]
  if {$first eq "" || $second eq ""} {
    fail "structure $synchronizer: first or second stage not found once"
    continue
  }
  set first_net [output_net $first Q]
  if {$first_net eq ""} {
    fail "structure $synchronizer: the first stage's Q is unconnected"
    continue
  }
  lassign [pins_of $first_net] pins diodes
  set expected [list "[$second getName]/RESET_B"]
  if {$pins ne $expected} {
    fail "structure $synchronizer: the first stage's output reaches {[join $pins]}, not [join $expected] alone"
  }
  if {[llength $diodes]} {
    note "structure $synchronizer: antenna diodes on the first stage's output: $diodes"
  }
  foreach pin {D SET_B} {
    set net [output_net $second $pin]
    if {$net eq "" || ![tied_high $net]} {
      fail "structure $synchronizer: the second stage's $pin is not tied high by a tie cell"
    }
  }
}
set rst_port [$block findBTerm rst_n]
if {$rst_port eq "NULL" || [$rst_port getNet] eq "NULL"} {
  fail "structure: no rst_n net"
} else {
  lassign [cone_of [$rst_port getNet]] reached passed gates
  set stray [lsearch -all -inline -not -glob $reached {*.sync_stage1*/RESET_B}]
  set first_clears [llength [lsearch -all -glob $reached {*.sync_stage1*/RESET_B}]]
  if {[llength $stray]} {
    fail "structure: rst_n reaches [llength $stray] register pins that are not first-stage clears, first [lrange $stray 0 4]"
  }
  if {$first_clears != [llength $synchronizers]} {
    fail "structure: rst_n reaches $first_clears first-stage clears, not [llength $synchronizers]"
  }
}
note "structure: rst_n reaches [llength $reached] register pins; each first stage's output reaches its second stage's clear alone, and each second stage's D and set are tied high ([llength [lsearch -all -glob $failures {structure*}]] failures)"

set handle [open $report_dir/reset_check_$mode.txt w]
puts $handle [join $lines \n]
close $handle
if {[llength $failures]} {
  puts "RESET ECO CHECK FAIL: $stage in mode $mode, [llength $failures] failures"
  exit 1
}
puts "RESET ECO CHECK PASS: $stage in mode $mode"

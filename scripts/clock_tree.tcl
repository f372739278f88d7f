# Clock tree and reset timing check

source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 3

# targets from the specification
set checked_clocks {ch0_clk ch1_clk core_clk}
array set skew_limit {ch0_clk 0.5 ch1_clk 0.5 core_clk 0.7}
array set insertion_limit {ch0_clk 3.5 ch1_clk 3.5 core_clk 4.0}
set excepted_patterns {
  u_core_reset_sync.sync_stage1*
  u_ch?.u_base_reset_sync.sync_stage1*
  u_ch?.u_datapath_reset_sync.sync_stage1*
}
set tree_cells {^sky130_fd_sc_hd__(clkbuf|clkinv|clkinvlp|clkdlybuf4s\d+|buf|inv)_\d+$}

set failures 0
proc verdict {passed what} {
  if {$passed} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc give_up {message} {
  puts "clock-tree: $message"
  puts "CLOCK-TREE FAIL"
  exit 1
}

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  give_up "no database given in CHECK_DB"
}
puts "reading $::env(CHECK_DB)"
read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# The functional SDC propagates the clocks only when told the tree is built.
set clock_tree_built 1
read_constraints

# Sort the register and SRAM clock pins by the clock that reaches them.
set register_pins [dict create]
set macro_pins [dict create]
set unclocked {}
foreach pin [get_pins -quiet {*/CLK */clk0 */clk1}] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    lappend unclocked "[get_full_name $pin] ([llength $clocks] clocks)"
    continue
  }
  set clock [get_full_name $clocks]
  if {[[$inst getMaster] isBlock]} {
    dict lappend macro_pins $clock $pin
  } else {
    dict lappend register_pins $clock $pin
  }
}
verdict [expr {[llength $unclocked] == 0}] \
  "every register and SRAM clock pin has one functional clock ([llength $unclocked] do not[expr {[llength $unclocked] ? ", such as [lindex $unclocked 0]" : ""}])"

# A register that hangs straight on the port or the clock mux means that
# clock tree synthesis has not run.
puts "== clock tree structure"
set unbuilt {}
foreach clock $checked_clocks {
  if {![dict exists $register_pins $clock]} {
    give_up "no register is clocked by $clock"
  }
  set untreed 0
  set example {}
  foreach pin [dict get $register_pins $clock] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp $tree_cells [[$driver getMaster] getName]]} {
      incr untreed
      set example [$net getName]
    }
  }
  set count [llength [dict get $register_pins $clock]]
  if {$untreed == $count} {
    puts "FAIL  $clock: clock tree not built, all $count registers hang on net $example"
    lappend unbuilt $clock
    continue
  }
  verdict [expr {$untreed == 0}] "$clock: $count registers, [expr {$count - $untreed}] behind clock buffers[expr {$untreed ? ", $untreed straight on $example" : ""}]"
}

if {[llength $unbuilt]} {
  give_up "the clocks are not built ([join $unbuilt {, }]), so insertion delay, skew and reset timing cannot be measured"
}

# Read the extracted parasitics that lie beside a routed database, and
# estimate wires from placement only for a database without them.
set spef_dir [file dirname $::env(CHECK_DB)]
set extracted [expr {[llength [lmap corner $corners {expr {[file exists $spef_dir/$corner.spef] ? 1 : [continue]}}]] == [llength $corners]}]
if {$extracted} {
  foreach corner $corners {
    read_spef -corner $corner $spef_dir/$corner.spef
  }
  puts "extracted parasitics read from $spef_dir"
} else {
  estimate_parasitics -placement
  puts "wire parasitics estimated from placement"
}

# Read the late rising arrival at a pin from report_arrival.
proc late_arrival {pin corner clock} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 4 $pin
  set text [sta::redirect_string_end]
  if {![regexp -line "^\\($clock \\^\\) r (\[-\\d.\]+):(\[-\\d.\]+) " $text -> early late]} {
    give_up "cannot read the $clock arrival at [get_full_name $pin] at $corner: [string trim $text]"
  }
  return $late
}

# Measure from the clock port, so that the driving cell which the SDC puts
# outside the port is left out. Arrivals are late, with the SDC derate.
puts "== insertion delay and skew (ns)"
puts [format "%-9s %-6s %9s %9s %9s %7s %9s %7s" clock corner registers shortest longest skew insertion skew]
puts [format "%-9s %-6s %9s %9s %9s %7s %9s %7s" "" "" "" "" "" "" limit limit]
foreach clock $checked_clocks {
  foreach corner $corners {
    set origin [late_arrival [get_ports $clock] $corner $clock]
    set shortest 1e9
    set longest -1e9
    foreach pin [dict get $register_pins $clock] {
      set latency [expr {[late_arrival $pin $corner $clock] - $origin}]
      if {$latency < $shortest} {
        set shortest $latency
        set shortest_pin [get_full_name $pin]
      }
      if {$latency > $longest} {
        set longest $latency
        set longest_pin [get_full_name $pin]
      }
    }
    set skew [expr {$longest - $shortest}]
    puts [format "%-9s %-6s %9d %9.3f %9.3f %7.3f %9.1f %7.1f" $clock $corner \
      [llength [dict get $register_pins $clock]] $shortest $longest $skew $insertion_limit($clock) $skew_limit($clock)]
    verdict [expr {$longest <= $insertion_limit($clock)}] \
      [format "%s %s insertion %.3f ns at %s" $clock $corner $longest $longest_pin]
    verdict [expr {$skew <= $skew_limit($clock)}] \
      [format "%s %s skew %.3f ns, %s to %s" $clock $corner $skew $shortest_pin $longest_pin]
  }
}

puts "== SRAM clock pins, insertion delay (ns)"
set sram_count 0
foreach clock [dict keys $macro_pins] {
  foreach pin [dict get $macro_pins $clock] {
    set line [format "%-52s %-9s" [get_full_name $pin] $clock]
    set longest -1e9
    foreach corner $corners {
      set latency [expr {[late_arrival $pin $corner $clock] - [late_arrival [get_ports $clock] $corner $clock]}]
      append line [format " %s %6.3f" $corner $latency]
      set longest [expr {max($longest, $latency)}]
    }
    verdict [expr {[info exists insertion_limit($clock)] && $longest <= $insertion_limit($clock)}] $line
    incr sram_count
  }
}
verdict [expr {$sram_count == 14}] "$sram_count SRAM clock pins found, two on each of the seven macros"

# Every clear and preset needs a recovery and a removal check at both
# corners. Only the first stage of a reset synchronizer is excepted.
puts "== reset recovery and removal (worst slack per domain, ns)"
set reset_pins [get_pins -quiet {*/RESET_B */SET_B}]
if {[llength $reset_pins] == 0} {
  give_up "no reset pins found"
}

# A clear or preset that a tie cell holds never switches, so it has no
# check and is no reset endpoint.
proc tied_off {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] != 1 || [llength [get_ports -quiet -of_objects $net]]} {
    return 0
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
  return [expr {[llength $drivers] == 1 && [get_property [get_cells -of_objects $drivers] ref_name] eq $::tie_cell}]
}
set tied {}
set active {}
foreach pin $reset_pins {
  if {[tied_off $pin]} {
    lappend tied [get_full_name $pin]
  } else {
    lappend active $pin
  }
}
set reset_pins $active
puts "[llength $tied] clears and presets tied off by a tie cell, not reset endpoints[expr {[llength $tied] ? ": [join $tied {, }]" : ""}]"
set excepted [dict create]
foreach pin $reset_pins {
  foreach pattern $excepted_patterns {
    if {[string match $pattern [get_full_name $pin]]} {
      dict set excepted [get_full_name $pin] 1
    }
  }
}
if {[dict size $excepted] != 5} {
  give_up "found [dict size $excepted] reset synchronizer first stages, expected 5"
}
set excepted_slacks {}
puts [format "%-6s %-9s %9s %9s %9s %10s" corner check {*}$checked_clocks endpoints]
foreach corner $corners {
  foreach {delay role} {max recovery min removal} {
    set paths [find_timing_paths -scenes $corner -path_delay $delay -to $reset_pins \
      -group_path_count 1000000 -endpoint_path_count 1]
    set worst [dict create]
    set checked [dict create]
    unset -nocomplain excepted_worst
    foreach path $paths {
      if {[$path check_role] ne $role} {
        continue
      }
      set endpoint [get_full_name [get_property $path endpoint]]
      set slack [get_property $path slack]
      dict set checked $endpoint 1
      set clock [get_full_name [get_property $path endpoint_clock]]
      if {[dict exists $excepted $endpoint]} {
        if {![info exists excepted_worst] || $slack < [lindex $excepted_worst 0]} {
          set excepted_worst [list $slack $endpoint]
        }
        continue
      }
      if {![dict exists $worst $clock] || $slack < [lindex [dict get $worst $clock] 0]} {
        dict set worst $clock [list $slack $endpoint]
      }
    }
    set line [format "%-6s %-9s" $corner $role]
    foreach clock $checked_clocks {
      if {[dict exists $worst $clock]} {
        append line [format " %9.3f" [lindex [dict get $worst $clock] 0]]
      } else {
        append line [format " %9s" none]
      }
    }
    puts [format "%s %10d" $line [dict size $checked]]
    foreach clock $checked_clocks {
      if {![dict exists $worst $clock]} {
        verdict 0 "$corner $role: no endpoint in $clock"
        continue
      }
      lassign [dict get $worst $clock] slack endpoint
      verdict [expr {$slack >= 0.0}] [format "%s %s %s worst %.3f ns at %s" $corner $role $clock $slack $endpoint]
    }
    if {[info exists excepted_worst]} {
      lappend excepted_slacks [format "%s %s %.3f ns at %s" $corner $role {*}$excepted_worst]
    }
    set missing {}
    foreach pin $reset_pins {
      set name [get_full_name $pin]
      if {![dict exists $checked $name] && ![dict exists $excepted $name]} {
        lappend missing $name
      }
    }
    verdict [expr {[llength $missing] == 0}] \
      "$corner $role: every reset endpoint is checked ([llength $missing] are not[expr {[llength $missing] ? ": [join [lrange $missing 0 3] {, }]" : ""}])"
  }
}
puts "[dict size $excepted] reset synchronizer first stages excepted, worst slack:"
foreach line $excepted_slacks {
  puts "      $line"
}

# Each first stage's output reaches one pin, its second stage's clear, with
# no cell between them, and the second stage's D and set are tied high by
# a tie cell. rst_n, through any logic, reaches no register pin but the
# five first stages' clears. The sign-off command's crossings check does
# not accept this synchronizer, so these items stand in for it.
puts "== reset synchronizer structure"
set synchronizers {
  u_core_reset_sync
  u_ch0.u_base_reset_sync
  u_ch1.u_base_reset_sync
  u_ch0.u_datapath_reset_sync
  u_ch1.u_datapath_reset_sync
}
proc instance_of {pattern} {
  set cells [get_cells -quiet $pattern]
  if {[llength $cells] != 1} {
    return ""
  }
  return [$::block findInst [get_full_name [lindex $cells 0]]]
}
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return ""
  }
  return [$iterm getNet]
}

# list the pins that a net reaches, antenna diodes apart
proc loads_of {net} {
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

proc tied_high {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return [expr {$drivers eq [list "$::tie_cell/HI"] && [llength [$net getBTerms]] == 0}]
}

# collect the register and macro pins behind a net, through any cells
proc register_loads {start_net} {
  set reached {}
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
      foreach other [$inst getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pending [$other getNet]
        }
      }
    }
  }
  return [lsort -unique $reached]
}

foreach synchronizer $synchronizers {
  set first [instance_of $synchronizer.sync_stage1*]
  set second [instance_of $synchronizer.sync_stage2*]
  if {$first eq "" || $second eq ""} {
    verdict 0 "$synchronizer: first or second stage not found once"
    continue
  }
  set first_net [pin_net $first Q]
  if {$first_net eq ""} {
    verdict 0 "$synchronizer: the first stage's Q is unconnected"
    continue
  }
  lassign [loads_of $first_net] pins diodes
  set expected [list "[$second getName]/RESET_B"]
  verdict [expr {$pins eq $expected}] \
    "$synchronizer: the first stage's output reaches [join $pins {, }][expr {[llength $diodes] ? " and [llength $diodes] antenna diodes" : ""}], and must reach $expected alone"
  foreach pin {D SET_B} {
    set net [pin_net $second $pin]
    verdict [expr {$net ne "" && [tied_high $net]}] "$synchronizer: the second stage's $pin is tied high by a tie cell"
  }
}
set rst_port [$block findBTerm rst_n]
if {$rst_port eq "NULL" || [$rst_port getNet] eq "NULL"} {
  verdict 0 "no rst_n net"
} else {
  set reached [register_loads [$rst_port getNet]]
  set stray [lsearch -all -inline -not -glob $reached {*.sync_stage1*/RESET_B}]
  set first_clears [llength [lsearch -all -glob $reached {*.sync_stage1*/RESET_B}]]
  verdict [expr {[llength $stray] == 0 && $first_clears == [llength $synchronizers]}] \
    "rst_n reaches $first_clears first-stage clears and [llength $stray] other register pins[expr {[llength $stray] ? ", such as [join [lrange $stray 0 2] {, }]" : ""}]"
}

if {$failures} {
  puts "clock-tree: $failures checks failed"
  puts "CLOCK-TREE FAIL"
  exit 1
}
puts "CLOCK-TREE PASS"

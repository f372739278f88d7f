# Floorplan and scan check

source [file join [file dirname [info script]] utilization.tcl]

# targets from the specification
set spec_utilization_pct 46.0
set spec_utilization_tolerance_pct 0.5
set spec_aspect_ratio 1.2
set spec_keepout_width_share 0.2
set spec_keepout_height_share [expr {1.0 / 3.0}]
set spec_row_orient {A MX B R0 C R0}
set spec_flips {R0 MX MY R180}
set spec_macro_spacing 60.0
set spec_edge_channel 60.0
set spec_chains {ch0_clk {0 1} ch1_clk {2 3} core_clk {4 5 6 7}}
set spec_pin_edges {
  west  {ch0_* ch1_*}
  north {core_clk hd_* rpt_*}
  east  {rw_*}
  south {rst_n scan_* test_mode}
}

# routing layers from the locked limits
set handle [open $project_root/signoff/$design_name.limits.toml]
set limits [read $handle]
close $handle
regexp -line {^top_layer\s*=\s*"(\w+)"} $limits -> spec_top_layer
regexp -line {^top_supply_layer\s*=\s*"(\w+)"} $limits -> spec_top_supply_layer

set failures 0
set checks 0
proc verdict {passed what} {
  incr ::checks
  if {$passed} {
    puts "ok    $what"
  } else {
    puts "FAIL  $what"
    incr ::failures
  }
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

puts "== settings"
verdict [expr {abs($target_utilization * 100.0 - $spec_utilization_pct) < 1e-6}] "target utilization $target_utilization"
verdict [expr {abs($aspect_ratio - $spec_aspect_ratio) < 1e-6}] "aspect ratio $aspect_ratio"
verdict [expr {abs($keepout_width_share - $spec_keepout_width_share) < 1e-6 && abs($keepout_height_share - $spec_keepout_height_share) < 1e-6}] \
  "keep-out shares $keepout_width_share of the width, [format %.4f $keepout_height_share] of the height"
verdict [expr {[lindex [split $signal_layers -] end] eq $spec_top_layer && $signal_top_layer eq $spec_top_layer}] \
  "signals route up to $signal_top_layer ($signal_layers), the limit is $spec_top_layer"
verdict [expr {$supply_top_layer eq $spec_top_supply_layer}] "supply grid tops out on $supply_top_layer, the limit is $spec_top_supply_layer"
set chains_set [list {*}$scan_chains]
verdict [expr {$chains_set eq $spec_chains}] "scan chains by domain: $chains_set"
set settings_orient {}
foreach {row orient patterns} $macro_rows {
  lappend settings_orient $row $orient
}
verdict [expr {$settings_orient eq $spec_row_orient}] "macro rows and orientations: $settings_orient"

puts "== outline and utilization"
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
verdict [expr {abs($die_width / $die_height - $spec_aspect_ratio) < 0.005 * $spec_aspect_ratio}] \
  [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
verdict [expr {abs($utilization_pct - $spec_utilization_pct) <= $spec_utilization_tolerance_pct}] \
  [format "utilization as defined %.2f%%, target %.1f%%" $utilization_pct $spec_utilization_pct]

puts "== keep-out"
set keepout_right [expr {[$core xMin] + round($spec_keepout_width_share * [$core dx])}]
set keepout_top [expr {[$core yMin] + round($spec_keepout_height_share * [$core dy])}]
set site_tolerance [expr {round($site_width * $dbu)}]
set row_tolerance [expr {round($row_height * $dbu)}]
puts [format "keep-out expected from the die corner to %.2f %.2f um" [microns $keepout_right] [microns $keepout_top]]
foreach layer {li1 met1 met2 met3} {
  set covered 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq $layer
        && [$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin]
        && abs([$box xMax] - $keepout_right) <= $site_tolerance
        && abs([$box yMax] - $keepout_top) <= $row_tolerance} {
      set covered 1
      set keepout_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  verdict $covered "routing blockage on $layer over the keep-out"
}
if {![info exists keepout_box]} {
  set keepout_box [list [$die xMin] [$die yMin] $keepout_right $keepout_top]
}
lassign $keepout_box keepout_x1 keepout_y1 keepout_x2 keepout_y2

proc in_keepout {box} {
  return [expr {[$box xMin] < $::keepout_x2 && [$box xMax] > $::keepout_x1 && [$box yMin] < $::keepout_y2 && [$box yMax] > $::keepout_y1}]
}

set intruding_rows 0
foreach row [$block getRows] {
  incr intruding_rows [in_keepout [$row getBBox]]
}
verdict [expr {$intruding_rows == 0}] "no rows in the keep-out ($intruding_rows found)"
set intruders {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [in_keepout [$inst getBBox]]} {
    lappend intruders [$inst getName]
  }
}
verdict [expr {[llength $intruders] == 0}] "no cells, taps or macros in the keep-out ([llength $intruders] found[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

puts "== pins"
set regions [dict create]
foreach group [$block getGroups] {
  set region [$group getRegion]
  if {$region ne "NULL"} {
    dict set regions [string map {_group {}} [$group getName]] [lindex [$region getBoundaries] 0]
  }
}
set misplaced {}
set pin_top_layer_ok 1
set top_level [[[ord::get_db_tech] findLayer $spec_top_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
  set name [plain [$bterm getName]]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$x <= [$die xMin] + $site_tolerance} {
    set edge west
  } elseif {$x >= [$die xMax] - $site_tolerance} {
    set edge east
  } elseif {$y <= [$die yMin] + $site_tolerance} {
    set edge south
  } else {
    set edge north
  }
  set pin_position($name) [list $x $y]
  set expected ""
  foreach {side patterns} $spec_pin_edges {
    if {[matches_any $name $patterns]} {
      set expected $side
    }
  }
  if {$edge ne $expected
      || ($edge eq "west" && $y < $keepout_y2)
      || ($edge eq "south" && $x < $keepout_x2)} {
    lappend misplaced "$name ($edge)"
  }
  foreach pin [$bterm getBPins] {
    foreach pin_box [$pin getBoxes] {
      if {[[$pin_box getTechLayer] getRoutingLevel] > $top_level} {
        set pin_top_layer_ok 0
      }
    }
  }
}
verdict [expr {[llength $misplaced] == 0}] "every pin on its edge, clear of the keep-out ([llength $misplaced] misplaced[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"
verdict $pin_top_layer_ok "pins on $spec_top_layer or below"
foreach channel {0 1} {
  set group_y {}
  foreach name [array names pin_position ch${channel}_*] {
    lappend group_y [list [lindex $pin_position($name) 1] $name]
  }
  set group_y [lsort -integer -index 0 $group_y]
  set middle [lindex $group_y [expr {[llength $group_y] / 2}] 1]
  verdict [expr {$middle eq "ch${channel}_clk"}] "ch${channel}_clk in the middle of its pin group ($middle found there)"
  if {[dict exists $regions u_ch$channel]} {
    set region_box [dict get $regions u_ch$channel]
    set centre [expr {([$region_box yMin] + [$region_box yMax]) / 2.0}]
    set group_centre [expr {([lindex $group_y 0 0] + [lindex $group_y end 0]) / 2.0}]
    verdict [expr {abs($group_centre - $centre) < 10 * $dbu}] \
      [format "ch%d pin group centred on its region (%.1f um off)" $channel [microns [expr {$group_centre - $centre}]]]
  } else {
    verdict 0 "region of u_ch$channel"
  }
}

puts "== macros"
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach {row orient patterns} $macro_rows {
  foreach pattern $patterns {
    foreach inst $macros {
      if {[string match $pattern [$inst getName]]} {
        set macro_row([$inst getName]) $row
      }
    }
  }
}
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set orient [$inst getOrient]
  set row [expr {[info exists macro_row($name)] ? $macro_row($name) : "none"}]
  set expected [expr {$row ne "none" ? [dict get $spec_row_orient $row] : "?"}]
  verdict [expr {$orient eq $expected && $orient in $spec_flips}] "$name in row $row is $orient, expected $expected"
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set channel [microns [expr {min([$box xMin] - [$core xMin], [$box yMin] - [$core yMin], [$core xMax] - [$box xMax], [$core yMax] - [$box yMax])}]]
  verdict [expr {$inside && $on_grid && [$inst isFixed] && $channel >= $spec_edge_channel}] \
    [format "%s fixed inside the core on the grid, %.1f um from the nearest edge" $name $channel]

  # Each read port faces the band that reads it: down in row A, up in B and C.
  set read_pin [$inst findITerm {dout1[0]}]
  set pin_box [$read_pin getBBox]
  set faces_up [expr {[$pin_box yMin] + [$pin_box yMax] > [$box yMin] + [$box yMax]}]
  verdict [expr {$faces_up == ($row ne "A")}] "$name read port faces [expr {$faces_up ? "up" : "down"}]"
}
set tight {}
foreach first $macros {
  foreach second $macros {
    if {[$first getName] >= [$second getName]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    if {max($gap_x, $gap_y) < round($spec_macro_spacing * $dbu)} {
      lappend tight "[$first getName] [$second getName]"
    }
  }
}
verdict [expr {[llength $tight] == 0}] "at least $spec_macro_spacing um between macros ([llength $tight] pairs closer)"

puts "== regions"
foreach channel {u_ch0 u_ch1} {
  set group [$block findGroup ${channel}_group]
  if {$group eq "NULL" || ![dict exists $regions $channel]} {
    verdict 0 "$channel has a placement region"
    continue
  }
  set region_box [dict get $regions $channel]
  set outside 0
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$region_box xMin] || [$box xMax] > [$region_box xMax] || [$box yMin] < [$region_box yMin] || [$box yMax] > [$region_box yMax]} {
      incr outside
    }
  }
  set strays 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $channel.* $name] && [$inst getGroup] ne $group
        && ![string match $channel.u_crossing_fifo.read_* $name]
        && ![string match $channel.u_crossing_fifo.u_write_pointer_sync.* $name]} {
      incr strays
    }
  }
  verdict [expr {$outside == 0 && $strays == 0}] \
    "$channel cells held in their region ([llength [$group getInsts]] cells, $outside outside, $strays not in the group)"
  set synchronizer_off 0
  set centre_x [expr {([$region_box xMin] + [$region_box xMax]) / 2.0}]
  set centre_y [expr {([$region_box yMin] + [$region_box yMax]) / 2.0}]
  foreach inst [$block getInsts] {
    if {[string match $channel.u_datapath_reset_sync.sync_stage* [$inst getName]]} {
      lassign [$inst getLocation] x y
      set synchronizer_off [expr {max($synchronizer_off, abs($x - $centre_x) + abs($y - $centre_y))}]
    }
  }
  verdict [expr {$synchronizer_off < 50 * $dbu}] [format "%s datapath reset synchronizer %.1f um from the region centre" $channel [microns $synchronizer_off]]
}

puts "== power grid"
set supply_levels {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [$wire getTechLayer]
      if {![$wire isVia] && $layer ne "NULL"} {
        dict set supply_levels [$layer getName] 1
      }
    }
  }
}
set supply_top_level [[[ord::get_db_tech] findLayer $spec_top_supply_layer] getRoutingLevel]
set above {}
foreach layer [dict keys $supply_levels] {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] > $supply_top_level} {
    lappend above $layer
  }
}
verdict [expr {[llength $above] == 0 && [dict exists $supply_levels met1] && [dict exists $supply_levels met4] && [dict exists $supply_levels $spec_top_supply_layer]}] \
  "grid on [lsort [dict keys $supply_levels]], nothing above $spec_top_supply_layer"

puts "== scan chains"

# Follow a clock from its port through the clock mux and any buffers to the
# flip-flops' clock pins.
proc clock_sinks {port} {
  set sinks {}
  set nets [list [$port getNet]]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getInst] getMaster] eq "" || [[[$iterm getInst] getMaster] isBlock]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "CLK"} {
        lappend sinks [$iterm getInst]
      } else {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

# The loads on a net, seen through buffers, delay cells and inverters. A
# load behind an odd number of inverters is listed apart.
proc loads_through_buffers {net {inverted 0}} {
  set found {}
  set bterms {}
  set found_inverted {}
  foreach bterm [$net getBTerms] {
    lappend bterms $bterm
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set buffer [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]
    set inverter [regexp {^sky130_fd_sc_hd__(inv|clkinv|clkinvlp)_} $master]
    if {$buffer || $inverter} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [loads_through_buffers [$output getNet] [expr {$inverted ^ $inverter}]] more_iterms more_bterms more_inverted
          lappend found {*}$more_iterms
          lappend bterms {*}$more_bterms
          lappend found_inverted {*}$more_inverted
        }
      }
    } elseif {$inverted} {
      lappend found_inverted $iterm
    } else {
      lappend found $iterm
    }
  }
  return [list $found $bterms $found_inverted]
}

set domain [dict create]
foreach {clock chains} $spec_chains {
  set port [$block findBTerm $clock]
  foreach inst [clock_sinks $port] {
    dict set domain $inst $clock
  }
}

set scan_flops {}
set plain_flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sky130_fd_sc_hd__sdf* $master]} {
    lappend scan_flops $inst
  } elseif {[regexp {^sky130_fd_sc_hd__(df|edf)} $master] && ![string match *.$synchronizer_pattern* [plain [$inst getName]]]} {
    lappend plain_flops [$inst getName]
  }
}
verdict [expr {[llength $plain_flops] == 0}] "every flip-flop outside the synchronizers is a scan flip-flop ([llength $plain_flops] are not)"

set on_chain [dict create]
set chain_count 0
foreach {clock chains} $spec_chains {
  foreach chain $chains {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} {
      set port [$block findBTerm "scan_in\\\[$chain\\\]"]
    }
    set net [$port getNet]
    set length 0
    set domains [dict create]
    set last {}
    set ended 0
    while {1} {
      lassign [loads_through_buffers $net] loads bterms
      set next {}
      foreach iterm $loads {
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          lappend next [$iterm getInst]
        }
      }
      if {[llength $next] != 1} {
        foreach bterm $bterms {
          if {[plain [$bterm getName]] eq "scan_out\[$chain\]"} {
            set ended 1
          }
        }
        break
      }
      set last [lindex $next 0]
      if {[dict exists $on_chain $last]} {
        break
      }
      dict set on_chain $last $chain
      incr length
      dict set domains [expr {[dict exists $domain $last] ? [dict get $domain $last] : "none"}] 1
      set net [[$last findITerm Q] getNet]
    }
    set domain_list [dict keys $domains]
    set last_name [expr {$last eq "" ? "nothing" : [plain [$last getName]]}]
    verdict [expr {$ended && $length > 0 && $domain_list eq [list $clock]}] \
      "chain $chain: $length flip-flops from scan_in\[$chain\] to scan_out\[$chain\], domains $domain_list, expected $clock"
    verdict [expr {$length > 0 && ![string match *sync_stage1* $last_name]}] "chain $chain ends on $last_name, not on a synchronizer's first stage"
    incr chain_count
  }
}
verdict [expr {$chain_count == 8 && [dict size $on_chain] == [llength $scan_flops]}] \
  "$chain_count chains hold [dict size $on_chain] of [llength $scan_flops] scan flip-flops"

set scan_enable [$block findBTerm $scan_enable_port]
lassign [loads_through_buffers [$scan_enable getNet]] enable_loads enable_ports enable_inverted
set enabled 0
foreach iterm $enable_loads {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    incr enabled
  }
}
set inverted_enables 0
foreach iterm $enable_inverted {
  if {[[$iterm getMTerm] getName] eq "SCE"} {
    incr inverted_enables
  }
}
verdict [expr {$enabled == [llength $scan_flops] && $inverted_enables == 0}] \
  "$scan_enable_port enables $enabled of [llength $scan_flops] scan flip-flops ($inverted_enables through an odd number of inverters)"

puts "== $checks checks, $failures failed"
if {$failures} {
  puts "floorplan check FAILED"
  exit 1
}
puts "floorplan check passed"

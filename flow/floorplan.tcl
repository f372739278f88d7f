# Floorplan

source [file join [file dirname [info script]] open.tcl]

# read the kit and the netlist
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_verilog $build_dir/synthesis/$design_name.v
link_design $design_name

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}

proc snap_down {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# measure the synthesized cells and the SRAMs
set cell_area 0.0
set sram_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size the core so that cells and SRAMs fill the target share of the core
# less the keep-out, and keep the die 1.2 times as wide as tall.
set keepout_share [expr {$keepout_width_share * $keepout_height_share}]
set core_area [expr {($cell_area + $sram_area) / ($target_utilization * (1.0 - $keepout_share))}]
set b [expr {2.0 * $aspect_ratio * $core_margin_y + 2.0 * $core_margin_x}]
set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $aspect_ratio * $c)) / (2.0 * $aspect_ratio)}]
set core_height [snap [expr {$die_height - 2.0 * $core_margin_y}] $row_height]
set core_width [snap [expr {$aspect_ratio * $die_height - 2.0 * $core_margin_x}] $site_width]
set die_width [expr {$core_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_height + 2.0 * $core_margin_y}]
puts [format "cells %.0f um2, SRAMs %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um (%.3f:1)" \
  $cell_area $sram_area $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
source $platform_dir/make_tracks.tcl
read_constraints

# Take out the buffers of synthesis, once the core is sized from the
# synthesized cells. ABC buffers a wide net as a chain, each buffer driving
# some loads and the next one, and the repairs later size the chain up but
# keep it: in run route-6 the core's worst setup path ran from
# u_core.u_buffer_manager1.update_slot[1] through 18 buffers in series
# (synthesis cells cell_6311 to cell_6380 and the resizer's buffers
# between them), 8 of its 12 ns. The resizer buffers each net again after
# global placement as a tree by location.
set synthesis_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|\.)cell_\d+$} [$inst getName]]
      && [regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]
      && ![$inst isDoNotTouch]} {
    lappend synthesis_buffers [$inst getName]
  }
}
if {[llength $synthesis_buffers] == 0} {
  error "no synthesis buffers found; remove_buffers with no names would take out every buffer"
}
remove_buffers {*}$synthesis_buffers
set left 0
foreach inst [$block getInsts] {
  if {[regexp {^sky130_fd_sc_hd__(buf|clkbuf)_\d+$} [[$inst getMaster] getName]]} {
    incr left
  }
}
puts "synthesis buffers: [llength $synthesis_buffers] named, $left buffers left in the netlist"

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# Keep-out: south third of the west edge, a fifth of the width deep. It
# takes no rows, cells or macros, and only met4 and met5 may cross it. It
# has no placement blockage, because the placer counts every blockage
# against each region's free area; the missing rows keep cells out.
set keepout_right [expr {$core_left + [snap [expr {$keepout_width_share * $core_width}] $site_width]}]
set keepout_top [expr {$core_bottom + [snap [expr {$keepout_height_share * $core_height}] $row_height]}]
# The blockages stop one rail width short of the top edge, so that the grid
# keeps the met1 rail of the row above whole.
set keepout_box [list 0 0 [expr {round($keepout_right * $dbu)}] [expr {round(($keepout_top - $rail_width) * $dbu)}]]
foreach layer {li1 met1 met2 met3} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_box
}

# shorten the rows that start inside the keep-out
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMin]] >= $keepout_top} {
    continue
  }
  set name [$row getName]
  set row_site [$row getSite]
  set orient [$row getOrient]
  set spacing [$row getSpacing]
  set start [expr {round($keepout_right * $dbu)}]
  set count [expr {([$box xMax] - $start) / $spacing}]
  set y [$box yMin]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $row_site $start $y $orient HORIZONTAL $count $spacing
}
puts [format "keep-out 0 0 %.2f %.2f um" $keepout_right $keepout_top]

# Channel regions sit above the keep-out, each a third of the height.
set region_right $keepout_right
set region_box(u_ch1) [list $core_left $keepout_top $region_right [expr {$core_bottom + 2.0 * ($keepout_top - $core_bottom)}]]
set region_box(u_ch0) [list $core_left [lindex $region_box(u_ch1) 3] $region_right $core_top]

# macros, found by master and instance pattern
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams $inst
  }
}

proc find_sram {pattern} {
  set found {}
  foreach inst $::srams {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "SRAM pattern $pattern matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc row_size {insts} {
  set width [expr {$::macro_spacing * ([llength $insts] - 1)}]
  set height 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set width [expr {$width + [microns [$master getWidth]]}]
    set height [expr {max($height, [microns [$master getHeight]])}]
  }
  return [list $width $height]
}

proc place_row {insts orient left bottom} {
  set x $left
  foreach inst $insts {
    set x [snap_up $x $::site_width]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    puts [format "%-48s %s at %.2f %.2f" [$inst getName] $orient $x $bottom]
    set x [expr {$x + [microns [[$inst getMaster] getWidth]] + $::macro_spacing}]
  }
}

foreach {row orient patterns} $macro_rows {
  set row_insts($row) {}
  set row_orient($row) $orient
  foreach pattern $patterns {
    lappend row_insts($row) [find_sram $pattern]
  }
  lassign [row_size $row_insts($row)] row_width($row) row_height_um($row)
}
if {[llength $srams] != [llength [concat $row_insts(A) $row_insts(B) $row_insts(C)]]} {
  error "[llength $srams] SRAMs in the netlist, but the rows hold a different number"
}

# Row C starts one channel east of the keep-out. Row B ends one channel
# short of the east edge, so that the rewrite queue lies next to the rw_*
# pins, and sits midway between the others. Row A starts level with row B,
# so that the ch0 region faces the same open band east of it as the ch1
# region does: with row A one channel east of the region, the nets that
# leave ch0 for the core all turned south through that channel, and the
# global route overflowed along the region's east edge.
set rows_left [expr {$region_right + $macro_spacing}]
set row_bottom(C) [expr {$core_bottom + [snap_up $macro_edge_channel $row_height]}]
set row_bottom(A) [expr {$core_bottom + [snap_down [expr {$core_top - $macro_edge_channel - $row_height_um(A) - $core_bottom}] $row_height]}]
set middle [expr {($row_bottom(A) + $row_bottom(C) + $row_height_um(C) - $row_height_um(B)) / 2.0}]
set row_bottom(B) [expr {$core_bottom + [snap [expr {$middle - $core_bottom}] $row_height]}]

# Lower row B by whole rows until its top edge, where the read ports are,
# lies at most a little above a GCell boundary. The global router gives the
# GCell row that the edge cuts no vertical capacity, and with the edge
# 1.82 um into its GCell the cells just above the macros could be reached
# only across them: 166 GCells overflowed along that edge (run groute-7).
set row_b_top [expr {$row_bottom(B) + $row_height_um(B)}]
while {$row_b_top - [snap_down $row_b_top $gcell_size] > $macro_edge_gcell_limit} {
  set row_bottom(B) [expr {$row_bottom(B) - $row_height}]
  set row_b_top [expr {$row_bottom(B) + $row_height_um(B)}]
}
puts [format "row B top edge %.2f um above a GCell boundary" [expr {$row_b_top - [snap_down $row_b_top $gcell_size]}]]
set row_b_left [snap_down [expr {$core_right - $macro_edge_channel - $row_width(B) - [llength $row_insts(B)] * $site_width}] $site_width]
place_row $row_insts(A) $row_orient(A) $row_b_left $row_bottom(A)
place_row $row_insts(C) $row_orient(C) $rows_left $row_bottom(C)
place_row $row_insts(B) $row_orient(B) $row_b_left $row_bottom(B)

# cut rows under the macros and insert well taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -halo_width_x $macro_halo -halo_width_y $macro_halo

# Legal spots for fixed cells: the rows, less the taps and what earlier
# fixed cells hold.
set free_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend free_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getSpacing] [$row getOrient]]
}
array set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
  }
}

proc find_spot {width x y} {
  set best {}
  set best_cost inf
  foreach row $::free_rows {
    lassign $row row_y row_left row_right spacing orient
    set row_cost [expr {abs($row_y - $y)}]
    if {$row_cost >= $best_cost} {
      continue
    }
    set start [expr {$row_left + max(0, min(($row_right - $width - $row_left) / $spacing, round(double($x - $row_left) / $spacing))) * $spacing}]
    for {set step 0} {$step < 400} {incr step} {
      foreach candidate [list [expr {$start + $step * $spacing}] [expr {$start - $step * $spacing}]] {
        if {$candidate < $row_left || $candidate + $width > $row_right} {
          continue
        }
        set cost [expr {$row_cost + abs($candidate - $x)}]
        if {$cost >= $best_cost} {
          continue
        }
        set clear 1
        if {[info exists ::taken($row_y)]} {
          foreach span $::taken($row_y) {
            if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
              set clear 0
              break
            }
          }
        }
        if {$clear} {
          set best [list $candidate $row_y $orient]
          set best_cost $cost
        }
      }
    }
  }
  if {$best eq {}} {
    error "no free site near [microns $x] [microns $y]"
  }
  return $best
}

proc place_fixed {inst x y {room 0}} {
  set width [expr {max([[$inst getMaster] getWidth], $room)}]
  lassign [find_spot $width $x $y] spot_x spot_y orient
  lappend ::taken($spot_y) [list $spot_x [expr {$spot_x + $width}]]
  $inst setOrient $orient
  $inst setLocation $spot_x $spot_y
  $inst setPlacementStatus FIRM
}

# Place each SRAM address inverter beside the pin that it drives, just
# outside the macro's halo, and keep it from being resized or moved.
set halo [expr {round($macro_halo * $dbu)}]
set feed_master [[ord::get_db] findMaster $address_feed_cell]
set feed_room [[[ord::get_db] findMaster $address_feed_room_cell] getWidth]
set inverter_count 0
foreach sram $srams {
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    if {![regexp {^addr[01]\[} [[$iterm getMTerm] getName]]} {
      continue
    }
    set driver {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq {} || ![string match *inv* [[$driver getMaster] getName]]} {
      error "[$sram getName]/[[$iterm getMTerm] getName] has no inverter of its own"
    }
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set width [[$driver getMaster] getWidth]
    set height [[$driver getMaster] getHeight]
    if {$pin_x - [$box xMin] < $halo * 4} {
      set x [expr {[$box xMin] - $halo - $width}]
      set y [expr {$pin_y - $height / 2}]
    } elseif {[$box xMax] - $pin_x < $halo * 4} {
      set x [expr {[$box xMax] + $halo}]
      set y [expr {$pin_y - $height / 2}]
    } elseif {$pin_y - [$box yMin] < $halo * 4} {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$box yMin] - $halo - $height}]
    } else {
      set x [expr {$pin_x - $width / 2}]
      set y [expr {[$box yMax] + $halo}]
    }
    place_fixed $driver $x $y
    incr inverter_count

    # The resizer cannot buffer a net in front of a dont_touch pin, so each
    # inverter gets a buffer of its own beside it and the short net between
    # them is kept as it is. The buffer is fixed too, with room to be resized.
    set input [[$driver findITerm A] getNet]
    set feed [odb::dbInst_create $block $feed_master [$driver getName]_feed]
    set feed_net [odb::dbNet_create $block [$driver getName]_feed_net]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $feed_net
    [$feed findITerm A] connect $input
    [$feed findITerm X] connect $feed_net
    $feed_net setDoNotTouch 1
    place_fixed $feed $x $y $feed_room
    $driver setDoNotTouch 1
  }
}
puts "placed $inverter_count SRAM address inverters beside their pins"

# Each channel's datapath reset synchronizer goes to the middle of its
# region, the core's to the band above row B at the middle of the die. Only
# the two flip-flops are fixed; the gate behind them drives the reset tree
# and must stay free to be resized.
foreach channel $channel_regions {
  lassign $region_box($channel) left bottom right top
  set centre($channel) [list [expr {round(($left + $right) / 2.0 * $dbu)}] [expr {round(($bottom + $top) / 2.0 * $dbu)}]]
}
set row_b_top [expr {$row_bottom(B) + $row_height_um(B)}]
set centre(u_core) [list [expr {round(($core_left + $core_right) / 2.0 * $dbu)}] [expr {round(($row_b_top + 20.0) * $dbu)}]]
foreach {owner pattern} {u_ch0 u_ch0.u_datapath_reset_sync.* u_ch1 u_ch1.u_datapath_reset_sync.* u_core u_core_reset_sync.*} {
  set count 0
  foreach inst [$block getInsts] {
    if {![string match $pattern [$inst getName]]} {
      continue
    }
    place_fixed $inst {*}$centre($owner)
    if {![string match *.$synchronizer_pattern* [$inst getName]]} {
      $inst setPlacementStatus PLACED
    }
    incr count
  }
  if {!$count} {
    error "no cells match $pattern"
  }
  puts "placed $count cells of $pattern"
}

# Fence each channel's cells into its region. The FIFO read side belongs to
# the core and stays out; the clock mux goes with its channel.
foreach channel $channel_regions {
  set region [odb::dbRegion_create $block ${channel}_region]
  odb::dbBox_create $region {*}[lmap value $region_box($channel) {expr {round($value * $dbu)}}]
  $region setRegionType EXCLUSIVE
  set group [odb::dbGroup_create $region ${channel}_group]
  set count 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match ${channel}_clock_mux* $name]
        || ([string match $channel.* $name]
            && ![string match $channel.u_crossing_fifo.read_* $name]
            && ![string match $channel.u_crossing_fifo.u_write_pointer_sync.* $name])} {
      $group addInst $inst
      incr count
    }
  }
  puts [format "%s region %s holds %d cells" $channel $region_box($channel) $count]
}

# pins
proc place_edge_pins {names edge layer centre pitch} {
  set die [$::block getDieArea]
  set position [expr {$centre - $pitch * ([llength $names] - 1) / 2.0}]
  foreach name $names {
    switch $edge {
      west  {set location [list [microns [$die xMin]] $position]}
      east  {set location [list [microns [$die xMax]] $position]}
      north {set location [list $position [microns [$die yMax]]]}
      south {set location [list $position [microns [$die yMin]]]}
    }
    place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary -placed_status
    set position [expr {$position + $pitch}]
  }
}

proc bus {name width} {
  set names {}
  for {set bit [expr {$width - 1}]} {$bit >= 0} {incr bit -1} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Each channel's group sits at the middle of its region with the clock pin
# in the middle of the group.
foreach channel {0 1} {
  lassign $region_box(u_ch$channel) left bottom right top
  set names [concat [lrange [bus ch${channel}_sample 6] 0 2] ch${channel}_cw_start ch${channel}_clk ch${channel}_lock [lrange [bus ch${channel}_sample 6] 3 5]]
  place_edge_pins [lreverse $names] west $pin_layer_horizontal [expr {($bottom + $top) / 2.0}] $channel_pin_pitch
}

# Decoder links and core_clk on the north edge, east of row A. Where the
# band east of row A is narrower than the group at the core pitch, the pitch
# shrinks to what fits, in whole met2 tracks.
set row_a_right [microns [[[lindex $row_insts(A) end] getBBox] xMax]]
set north_names [concat [bus hd_data 32] [bus hd_tag 10] hd_valid hd_ready core_clk [bus rpt_data 32] [bus rpt_type 2] rpt_valid rpt_ready]
set north_room [expr {$core_right - $row_a_right - 2.0 * $site_width}]
set north_pitch [expr {min($core_pin_pitch, [snap_down [expr {$north_room / ([llength $north_names] - 1)}] $site_width])}]
puts [format "north pins at a pitch of %.2f um" $north_pitch]
place_edge_pins $north_names north $pin_layer_vertical [expr {($row_a_right + $core_right) / 2.0}] $north_pitch

# Rewrite requests on the east edge, level with the rewrite queue.
set queue [lindex $row_insts(B) end]
set queue_box [$queue getBBox]
place_edge_pins [concat [bus rw_data 32] rw_valid rw_ready] east $pin_layer_horizontal \
  [microns [expr {([$queue_box yMin] + [$queue_box yMax]) / 2}]] [expr {2 * $core_pin_pitch}]

# Reset and scan on the south edge, east of the keep-out: the channel
# chains first, then the shared controls, then the core chains.
set south_names {}
foreach chain {0 1 2 3} {
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend south_names scan_clk test_mode scan_en rst_n
foreach chain {4 5 6 7} {
  lappend south_names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_pitch [expr {2 * $core_pin_pitch}]
place_edge_pins $south_names south $pin_layer_vertical \
  [expr {$keepout_right + $macro_edge_channel + $south_pitch * ([llength $south_names] - 1) / 2.0}] $south_pitch

report_design_area
write_checkpoint floorplan

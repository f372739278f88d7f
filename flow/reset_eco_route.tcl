# Reset synchronizer ECO: route the changed nets alone
#
# A scratch session from the placed ECO's DEF. Every net but the changed
# ones is made special, with its wires as special wires, so that the
# routers treat them as fixed shapes and move none of them; the changed
# nets are then routed, their antennas checked and repaired, and the
# result written as a DEF whose routed nets reset_eco_splice.py puts into
# the placed DEF. Routed on the release database in the same session, the
# detailed router also moved nine neighbouring nets (run reset-eco-3).
#
# A held wire can block a new pin, since fill cells have no pins and wires
# cross them. Where the router leaves a violation against a held net, the
# session names that net in blocking_nets.txt and exits with status 3;
# the next attempt strips it and routes it with the changed nets.

source [file join [file dirname [info script]] settings.tcl]
set_thread_count 4

# the stage's folder, as reset_eco.tcl names it
set eco_stage [expr {[info exists ::env(RESET_ECO_STAGE)] && $::env(RESET_ECO_STAGE) ne "" ? $::env(RESET_ECO_STAGE) : "reset_eco"}]
set output_dir $build_dir/$eco_stage
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
  read_lef $lef
}
read_def $output_dir/placed.def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set handle [open $output_dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the placed DEF"
  }
  if {[$net getWire] ne "NULL"} {
    error "changed net $name still has wires in the placed DEF"
  }
  dict set changed $name $net
}
close $handle

# strip the nets that blocked an earlier attempt
set blocking_file $output_dir/blocking_nets.txt
if {[file exists $blocking_file]} {
  set handle [open $blocking_file]
  foreach name [split [string trim [read $handle]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "blocking net $name is not in the placed DEF"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    dict set changed $name $net
  }
  close $handle
  puts "routing [dict size $changed] nets, the blocking nets of earlier attempts among them"
}

# Hold every other signal net: its wire becomes special wires of the same
# shapes and vias, and the net special.
proc hold_net {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set path_shape [odb::new_dbWirePathShape]
    odb::dbWirePathItr_begin $paths $wire
    while {[odb::dbWirePathItr_getNextPath $paths $path]} {
      while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if {[$shape isVia]} {
          set point [odb::dbWirePathShape_point_get $path_shape]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          odb::dbSBox_create $swire $via [$point getX] [$point getY] NONE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr ::held_shapes
      }
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
}
set held 0
set held_shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  hold_net $net
  incr held
}
puts "held $held nets as $held_shapes special shapes; routing [dict size $changed] nets"

# Name the held nets that the router's violations touch and stop, so that
# the next attempt routes them too.
proc free_blocking_nets {} {
  set handle [open $::output_dir/drc.rpt]
  set report [read $handle]
  close $handle
  set blocking {}
  foreach {line names} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    foreach source [regexp -all -inline {net:\S+} $names] {
      set name [string range $source 4 end]
      if {![dict exists $::changed $name]} {
        lappend blocking $name
      }
    }
  }
  if {[llength $blocking] == 0} {
    return
  }
  set blocking [lsort -unique $blocking]
  set handle [open $::blocking_file a]
  puts $handle [join $blocking \n]
  close $handle
  puts "routing: violations against held nets [join $blocking {, }]; route again with them free"
  exit 3
}

# route the changed nets
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Antennas. A net that loses a clear also loses that gate's area, so the
# metal left on its other gates can break the ratio on its new route: the
# rst_n net to the core and channel 0 base synchronizers reached a side
# area ratio of 4,794 on met3 against 3,470 with a diode (route-9's
# database, routed with every net free). Jumpers to a higher layer on the
# global routes need no placement and come first; a pin still over the
# ratio after detailed routing then gets a diode in the place of fill
# beside it, and its net is routed again.
global_route -allow_congestion -congestion_report_file $output_dir/congestion.rpt -verbose
repair_antennas $antenna_diode_cell -jumper_only -iterations 3 -ratio_margin $antenna_ratio_margin
detailed_route -output_drc $output_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
free_blocking_nets

source [file join [file dirname [info script]] reset_eco_cells.tcl]
set power [$block findNet $power_net]
set ground [$block findNet $ground_net]
set diode_master [[ord::get_db] findMaster $antenna_diode_cell]
set diodes 0
set round 0
while {[check_antennas -report_file $output_dir/antennas_$round.txt]} {
  if {$round == $antenna_route_rounds} {
    error "antenna violations left after $round repair rounds, see $output_dir/antennas_$round.txt"
  }
  set handle [open $output_dir/antennas_$round.txt]
  set report [read $handle]
  close $handle
  set net_name ""
  set pin_name ""
  set repaired [dict create]
  foreach line [split $report \n] {
    if {[regexp {^Net:\s+(\S+)} $line -> net_name]} {
      continue
    }
    if {[regexp {^\s+Pin:\s+(\S+)} $line -> pin_name]} {
      continue
    }
    if {![string match *VIOLATED* $line] || [dict exists $repaired $pin_name]} {
      continue
    }
    dict set repaired $pin_name 1
    set iterm [$block findITerm $pin_name]
    set net [$block findNet $net_name]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "antenna report names $net_name and $pin_name, which the database lacks"
    }
    lassign [centre_of_iterm $iterm] x y
    set group [[$iterm getInst] getGroup]
    set window [filler_window $x $y [$diode_master getWidth] [group_boxes $group] $region_boxes_all]
    if {$window eq ""} {
      error "no fill cells to make room for a diode beside $pin_name"
    }
    lassign $window distance diode_x diode_y fillers
    set orient [take_window $fillers $net_name]
    set diode [place_new_cell $diode_master reset_eco_diode_$diodes $orient $diode_x $diode_y $group $net_name]
    [$diode findITerm DIODE] connect $net
    puts "antenna: reset_eco_diode_$diodes on $net_name beside $pin_name"
    incr diodes
  }
  # every net over the ratio is routed again
  global_route -start_incremental -allow_congestion
  foreach net_name [lsort -unique [regexp -all -inline -line {^Net:\s+\S+} $report]] {
    set net [$block findNet [lindex $net_name 1]]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $output_dir/drc.rpt -droute_end_iter $route_end_iteration -verbose 1
  free_blocking_nets
  incr round
}
write_changed_cells $output_dir/changed_cells_routed.txt
set handle [open $output_dir/routed_nets.txt w]
puts $handle [join [lsort [dict keys $changed]] \n]
close $handle
puts "$diodes antenna diodes added"
write_def $output_dir/routed.def

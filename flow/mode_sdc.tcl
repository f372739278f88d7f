# Constraints of one mode at one corner

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
# The views of the release's final database, or of another stage's
# database in a folder of its own (VIEW_STAGE=reset_eco)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "final"}]
set views_dir [expr {$view_stage eq "final" ? "$build_dir/views" : "$build_dir/$view_stage/views"}]
set stamp "run $::env(RUN_NAME), commit $::env(VIEW_COMMIT)"

# Load this corner alone, so that every clock pin has one early and one
# late arrival.
read_liberty $corner_lib($corner)
foreach lib $sram_libs {
  read_liberty $lib
}
read_db $build_dir/$view_stage/$design_name.odb
read_spef $views_dir/${design_name}_$corner.spef
set ::clock_tree_built 1
read_sdc $project_root/constraints/${design_name}_$mode.sdc

# write the constraints as the tool holds them
set written_sdc $views_dir/${design_name}_${mode}_$corner.sdc.written
write_sdc -no_timestamp $written_sdc
set handle [open $written_sdc]
set lines [split [string trimright [read $handle] \n] \n]
close $handle
file delete $written_sdc

# The project's port delays stand against a register near the middle of
# each clock tree (-reference_pin). Add that register's clock arrival at
# this corner to each input delay and take it from each output delay, so
# that the constraints name no internal pin. OpenSTA takes the late arrival
# for -max and the early one for -min, on outputs too, and so does this.
set resolved {}
set references {}
foreach line $lines {
  if {![regexp {^(set_input_delay|set_output_delay) (\S+) (.*)-reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
        $line -> command delay middle pin rest]} {
    if {[string match *-reference_pin* $line]} {
      error "unexpected form of a reference pin: $line"
    }
    lappend resolved $line
    continue
  }
  if {[string match *-clock_fall* $line] || [string match *-fall* $line] || [string match *-rise* $line]} {
    error "the delay names one edge, which this script does not resolve: $line"
  }
  set early [get_property [get_pins $pin] arrival_min_rise]
  set late [get_property [get_pins $pin] arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    error "no clock arrival at $pin"
  }
  regexp {\[get_clocks \{(\S+)\}\]} $middle -> clock
  dict set references "$clock $pin" "early $early ns, late $late ns"
  set sides {}
  foreach side {min max} {
    if {[string match "*-$side *" $middle]} {
      lappend sides $side
    }
  }
  if {$sides eq {}} {
    set sides {min max}
    set middle "$middle-max "
  }
  foreach side $sides {
    set arrival [expr {$side eq "max" ? $late : $early}]
    if {$command eq "set_input_delay"} {
      set value [expr {$delay + $arrival}]
    } else {
      set value [expr {$delay - $arrival}]
    }
    set words [regsub -- {-(min|max) } $middle "-$side "]
    lappend resolved [format "%s %.4f %s%s" $command $value $words $rest]
  }
}

# write the view with its origin and the arrivals that it took
set sdc $views_dir/${design_name}_${mode}_$corner.sdc
set handle [open $sdc w]
puts $handle "# $design_name constraints, $mode mode at the $corner corner"
puts $handle "# $stamp"
puts $handle "# Port delays stand against the ideal clock edge, with the arrival of each"
puts $handle "# clock at this corner at the register nearest the mean of its tree:"
dict for {reference arrivals} $references {
  puts $handle "#   $reference, $arrivals"
}
puts $handle [join $resolved \n]
close $handle
puts "wrote $sdc"

# Hand-off constraints read back alone

source [file join [file dirname [info script]] .. flow settings.tcl]
set sdc $::env(CHECK_SDC)
set corner $::env(CHECK_CORNER)
# The views of the release's final database, or of another stage's
# database in a folder of its own (VIEW_STAGE=reset_eco)
set view_stage [expr {[info exists ::env(VIEW_STAGE)] && $::env(VIEW_STAGE) ne "" ? $::env(VIEW_STAGE) : "final"}]
set views_dir [expr {$view_stage eq "final" ? "$build_dir/views" : "$build_dir/$view_stage/views"}]
set netlist $views_dir/$design_name.v
set spef $views_dir/${design_name}_$corner.spef
puts "checking [file tail $sdc] with [file tail $netlist], [file tail $spef] and the kit's Liberty at $corner"

set failures 0
proc failure {what} {
  puts "FAIL  $what"
  incr ::failures
}

# Refuse any line that reaches outside the file or names an internal pin's
# reference, before the tool reads it. A source line would pass the read
# on this machine, where the sign-off helper exists.
set handle [open $sdc]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {[regexp {^\s*#} $line]} {
    continue
  }
  if {[regexp {(^|[;\[]\s*)(source|load|package|exec|open|file|glob|cd|read_\w+)\M} $line]} {
    failure "line $number refers to a file or a command outside the constraints: $line"
  }
  if {[string match *-reference_pin* $line]} {
    failure "line $number keeps a reference pin: $line"
  }
}
close $handle

# Read the kit's own views, the SRAM Liberty as the PDK ships it, and the
# hand-off netlist and parasitics.
set sram_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $sram_dir/lef/$master.lef
  read_liberty $sram_dir/lib/${master}_TT_1p8V_25C.lib
}
read_liberty $corner_lib($corner)
read_verilog $netlist
link_design $design_name

# read and time, keeping every message
if {$failures == 0} {
  utl::teeStringBegin
  if {[catch {read_spef $spef; read_sdc $sdc} message]} {
    set log [utl::teeStringEnd]
    failure "reading stopped: $message"
  } else {
    report_worst_slack -max
    report_worst_slack -min
    set log [utl::teeStringEnd]
  }
  foreach line [split $log \n] {
    if {[regexp {\[(WARNING|ERROR) [A-Z]+-\d+\]} $line]} {
      failure "the tool said: $line"
    }
  }
}

if {$failures > 0} {
  puts "check-views: [file tail $sdc] failed $failures checks"
  exit 1
}
puts "check-views: [file tail $sdc] reads back alone"

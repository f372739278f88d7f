# Reset synchronizer second stages: recovery and removal

source [file join [file dirname [info script]] .. flow open.tcl]
set_thread_count 3

set mode [expr {[info exists ::env(CHECK_MODE)] && $::env(CHECK_MODE) ne "" ? $::env(CHECK_MODE) : "func"}]
if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
  puts "second-stage timing: no database given in CHECK_DB"
  exit 1
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_constraints $mode

# read the extracted parasitics beside the database
set spef_dir [file dirname $::env(CHECK_DB)]
foreach corner $corners {
  if {![file exists $spef_dir/$corner.spef]} {
    puts "second-stage timing: no $spef_dir/$corner.spef"
    exit 1
  }
  read_spef -corner $corner $spef_dir/$corner.spef
}

# report the worst slack of each check at each second stage's clear
puts [format "%-6s %-28s %12s %12s %12s %12s" mode synchronizer "ss recovery" "ss removal" "ff recovery" "ff removal"]
foreach synchronizer {u_core_reset_sync u_ch0.u_base_reset_sync u_ch1.u_base_reset_sync u_ch0.u_datapath_reset_sync u_ch1.u_datapath_reset_sync} {
  set pin [get_pins $synchronizer.sync_stage2_reg/RESET_B]
  set line [format "%-6s %-28s" $mode $synchronizer]
  foreach corner {ss ff} {
    foreach {delay role} {max recovery min removal} {
      set worst ""
      foreach path [find_timing_paths -scenes $corner -path_delay $delay -to $pin -group_path_count 10] {
        if {[$path check_role] eq $role && ($worst eq "" || [get_property $path slack] < $worst)} {
          set worst [get_property $path slack]
        }
      }
      if {$worst eq ""} {
        puts "second-stage timing: no $role check at $synchronizer at $corner"
        exit 1
      }
      append line [format " %12.3f" $worst]
    }
  }
  puts $line
}

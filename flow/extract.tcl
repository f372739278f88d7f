# Extraction and routed timing

source [file join [file dirname [info script]] open.tcl]
set stage $::env(EXTRACT_STAGE)
read_checkpoint $stage
set ::clock_tree_built 1
read_constraints

set output_dir $build_dir/$stage
file mkdir $output_dir

# extract each corner with its own rules
foreach corner $corners {
  extract_parasitics -ext_model_file $extraction_rules($corner)
  write_spef $output_dir/$corner.spef
  if {![file exists $output_dir/$corner.spef]} {
    error "extraction wrote no parasitics for $corner"
  }
  read_spef -corner $corner $output_dir/$corner.spef
  puts "extracted $corner with [file tail $extraction_rules($corner)]"
}

# reports
report_timing_summary $output_dir/timing_extracted.txt
foreach corner $corners {
  foreach clock {ch0_clk ch1_clk core_clk} {
    report_checks -scenes $corner -path_delay max -to [get_clocks $clock] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/extracted_setup_${corner}_$clock.txt
    report_checks -scenes $corner -path_delay min -to [get_clocks $clock] -group_path_count 3 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $output_dir/extracted_hold_${corner}_$clock.txt
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $output_dir/extracted_electrical.txt

# SRAM address slews at the slow corner
set handle [open $output_dir/sram_address_slew.txt w]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {![regexp {^addr[01]\[} $pin_name]} {
      continue
    }
    sta::redirect_string_begin
    report_slews -scenes ss -digits 3 [get_pins -of_objects [get_cells [$inst getName]] -filter "name == $pin_name"]
    set line [string trim [sta::redirect_string_end]]
    regexp {\^ [\d.]+:([\d.]+) v [\d.]+:([\d.]+)} $line -> rise fall
    puts $handle [format "%-48s %-9s %.3f ns" [$inst getName] $pin_name [expr {max($rise, $fall)}]]
  }
}
close $handle

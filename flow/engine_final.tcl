set build $::env(QCE_BUILD)
set stage_input $build/eco.odb
set corners {slow fast}
set ::clock_tree_built 1
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells placed after routing can break spacing
# to the wires around them.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# DATABASE, DEF AND NETLIST
# Both are written ahead of extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/final.v

# EXTRACTION
# The kit's rules hold one RC corner, so one SPEF serves both timing
# corners. It is read for each corner by name, since a single read_spef
# leaves the second corner on estimated wires.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner $corners {
  read_spef -corner $corner $build/final.spef
}

# FINAL TIMING
set report $build/final_timing.txt
set file [open $report w]
puts $file [corner_summary]
puts $file [insertion_summary]
close $file
report_clock_skew >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_design_area
puts [corner_summary]
puts [insertion_summary]

# PICTURE
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/final.png

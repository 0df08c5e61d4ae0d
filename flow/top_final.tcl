set build $::env(QCE_BUILD)
set stage_input $build/eco.odb
set corners {slow fast}
# The engine views as the tree was built against them (see top_cts.tcl).
set engine_views [dict create slow $build/qce_engine_slow_cts.lib fast $build/qce_engine_fast_cts.lib]
set ::clock_tree_built 1
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]

# FILL
# Plain fillers only. Decap cells placed after routing can break the
# spacing to wires that the router has already drawn.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
check_placement
global_connect

# PORT NET NAMES
# A net without a port must not carry a port's name, or the netlist joins
# the two. Before the channel repeaters kept each port on its own net,
# such nets stood at the output ports, and the netlist read as a loop through
# each of them (top-route-5).
set renamed 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]]} continue
  set name [$net getName]
  if {[$block findBTerm $name] eq "NULL"} continue
  $net rename "[string map {[ _ ] {}} $name]_driver"
  incr renamed
}
puts "final: $renamed nets renamed away from a port's name"

# HAND-OFF FILES
# The database and the DEF are written ahead of extraction, which drops
# the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL} $build/final.v

# EXTRACTION
# The kit's rules hold one process corner, so both timing corners read the
# same extraction, written once for each of them.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach corner $corners {
  write_spef $build/final_$corner.spef
}
foreach corner $corners {
  read_spef -corner $corner $build/final_$corner.spef
}
# The port budgets are measured again on the extracted clock wires.
source $::env(QCE_ROOT)/flow/qce_top.sdc

# TIMING ON EXTRACTED PARASITICS
report_corner_slack "final"
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/final_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -scenes fast -digits 1 >> $build/final_timing.txt
report_design_area

# PICTURE
# The supply straps cover the whole die, so they are left out of the picture.
save_image -width 800 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/final.png

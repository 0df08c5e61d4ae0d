set build $::env(QCE_BUILD)
set stage_input $build/placed.odb
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# SETUP REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10

# DETAILED PLACEMENT
detailed_placement
check_placement
global_connect

# TIMING AFTER REPAIR
estimate_parasitics -placement
report_wns > $build/resized_timing.txt
report_tns >> $build/resized_timing.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/resized_timing.txt
report_design_area
report_wns
report_tns

write_db $build/resized.odb

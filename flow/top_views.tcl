set build $::env(QCE_BUILD)
set handoff $::env(QCE_HANDOFF)
set view_corner $::env(QCE_CORNER)
set mode $::env(QCE_MODE)
set stage_input $build/final.odb

# LIBERTY AND CONSTRAINTS, ONE CORNER AND MODE
# Each corner and mode is written in a session of its own, as the engine's
# views are, because with several corners loaded write_timing_model gives
# every view the slow delays. The engines are timed by their own view of the
# same corner and mode. The SDC leaves out its set_driving_cell for a view,
# since write_timing_model would count that driver into every arc.
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set corners [list $view_corner]
set engine_views [dict create $view_corner $::env(QCE_ENGINE)/qce_engine_$view_corner$suffix.lib]
set ::clock_tree_built 1
set ::qce_timing_view 1
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# PARASITICS
# The kit's rules hold one process corner, so the typical view reads the
# extraction written for the slow corner. The port budgets are measured
# again on the extracted clock wires, as in the final stage.
set extraction [expr {$view_corner eq "typical" ? "slow" : $view_corner}]
read_spef $build/final_$extraction.spef
source $::env(QCE_ROOT)/flow/qce_top.sdc
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# TIMING MODEL
set name qce_top_$view_corner$suffix
set view $handoff/$name.lib
write_timing_model -library_name $name -cell_name qce_top $view

# The writer lists the supply pins VDD and VSS as signal inputs, so they are
# taken out of the view.
set file [open $view]
set text [read $file]
close $file
set removed [regsub -all {\n    pin\("(?:VDD|VSS)"\) \{\n[^\}]*\}} $text {} text]
if {$removed != 2} {
  error "views: expected the two supply pins in $view, found $removed"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "views: $view"

# CONSTRAINTS FOR THE CHIP
# One SDC for each mode, written with the mode resolved and without the
# block's own input driver, since the chip drives these pins.
if {$view_corner eq "slow"} {
  write_sdc -no_timestamp -digits 3 $handoff/qce_top_$mode.sdc
  puts "views: $handoff/qce_top_$mode.sdc"
}

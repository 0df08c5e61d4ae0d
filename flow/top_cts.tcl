set build $::env(QCE_BUILD)
set stage_input $build/stitched.odb

# ENGINE CLOCK LATENCY
# The top's registers are balanced against the engines' leaves, so the tree
# builder needs the insertion from an engine's clk pin to its registers. It
# is the mean of the view's earliest and latest clock tree path, or
# QCE_ENGINE_LATENCY (ps) where that is set. The builder and the later
# stages read run-time copies of the views with both paths set to it.
#
# A view written before the engine had a tree gives 0 for the earliest path
# and the whole unbuffered clock net for the latest path and for the clk
# pin's load (about 2 pF). Its clock then counts as ideal (0 ps), and the pin
# is loaded as the input of one BUFx12 (1.16 fF), which is what the engine's
# own tree presents. Left at 2 pF, the top's tree missed the engines by 5 ns.
source $::env(QCE_ROOT)/flow/engine_latency.tcl
set engine_views {}
foreach corner {slow fast} {
  set view $::env(QCE_ENGINE)/qce_engine_$corner.lib
  set paths [engine_view_paths $view]
  set file [open $view]
  set text [read $file]
  close $file
  set untreed [expr {[dict get $paths min] == 0}]
  if {[info exists ::env(QCE_ENGINE_LATENCY)]} {
    set latency $::env(QCE_ENGINE_LATENCY)
  } elseif {$untreed} {
    set latency 0
  } else {
    set latency [expr {([dict get $paths min] + [dict get $paths max]) / 2}]
  }
  set pattern {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[0-9.]+}
  if {[regsub -all $pattern $text "\\1$latency\\2$latency" text] != 2} {
    error "cts: expected two clock tree paths in the $corner view"
  }
  if {$untreed} {
    set pattern {(pin\("clk"\) \{\s*direction : input;\s*clock : true;\s*capacitance : )[0-9.]+}
    if {[regsub $pattern $text {\11.1617} text] != 1} {
      error "cts: no clk pin capacitance in the $corner view"
    }
  }
  set copy $build/qce_engine_${corner}_cts.lib
  set file [open $copy w]
  puts -nonewline $file $text
  close $file
  dict set engine_views $corner $copy
  puts "cts: engine clock latency $latency ps at the $corner corner (view: [dict get $paths min] to [dict get $paths max] ps[expr {$untreed ? ", no tree" : ""}])"
}

set corners {slow fast}
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]

# CLOCK TREE
# Clock nets above the leaf buffers route on M6 and M7, so the tree is
# estimated on M6. The builder puts the eight engine clk pins on a macro
# tree of their own and delays the register tree to match their latency.
# LVT buffers, the flops' own threshold voltage, drive the tree.
set_wire_rc -clock -layer M6
set_routing_layers -signal M1-M7 -clock M6-M7
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

detailed_placement -max_displacement {100 100}
check_placement
estimate_parasitics -placement
report_corner_slack "cts before repair"
report_clock_latency
write_db $build/cts_tree.odb

# SHIFT HOLD
# The port budgets follow the tree's mean arrival, so the constraints are
# read again once the tree is built. Functional mode holds scan_en at 0,
# which leaves the chain links untimed, so their hold is repaired first in
# shift mode, and then the functional constraints are read for the rest.
set ::clock_tree_built 1
set ::env(QCE_MODE) shift
source $::env(QCE_ROOT)/flow/qce_top.sdc
estimate_parasitics -placement
report_corner_slack "cts shift before repair"
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
report_corner_slack "cts shift after repair"
unset ::env(QCE_MODE)
source $::env(QCE_ROOT)/flow/qce_top.sdc

# FUNCTIONAL REPAIR
# Setup at the slow corner, then hold at both, each with a margin of a few
# ps over the uncertainty for the extraction that follows.
detailed_placement -max_displacement {100 100}
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
detailed_placement -max_displacement {100 100}
check_placement
global_connect

# TIMING AFTER THE TREE
estimate_parasitics -placement
report_corner_slack "cts"
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/cts_timing.txt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
  -scenes fast -digits 1 >> $build/cts_timing.txt
report_design_area

write_db $build/cts.odb

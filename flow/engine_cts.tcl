set build $::env(QCE_BUILD)
set stage_input $build/stitched.odb
set corners {slow fast}
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would put the SRAMs on a macro tree of their own and
# clock them well ahead of the flops. Their clock pins leave the net here
# and join the register tree once it is built.
set sram_clocks {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm [get_property $pin lib_pin_name]]
  lappend sram_clocks [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "cts: [llength $sram_clocks] SRAM clock pins held off the tree"

# CLOCK TREE
# SLVT buffers, because the LVT tree came out at 357 ps of insertion at the
# slow corner against the partition's 300 ps.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -root_buf BUFx12_ASAP7_75t_SL \
  -sink_clustering_enable \
  -repair_clock_nets

# SRAMS ON THE REGISTER TREE
# Each SRAM takes the leaf net, below its own former clock net and ahead of
# any clock gate, whose driver is nearest to its clock pin.
proc leaf_nets {net} {
  set leaves {}
  set drives_register 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      set drives_register 1
    } elseif {[string match BUF* [$master getName]]} {
      set output [[$iterm getInst] findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend leaves {*}[leaf_nets [$output getNet]]
      }
    }
  }
  if {$drives_register} {
    lappend leaves $net
  }
  return $leaves
}
foreach entry $sram_clocks {
  lassign $entry iterm root
  lassign [$iterm getAvgXY] found pin_x pin_y
  set best NULL
  set best_distance 0
  foreach net [leaf_nets $root] {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "cts: no leaf net under [$root getName] for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "cts: [[$iterm getInst] getName] on [$best getName], driver %.1f um away" [expr {$best_distance / double([$block getDefUnits])}]]
}

source $::env(QCE_ROOT)/flow/clock_leaves.tcl
set far_leaves [far_clock_leaves]
puts "cts: [llength $far_leaves] clock leaf nets with registers over 40 um from their driver"
split_far_leaves $far_leaves clock_leaf

# CONSTRAINTS WITH THE TREE
# The port budgets follow the tree's mean arrival once it is built, so the
# constraints are read again with propagated clocks.
set ::clock_tree_built 1
utl::teeStringBegin
source $::env(QCE_ROOT)/flow/qce_engine.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "constraints: $warning"
}
set_propagated_clock [all_clocks]

# LEGALIZED TREE
detailed_placement
estimate_parasitics -placement
report_clock_skew
puts [corner_summary]

# SETUP AND HOLD REPAIR
# scan_en is left free during repair, so the stitches get hold repair for
# shift mode as well. Its setup is not timed at the functional period,
# which it never has to meet. Hold keeps 10 ps in hand, because the engine
# timed flat inside the top reads 4 to 6 ps worse than alone. Setup repair
# takes only the worst paths and skips the last-gasp pass, because the
# misses left after placement come from the logic, and a full repair of
# them ran for over 17 minutes, most of it in the last-gasp pass. It aims
# 40 ps above zero, because routing took 170 ps from the encoder's paths
# (engine-route-1) where placement's estimate had them met.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
repair_design
repair_timing -setup -setup_margin 40 -repair_tns 0 -max_passes 5 -skip_last_gasp
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement
global_connect
write_db $build/cts.odb

# TIMING AFTER THE TREE
estimate_parasitics -placement
set report $build/cts_timing.txt
set file [open $report w]
puts $file [corner_summary]
close $file
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report

# INSERTION DELAY
set file [open $report a]
puts $file [insertion_summary]
close $file
puts [insertion_summary]
report_design_area
puts [corner_summary]

set build $::env(QCE_BUILD)
set stage_input $build/cts.odb
set corners {slow fast}
set ::clock_tree_built 1
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# RESERVED TRACKS
# The floorplan took every fourth M6 track out of the grid and covered it
# with a blockage. Both must still be there, or the router would use them.
set m6 [$tech findLayer M6]
set reserved 0
foreach obstruction [$block getObstructions] {
  if {[[$obstruction getBBox] getTechLayer] eq $m6} {
    incr reserved
  }
}
set track_grid [$block findTrackGrid $m6]
set free_tracks 0
for {set index 0} {$index < [$track_grid getNumGridPatternsY]} {incr index} {
  incr free_tracks [lindex [$track_grid getGridPatternY $index] 1]
}
if {$reserved == 0 || abs(4 * $reserved - ($free_tracks + $reserved)) > 4} {
  error "route: $reserved M6 blockages against $free_tracks free M6 tracks, not one track in four"
}
puts "route: $reserved of [expr {$free_tracks + $reserved}] M6 tracks reserved"

# ROUTING LAYERS
# Signals use M2 to M6. Clock nets that drive no register, the trunk above
# the leaf cluster buffers, are held to M5 and M6 by the global router.
set_routing_layers -signal M2-M6 -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]
# The reserved M6 tracks are already out of the track grid, so M6 takes no
# further adjustment. With 0.25 on it as well, the router reached 313 of
# overflow on M6 at 8% usage and did not converge in 50 iterations.
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0

# GLOBAL ROUTE
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build/congestion.rpt -allow_congestion -verbose
set route_messages [utl::teeStringEnd]

estimate_parasitics -global_routing
puts "route: before repair at global route"
puts [corner_summary]

# REPAIR AT GLOBAL ROUTE
# As in the clock stage, scan_en is free here so that the stitches are
# repaired for shift mode.
# Setup is repaired here first, on the routed wire lengths: with hold
# repair alone, setup went from -170 to -246 ps at this stage and ended at
# -229 ps on extracted wires (engine-route-1). Slew and capacitance keep
# 20% in hand, because 240 pins broke the slew limit once extracted.
# Hold keeps 10 ps. With 20, the repair added 4,294 buffers against 214.
# A second round runs on the new global route. The first one ends at +20 ps
# on its own estimate, but legalization then moves cells up to 18 um and
# 21,000 nets are routed again, which left -117.5 ps in release-2. The
# second round took that to +16.3 ps and rerouted 711 nets (engine-gr-1).
foreach repair_tns {50 100} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 20 -repair_tns $repair_tns -max_passes 5 -skip_last_gasp
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt -allow_congestion -verbose
  append route_messages [utl::teeStringEnd]
  unset_path_exceptions -setup -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  puts "route: after the repair round with repair_tns $repair_tns"
  puts [corner_summary]
}

# HOLD ROUNDS
# Each incremental route also reroutes clock wires, so the skew between the
# pending table's gated branches moves after the repair has judged it. After
# the second round the stitches between entries lost up to 36 ps at FF
# (+10 ps on the repair's estimate, -26.4 ps on the new route). Hold alone
# is repaired again until the route after it leaves no miss at FF, and the
# stage stops otherwise, since the ECO adds no hold buffers.
proc fast_hold {} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene fast] min]]
}
set hold_rounds 0
while {[fast_hold] < 0 && $hold_rounds < 3} {
  incr hold_rounds
  unset_case_analysis [get_ports scan_en]
  global_route -start_incremental
  repair_timing -hold -hold_margin 10 -max_buffer_percent 20
  detailed_placement
  utl::teeStringBegin
  global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt -allow_congestion -verbose
  append route_messages [utl::teeStringEnd]
  set_case_analysis 0 [get_ports scan_en]
  estimate_parasitics -global_routing
  puts "route: after hold round $hold_rounds"
  puts [corner_summary]
}
if {[fast_hold] < 0} {
  error "route: hold [format %.1f [fast_hold]] ps at FF after $hold_rounds hold rounds"
}
check_placement
global_connect

# TIMING AT GLOBAL ROUTE
estimate_parasitics -global_routing
set report $build/grouted_timing.txt
set file [open $report w]
puts $file [corner_summary]
close $file
report_clock_skew >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $report
puts [corner_summary]

# CLOCK TRUNK GUIDES
set trunk_guide_layers $clock_trunk_layers
source $::env(QCE_ROOT)/flow/trunk_guides.tcl

# CLOCK TRUNK LAYERS
# The clock nets are found from the clk port through buffers and clock
# gates. A trunk net drives no register. Its guides below the trunk layers
# should be only those at the pins.
set clock_nets {}
set pending [list [[$block findBTerm clk] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} continue
  set trunk 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match ICG* [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    } else {
      set trunk 0
    }
  }
  dict set clock_nets [$net getName] [list $net $trunk]
}
set trunk_layers {}
set trunk_count 0
dict for {name entry} $clock_nets {
  lassign $entry net trunk
  if {!$trunk} continue
  incr trunk_count
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    dict incr trunk_layers [[$guide getLayer] getName] [expr {max([$box dx], [$box dy])}]
  }
}
puts "route: [dict size $clock_nets] clock nets, $trunk_count of them trunk nets"
foreach layer [lsort [dict keys $trunk_layers]] {
  puts [format "route: trunk guides on %s %.1f um" $layer [expr {[dict get $trunk_layers $layer] / double([$block getDefUnits])}]]
}

# OVERFLOW
# Detailed routing starts only from a global route without overflow. The
# last total of the router's usage tables is the incremental route's.
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages]
if {![llength $totals]} {
  error "route: no overflow total in the global router's report"
}
set overflow [lindex $totals end]
puts "route: global route overflow $overflow"
if {$overflow > 0 || [regexp {GRT-0115|GRT-0116} $route_messages]} {
  error "route: global route has overflow, see $build/congestion.rpt"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check is expected
# to find nothing. A violation stops the stage, because the kit has no diode.
set antenna_nets [check_antennas -report_file $build/antennas.rpt]
if {$antenna_nets} {
  error "route: $antenna_nets nets break antenna rules"
}

write_db $build/grouted.odb

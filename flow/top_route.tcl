set build $::env(QCE_BUILD)
set stage_input $build/cts.odb
set corners {slow fast}
# The engine views as the tree was built against them (see top_cts.tcl).
set engine_views [dict create slow $build/qce_engine_slow_cts.lib fast $build/qce_engine_fast_cts.lib]
set ::clock_tree_built 1
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# RESERVED TRACKS
# The floorplan took every fourth M7 track out of the grid and covered it
# with a blockage of wire width. Both must still be in the database, or the
# routers would use the tracks.
set reserved_layer [$tech findLayer M7]
set blockages 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $reserved_layer && [$box getDY] >= [[$block getDieArea] dy]} {
    incr blockages
  }
}
set grid [$block findTrackGrid $reserved_layer]
set patterns [$grid getNumGridPatternsX]
set pitch [$reserved_layer getPitch]
set kept_steps 1
for {set index 0} {$index < $patterns} {incr index} {
  lassign [$grid getGridPatternX $index] origin count step
  if {$step != 4 * $pitch} {
    set kept_steps 0
  }
}
puts "route: $blockages M7 blockages over reserved tracks, $patterns M7 track patterns"
if {!$blockages || $patterns != 3 || !$kept_steps} {
  error "route: the reserved M7 tracks are not in force"
}

# Every fourth M6 track over each engine is reserved as well. The engine's
# abstract leaves these tracks open, and also a strip along its east edge,
# where the top's own M6 ran 16 nm from a reserved track and closed it in
# the top's abstract (handoff-1). A blockage of wire width over each track,
# across the whole engine, keeps the top's wires at their spacing from it.
source $::env(QCE_ROOT)/flow/reserved_positions.tcl
set engine_db [odb::dbDatabase_create]
odb::read_db $engine_db $::env(QCE_ENGINE)/final.odb
set engine_block [[$engine_db getChip] getBlock]
set engine_tracks [reserved_tracks $engine_block M6]
set engine_height [[$engine_block getDieArea] dy]
set engine_layer [$tech findLayer M6]
set half_width [expr {[$engine_layer getWidth] / 2}]
set engine_blockages 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qce_engine"} continue
  set box [$inst getBBox]
  foreach y $engine_tracks {
    switch [$inst getOrient] {
      R0 {set y [expr {[$box yMin] + $y}]}
      MX {set y [expr {[$box yMin] + $engine_height - $y}]}
      default {error "route: [$inst getName] stands in [$inst getOrient]"}
    }
    odb::dbObstruction_create $block $engine_layer \
      [$box xMin] [expr {$y - $half_width}] [$box xMax] [expr {$y + $half_width}]
    incr engine_blockages
  }
}
puts "route: $engine_blockages M6 blockages over the engines' reserved tracks"
if {$engine_blockages != 8 * [llength $engine_tracks]} {
  error "route: expected [expr {8 * [llength $engine_tracks]}] M6 blockages over the engines"
}

# LAYERS
# Signal wires start on M2, as in the kit's own flow, since M1 holds the
# cells' pins and rails. Clock nets that drive no register, the trunk above
# the leaf buffers, take M6 and M7.
set_routing_layers -signal M2-M7 -clock M6-M7
# The reserved M7 tracks are already out of the track grid, so M7 takes no
# further adjustment, as M6 in the engine.
set_global_routing_layer_adjustment M2-M6 0.25
set_global_routing_layer_adjustment M7 0
set_wire_rc -clock -layer M6

# SAMPLE READY FANOUT
# cph_sample_ready selects the next value of the 137 cipher port registers
# through four select gates of about 136 loads each. The buffers that
# synthesis and the earlier repairs hung under them reached the registers
# through three to seven levels, 131 ps of the 254 ps from the pin to the
# registers at SS (top-route-20, -49.7 ps at global route before repair).
# Every gate within two levels of the port whose output reaches more than 16
# gate inputs through buffers gets a tree of two levels instead: a root
# buffer beside the gate and a leaf buffer at the centre of each 16 loads.
# The trees are built before the global route and stay dont_touch through
# the repairs, which otherwise grow chains on them again.
proc buffer_tree {net} {
  set buffers {}
  set leaves {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lassign [buffer_tree [[$inst findITerm Y] getNet]] below leaves_below
      lappend buffers $inst {*}$below
      lappend leaves {*}$leaves_below
    } else {
      lappend leaves $iterm
    }
  }
  return [list $buffers $leaves]
}

set tree_limit 16
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
# Below the port buffer, the gates of the port's cone hang directly on its
# output. The repairs had put three more buffers there (62 ps).
set port_buffer NULL
foreach iterm [[[$block findBTerm cph_sample_ready] getNet] getITerms] {
  set inst [$iterm getInst]
  while {$inst ne "NULL" && ![string match port_buffer_* [$inst getName]]} {
    set next NULL
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        set next [$load getInst]
      }
    }
    set inst $next
  }
  set port_buffer $inst
}
if {$port_buffer eq "NULL"} {
  error "route: no port buffer on cph_sample_ready"
}
set port_net [[$port_buffer findITerm Y] getNet]
lassign [buffer_tree $port_net] port_buffers frontier
foreach leaf $frontier {
  $leaf disconnect
}
foreach buffer $port_buffers {
  set old [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $old
}
foreach leaf $frontier {
  $leaf connect $port_net
}
puts "route: [llength $port_buffers] buffers taken off the port buffer's net of cph_sample_ready, [llength $frontier] loads"
set visited {}
set wide_nets {}
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach iterm $frontier {
    set gate [$iterm getInst]
    if {[[$gate getMaster] isSequential] || [[$gate getMaster] isBlock] || [dict exists $visited [$gate getName]]} continue
    dict set visited [$gate getName] 1
    foreach output [$gate getITerms] {
      if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
      lassign [buffer_tree [$output getNet]] buffers leaves
      if {[llength $leaves] > $tree_limit} {
        lappend wide_nets [list [$output getNet] $gate $buffers $leaves]
      }
      lappend next {*}$leaves
    }
  }
  set frontier $next
}
if {![llength $wide_nets]} {
  error "route: no wide select net found behind cph_sample_ready"
}

set ready_tree_nets {}
set ready_tree_cells {}
set tree 0
foreach entry $wide_nets {
  lassign $entry net gate buffers leaves
  set old_nets {}
  foreach leaf $leaves {
    $leaf disconnect
  }
  foreach buffer $buffers {
    lappend old_nets [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
  }
  foreach old $old_nets {
    odb::dbNet_destroy $old
  }

  set root [odb::dbInst_create $block $root_master sample_ready_root_$tree]
  set root_net [odb::dbNet_create $block sample_ready_root_net_$tree]
  [$root findITerm A] connect $net
  [$root findITerm Y] connect $root_net
  $root setLocation {*}[$gate getLocation]
  $root setPlacementStatus PLACED
  lappend ready_tree_nets $root_net
  lappend ready_tree_cells $root

  set sorted {}
  foreach leaf $leaves {
    lassign [[$leaf getInst] getLocation] x y
    lappend sorted [list $y $x $leaf]
  }
  set sorted [lsort -integer -index 0 [lsort -integer -index 1 $sorted]]
  set groups [expr {([llength $sorted] + $tree_limit - 1) / $tree_limit}]
  for {set index 0} {$index < $groups} {incr index} {
    set members [lrange $sorted [expr {$index * $tree_limit}] [expr {($index + 1) * $tree_limit - 1}]]
    set sum_x 0
    set sum_y 0
    foreach member $members {
      incr sum_y [lindex $member 0]
      incr sum_x [lindex $member 1]
    }
    set buffer [odb::dbInst_create $block $leaf_master sample_ready_leaf_${tree}_$index]
    set leaf_net [odb::dbNet_create $block sample_ready_leaf_net_${tree}_$index]
    [$buffer findITerm A] connect $root_net
    [$buffer findITerm Y] connect $leaf_net
    foreach member $members {
      [lindex $member 2] connect $leaf_net
    }
    $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    lappend ready_tree_nets $leaf_net
    lappend ready_tree_cells $buffer
  }
  puts "route: [$gate getName] drives [llength $leaves] loads behind cph_sample_ready, [llength $buffers] buffers replaced by a root and $groups leaf buffers"
  incr tree
}
foreach net $ready_tree_nets {
  set_dont_touch [get_nets [$net getName]]
}
foreach inst $ready_tree_cells {
  set_dont_touch [get_cells [$inst getName]]
}
detailed_placement -max_displacement {300 300}

# GLOBAL ROUTE
pin_access
utl::teeStringBegin
global_route -congestion_report_file $build/congestion.rpt -congestion_iterations 20 -allow_congestion -verbose
set route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
# The port budgets are measured again on the routed clock wires.
source $::env(QCE_ROOT)/flow/qce_top.sdc
report_corner_slack "global route before repair"

# REPAIR AT GLOBAL ROUTE
# Slew keeps 40% in hand and capacitance 20%. Extracted slews read up to
# twice this estimate on long nets: wire2559/A, at the end of 95 um of M3
# from an OR4x1, read 200 ps here and 321 ps once extracted (whole-run-4).
# repair_design skips a net under case analysis, so scan_en is released
# for it, as in the scan stitch. Held, its buffer tree kept 16 SE pins at
# 0.326 ns at SS after extraction (signoff-top-6).
global_route -start_incremental
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 40 -cap_margin 20
source $::env(QCE_ROOT)/flow/qce_top.sdc
detailed_placement -max_displacement {300 300}
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/congestion_repair.rpt -allow_congestion
append route_messages [utl::teeStringEnd]
estimate_parasitics -global_routing
global_route -start_incremental
# Buffer removal is left out here. With it, the first setup pass stopped
# the incremental router (GRT-0228, horizontal edge usage 65535 against
# 3300) in release-1, and without it the pass ended at -72.6 ps.
# Pin swaps and gate clones are left out too: one of them reconnected a
# load of a sample ready leaf net, which is dont_touch, and stopped the
# stage (ODB-0373, top-gr-22).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal \
  -skip_pin_swap -skip_gate_cloning
# The trees are released before the hold repair. A select gate whose only
# load is a dont_touch root buffer leaves that repair no load to buffer, and
# it stopped the stage (RSZ-3009 on _18022_/Y, top-gr-23). The hold repair
# keeps setup, so it grows no chain on them.
foreach net $ready_tree_nets {
  unset_dont_touch [get_nets [$net getName]]
}
foreach inst $ready_tree_cells {
  unset_dont_touch [get_cells [$inst getName]]
}
# Hold keeps 25 ps at global route. The top of signoff-top-6 went from
# +13.7 ps at FF on this estimate, with 15 ps kept, to -3.5 ps once
# extracted, on a result arbiter's pending count.
# Hold buffers keep 10 ps of setup. Kept at 0, the repair put a second
# buffer on each of two hash inputs' own nets, and once these were placed
# and routed the hashes missed by 2.8 and 2.2 ps (top-gr-24).
repair_timing -hold -hold_margin 25 -setup_margin 10 -max_buffer_percent 20
detailed_placement -max_displacement {300 300}
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $build/congestion_timing.rpt -allow_congestion
append route_messages [utl::teeStringEnd]
check_placement
global_connect

estimate_parasitics -global_routing
report_corner_slack "global route"
report_clock_skew -setup
report_clock_latency
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $build/global_route_timing.txt
write_db $build/global_routed.odb

# OVERFLOW
# Detailed routing starts only from a global route without overflow. The
# last total of the router's usage tables is the last incremental route's.
set totals [regexp -all -inline -line {^Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $route_messages]
if {![llength $totals]} {
  error "route: no overflow total in the global router's report"
}
set overflow [lindex $totals end]
puts "route: global route overflow $overflow"
if {$overflow > 0} {
  error "route: global route has overflow, see $build/congestion.rpt"
}

# ANTENNAS
# The kit's technology LEF has no antenna rules, so the check normally
# finds nothing and no diode is placed.
if {[check_antennas]} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_antennas
}

# CLOCK TRUNK GUIDES
set trunk_guide_layers {M6 M7}
source $::env(QCE_ROOT)/flow/trunk_guides.tcl

# DETAILED ROUTE OF THE TRUNK
# As in the engine's route stage, the trunk nets are routed first and alone,
# and the other nets are then routed around them. The router had left
# 55.4 um of trunk wire below M6 in top-final-8.
source $::env(QCE_ROOT)/flow/trunk_routing.tcl
set trunk_nets [clock_trunk_nets $block]
set trunk_ids {}
foreach net $trunk_nets {
  dict set trunk_ids [$net getId] 1
}
set other_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $trunk_ids [$net getId]]} continue
  lappend other_nets $net
}
set held [hold_guides $other_nets]

# TRUNK KEEP-OUT
# The detailed router reads blockages when pin access is computed, not when
# it routes, so the blockages that route_trunk_alone adds below the trunk
# layers after the pin access do not hold. With them unread, the engine
# trunk ran on the M6 track beside a rail and passed each M7 strap's via
# stack pad on M4, 30.8 um of clock_engine_root_net below M6 (whole-run-4).
# The same keep-out is therefore put on M2 to M5 ahead of the pin access:
# everywhere but within 1 um of a trunk pin and 2 um of an engine. Pin
# access is computed again once it is gone, for the other nets.
set keepout_layers [lmap name {M2 M3 M4 M5} {$tech findLayer $name}]
set window [$block getDefUnits]
set open {}
foreach net $trunk_nets {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  foreach box $boxes {
    lappend open [odb::newSetFromRect [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend open [odb::newSetFromRect [expr {[$box xMin] - 2 * $window}] [expr {[$box yMin] - 2 * $window}] \
    [expr {[$box xMax] + 2 * $window}] [expr {[$box yMax] + 2 * $window}]]
}
set die_area [$block getDieArea]
set keepout [odb::subtractSet [odb::newSetFromRect [$die_area xMin] [$die_area yMin] [$die_area xMax] [$die_area yMax]] \
  [odb::orSets $open]]
set keepout_blockages {}
foreach rect [odb::getRectangles $keepout] {
  foreach layer $keepout_layers {
    lappend keepout_blockages [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
puts "route: [llength $keepout_blockages] blockages on M2 to M5 outside [llength $open] trunk pin and engine windows"

pin_access
set trunk_violations [route_trunk_alone $trunk_nets $trunk_guide_layers $build/route_trunk_drc.rpt]
puts "route: [llength $trunk_nets] trunk nets, $trunk_violations violations after their detailed route"
foreach blockage $keepout_blockages {
  odb::dbObstruction_destroy $blockage
}
write_db $build/trunk_routed.odb
restore_guides $held
pin_access

# DETAILED ROUTE
# The router's late passes can circle a few markers for hours: whole-run-3's
# top kept 3 M6 spacing markers from its tenth pass to past its fiftieth.
# Its passes are capped, and the nets named by a marker that is left lose
# their wires and are routed again on their own guides, with every other
# wire kept.
detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 24 -no_pin_access -verbose 1
write_db $build/detail_routed.odb
set repair_round 0
while 1 {
  set file [open $build/route_drc.rpt]
  set report [read $file]
  close $file
  set violations [regexp -all -line {^\s*violation type:} $report]
  puts "route: $violations violations after detailed routing round $repair_round"
  if {$violations == 0 || $repair_round == 3} break
  incr repair_round

  set marked {}
  foreach {line sources} [regexp -all -inline -line {^\s*srcs:(.*)$} $report] {
    foreach source [regexp -all -inline {\S+} $sources] {
      regsub {^net:} $source {} name
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set marked $name $net
      }
    }
  }
  if {![dict size $marked]} {
    puts "route: no routed net named by the $violations markers in $build/route_drc.rpt, left as routed"
    break
  }
  file rename -force $build/route_drc.rpt $build/route_drc_round$repair_round.rpt
  dict for {name net} $marked {
    puts "route: round $repair_round routes $name again"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  detailed_route -output_drc $build/route_drc.rpt -droute_end_iter 24 -verbose 1
}
check_antennas

write_db $build/routed.odb

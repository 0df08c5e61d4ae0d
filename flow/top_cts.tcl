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
  dict set engine_insertion $corner $latency
  puts "cts: engine clock latency $latency ps at the $corner corner (view: [dict get $paths min] to [dict get $paths max] ps[expr {$untreed ? ", no tree" : ""}])"
}

set corners {slow fast}
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]

# CLOCK TRUNK
# The engines' clk pins face the spine at four x positions, 139.4 um
# apart, one north and one south pin at each. The trunk is an H-tree
# built here from the spine's centre: one root, a branch buffer in the
# middle of each half and a buffer between each north and south pin pair,
# so every engine pin sees the same buffers and wire lengths. The tree
# builder's own macro tree reached the end engines 120 ps after the middle
# ones and 475 ps after the clk pin (top-cts-2), against the top's 250 ps.
# Buffers halfway up the central channel and at its mouth feed the trunk.
set dbu [$block getDefUnits]
set clock_net [[$block findBTerm clk] getNet]

# Placement's repair may have put buffers on the clk port's net. They are
# taken out, so the trunk starts at the port.
while {[llength [$clock_net getITerms]] == 1} {
  set repeater [[lindex [$clock_net getITerms] 0] getInst]
  if {![string match BUF* [[$repeater getMaster] getName]]} break
  set output [[$repeater findITerm Y] getNet]
  set loads [$output getITerms]
  odb::dbInst_destroy $repeater
  foreach iterm $loads {
    if {[$iterm getInst] ne "NULL" && [$iterm getNet] eq $output} {
      $iterm disconnect
      $iterm connect $clock_net
    }
  }
  odb::dbNet_destroy $output
  puts "cts: repeater on the clk port's net removed"
}

set engine_pins {}
set register_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend engine_pins $iterm
  } else {
    lappend register_pins $iterm
  }
}
if {[llength $engine_pins] != 8} {
  error "cts: [llength $engine_pins] engine clk pins on the clk net, expected 8"
}

set columns {}
set spine_bottom 0
set spine_top [[$block getDieArea] yMax]
foreach iterm $engine_pins {
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  dict lappend columns $x $iterm
  if {[[$iterm getInst] getOrient] eq "MX"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set columns [lsort -integer -stride 2 -index 0 $columns]
if {[dict size $columns] != 4} {
  error "cts: engine clk pins stand at [dict size $columns] x positions, expected 4"
}
set xs [dict keys $columns]
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre [expr {([lindex $xs 0] + [lindex $xs 3]) / 2}]
set west_branch [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}]
set east_branch [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]

proc trunk_buffer {name master x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $output
}

set pin_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set channel_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
foreach iterm [concat $engine_pins $register_pins] {
  $iterm disconnect
}
# The clk wire rises about 200 um from its pin to the channel's mouth, so a
# buffer in the channel rows halfway up splits it. Flat insertion reached
# 598.6 ps against 595 ps with the pin driving the whole wire (top-final-1).
set channel_rows {}
foreach row [$block getRows] {
  if {[string match channel_row_* [$row getName]]} {
    lappend channel_rows [lindex [$row getOrigin] 1]
  }
}
if {![llength $channel_rows]} {
  error "cts: the floorplan has no channel rows"
}
set channel_rows [lsort -integer $channel_rows]
set channel_y [lindex $channel_rows [expr {[llength $channel_rows] / 2}]]

# The buffers from the pin to the engines are SLVT, and the first stands
# beside the pin. With LVT and no pin buffer the engines' pins took about
# 312 ps at SS, which left 283 ps of the 595 ps insertion limit to the
# engine's own tree (up to 311 ps after the engine's tree stage). On the
# placement's estimate SLVT took 41 ps off and the pin buffer 25 ps more.
set pin_rows {}
foreach row [$block getRows] {
  if {[string match clock_pin_row_* [$row getName]]} {
    lappend pin_rows [lindex [$row getOrigin] 1]
  }
}
if {![llength $pin_rows]} {
  error "cts: the floorplan has no clock pin rows"
}
set pin_buffer [trunk_buffer clock_pin BUFx12_ASAP7_75t_SL $channel_x [lindex [lsort -integer $pin_rows] 0] $clock_net]
set channel_middle [trunk_buffer clock_channel_middle BUFx16f_ASAP7_75t_SL $channel_x $channel_y $pin_buffer]
set trunk [trunk_buffer clock_channel BUFx16f_ASAP7_75t_SL $channel_x [expr {$spine_bottom + $dbu}] $channel_middle]
set engine_root [trunk_buffer clock_engine_root BUFx16f_ASAP7_75t_SL $centre $spine_middle $trunk]
set west [trunk_buffer clock_engine_west BUFx16f_ASAP7_75t_SL $west_branch $spine_middle $engine_root]
set east [trunk_buffer clock_engine_east BUFx16f_ASAP7_75t_SL $east_branch $spine_middle $engine_root]
set column 0
dict for {x iterms} $columns {
  set side [expr {$column < 2 ? $west : $east}]
  set pair [trunk_buffer clock_engine_pair_$column BUFx12_ASAP7_75t_SL $x $spine_middle $side]
  foreach iterm $iterms {
    $iterm connect $pair
  }
  incr column
}

# REGISTER GROUPS
# The top's registers are split by x into four groups, one for each pin
# column, and each group's tree hangs from a tap buffer at the middle of
# its registers, fed from its half's branch. One tree over the whole spine
# (421 by 55 um) joined leaf clusters to branches 200 um away and spread
# the registers' arrivals over 311 ps.
set bounds [list [expr {([lindex $xs 0] + [lindex $xs 1]) / 2}] $centre [expr {([lindex $xs 2] + [lindex $xs 3]) / 2}]]
set groups {}
foreach iterm $register_pins {
  set x [lindex [[$iterm getInst] getLocation] 0]
  set group 0
  foreach bound $bounds {
    if {$x > $bound} {
      incr group
    }
  }
  dict lappend groups $group $iterm
}
set taps {}
dict for {group iterms} $groups {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $iterms]
  set side [expr {$group < 2 ? $west : $east}]
  set tap [trunk_buffer clock_register_tap_$group BUFx12_ASAP7_75t_L \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}] $side]
  foreach iterm $iterms {
    $iterm connect $tap
  }
  lappend taps [$tap getName]
  puts "cts: register group $group, $count registers"
}
# The search reaches 300 um only for cells that find no site nearer: on
# top-place-35's placement one repeater in a full channel row found none
# within 20 um of a new trunk buffer.
detailed_placement -max_displacement {300 300}
puts "cts: engine trunk from x [format %.1f [expr {$centre / double($dbu)}]] um, branches at [format %.1f [expr {$west_branch / double($dbu)}]] and [format %.1f [expr {$east_branch / double($dbu)}]] um"

# REGISTER TREES
# Clock nets above the leaf buffers route on M6 and M7, so the trees are
# estimated on M6. The builder makes each register group's tree and the
# whole pclk tree. LVT buffers, the flops' own threshold voltage, drive them.
set_wire_rc -clock -layer M6
set_routing_layers -signal M1-M7 -clock M6-M7
clock_tree_synthesis \
  -clk_nets [concat $taps [[[$block findBTerm pclk] getNet] getName]] \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# BRANCH SINKS
# The builder hangs a few registers on a branch net beside the leaf
# buffers that it feeds. u_res_merge0.tap_grant[0] stood 125 um from its
# branch driver and had 97.9 ps of clock slew at TT (signoff-top-2). Each
# such register gets a leaf buffer of its own beside it.
set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set branch_sinks 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set branch 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set branch 1
    }
  }
  if {!$branch} continue
  set buffer [odb::dbInst_create $block $leaf_master clock_sink_buffer_$branch_sinks]
  set leaf [odb::dbNet_create $block clock_sink_net_$branch_sinks]
  $leaf setSigType CLOCK
  $clock_pin disconnect
  $clock_pin connect $leaf
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  incr branch_sinks
}
puts "cts: $branch_sinks registers on branch nets took a leaf buffer"

# FAR SINKS
# The builder's clusters can reach far: one leaf net of register tap 2 ran
# 105 um, from u_res_merge1.room_decided to u_cph_if.pending[0][2], 69 um
# from its driver, which had 82.3 ps of clock slew at TT against 60 ps
# (signoff-top-7). A register more than 30 um from its leaf driver moves to
# the nearest leaf driver of the same tap's tree within 30 um, or else to a
# leaf buffer beside it. Where its own driver is the nearest, it still takes
# a leaf buffer: u_cph_if.drop_delay stood 84 um from its only near driver
# and read 87.2 ps at TT (whole-run-4).
set reach [expr {30 * $dbu}]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set leaf [[$inst findITerm Y] getNet]
  if {$leaf eq "NULL" || ![string match clknet_* [$leaf getName]]} continue
  foreach iterm [$leaf getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      lappend leaf_drivers [list $inst $leaf]
      break
    }
  }
}
proc tap_of {net_name} {
  if {[regexp {clock_register_tap_(\d+)_net} $net_name -> group]} {
    return $group
  }
  return ""
}
set far_sinks 0
set far_buffers 0
set far_shared 0
set far_leaves {}
set far_branches {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set net [$clock_pin getNet]
  if {$net eq "NULL"} continue
  set group [tap_of [$net getName]]
  if {$group eq ""} continue
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL"} continue
  lassign [$inst getLocation] x y
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} continue
  set best NULL
  set best_distance 0
  foreach entry $leaf_drivers {
    lassign $entry candidate leaf
    if {[tap_of [$leaf getName]] ne $group} continue
    lassign [$candidate getLocation] candidate_x candidate_y
    set distance [expr {abs($x - $candidate_x) + abs($y - $candidate_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  $clock_pin disconnect
  if {$best ne "NULL" && $best ne $net && $best_distance <= $reach} {
    $clock_pin connect $best
    puts [format "cts: %s from %s to %s, %.1f um from its driver" [$inst getName] [$net getName] [$best getName] \
      [expr {$best_distance / double($dbu)}]]
    incr far_sinks
    continue
  }
  # No other leaf driver of the tree stands near, so the register gets a
  # leaf buffer beside it. Far registers within 10 um of such a buffer on
  # the same branch share it. The leaf buffers of a branch hang from a copy
  # of the branch's driver beside it, so that the wire out to them does not
  # load the branch: hung on the branch itself, they made its other leaves
  # 8 to 14 ps later.
  set branch [[$driver findITerm A] getNet]
  set branch_driver NULL
  foreach iterm [$branch getITerms] {
    if {[$iterm isOutputSignal]} {
      set branch_driver [$iterm getInst]
    }
  }
  if {$branch_driver ne "NULL" && [string match BUF* [[$branch_driver getMaster] getName]]} {
    if {![dict exists $far_branches [$branch getName]]} {
      set sibling [odb::dbInst_create $block [$branch_driver getMaster] clock_far_branch_[dict size $far_branches]]
      set sibling_net [odb::dbNet_create $block clock_far_branch_net_[dict size $far_branches]]
      $sibling_net setSigType CLOCK
      [$sibling findITerm A] connect [[$branch_driver findITerm A] getNet]
      [$sibling findITerm Y] connect $sibling_net
      $sibling setLocation {*}[$branch_driver getLocation]
      $sibling setPlacementStatus PLACED
      dict set far_branches [$branch getName] $sibling_net
    }
    set branch [dict get $far_branches [$branch getName]]
  }
  set shared NULL
  foreach entry $far_leaves {
    lassign $entry far_branch far_x far_y far_leaf
    if {$far_branch eq $branch && abs($x - $far_x) + abs($y - $far_y) <= 10 * $dbu} {
      set shared $far_leaf
      break
    }
  }
  if {$shared ne "NULL"} {
    $clock_pin connect $shared
    puts "cts: [$inst getName] from [$net getName] to the far leaf [$shared getName]"
    incr far_shared
    continue
  }
  set buffer [odb::dbInst_create $block $leaf_master clock_far_buffer_$far_buffers]
  set leaf [odb::dbNet_create $block clock_far_net_$far_buffers]
  $leaf setSigType CLOCK
  $clock_pin connect $leaf
  [$buffer findITerm A] connect $branch
  [$buffer findITerm Y] connect $leaf
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend far_leaves [list $branch $x $y $leaf]
  puts "cts: [$inst getName] from [$net getName] to a leaf buffer of its own on [$branch getName]"
  incr far_buffers
}
puts "cts: $far_sinks registers moved to a nearer leaf driver, [expr {$far_buffers + $far_shared}] to $far_buffers far leaf buffers on [dict size $far_branches] branch copies"

detailed_placement -max_displacement {300 300}
check_placement
estimate_parasitics -placement
report_corner_slack "cts before repair"
report_clock_latency

# ENGINE BALANCE
# The engines' registers take their clock one engine insertion after their
# pins. Buffers go ahead of each register group's tap until the group's
# mean arrival at the slow corner is within 10 ps of the engines'
# registers' mean.
proc mean_arrival {pins} {
  sta::worst_slack_cmd max
  set total 0.0
  foreach pin $pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    set total [expr {$total + [dict get $arrival clk slow]}]
  }
  return [expr {1e12 * $total / [llength $pins]}]
}

set engine_mean [expr {[mean_arrival [get_pins u_engine*/clk]] + [dict get $engine_insertion slow]}]
set member {}
dict for {group iterms} $groups {
  foreach iterm $iterms {
    dict set member [[$iterm getInst] getName] $group
  }
}
set group_sinks {}
foreach pin [sta::all_registers -clock_pins] {
  set name [[[sta::sta_to_db_pin $pin] getInst] getName]
  if {[dict exists $member $name]} {
    dict lappend group_sinks [dict get $member $name] $pin
  }
}
set delay_buffers 0
dict for {group pins} $group_sinks {
  set tap clock_register_tap_$group
  set target $engine_mean
  set gap [expr {$target - [mean_arrival $pins]}]
  set step 25.0
  set added 0
  while {$gap > 10 && $added < 20} {
    set count [expr {max(1, int($gap / $step))}]
    lassign [[$block findInst $tap] getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $tap/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name clock_delay_$delay_buffers -net_name clock_delay_net_$delay_buffers
      incr delay_buffers
      incr added
    }
    estimate_parasitics -placement
    set before $gap
    set gap [expr {$target - [mean_arrival $pins]}]
    set step [expr {max(5.0, ($before - $gap) / $count)}]
  }
  puts [format "cts: register group %d within %.1f ps of its target (%.1f ps) after %d delay buffers" $group $gap $target $added]
  if {$gap > 10 || $gap < -25} {
    error "cts: register group $group stays [format %.0f $gap] ps from its target"
  }
}

detailed_placement -max_displacement {300 300}
estimate_parasitics -placement
report_corner_slack "cts balanced"
report_clock_latency
write_db $build/cts_tree.odb

# FUNCTIONAL REPAIR
# The port budgets follow the tree's mean arrival, so the constraints are
# read again once the tree is built. Setup at the slow corner, then hold at
# both, each with a margin of a few ps over the uncertainty for the
# extraction that follows.
set ::clock_tree_built 1
source $::env(QCE_ROOT)/flow/qce_top.sdc
detailed_placement -max_displacement {300 300}
estimate_parasitics -placement
report_corner_slack "cts functional before repair"
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal

# ROOM REGISTER INPUTS
# Each result row's room registers take res*_ready through the store's
# count compare by the west pins and 300 um of spine to the arbiter, which
# leaves the path little setup. The cells of the worst path into each room
# register go to SLVT, in place, until it keeps 40 ps at SS. A clock buffer
# ahead of the registers would take them past the port skew limit and the
# insertion target.
set room_inputs {}
foreach inst [$block getInsts] {
  if {[regexp {^u_res_merge[01]\.room_(un)?decided\$} [$inst getName]]} {
    lappend room_inputs [get_pins "[$inst getName]/D"]
  }
}
if {[llength $room_inputs] != 4} {
  error "cts: expected 4 room registers, found [llength $room_inputs]"
}
set room_swaps 0
foreach pin $room_inputs {
  for {set round 0} {$round < 5} {incr round} {
    set path [lindex [find_timing_paths -path_delay max -scenes slow -to $pin] 0]
    if {$path eq "" || [get_property $path slack] >= 40} break
    set swapped 0
    foreach point [get_property $path points] {
      set output [get_property $point pin]
      if {[get_property $output direction] ne "output"} continue
      set cell [get_cells -of_objects $output]
      set lib_cell [get_property $cell ref_name]
      if {[regexp {^(S?DFF|SDF|ICG)} $lib_cell]} continue
      if {![regexp {^(.*_ASAP7_75t)_(R|L)$} $lib_cell -> stem]} continue
      replace_cell $cell ${stem}_SL
      incr swapped
    }
    if {!$swapped} break
    incr room_swaps $swapped
  }
}
foreach pin $room_inputs {
  set clock_pin [get_pins "[get_full_name [get_cells -of_objects $pin]]/CLK"]
  puts [format "cts: %s setup %.1f ps, clocked at %.1f ps against the mean %.1f ps" [get_full_name $pin] \
    [get_property $pin slack_max] [mean_arrival [list $clock_pin]] [mean_clock_arrival clk slow]]
}
puts "cts: $room_swaps cells on the room registers' inputs to SLVT"

# Hold buffers keep 20 ps of setup on this estimate. Kept at 0, the repair
# put its buffers on the hash inputs' own nets, ahead of the port buffer,
# which delays the hash as much as the short path that needed them:
# ev1_data[118] kept 0.3 ps here, and its hash missed at global route
# (top-gr-24). With the margin the delay goes after the port buffer, on
# the branch to the entry data registers.
repair_timing -hold -hold_margin 5 -setup_margin 20 -max_buffer_percent 20

# SHIFT HOLD
# Functional mode holds scan_en at 0, which leaves the chain links untimed,
# so their hold is repaired in shift mode, and then the functional
# constraints are read again. This repair must follow the functional one.
# Shift mode has 10 ns for setup, so its hold buffers ignore functional
# setup. Run first, it also mended the functional paths' hold, and put
# 82 ps of buffers on the west event port's entry enables (top-gr-21).
set ::env(QCE_MODE) shift
source $::env(QCE_ROOT)/flow/qce_top.sdc
estimate_parasitics -placement
report_corner_slack "cts shift before repair"
repair_timing -hold -hold_margin 5 -max_buffer_percent 20
report_corner_slack "cts shift after repair"
unset ::env(QCE_MODE)
source $::env(QCE_ROOT)/flow/qce_top.sdc
detailed_placement -max_displacement {300 300}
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

set build $::env(QCE_BUILD)
set stage_input $build/routed.odb
set corners {slow fast}
set ::clock_tree_built 1
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PASS-THROUGH COPY
# The routed database is saved as it was read, ahead of extraction, which
# drops the router's patches. A repair round writes it again.
write_db $build/eco.odb

# EXTRACTED PARASITICS
# Extraction drops the router's patches from the database in memory, and a
# detailed route after it found them missing all over the block (960,435
# violations at 30% of its first pass, engine-eco-2). The routed database is
# therefore extracted in a session of its own.
set env(QCE_EXTRACT_INPUT) $stage_input
set env(QCE_EXTRACT_OUTPUT) $build/eco_input.spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  -log $build/eco_extract.log $::env(QCE_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/eco_input.spef
}
puts "eco: routed database"
puts [corner_summary]

# WHAT IS LEFT
# Hold and the design rules are repaired whenever they fail. Setup is
# repaired only within setup_window of closure, since a larger miss comes
# from the logic. The window is wide because the global route's estimate
# read up to 250 ps worse than the placement's on the same cells.
set setup_window 250
set setup_slack 1e9
set hold_slack 1e9
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup_slack [expr {min($setup_slack, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
  set hold_slack [expr {min($hold_slack, [sta::time_sta_ui [sta::worst_slack_scene $scene min]])}]
}
set rule_violations [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
set repair_setup [expr {$setup_slack < 0 && $setup_slack > -$setup_window}]
set repair_hold [expr {$hold_slack < 0}]
set repair_rules [expr {$rule_violations > 0}]
puts [format "eco: setup %.1f ps, hold %.1f ps, %d slew and capacitance violations" $setup_slack $hold_slack $rule_violations]

# FAR CLOCK LEAVES
# The clock stage splits them. Any that the later stages leave are split
# here.
source $::env(QCE_ROOT)/flow/clock_leaves.tcl
set far_leaves [far_clock_leaves]
puts "eco: [llength $far_leaves] clock leaf nets with registers over 40 um from their driver"

# SPLIT BUFFERS BELOW A LEAF BUFFER
# The clock stage's split buffers hang on their leaf net, so their registers
# sit one buffer and a long low-metal wire below the others (insertion up to
# 380.8 ps at SS against 311.1 ps after the tree, engine-final-9). Each one
# is driven from its leaf buffer's input net here, and takes over the leaf
# net's registers that lie nearer to it than to the leaf buffer. Three such
# registers stayed behind at 30 to 35 um and read 232 ps of clock slew at TT.
proc leaf_buffer {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc nested_splits {block} {
  set splits {}
  foreach inst [$block getInsts] {
    if {![regexp {^clock_(leaf|split)_[0-9]+$} [$inst getName]]} continue
    if {[leaf_buffer [[$inst findITerm A] getNet]] ne "NULL"} {
      lappend splits $inst
    }
  }
  return $splits
}
# The rewiring is taken only on request (QCE_ECO_SIBLINGS=1), for a routed
# database from before the tree stage made its split buffers siblings. Its
# detailed route did not converge (17 violations after eight passes, then
# 33 with the nets at the markers released, engine-eco-16).
set siblings [info exists ::env(QCE_ECO_SIBLINGS)]
set nested [expr {$siblings ? [nested_splits $block] : {}}]
puts "eco: [llength $nested] split clock buffers below a leaf buffer to rewire"

if {!($repair_setup || $repair_hold || $repair_rules || [llength $far_leaves] || [llength $nested])} {
  puts "eco: nothing to repair"
  exit
}

# THRESHOLD VOLTAGE SWAP
# A cell of another threshold voltage has the same footprint and pins in
# this kit, so a swap can keep every wire. It is tried first for a setup
# miss. The resizer picks the swaps here, but a cell that it swaps loses
# its nets' wires (five opens in signoff-engine-8), and without the
# global router's incremental mode it crashed (signal 11 in addDirtyNet).
# The swaps are therefore made again on the routed database in a session
# of its own, where they keep the wires. The resizer's last-gasp phase sizes
# cells up even in a vt_swap sequence, and this kit's Liberty gives no cell
# footprints to hold it to the same width, so that phase is skipped.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
if {$repair_setup} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 -max_passes 5 -skip_last_gasp
  foreach inst [$block getInsts] {
    set old_master [dict get $masters [$inst getName]]
    set new_master [$inst getMaster]
    if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
      error "eco: [$inst getName] changed its footprint from [$old_master getName] to [$new_master getName]"
    }
  }
  puts [corner_summary]
}

# HOLD BY A SLOWER THRESHOLD VOLTAGE
# A hold miss at the fast corner is met in the same way, as in the top's
# ECO: a cell on the missing path goes to the next slower threshold voltage
# (SLVT to LVT to RVT) while the path's hold improves and setup at the slow
# corner keeps 10 ps. The engine's repair round with hold buffers needs a
# detailed route that did not converge. The target is 3 ps above zero.
# engine-final-7 missed by 1.7 ps on window bank write data, behind an SLVT
# inverter.
set hold_target 3
set slower {_SL _L _L _R}
set hold_swaps 0
if {$repair_hold} {
  for {set round 0} {$round < 5} {incr round} {
    # Paths are read into pins and cells first, since a swap invalidates them.
    set candidates {}
    foreach path [find_timing_paths -path_delay min -scenes fast -slack_max $hold_target -group_path_count 50 -endpoint_path_count 1] {
      set endpoint [get_property $path endpoint]
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output"} continue
        set lib_cell [get_property [get_cells -of_objects $pin] ref_name]
        if {[regexp {^(S?DFF|SDF|DHL|DLL|ICG)} $lib_cell]} continue
        if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $lib_cell -> stem flavour]} continue
        lappend candidates [list $endpoint $pin [get_cells -of_objects $pin] $lib_cell $stem[dict get $slower $flavour]]
      }
    }
    if {![llength $candidates]} break
    set done {}
    foreach candidate $candidates {
      lassign $candidate endpoint pin cell lib_cell slower_cell
      if {$endpoint in $done} continue
      set hold_before [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0] slack]
      replace_cell $cell $slower_cell
      set hold_after [get_property [lindex [find_timing_paths -path_delay min -scenes fast -to $endpoint] 0] slack]
      set setup_path [lindex [find_timing_paths -path_delay max -scenes slow -through $pin] 0]
      set setup_after [expr {$setup_path eq "" ? 1e9 : [get_property $setup_path slack]}]
      if {$hold_after <= $hold_before || $setup_after < 10} {
        replace_cell $cell $lib_cell
        continue
      }
      puts [format "eco: %s %s to %s for hold at %s, %.1f to %.1f ps" [get_full_name $cell] $lib_cell $slower_cell \
        [get_full_name $endpoint] $hold_before $hold_after]
      incr hold_swaps
      lappend done $endpoint
    }
    if {![llength $done]} break
  }
  puts "eco: $hold_swaps cells to a slower threshold voltage for hold"
  puts [corner_summary]
}

# SWAP LIST
set swaps {}
foreach inst [$block getInsts] {
  set old_master [dict get $masters [$inst getName]]
  set new_master [$inst getMaster]
  if {$new_master eq $old_master} continue
  puts "eco: [$inst getName] [$old_master getName] to [$new_master getName]"
  lappend swaps "[$inst getName] [$new_master getName]"
}
puts "eco: [llength $swaps] cells to swap threshold voltage"
set sibling_work [expr {[llength $far_leaves] || [llength $nested]}]
if {[llength $swaps] && !$sibling_work} {
  set file [open $build/eco_swaps.txt w]
  puts $file [join $swaps \n]
  close $file
  set env(QCE_SWAP_INPUT) $stage_input
  set env(QCE_SWAP_LIST) $build/eco_swaps.txt
  set env(QCE_SWAP_OUTPUT) $build/eco.odb
  exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
    -log $build/eco_swap.log $::env(QCE_ROOT)/flow/vt_swap.tcl >@ stdout 2>@ stderr
  exit
}

# The repair round is taken only on request for now. Its detailed route
# after 2,937 rerouted nets reached 1.4 million violations in its first pass
# and was stopped, so by default the routed database passes through.
if {![info exists ::env(QCE_ECO_REPAIR)] && !$sibling_work} {
  puts "eco: left as routed (set QCE_ECO_REPAIR=1 to repair)"
  exit
}

# CELLS BEFORE THE ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# REPAIR
# scan_en is free during repair, as in the earlier stages, so that shift
# paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set_routing_layers -signal M2-M6 -clock [join [list [lindex $clock_trunk_layers 0] [lindex $clock_trunk_layers end]] -]
set_global_routing_layer_adjustment M2-M5 0.25
set_global_routing_layer_adjustment M6 0
global_route -start_incremental
split_far_leaves $far_leaves clock_split

set clock_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set clock_pins [sta::sta_to_db_pin $pin] 1
}
set rewired {}
set moved_registers 0
foreach split [expr {$siblings ? [nested_splits $block] : {}}] {
  set input [$split findITerm A]
  set leaf_net [$input getNet]
  set leaf [leaf_buffer $leaf_net]
  set parent_net [[$leaf findITerm A] getNet]
  set split_net [[$split findITerm Y] getNet]
  $input disconnect
  $input connect $parent_net
  lassign [[$split findITerm Y] getAvgXY] found split_x split_y
  lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
  foreach iterm [$leaf_net getITerms] {
    if {![dict exists $clock_pins $iterm]} continue
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $split_x) + abs($y - $split_y) < abs($x - $leaf_x) + abs($y - $leaf_y)} {
      $iterm disconnect
      $iterm connect $split_net
      incr moved_registers
    }
  }
  foreach net [list $leaf_net $parent_net $split_net] {
    dict set rewired [$net getName] $net
  }
  puts "eco: [$split getName] from [$leaf_net getName] to [$parent_net getName]"
}
puts "eco: [dict size $rewired] clock nets rewired, $moved_registers registers moved to a split buffer"
if {$repair_rules} {
  repair_design
}
if {$repair_setup} {
  repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5 -skip_last_gasp
}
if {$repair_hold} {
  repair_timing -hold -hold_margin 10 -max_buffer_percent 5
}

# Cells that the repair did not touch stay where they are.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [[$inst getMaster] getName] eq [lindex [dict get $before $name] 0]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement
global_connect

# TOUCHED NETS
# Every net on a new, resized or moved cell loses its wires, so that the
# detailed router connects it again from the new guides. So does every net
# on a cell within 1 um of such a cell: the router stopped on a pin of an
# untouched neighbour that had lost its access point (DRT-1231 on
# u_tx.g_entry[17].mask_q[31], engine-eco-4).
set changed {}
set buckets {}
set bucket_size [expr {5 * [$block getDefUnits]}]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set key "[expr {[$box xMin] / $bucket_size}],[expr {[$box yMin] / $bucket_size}]"
  dict lappend buckets $key $inst
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
  lappend changed $inst
}
set margin [$block getDefUnits]
set neighbours {}
foreach inst $changed {
  set box [$inst getBBox]
  set x_min [expr {[$box xMin] - $margin}]
  set y_min [expr {[$box yMin] - $margin}]
  set x_max [expr {[$box xMax] + $margin}]
  set y_max [expr {[$box yMax] + $margin}]
  for {set bx [expr {$x_min / $bucket_size - 1}]} {$bx <= $x_max / $bucket_size} {incr bx} {
    for {set by [expr {$y_min / $bucket_size - 1}]} {$by <= $y_max / $bucket_size} {incr by} {
      if {![dict exists $buckets "$bx,$by"]} continue
      foreach other [dict get $buckets "$bx,$by"] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x_min || [$other_box xMin] > $x_max} continue
        if {[$other_box yMax] < $y_min || [$other_box yMin] > $y_max} continue
        if {[[$other getMaster] isBlock]} continue
        dict set neighbours [$other getName] $other
      }
    }
  }
}
set touched $rewired
foreach inst [concat $changed [dict values $neighbours]] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "eco: [llength $changed] new, resized or moved cells, [dict size $neighbours] cells within 1 um of them"
set removed 0
foreach name [dict keys $before] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $touched] nets rerouted, $removed cells removed"
global_route -end_incremental -congestion_report_file $build/congestion_eco.rpt
set trunk_guide_layers $clock_trunk_layers
source $::env(QCE_ROOT)/flow/trunk_guides.tcl
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# DETAILED ROUTE
# A plain detailed route of the whole block stopped halfway through its
# first pass on a pin that the ECO had not touched (DRT-1231 on the scan
# enable pin of u_tx.g_entry[9].mask_q[21], engine-eco-10 to engine-eco-12,
# also with the route stage's access points kept). When the ECO only
# rewires clock nets, every other net therefore stands in as special wires
# without guides, and the router sees only the rewired nets. The trunk nets
# keep their guides on the trunk layers but get no blockages below them:
# routed first and alone, as in the route stage, they kept 26 violations
# against the fixed wires from the fourth pass on (engine-eco-14).
source $::env(QCE_ROOT)/flow/trunk_routing.tcl
if {[llength $changed] == 0} {
  set stand_ins {}
  set other_nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $touched [$net getName]]} continue
    lappend other_nets $net
    set stand_in [stand_in $net]
    if {$stand_in ne ""} {
      dict set stand_ins [$net getName] $stand_in
    }
  }
  set held {}
  foreach entry [hold_guides $other_nets] {
    dict lappend held [[lindex $entry 0] getName] $entry
  }
  puts "eco: [dict size $touched] nets routed, [dict size $stand_ins] nets held"
  utl::teeStringBegin
  detailed_route -output_drc $build/eco_drc.rpt -no_pin_access -droute_end_iter 8 -verbose 1
  set violations [violation_count [utl::teeStringEnd] eco]

  # The violations left were against held wires (38 after five passes,
  # engine-eco-15). The held nets that a marker names or whose pins' box
  # meets a marker's box, 0.5 um wider, are released with their wires and
  # guides, and the router takes them and the rewired nets again.
  if {$violations > 0} {
    set markers {}
    set file [open $build/eco_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[regexp {srcs:\s*(.*)$} $line -> sources]} {
        set names [lmap source [regexp -all -inline {net:\S+} $sources] {string range $source 4 end}]
      } elseif {[regexp {bbox = \(([0-9.]+), ([0-9.]+)\) - \(([0-9.]+), ([0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend markers [list $names [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * [$block getDefUnits])}}]]
      }
    }
    close $file
    set margin [expr {[$block getDefUnits] / 2}]
    set released {}
    foreach marker $markers {
      lassign $marker names box
      lassign $box x0 y0 x1 y1
      foreach name $names {
        if {[dict exists $stand_ins $name]} {
          dict set released $name 1
        }
      }
      dict for {name stand_in} $stand_ins {
        set wire_box [[lindex $stand_in 0] getTermBBox]
        if {[$wire_box xMax] < $x0 - $margin || [$wire_box xMin] > $x1 + $margin} continue
        if {[$wire_box yMax] < $y0 - $margin || [$wire_box yMin] > $y1 + $margin} continue
        dict set released $name 1
      }
    }
    foreach name [dict keys $released] {
      release_stand_in [dict get $stand_ins $name]
      dict unset stand_ins $name
      if {[dict exists $held $name]} {
        restore_guides [dict get $held $name]
        dict unset held $name
      }
    }
    puts "eco: $violations violations against held wires, [llength $markers] markers, [dict size $released] held nets released"
    utl::teeStringBegin
    detailed_route -output_drc $build/eco_drc.rpt -no_pin_access -droute_end_iter 20 -verbose 1
    set violations [violation_count [utl::teeStringEnd] eco]
  }
  dict for {name stand_in} $stand_ins {
    release_stand_in $stand_in
  }
  dict for {name entries} $held {
    restore_guides $entries
  }
} else {
  utl::teeStringBegin
  detailed_route -output_drc $build/eco_drc.rpt -verbose 1
  set violations [violation_count [utl::teeStringEnd] eco]
}
puts "eco: $violations violations after detailed routing"
if {$violations > 0} {
  error "eco: $violations violations after detailed routing, see $build/eco_drc.rpt"
}

write_db $build/eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
puts "eco: after repair"
puts [corner_summary]

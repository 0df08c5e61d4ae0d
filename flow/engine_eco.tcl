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

if {!($repair_setup || $repair_hold || $repair_rules || [llength $far_leaves])} {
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
# of its own, where they keep the wires.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
if {$repair_setup} {
  global_route -start_incremental
  repair_timing -setup -setup_margin 5 -sequence vt_swap -repair_tns 100 -max_passes 5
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
if {[llength $swaps] && ![llength $far_leaves]} {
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
if {![info exists ::env(QCE_ECO_REPAIR)] && ![llength $far_leaves]} {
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
global_route -start_incremental
split_far_leaves $far_leaves clock_split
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
set touched {}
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
unset_path_exceptions -setup -from [get_ports scan_en]
set_case_analysis 0 [get_ports scan_en]

# DETAILED ROUTE
utl::teeStringBegin
detailed_route \
  -output_drc $build/eco_drc.rpt \
  -verbose 1
set route_messages [utl::teeStringEnd]
set counts [regexp -all -inline {Number of violations = (\d+)} $route_messages]
puts "eco: [lindex $counts end] violations after detailed routing"

write_db $build/eco.odb

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/eco.spef
foreach corner $corners {
  read_spef -corner $corner $build/eco.spef
}
puts "eco: after repair"
puts [corner_summary]

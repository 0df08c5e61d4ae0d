set build $::env(QCE_BUILD)
set stage_input $build/routed.odb
set corners {slow fast}
# The engine views as the tree was built against them (see top_cts.tcl).
set engine_views [dict create slow $build/qce_engine_slow_cts.lib fast $build/qce_engine_fast_cts.lib]
set ::clock_tree_built 1
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set block [ord::get_db_block]

# PASS-THROUGH COPY
# The routed database is saved as it was read, ahead of extraction, which
# drops the router's patches. A repair round writes it again.
write_db $build/eco.odb

# EXTRACTED TIMING
# Extraction drops the router's patches from the database in memory, and a
# detailed route after it found them missing all over the block (960,435
# violations at 30% of its first pass, engine-eco-2). The routed database is
# therefore extracted in a session of its own.
set env(QCE_EXTRACT_INPUT) $stage_input
set env(QCE_EXTRACT_OUTPUT) $build/routed.spef
exec openroad -no_init -no_splash -exit -threads $::env(NUM_CORES) \
  -log $build/eco_extract.log $::env(QCE_ROOT)/flow/extract.tcl >@ stdout 2>@ stderr
foreach corner $corners {
  read_spef -corner $corner $build/routed.spef
}
source $::env(QCE_ROOT)/flow/qce_top.sdc
report_corner_slack "eco before"

set misses 0
foreach corner $corners {
  set scene [sta::find_scene $corner]
  foreach kind {max min} {
    if {[sta::worst_slack_scene $scene $kind] < 0} {
      incr misses
    }
  }
}
# Slew is held 10 ps inside the Liberty limit of 320 ps at the slow corner,
# since a swap below cannot be judged on an estimate of the new wires. The
# tighter design limit is set back to the library's afterwards, because
# OpenSTA has no command that removes it.
proc slew_violators {} {
  set_max_transition 310 [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators -scenes slow
  set text [sta::redirect_string_end]
  set_max_transition 320 [current_design]
  set pins {}
  foreach {line pin} [regexp -all -inline -line {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    if {$pin ni $pins} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_pins [slew_violators]
puts "eco: [llength $slew_pins] pins within 10 ps of the slew limit or over it"
if {!$misses && ![llength $slew_pins]} {
  puts "eco: setup, hold and slew are met at both corners, nothing to change"
  exit
}

# THRESHOLD VOLTAGE SWAP
# A setup miss is met first by swaps to a faster threshold voltage, which
# keep every wire, as in the engine (engine_eco.tcl): the resizer picks the
# swaps, and a session of its own makes them on the routed database.
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}
set setup_slack 1e9
foreach corner $corners {
  set scene [sta::find_scene $corner]
  set setup_slack [expr {min($setup_slack, [sta::time_sta_ui [sta::worst_slack_scene $scene max]])}]
}
if {$setup_slack < 0} {
  # The resizer aims 25 ps above zero: on top-route-10 its own figure after
  # the swaps read +5.4 ps, and a new session on the swapped database with
  # the same extraction read -8.4 ps.
  global_route -start_incremental
  repair_timing -setup -setup_margin 25 -sequence vt_swap -repair_tns 100 -max_passes 5 -skip_last_gasp
  # A cell that the resizer also sized (a wider footprint) keeps its master,
  # since its wires would have to move.
  set resized 0
  foreach inst [$block getInsts] {
    set old_master [dict get $masters [$inst getName]]
    set new_master [$inst getMaster]
    if {$new_master eq $old_master} continue
    if {[$new_master getWidth] != [$old_master getWidth] || [$new_master getHeight] != [$old_master getHeight]} {
      puts "eco: [$inst getName] left as [$old_master getName], the resizer chose [$new_master getName]"
      replace_cell [$inst getName] [$old_master getName]
      incr resized
    }
  }
  puts "eco: $resized sized cells left out"
  report_corner_slack "eco with the setup swaps"
}

# HOLD BY A SLOWER THRESHOLD VOLTAGE
# A hold miss at the fast corner is met the same way, without new cells or
# wires: a cell on the missing path goes to the next slower threshold
# voltage (SLVT to LVT to RVT) while the path's hold improves and setup at
# the slow corner keeps 10 ps. A hold buffer would need a detailed route of
# the whole top, which took over an hour and did not converge (top-eco-8).
# The target is 3 ps: the flow's extraction and sign-off's read the same
# hold on top-final-5 (-3.5 ps on both), and a swap moves no wire.
set hold_target 3
set slower {_SL _L _L _R}
set hold_swaps 0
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
    puts "eco: [get_full_name $cell] $lib_cell to $slower_cell for hold at [get_full_name $endpoint], [format %.1f $hold_before] to [format %.1f $hold_after] ps"
    incr hold_swaps
    lappend done $endpoint
  }
  if {![llength $done]} break
}
puts "eco: $hold_swaps cells to a slower threshold voltage for hold"

# SLEW BY A FASTER THRESHOLD VOLTAGE
# The driver of a net whose load pin is near the slew limit goes to the
# next faster threshold voltage, which keeps its footprint and wires. It is
# kept only if the slew falls and hold at the fast corner keeps the target.
# A repeater on a 218 um wire read 327.7 ps at wire6965/A (signoff-top-7).
set faster {_R _L _L _SL}
set slew_swaps 0
foreach pin_name $slew_pins {
  set pin [get_pins $pin_name]
  set driver [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] 0]
  if {$driver eq ""} continue
  set cell [get_cells -of_objects $driver]
  set lib_cell [get_property $cell ref_name]
  if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $lib_cell -> stem flavour]} continue
  set slew_before [get_property $pin slew_max]
  replace_cell $cell $stem[dict get $faster $flavour]
  set slew_after [get_property $pin slew_max]
  set hold_path [lindex [find_timing_paths -path_delay min -scenes fast -through $driver] 0]
  set hold_after [expr {$hold_path eq "" ? 1e9 : [get_property $hold_path slack]}]
  if {$slew_after >= $slew_before || $hold_after < $hold_target} {
    replace_cell $cell $lib_cell
    continue
  }
  puts "eco: [get_full_name $cell] $lib_cell to $stem[dict get $faster $flavour] for slew at $pin_name, [format %.1f $slew_before] to [format %.1f $slew_after] ps"
  incr slew_swaps
}
puts "eco: $slew_swaps drivers to a faster threshold voltage for slew, [llength [slew_violators]] pins still within 10 ps of the limit"

# SWAP LIST
set swaps {}
foreach inst [$block getInsts] {
  set old_master [dict get $masters [$inst getName]]
  set new_master [$inst getMaster]
  if {$new_master eq $old_master} continue
  puts "eco: [$inst getName] [$old_master getName] to [$new_master getName]"
  lappend swaps [list [$inst getName] [$new_master getName]]
}
puts "eco: [llength $swaps] cells to swap threshold voltage"
report_corner_slack "eco with the swaps"
if {[llength $swaps]} {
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

# The repair round is taken only on request for now, as in the engine,
# whose detailed route after the round did not converge.
if {![info exists ::env(QCE_ECO_REPAIR)]} {
  puts "eco: $misses corner checks missed, left as routed (set QCE_ECO_REPAIR=1 to repair)"
  exit
}

# REPAIR ROUND
# Cells that exist now are locked, so only new and resized cells move in
# the legalization. Nets whose pins changed lose their wires and are routed
# again from the incremental global route.
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}
set fillers {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}

global_route -start_incremental
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 5
repair_timing -hold -hold_margin 5 -max_buffer_percent 5

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {100 100}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}

set nets {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set nets [$net getName] $net
    }
  }
}
dict for {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [llength $changed] new or resized cells, [dict size $nets] nets routed again"
global_route -end_incremental
detailed_route -verbose 1
global_connect

write_db $build/eco.odb

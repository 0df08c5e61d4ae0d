set build $::env(QCE_BUILD)
source $::env(QCE_ROOT)/flow/load.tcl

read_verilog $build/synth.v
link_design qce_engine
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# AREA
# Flops are counted as their scan twins, which replace them before placement.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set name [$master getName]
  if {[regsub {^DFFHQN(x[0-9])} $name {SDFH\1} twin]} {
    set master [[ord::get_db] findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# OUTLINE
# The outline froze with the RTL at 129.384 x 194.130 um (2:3), where the
# synthesized cells, as scan flops, and the macros filled 52% of the core.
# It stays fixed under later RTL changes, which move the utilization.
set margin 1.35
set site_width 0.054
set die_width 129.384
set die_height 194.130
set core [list $margin $margin [expr {$die_width - $margin}] [expr {$die_height - $margin}]]
set core_area [expr {($die_width - 2 * $margin) * ($die_height - 2 * $margin)}]
puts [format "area: cells %.1f um2, macros %.1f um2, core %.1f um2, %.1f%% used" \
  $cell_area $macro_area $core_area [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "die: %.3f x %.3f um" $die_width $die_height]

suppress_message PPL 70
initialize_floorplan -die_area [list 0 0 $die_width $die_height] -core_area $core -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $::env(QCE_ROOT)/flow/rules/reserved_tracks.tcl

# MACROS
# The SRAM pins are all on the left edge of the master, so MY turns them east.
lassign $core core_left core_bottom core_right core_top
set context {}
set window {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend context [$inst getName] }
    fakeram_256x64 { lappend window [$inst getName] }
  }
}
if {[llength $context] != 2 || [llength $window] != 4} {
  error "expected 2 context and 4 window SRAMs, found [llength $context] and [llength $window]"
}
proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDefUnits]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}
lassign [master_size fakeram_256x128] context_width context_height
lassign [master_size fakeram_256x64] window_width window_height

# The SRAM pins are on M4, so macro rows sit on the M4 pitch and the pins on tracks.
set pitch [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set upper [expr {floor(($core_top - $context_height) / $pitch) * $pitch}]

# A context SRAM's lowest pin (read_data[0]) sits 48 nm above its bottom
# edge. With the window bank abutting below, the router's M4 access to it
# broke spacing to the bank's outline, so the bank stands 1 um lower.
set column_gap [expr {round(1.0 / $pitch) * $pitch}]
set lower [expr {$upper - $column_gap - $window_height}]
set bottom [expr {ceil($core_bottom / $pitch) * $pitch}]

# side columns: context SRAM at the pin edge, one window bank below it
place_macro -macro_name [lindex $context 0] -orientation MY -location [list $core_left $upper]
place_macro -macro_name [lindex $window 0] -orientation MY -location [list $core_left $lower]
place_macro -macro_name [lindex $context 1] -orientation R0 \
  -location [list [expr {$core_right - $context_width}] $upper]
place_macro -macro_name [lindex $window 3] -orientation R0 \
  -location [list [expr {$core_right - $window_width}] $lower]

# Back to back at the centre of the far edge, each pin edge facing its own
# channel to a side column.
set centre [expr {round(($core_left + $core_right) / 2 / $site_width) * $site_width}]
place_macro -macro_name [lindex $window 1] -orientation R0 \
  -location [list [expr {$centre - $window_width}] $bottom]
place_macro -macro_name [lindex $window 2] -orientation MY -location [list $centre $bottom]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# Rows are cut 2 um around every macro, which is the halo.
cut_rows -halo_width_x 2 -halo_width_y 2

# PINS
# One row on the north edge between the context SRAMs, west to east in the
# order of the data flow, on M5 and M3 in turn.
set groups {
  {ev0_* ev1_* ev_credit}
  {res_*}
  {clk rst_n cfg_* sts_* scan_*}
  {smp_*}
  {msk_*}
}
proc bit_order {a b} {
  regexp {^(.*?)(?:\[(\d+)\])?$} $a -> name_a index_a
  regexp {^(.*?)(?:\[(\d+)\])?$} $b -> name_b index_b
  if {$name_a ne $name_b} {
    return [string compare $name_a $name_b]
  }
  return [expr {($index_a eq "" ? 0 : $index_a) - ($index_b eq "" ? 0 : $index_b)}]
}
set ordered {}
foreach group $groups {
  set names {}
  foreach pattern $group {
    foreach term [$block getBTerms] {
      set name [$term getName]
      if {[string match $pattern $name] && $name ni $ordered && $name ni $names} {
        lappend names $name
      }
    }
  }
  lappend ordered {*}[lsort -command bit_order $names]
}
if {[llength $ordered] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [llength $ordered]}] ports fall in no pin group"
}

set pin_left [expr {$core_left + $context_width + 4}]
set pin_right [expr {$core_right - $context_width - 4}]
set step [expr {($pin_right - $pin_left) / [llength $ordered]}]
set tracks {M5 {0.012 0.048} M3 {0.009 0.036}}
set slot 0
foreach name $ordered {
  set layer [expr {$slot % 2 ? "M3" : "M5"}]
  lassign [dict get $tracks $layer] offset pitch
  set x [expr {$pin_left + ($slot + 0.5) * $step}]
  set x [expr {$offset + round(($x - $offset) / $pitch) * $pitch}]
  place_pin -pin_name $name -layer $layer -location [list $x $die_height] \
    -pin_size [list [expr {$layer eq "M5" ? 0.024 : 0.018}] 0.4] -force_to_die_boundary -placed_status
  incr slot
}

write_db $build/floorplan.odb

# The outline and pins alone, for the top's floorplan until the block's own views exist.
write_abstract_lef -bloat_occupied_layers $build/qce_engine_outline.lef

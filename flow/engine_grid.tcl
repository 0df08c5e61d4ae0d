set build $::env(QCE_BUILD)
set stage_input $build/taps.odb
source $::env(QCE_ROOT)/flow/load.tcl
set block [ord::get_db_block]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# The M5 pairs stand 4.32 um apart. At 5.4 um the worst drop, on the M1
# rails of the short rows beside the SRAM halos, was 0.508% against the
# partition's 0.5% (signoff-engine-1).
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 0.3
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# SRAM GRID
# The SRAM supply pins are M4 bars, reached from the M5 straps above them.
define_pdn_grid -name sram -voltage_domains CORE -macro -default \
  -orient {R0 R180 MX MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# M6 STRAPS AND SUPPLY PINS
# The M6 straps are the block's supply pins, at minimum width, each on the
# middle one of the three free tracks between two reserved tracks. They and
# their V5 landings so keep spacing to the reserved tracks on both sides.
# pdngen wants the whole V5 enclosure inside a crossing, which such a strap
# can't give, so the straps and the kit's VIA56 at every crossing with an M5
# strap of the same net are drawn here.
set tech [[ord::get_db] getTech]
set strap_layer [$tech findLayer M6]
set via [$tech findVia VIA56]
set half_width [expr {[$strap_layer getWidth] / 2}]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $strap_layer} {
    lappend reserved [expr {([$box yMin] + [$box yMax]) / 2}]
  }
}
set reserved [lsort -integer $reserved]
set group [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set core [$block getCoreArea]

set strap_count 0
set via_count 0
foreach net_name {VDD VSS} shift {0 4} {
  set net [$block findNet $net_name]
  set uprights {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend uprights [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  for {set index $shift} {$index < [llength $reserved] - 1} {incr index 8} {
    set y [expr {[lindex $reserved $index] + $group / 2}]
    if {$y - $half_width < [$core yMin] || $y + $half_width > [$core yMax]} continue
    set crossings {}
    foreach {x bottom top} $uprights {
      if {$y - $half_width > $bottom && $y + $half_width < $top} {
        lappend crossings $x
      }
    }
    if {![llength $crossings]} continue
    odb::dbSBox_create $wire $strap_layer [$core xMin] [expr {$y - $half_width}] \
      [$core xMax] [expr {$y + $half_width}] STRIPE
    odb::dbBox_create $pin $strap_layer [$core xMin] [expr {$y - $half_width}] \
      [$core xMax] [expr {$y + $half_width}]
    incr strap_count
    foreach x $crossings {
      odb::dbSBox_create $wire $via $x $y STRIPE
      incr via_count
    }
  }
  $pin setPlacementStatus FIRM
}
puts "grid: $strap_count M6 straps, $via_count M5 to M6 vias"

write_db $build/grid.odb

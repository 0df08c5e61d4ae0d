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

# M5 PAIRS AT THE ROW ENDS
# Rows beside the side SRAM columns end 3.1 um (west) and 3.9 um (east)
# from the nearest M5 pair. The M1 and M2 rails over that distance gave the
# worst drop, VSS 0.503% against 0.5% at the east column's north end
# (signoff-engine-15). Each row end that is over 1.5 um from a pair gets a
# copy of the nearest pair, with its vias down to the rails, shifted to
# 0.3 um from the end. The shift is a multiple of 0.144 um, which keeps the
# copy on the M1, M3 and M5 grids.
set dbu [$block getDefUnits]
set step [expr {round(0.144 * $dbu)}]
set end_margin [expr {round(0.3 * $dbu)}]
set reach [expr {round(1.5 * $dbu)}]
set core [$block getCoreArea]
set row_height 0
set row_ends {}
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_height [$box dy]
  if {[$box xMin] > [$core xMin]} {
    dict lappend row_ends "left [$box xMin]" [$box yMin]
  }
  if {[$box xMax] < [$core xMax]} {
    dict lappend row_ends "right [$box xMax]" [$box yMin]
  }
}

proc m5_stripes {net} {
  set stripes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
  return [lsort -integer -index 0 $stripes]
}
set pairs {}
set vdd_stripes [m5_stripes [$block findNet VDD]]
foreach ground [m5_stripes [$block findNet VSS]] {
  foreach power $vdd_stripes {
    if {[lindex $power 0] > [lindex $ground 1] && [lindex $power 0] - [lindex $ground 1] < $step} {
      lappend pairs [list [lindex $ground 0] [lindex $power 1]]
    }
  }
}

set copies {}
dict for {end rows} $row_ends {
  lassign $end side x
  set low [expr {[tcl::mathfunc::min {*}$rows] - $end_margin}]
  set high [expr {[tcl::mathfunc::max {*}$rows] + $row_height + $end_margin}]
  set nearest ""
  foreach pair $pairs {
    lassign $pair left right
    if {$side eq "right" && $right <= $x && ($nearest eq "" || $right > [lindex $nearest 1])} {
      set nearest $pair
    }
    if {$side eq "left" && $left >= $x && ($nearest eq "" || $left < [lindex $nearest 0])} {
      set nearest $pair
    }
  }
  if {$nearest eq ""} continue
  lassign $nearest left right
  if {$side eq "right"} {
    if {$x - $right <= $reach} continue
    set shift [expr {($x - $end_margin - $right) / $step * $step}]
  } else {
    if {$left - $x <= $reach} continue
    set shift [expr {-(($left - $x - $end_margin) / $step * $step)}]
  }
  lappend copies [list $left $right $low $high $shift]
}

set copied_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set shapes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      foreach copy $copies {
        lassign $copy left right low high shift
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          if {$x < $left || $x > $right || $y < $low || $y > $high} continue
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lappend shapes [list via $via [expr {$x + $shift}] $y [$box getWireShapeType]]
        } else {
          if {[$box xMin] < $left || [$box xMax] > $right} continue
          if {[$box yMax] < $low || [$box yMin] > $high} continue
          lappend shapes [list box [$box getTechLayer] [expr {[$box xMin] + $shift}] \
            [expr {max([$box yMin], $low)}] [expr {[$box xMax] + $shift}] \
            [expr {min([$box yMax], $high)}] [$box getWireShapeType]]
        }
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach shape $shapes {
    if {[lindex $shape 0] eq "via"} {
      odb::dbSBox_create $wire {*}[lrange $shape 1 end]
      incr copied_vias
    } else {
      odb::dbSBox_create $wire {*}[lrange $shape 1 end]
    }
  }
}
foreach copy $copies {
  lassign $copy left right low high shift
  puts [format "grid: M5 pair at %.3f um copied to %.3f um for rows %.2f to %.2f um" \
    [expr {$left / double($dbu)}] [expr {($left + $shift) / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
}
puts "grid: [llength $copies] M5 pairs added at row ends, $copied_vias vias"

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

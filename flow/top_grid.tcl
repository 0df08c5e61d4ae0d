set build $::env(QCE_BUILD)
set stage_input $build/taps.odb
source $::env(QCE_ROOT)/flow/top_load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# M7 STRAP POSITIONS
# Each M7 strap is a single wire of minimum width on the middle one of the
# three free tracks between two reserved tracks. A wider M7 wire needs
# 0.072 um spacing, which that gap can't give. VDD and VSS alternate every
# sixteenth gap (4.1 um). Every strap drops a via stack to each M2 rail that
# it crosses, and with VDD and VSS every fourth gap (1.0 um) the stacks stood
# about 2.8 to the um2 over the spine and end columns; the detailed route
# then kept 37,000 violations after its second pass (top-route-4).
set strap_layer [$tech findLayer M7]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $strap_layer} {
    lappend reserved [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
set reserved [lsort -integer $reserved]
set gap [expr {[lindex $reserved 1] - [lindex $reserved 0]}]
set strap_width [$strap_layer getWidth]
set core [$block getCoreArea]
set index 0
while {[lindex $reserved $index] + $gap / 2 - $strap_width / 2 < [$core xMin]} {
  incr index 8
}
set strap_offset [expr {[lindex $reserved $index] + $gap / 2 - $strap_width / 2 - [$core xMin]}]
set to_um [expr {1.0 / $dbu}]

# CORE GRID
# M1 and M2 rails for the top's own rows, M7 to reach them and the
# engines, M8 and M9 for the supply itself.
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M7 -width [expr {$strap_width * $to_um}] \
  -pitch [expr {32 * $gap * $to_um}] -spacing [expr {(16 * $gap - $strap_width) * $to_um}] \
  -offset [expr {$strap_offset * $to_um}]
# M8 and M9 straps take the layers' widest wire (2.0 um). M8 carries the
# engines' current across to the M9 straps, so its straps also stand at the
# 1.0 um spacing that the deck asks between long edges. The M8 offset keeps
# the last strap 0.4 um inside the core, where the M7 straps end. The M9
# straps keep their centres, on which the bump model's points lie.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 2.0 -pitch 8.0 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}

# The default via arrays above M6 break the cut spacing. V7 cuts go at
# their width plus the LEF spacing (0.078 um). V8 cuts go at 0.114 um,
# wider than the LEF's 0.097 um, which the sign-off GDS wire check needs.
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Untrimmed, every M7 strap runs on past its last via to M8. Trimmed, it
# ended at that via's edge, which left the end cut 4 nm of M7 where the
# deck wants 11 nm on two opposite sides (V7.M7.EN.1 in release-2).
pdngen -skip_trim

# ENGINE STRAPS
# The engines draw nearly all of the top's current, and with the core
# grid's straps alone the drop reached 4.87% over engines 0 and 6
# (signoff-top-2). Over each engine, where the top has no rows and so no
# M2 rail to stack down to, more M7 straps stand every second gap between
# the core grid's own, VDD and VSS in alternation, each joined to the M8
# straps of its net with pdngen's own M7 to M8 via.
set via_level [$tech findLayer M8]
set core_straps {}
set upper_straps {}
set strap_via NULL
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set block_via [$box getBlockVia]
        if {$block_via ne "NULL" && [$block_via getBottomLayer] eq $strap_layer && [$block_via getTopLayer] eq $via_level} {
          set strap_via $block_via
        }
      } elseif {[$box getTechLayer] eq $strap_layer} {
        lappend core_straps [$box xMin] [$box xMax]
      } elseif {[$box getTechLayer] eq $via_level} {
        lappend upper_straps $net_name [$box xMin] [$box xMax] [$box yMin] [$box yMax]
      }
    }
  }
}
if {$strap_via eq "NULL"} {
  error "grid: pdngen drew no M7 to M8 via"
}
set strap_spacing [$strap_layer getSpacing]
set engine_straps 0
set engine_strap_vias 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qce_engine"} continue
  set outline [$inst getBBox]

  # Sign-off's IR check feeds each engine supply pin's current in at the
  # middle of the pin, so the engine's whole current leaves through the
  # straps near that line. Within 2 um of it every slot takes a strap, which
  # halves the M6 run to a via and doubles the straps of each net there.
  set feed_lines {}
  foreach net_name {VDD VSS} {
    foreach pin [[[$inst findITerm $net_name] getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        lappend feed_lines [expr {[$outline xMin] + ([$shape xMin] + [$shape xMax]) / 2}]
      }
    }
  }
  set feed_lines [lsort -unique -integer $feed_lines]
  set feed_reach [expr {2 * $dbu}]

  for {set slot $index} {$slot < [llength $reserved]} {incr slot} {
    # pdngen centres its straps half a width left of the middle track, and
    # these follow it. A slot that the core grid already holds, or comes
    # within spacing of, is left to the core grid: with a check on the
    # centre alone, 67,573 shapes of release-1 overlapped a core strap of
    # the other net, and the traced LVS found VDD shorted to VSS.
    set x [expr {[lindex $reserved $slot] + $gap / 2 - $strap_width / 2}]
    set left [expr {$x - $strap_width / 2}]
    set right [expr {$x + $strap_width / 2}]
    if {$left < [$outline xMin] || $right > [$outline xMax]} continue
    set odd [expr {($slot - $index) % 2}]
    if {$odd} {
      set near 0
      foreach line $feed_lines {
        if {abs($x - $line) <= $feed_reach} {
          set near 1
        }
      }
      if {!$near} continue
    }
    set taken 0
    foreach {core_left core_right} $core_straps {
      if {$core_left < $right + $strap_spacing && $left < $core_right + $strap_spacing} {
        set taken 1
        break
      }
    }
    if {$taken} continue
    # Sixteen slots make one period of the core grid: VDD on its first
    # slot and VSS on its ninth. A slot between two of them takes the other
    # net than the slot to its left.
    set phase [expr {(($slot - $index) / 2) % 16}]
    set net_name [expr {($phase < 8) == ($phase % 2 == 0) ? "VDD" : "VSS"}]
    if {$odd} {
      set net_name [expr {$net_name eq "VDD" ? "VSS" : "VDD"}]
    }
    set wire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $wire $strap_layer $left [$outline yMin] $right [$outline yMax] STRIPE
    incr engine_straps
    # A via goes only where the whole M8 strap lies over the engine, since
    # the strap ends at the outline. Release-2 put vias on the M8 straps
    # across the south row's north edge, whose top cuts stood beyond it.
    foreach {upper_net upper_left upper_right upper_bottom upper_top} $upper_straps {
      if {$upper_net eq $net_name && $x > $upper_left && $x < $upper_right &&
          $upper_bottom > [$outline yMin] && $upper_top < [$outline yMax]} {
        set y [expr {($upper_bottom + $upper_top) / 2}]
        odb::dbSBox_create $wire $strap_via $x $y STRIPE
        incr engine_strap_vias
      }
    }
  }
}
puts "grid: $engine_straps M7 straps over the engines with $engine_strap_vias vias to M8"

# ENGINE SUPPLY VIAS
# The engines' supply pins are M6 straps of minimum width. pdngen wants the
# whole V6 enclosure inside a crossing, which two minimum-width straps can't
# give, so the kit's VIA67 is drawn here at every crossing of an M7 strap
# with an engine strap of the same net.
set via [$tech findVia VIA67]
set pin_layer [$tech findLayer M6]
set via_half_length 0
foreach via_box [$via getBoxes] {
  if {[$via_box getTechLayer] eq $pin_layer} {
    set via_half_length [expr {([$via_box xMax] - [$via_box xMin]) / 2}]
  }
}
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qce_engine"} {
    lappend engines $inst
  }
}
set engine_vias 0
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set uprights {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer} {
        lappend uprights [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]
      }
    }
  }
  set wire [odb::dbSWire_create $net ROUTED]
  foreach inst $engines {
    set outline [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach pin [[[$inst findITerm $net_name] getMTerm] getMPins] {
      foreach shape [$pin getGeometry] {
        if {[$shape getTechLayer] ne $pin_layer} continue
        set left [expr {[$outline xMin] + [$shape xMin]}]
        set right [expr {[$outline xMin] + [$shape xMax]}]
        set centre [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$mirrored} {
          set y [expr {[$outline yMax] - $centre}]
        } else {
          set y [expr {[$outline yMin] + $centre}]
        }
        foreach {x bottom top} $uprights {
          if {$x - $via_half_length >= $left && $x + $via_half_length <= $right &&
              $y > $bottom && $y < $top} {
            odb::dbSBox_create $wire $via $x $y STRIPE
            incr engine_vias
          }
        }
      }
    }
  }
}
puts "grid: $engine_vias M6 to M7 vias on the engines"

# RESERVED TRACKS CLEAR
# No M7 supply shape, strap or via landing, may come within spacing of a
# reserved track. A via is measured by its whole outline.
set half_width [expr {[$strap_layer getWidth] / 2}]
set spacing [$strap_layer getSpacing]
set straps 0
set landings 0
set touching 0
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via_def [$box getTechVia]
        if {$via_def eq "NULL"} {
          set via_def [$box getBlockVia]
        }
        if {[$via_def getTopLayer] ne $strap_layer && [$via_def getBottomLayer] ne $strap_layer} continue
        incr landings
      } elseif {[$box getTechLayer] eq $strap_layer} {
        incr straps
      } else {
        continue
      }
      set left [$box xMin]
      set right [$box xMax]
      set position [lsearch -sorted -integer -bisect $reserved $right]
      foreach track [lrange $reserved [expr {max(0, $position - 1)}] [expr {$position + 1}]] {
        if {$left < $track + $half_width + $spacing && $track - $half_width - $spacing < $right} {
          incr touching
        }
      }
    }
  }
}
puts "grid: $straps M7 straps and $landings M7 via landings, $touching too close to a reserved track"
if {$touching || !$straps} {
  error "grid: M7 supply shapes must keep spacing to the reserved tracks"
}

# SUPPLY PINS
# The bumps land on the M9 straps, so those straps are the top's supply pins.
set pin_layer [$tech findLayer M9]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set term [$block findBTerm $net_name]
  if {$term eq "NULL"} {
    set term [odb::dbBTerm_create $net $net_name]
    $term setIoType INOUT
    $term setSigType [$net getSigType]
    $term setSpecial
  }
  set pin [odb::dbBPin_create $term]
  set pin_straps 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $pin_layer} {
        odb::dbBox_create $pin $pin_layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        incr pin_straps
      }
    }
  }
  $pin setPlacementStatus FIRM
  puts "grid: $net_name pin on $pin_straps M9 straps"
}

write_db $build/grid.odb

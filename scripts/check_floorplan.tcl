# Run as: openroad -exit scripts/check_floorplan.tcl, with QCE_BUILD set to the
# engine's build folder. QCE_CHECK_INPUT may name another placed database.
set build $::env(QCE_BUILD)
if {[info exists ::env(QCE_CHECK_INPUT)]} {
  set placed $::env(QCE_CHECK_INPUT)
} else {
  set placed $build/placed.odb
}
set failures {}
proc fail {message} {
  lappend ::failures $message
}

# STARTING UTILIZATION
# Cells and macros over the core before placement, with the scan flops in.
set start [odb::dbDatabase_create]
odb::read_db $start $build/scan.odb
set start_block [[$start getChip] getBlock]
set start_core [$start_block getCoreArea]
set area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
}
set utilization [expr {100.0 * $area / ([$start_core dx] * double([$start_core dy]))}]
puts [format "utilization at the start: %.1f%%" $utilization]
odb::dbDatabase_destroy $start

read_db $placed
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set die [$block getDieArea]

# OUTLINE
set ratio [expr {[$die dx] / double([$die dy])}]
puts [format "outline: %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
if {abs($ratio - 2.0 / 3.0) > 0.01} {
  fail [format "outline width:height is %.3f, not 2:3" $ratio]
}
# The outline froze with the RTL at 52% starting utilization, so later RTL
# changes move the utilization and never the outline.
set frozen {129.384 194.130}
if {[$die dx] != round([lindex $frozen 0] * $dbu) || [$die dy] != round([lindex $frozen 1] * $dbu)} {
  fail [format "outline %.3f x %.3f um is not the frozen %.3f x %.3f um" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}] {*}$frozen]
}

# MACRO ORIENTATION
# The SRAM pins lie on the master's left edge, so R0 puts them west and MY
# east. A pin edge must face the core: at least 2 um of core beyond it and
# no other macro within that strip.
set macros {}
set halo [expr {2 * $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set counts {}
foreach inst $macros {
  dict incr counts [[$inst getMaster] getName]
  set box [$inst getBBox]
  switch [$inst getOrient] {
    R0 { set strip [list [expr {[$box xMin] - $halo}] [$box yMin] [$box xMin] [$box yMax]] }
    MY { set strip [list [$box xMax] [$box yMin] [expr {[$box xMax] + $halo}] [$box yMax]] }
    default {
      fail "[$inst getName] has orientation [$inst getOrient], not R0 or MY"
      continue
    }
  }
  lassign $strip left bottom right top
  if {$left < [$core xMin] || $right > [$core xMax]} {
    fail "[$inst getName] ([$inst getOrient]) has its pins against the core edge"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$other_box xMin] < $right && $left < [$other_box xMax] &&
        [$other_box yMin] < $top && $bottom < [$other_box yMax]} {
      fail "[$inst getName] ([$inst getOrient]) has its pins against [$other getName]"
    }
  }
}
if {[dict get $counts fakeram_256x128] != 2 || [dict get $counts fakeram_256x64] != 4} {
  fail "expected 2 context and 4 window SRAMs, found $counts"
}

# KEEP-OUTS
# No standard cell inside the 2 um halo of a macro.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keepout [$macro getBBox]
    if {[$box xMin] < [$keepout xMax] + $halo && [$keepout xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keepout yMax] + $halo && [$keepout yMin] - $halo < [$box yMax]} {
      fail "[$inst getName] lies in the halo of [$macro getName]"
    }
  }
}

# PIN SIDES AND LAYERS
# Signal pins on the north edge, on M5 and M3 in turn from west to east.
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[$box yMax] != [$die yMax]} {
        fail "pin [$term getName] is not on the north edge"
      }
      lappend pins [list [$box xMin] [[$box getTechLayer] getName] [$term getName]]
    }
  }
}
set previous ""
foreach pin [lsort -integer -index 0 $pins] {
  lassign $pin x layer name
  if {$layer ni {M3 M5}} {
    fail "pin $name is on $layer, not M3 or M5"
  } elseif {$layer eq $previous} {
    fail "pin $name is on $layer like its western neighbour"
  }
  set previous $layer
}
puts "pins: [llength $pins] on the north edge"

# ROUTING LAYERS
# Signals stay on M1 to M6 and so do the supply pins and straps.
set allowed {M1 M2 M3 M4 M5 M6}
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layer [$via getTopLayer]
      } else {
        set layer [$box getTechLayer]
      }
      if {[$layer getName] ni $allowed} {
        fail "[$net getName] has a special wire on [$layer getName]"
        break
      }
    }
  }
}
foreach term [$block getBTerms] {
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ni $allowed} {
        fail "pin [$term getName] is on [[$box getTechLayer] getName]"
      }
    }
  }
}
set limits [open $::env(QCE_ROOT)/signoff/qce_engine.limits.toml]
if {![regexp -line {^top_layer = "M6"} [read $limits]]} {
  fail "the engine's limits do not give M6 as the top routing layer"
}
close $limits

# RESERVED TRACKS
# Every fourth M6 track is blocked, and no supply shape comes within spacing of one.
set m6 [$tech findLayer M6]
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend reserved [list [$box yMin] [$box yMax]]
  }
}
set track_grid [$block findTrackGrid $m6]
set free_tracks 0
for {set index 0} {$index < [$track_grid getNumGridPatternsY]} {incr index} {
  incr free_tracks [lindex [$track_grid getGridPatternY $index] 1]
}
puts "reserved tracks: [llength $reserved] of [expr {$free_tracks + [llength $reserved]}] on M6"
if {abs(4 * [llength $reserved] - ($free_tracks + [llength $reserved])) > 4} {
  fail "[llength $reserved] reserved M6 tracks is not a quarter of [expr {$free_tracks + [llength $reserved]}]"
}
set spacing [$m6 getSpacing]
foreach net_name {VDD VSS} {
  foreach wire [[$block findNet $net_name] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[$via getTopLayer] ne $m6 && [$via getBottomLayer] ne $m6} continue
        # the whole via outline, which holds its M6 shape
        set shapes [list [list [$box yMin] [$box yMax]]]
      } elseif {[$box getTechLayer] eq $m6} {
        set shapes [list [list [$box yMin] [$box yMax]]]
      } else {
        continue
      }
      foreach shape $shapes {
        lassign $shape bottom top
        foreach track $reserved {
          lassign $track track_bottom track_top
          if {$bottom < $track_top + $spacing && $track_bottom - $spacing < $top} {
            fail "$net_name has an M6 shape at y [expr {$bottom / double($dbu)}] within spacing of a reserved track"
          }
        }
      }
    }
  }
}

# SCAN FLOPS
# Every flop is a scan flop with its enable on scan_en. Chains come later.
set scan_flops 0
set scan_enable [[$block findBTerm scan_en] getNet]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match DFF* $name]} {
    fail "[$inst getName] is a plain flop ($name)"
  } elseif {[string match SDFH* $name]} {
    incr scan_flops
    if {[[$inst findITerm SE] getNet] ne $scan_enable} {
      fail "[$inst getName] has its SE off scan_en"
    }
  }
}
puts "scan flops: $scan_flops"
if {$scan_flops == 0} {
  fail "no scan flops"
}

# VERDICT
foreach failure [lrange $failures 0 19] {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  puts "[llength $failures] failures"
  exit 1
}
puts "floorplan and scan checks pass"

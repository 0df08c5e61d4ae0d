set build $::env(QCE_BUILD)
set handoff $::env(QCE_HANDOFF)
read_db $build/final.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
set supply_layers {M8 M9}

proc um {value} {
  set text [format %.3f [expr {$value / double($::dbu)}]]
  return [string trimright [string trimright $text 0] .]
}

# RESERVED TRACKS
source $::env(QCE_ROOT)/flow/reserved_positions.tcl

# An opening is the reserved track's wire width plus the layer's spacing on
# each side, so a chip wire on the track keeps its spacing to the block.
proc opening_half {layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  return [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
}

# M7 over the whole top
set openings [dict create]
set half [opening_half M7]
set top_tracks [reserved_tracks $block M7]
foreach x $top_tracks {
  dict lappend openings M7 [list [expr {$x - $half}] [$die yMin] [expr {$x + $half}] [$die yMax]]
}
puts "abstract: [llength [dict get $openings M7]] reserved M7 tracks over the top"

# M6 over each engine
# The engine's track grid is read from its own final database. A north-row
# engine is mirrored (MX), so its tracks count down from its top edge.
set engine_db [odb::dbDatabase_create]
odb::read_db $engine_db $::env(QCE_ENGINE)/final.odb
set engine_block [[$engine_db getChip] getBlock]
set engine_tracks [reserved_tracks $engine_block M6]
set engine_height [[$engine_block getDieArea] dy]
set half [opening_half M6]
set engine_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "qce_engine"} continue
  set box [$inst getBBox]
  set orientation [$inst getOrient]
  lappend engine_boxes [list $orientation [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach y $engine_tracks {
    switch $orientation {
      R0 {set y [expr {[$box yMin] + $y}]}
      MX {set y [expr {[$box yMin] + $engine_height - $y}]}
      default {error "abstract: [$inst getName] stands in $orientation"}
    }
    dict lappend openings M6 [list [$box xMin] [expr {$y - $half}] [$box xMax] [expr {$y + $half}]]
  }
}
if {[llength $engine_boxes] != 8} {
  error "abstract: found [llength $engine_boxes] engines, expected 8"
}
puts "abstract: [llength $engine_tracks] reserved M6 tracks over each of [llength $engine_boxes] engines"

# SHAPES IN THE OPENINGS
# The openings must be free in the layout itself, or the abstract would
# offer a chip wire a place where it shorts or breaks a spacing rule. Every
# wire, via landing, supply shape and pin of the top on M7, and of the
# engine on M6, is held against them. The top's M6 over an engine counts
# too, in the engine's coordinates.
proc layer_shapes {block layer_name} {
  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      $paths begin $wire
      while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
              if {[$box getTechLayer] ne $layer} continue
              lappend shapes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
          } elseif {[$shape getTechLayer] eq $layer} {
            lappend shapes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
          }
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {![$box isVia]} {
          if {[$box getTechLayer] eq $layer} {
            lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          }
          continue
        }
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [$via getBoxes] {
          if {[$via_box getTechLayer] ne $layer} continue
          lappend shapes [list [expr {$x + [$via_box xMin]}] [expr {$y + [$via_box yMin]}] \
            [expr {$x + [$via_box xMax]}] [expr {$y + [$via_box yMax]}]]
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box getTechLayer] ne $layer} continue
        lappend shapes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Shapes whose extent across the tracks, low to high, comes within spacing
# of a chip wire on one of the reserved tracks (all at one step from the
# first). A shape wider than the wire needs the layer's wider spacing.
proc in_openings {shapes low_index high_index tracks layer_name} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set wire [$layer getWidth]
  set first [lindex $tracks 0]
  set last [lindex $tracks end]
  set step [expr {[lindex $tracks 1] - $first}]
  set found {}
  foreach shape $shapes {
    lassign [lrange $shape 0 3] x_low y_low x_high y_high
    set width [expr {max($wire, min($x_high - $x_low, $y_high - $y_low))}]
    set half [expr {$wire / 2 + [$layer getSpacing $width 0]}]
    set low [lindex $shape $low_index]
    set high [lindex $shape $high_index]
    set index [expr {max(0, ($low - $half - $first) / $step + 1)}]
    set track [expr {$first + $index * $step}]
    if {$track <= $last && $track - $half < $high && $low < $track + $half} {
      lappend found $shape
    }
  }
  return $found
}

# Where a shape of the layout does reach into an opening, an obstruction of
# the shape grown by one spacing closes that part of the opening again, so
# the abstract offers no place that is not free. Each such shape is listed.
set closures {}
foreach shape [in_openings [layer_shapes $block M7] 0 2 $top_tracks M7] {
  dict lappend closures M7 $shape
}

set half [opening_half M6]
foreach shape [in_openings [layer_shapes $engine_block M6] 1 3 $engine_tracks M6] {
  lassign $shape x_low y_low x_high y_high
  foreach engine $engine_boxes {
    lassign $engine orientation engine_x_low engine_y_low engine_x_high engine_y_high
    if {$orientation eq "R0"} {
      dict lappend closures M6 [list [expr {$engine_x_low + $x_low}] [expr {$engine_y_low + $y_low}] \
        [expr {$engine_x_low + $x_high}] [expr {$engine_y_low + $y_high}]]
    } else {
      dict lappend closures M6 [list [expr {$engine_x_low + $x_low}] [expr {$engine_y_high - $y_high}] \
        [expr {$engine_x_low + $x_high}] [expr {$engine_y_high - $y_low}]]
    }
  }
}

# The top's own M6 is held against the tracks in each engine's coordinates.
set over_engines {}
foreach shape [layer_shapes $block M6] {
  lassign $shape x_low y_low x_high y_high
  foreach engine $engine_boxes {
    lassign $engine orientation engine_x_low engine_y_low engine_x_high engine_y_high
    if {$x_high <= $engine_x_low || $x_low >= $engine_x_high} continue
    if {$y_high <= $engine_y_low - $half || $y_low >= $engine_y_high + $half} continue
    if {$orientation eq "R0"} {
      lappend over_engines [list $x_low [expr {$y_low - $engine_y_low}] $x_high [expr {$y_high - $engine_y_low}] {*}$shape]
    } else {
      lappend over_engines [list $x_low [expr {$engine_y_high - $y_high}] $x_high [expr {$engine_y_high - $y_low}] {*}$shape]
    }
  }
}
foreach shape [in_openings $over_engines 1 3 $engine_tracks M6] {
  dict lappend closures M6 [lrange $shape 4 7]
}

dict for {layer shapes} $closures {
  foreach shape [lsort -unique $shapes] {
    puts "abstract: the $layer shape [lmap value $shape {um $value}] um of the layout closes part of an opening"
  }
}

# PIN CLEARANCES
# Each signal pin keeps its layer's spacing free around it, so that a chip
# wire can reach it from the die edge on its own layer.
set pins {}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  dict set pins [$term getName] {}
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      set layer [$box getTechLayer]
      set spacing [$layer getSpacing]
      dict lappend pins [$term getName] [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      dict lappend openings [$layer getName] [list \
        [expr {max([$die xMin], [$box xMin] - $spacing)}] [expr {max([$die yMin], [$box yMin] - $spacing)}] \
        [expr {min([$die xMax], [$box xMax] + $spacing)}] [expr {min([$die yMax], [$box yMax] + $spacing)}]]
    }
  }
}

# SUPPLY PINS
# The M8 and M9 straps of each supply net, without their vias.
set supplies {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "abstract: no supply net $name"
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} continue
      set layer [[$box getTechLayer] getName]
      if {$layer ni $supply_layers} continue
      dict lappend supplies $name [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach layer $supply_layers {
    if {![llength [lsearch -all -exact -index 0 [dict get $supplies $name] $layer]]} {
      error "abstract: $name has no strap on $layer"
    }
  }
}

# OBSTRUCTIONS
# The obstructions take the layer's minimum width as their design rule
# width, because next to an opening the top holds only wires of that width
# (shapes that are wider close the opening above). Without it, the router
# would keep the wide-metal spacing from them. Each signal layer is covered
# whole except for its openings. The die is cut
# into slabs across the layer's direction at every opening edge, and each
# slab keeps the parts that no opening crosses. Slabs that keep the same
# parts are joined.
proc obstructions {die layer_name holes} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  if {$horizontal} {
    set sweep {1 3}
    set span {0 2}
    set bounds [list [$die yMin] [$die yMax] [$die xMin] [$die xMax]]
  } else {
    set sweep {0 2}
    set span {1 3}
    set bounds [list [$die xMin] [$die xMax] [$die yMin] [$die yMax]]
  }
  lassign $bounds sweep_low sweep_high span_low span_high
  set edges [list $sweep_low $sweep_high]
  set starts {}
  foreach hole $holes {
    lassign $hole x_low y_low x_high y_high
    set hole [list [expr {max($x_low, [$die xMin])}] [expr {max($y_low, [$die yMin])}] \
      [expr {min($x_high, [$die xMax])}] [expr {min($y_high, [$die yMax])}]]
    lassign [lmap index $sweep {lindex $hole $index}] low high
    if {$high <= $low} continue
    lappend edges $low $high
    dict lappend starts $low $hole
  }
  set edges [lsort -integer -unique $edges]

  set rects {}
  set active {}
  set previous {}
  set previous_low $sweep_low
  foreach low [lrange $edges 0 end-1] {
    if {[dict exists $starts $low]} {
      lappend active {*}[dict get $starts $low]
    }
    set active [lmap hole $active {
      if {[lindex $hole [lindex $sweep 1]] <= $low} continue
      set hole
    }]
    set covered [lsort -integer -index 0 [lmap hole $active {
      lmap index $span {lindex $hole $index}
    }]]
    set kept {}
    set reach $span_low
    foreach interval $covered {
      lassign $interval start end
      if {$start > $reach} {
        lappend kept [list $reach $start]
      }
      set reach [expr {max($reach, $end)}]
    }
    if {$reach < $span_high} {
      lappend kept [list $reach $span_high]
    }
    if {$kept ne $previous} {
      foreach interval $previous {
        lappend rects [list $previous_low $low {*}$interval]
      }
      set previous $kept
      set previous_low $low
    }
  }
  foreach interval $previous {
    lappend rects [list $previous_low $sweep_high {*}$interval]
  }

  # back to {xMin yMin xMax yMax}
  return [lmap rect $rects {
    lassign $rect sweep_start sweep_end span_start span_end
    if {$horizontal} {
      list $span_start $sweep_start $span_end $sweep_end
    } else {
      list $sweep_start $span_start $sweep_end $span_end
    }
  }]
}

# LEF
proc rect_line {box} {
  return "        RECT [join [lmap value $box {um $value}]] ;"
}

set lef $handoff/qce_top.lef
set file [open $lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n    DATABASE MICRONS $dbu ;\nEND UNITS\n"
puts $file "MACRO qce_top\n  CLASS BLOCK ;\n  FOREIGN qce_top 0 0 ;\n  ORIGIN 0 0 ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"

set pin_layers {}
foreach name [lsort -dictionary [dict keys $pins]] {
  set term [$block findBTerm $name]
  if {![llength [dict get $pins $name]]} {
    error "abstract: pin $name has no shape"
  }
  puts $file "  PIN $name\n    DIRECTION [$term getIoType] ;\n    USE [$term getSigType] ;\n    PORT"
  foreach shape [dict get $pins $name] {
    puts $file "      LAYER [lindex $shape 0] ;"
    puts $file [rect_line [lrange $shape 1 4]]
    dict incr pin_layers [lindex $shape 0]
  }
  puts $file "    END\n  END $name"
}
foreach {name use} {VDD POWER VSS GROUND} {
  puts $file "  PIN $name\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT"
  foreach layer $supply_layers {
    set straps [lsearch -all -inline -exact -index 0 [dict get $supplies $name] $layer]
    puts $file "      LAYER $layer ;"
    foreach strap $straps {
      puts $file [rect_line [lrange $strap 1 4]]
    }
    puts "abstract: $name [llength $straps] straps on $layer"
  }
  puts $file "    END\n  END $name"
}
puts "abstract: signal pins by layer: $pin_layers"

puts $file "  OBS"
foreach layer $signal_layers {
  set holes [expr {[dict exists $openings $layer] ? [dict get $openings $layer] : {}}]
  set rects [obstructions $die $layer $holes]
  if {[dict exists $closures $layer]} {
    foreach shape [lsort -unique [dict get $closures $layer]] {
      lassign $shape x_low y_low x_high y_high
      set spacing [[$tech findLayer $layer] getSpacing [expr {min($x_high - $x_low, $y_high - $y_low)}] 0]
      lappend rects [list [expr {max($x_low - $spacing, [$die xMin])}] [expr {max($y_low - $spacing, [$die yMin])}] \
        [expr {min($x_high + $spacing, [$die xMax])}] [expr {min($y_high + $spacing, [$die yMax])}]]
    }
  }
  puts $file "    LAYER $layer DESIGNRULEWIDTH [um [[$tech findLayer $layer] getWidth]] ;"
  foreach rect $rects {
    puts $file [rect_line $rect]
  }
  puts "abstract: $layer [llength $rects] obstructions around [llength $holes] openings"
}
puts $file "  END\nEND qce_top\n\nEND LIBRARY"
close $file
puts "abstract: $lef"

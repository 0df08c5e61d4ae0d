# Run as: openroad -exit scripts/check_layout.tcl, with QCE_LEVEL set to
# qce_engine or qce_top. QCE_CHECK_INPUT may name another final database.
set level [expr {[info exists ::env(QCE_LEVEL)] ? $::env(QCE_LEVEL) : ""}]
set rules {
  qce_engine {ratio {2 3} reserved M6 trunk {M5 M6}}
  qce_top    {ratio {4 3} reserved M7 trunk {M6 M7}}
}
# Each miss is printed under its key in signoff/pending.
set failures {}
proc fail {message {key check_layout}} {
  lappend ::failures "$key: $::level: $message"
}
proc verdict {} {
  foreach failure [lrange $::failures 0 29] {
    puts "MISS $failure"
  }
  if {[llength $::failures]} {
    puts "FAIL check_layout $::level: [llength $::failures] misses"
    exit 1
  }
  puts "PASS check_layout $::level"
  exit 0
}

# An error in any step is a miss too, so the run never ends without a verdict.
if {[catch {
  if {![dict exists $rules $level]} {
    fail "QCE_LEVEL must be qce_engine or qce_top, not $level"
    verdict
  }
  if {[info exists ::env(QCE_CHECK_INPUT)]} {
    set final $::env(QCE_CHECK_INPUT)
  } else {
    set final $::env(QCE_ROOT)/build/$level/final.odb
  }
  if {![file readable $final]} {
    fail "cannot read $final"
    verdict
  }
  read_db $final
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set core [$block getCoreArea]
  if {[$block getName] ne $level} {
    fail "$final holds [$block getName], not $level"
    verdict
  }
  proc um {value} {
    expr {$value / double($::dbu)}
  }

  # UTILIZATION
  # Standard cells, taps and macros over the core. Fill and decap are left out.
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
  puts [format "FIGURE utilization_pct_%s %.1f" $level $utilization]

  # OUTLINE
  lassign [dict get $rules $level ratio] ratio_width ratio_height
  set ratio [expr {[$die dx] / double([$die dy])}]
  puts [format "outline: %.3f x %.3f um" [um [$die dx]] [um [$die dy]]]
  puts [format "FIGURE aspect_ratio_%s %.4f" $level $ratio]
  if {abs($ratio - $ratio_width / double($ratio_height)) > 0.01} {
    fail [format "outline width:height is %.4f, not %d:%d" $ratio $ratio_width $ratio_height] aspect_ratio
  }

  # CHANNELS BETWEEN ENGINES
  # Engines in one row face each other across a plain channel of at most 12 um.
  # The spine between the rows is not a plain channel.
  if {$level eq "qce_top"} {
    set engines {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] getName] eq "qce_engine"} {
        set box [$inst getBBox]
        lappend engines [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
      }
    }
    set rows {}
    foreach engine $engines {
      dict lappend rows [lindex $engine 1] $engine
    }
    if {[llength $engines] != 8 || [dict size $rows] != 2} {
      fail "expected 8 engines in two rows, found [llength $engines] in [dict size $rows]" channel_width
    }
    set widest 0
    dict for {row members} $rows {
      set members [lsort -integer -index 0 $members]
      if {[llength $members] != 4} {
        fail "the row at y [um $row] um holds [llength $members] engines, not 4" channel_width
      }
      for {set index 1} {$index < [llength $members]} {incr index} {
        set west [lindex $members [expr {$index - 1}]]
        set east [lindex $members $index]
        set channel [um [expr {[lindex $east 0] - [lindex $west 2]}]]
        puts [format "channel %s to %s: %.3f um" [lindex $west 4] [lindex $east 4] $channel]
        set widest [expr {max($widest, $channel)}]
        if {$channel <= 0 || $channel > 12.0} {
          fail [format "channel between %s and %s is %.3f um" [lindex $west 4] [lindex $east 4] $channel] channel_width
        }
      }
    }
    puts [format "FIGURE channel_width_um %.3f" $widest]
  }

  # WIRE SHAPES
  # Each routed shape of a net as {layer xMin yMin xMax yMax kind}, vias split
  # into their metal boxes. Special wires count as well.
  proc net_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set paths [odb::dbWirePathItr]
      set path [odb::dbWirePath]
      set path_shape [odb::dbWirePathShape]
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
              set layer [$box getTechLayer]
              if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
              lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via]
            }
          } else {
            lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
          }
        }
      }
    }
    foreach special [$net getSWires] {
      foreach box [$special getWires] {
        if {[$box isVia]} continue
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
    return $shapes
  }

  # RESERVED TRACKS
  # The rule took every fourth track out of the grid and left three patterns at
  # four pitches, so the reserved positions are one pitch below the first kept
  # track, every four pitches. A signal shape counts when it overlaps the wire
  # width of a reserved track.
  set reserved_name [dict get $rules $level reserved]
  set reserved_layer [$tech findLayer $reserved_name]
  set pitch [$reserved_layer getPitch]
  set half_width [expr {[$reserved_layer getWidth] / 2}]
  set grid [$block findTrackGrid $reserved_layer]
  if {[$reserved_layer getDirection] eq "HORIZONTAL"} {
    set count [$grid getNumGridPatternsY]
    set getter getGridPatternY
    set across_index {2 4}
    set extent [list [$die yMin] [$die yMax]]
  } else {
    set count [$grid getNumGridPatternsX]
    set getter getGridPatternX
    set across_index {1 3}
    set extent [list [$die xMin] [$die xMax]]
  }
  set kept {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $getter $index] origin tracks step
    if {$step != 4 * $pitch} {
      fail "$reserved_name track pattern $index steps [um $step] um, not four pitches"
    }
    lappend kept $origin
  }
  set kept [lsort -integer $kept]
  if {[llength $kept] != 3 || [lindex $kept 1] - [lindex $kept 0] != $pitch || [lindex $kept 2] - [lindex $kept 1] != $pitch} {
    fail "$reserved_name track grid does not show the reserved tracks (kept origins: $kept)"
    verdict
  }
  set reserved {}
  for {set track [expr {[lindex $kept 0] - $pitch}]} {$track <= [lindex $extent 1]} {incr track [expr {4 * $pitch}]} {
    if {$track >= [lindex $extent 0]} {
      lappend reserved $track
    }
  }
  set blocked 0
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $reserved_layer} continue
    set coordinates [list {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [lmap index $across_index {lindex $coordinates $index}] bottom top
    set centre [expr {($bottom + $top) / 2}]
    if {$centre in $reserved} {
      incr blocked
    }
  }
  puts "reserved tracks: [llength $reserved] on $reserved_name, every [um [expr {4 * $pitch}]] um from [um [lindex $reserved 0]] um; $blocked blockages on them"
  if {$blocked != [llength $reserved]} {
    fail "$blocked $reserved_name blockages lie on the [llength $reserved] reserved tracks that the track grid gives"
  }

  proc on_reserved {shape} {
    if {[lindex $shape 0] ne $::reserved_name} {
      return 0
    }
    lassign [lmap index $::across_index {lindex $shape $index}] bottom top
    foreach track $::reserved {
      if {$bottom < $track + $::half_width && $track - $::half_width < $top} {
        return 1
      }
    }
    return 0
  }

  set reserved_shapes 0
  set routed 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
    foreach shape [net_shapes $net] {
      if {[on_reserved $shape]} {
        incr reserved_shapes
        if {$reserved_shapes <= 10} {
          fail "[$net getName] has a $reserved_name [lindex $shape 5] on a reserved track at [lmap value [lrange $shape 1 4] {um $value}] um" reserved_track_shapes
        }
      }
    }
  }
  foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
        if {[on_reserved $shape]} {
          incr reserved_shapes
          fail "pin [$term getName] lies on a reserved track" reserved_track_shapes
        }
      }
    }
  }
  if {$routed == 0} {
    fail "no signal net is routed"
  }
  puts "FIGURE reserved_track_shapes_$level $reserved_shapes"
  if {$reserved_shapes > 10} {
    fail "$reserved_shapes signal shapes on reserved tracks in all" reserved_track_shapes
  }

  # CLOCK TRUNK
  # The clock network is followed from the clk port through buffers, inverters
  # and clock gates. A trunk net drives no register: its loads are buffers,
  # inverters, clock gates and engine clock pins. A net that reaches a flop, a
  # latch or an SRAM is a leaf net and may use any signal layer. Masters are
  # told apart by the kit's names, since no Liberty is read here.
  proc output_of {inst} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        return [$iterm getNet]
      }
    }
    return ""
  }

  set clock_term [$block findBTerm clk]
  if {$clock_term eq "NULL" || [$clock_term getNet] eq "NULL"} {
    fail "no clk port or no net on it"
    verdict
  }
  set pending [list [$clock_term getNet]]
  set visited {}
  set trunk {}
  set leaf 0
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set is_trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set name [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)\w*_ASAP7_75t_} $name]} {
        set next [output_of $inst]
        if {$next ne ""} {
          lappend pending $next
        }
      } elseif {[regexp {^((DFF|SDF|DHL|DLL|ASYNC)\w*_ASAP7_75t_|fakeram)} $name]} {
        set is_trunk 0
      } elseif {$name ne "qce_engine"} {
        fail "[$net getName] clocks [$inst getName] ($name), which is neither tree nor register"
      }
    }
    if {$is_trunk} {
      lappend trunk $net
    } else {
      incr leaf
    }
  }
  puts "clock nets: [llength $trunk] trunk, $leaf leaf"

  # Wire on a trunk net below the allowed layers counts, except where it lies
  # within 1 um of one of the net's pins. Via landings are not wire.
  set allowed [dict get $rules $level trunk]
  set lowest [[$tech findLayer [lindex $allowed 0]] getRoutingLevel]
  set access [expr {1 * $dbu}]
  proc uncovered {low high covers} {
    set length 0
    set reach $low
    foreach cover [lsort -integer -index 0 $covers] {
      lassign $cover start end
      if {$start > $reach} {
        set length [expr {$length + min($start, $high) - $reach}]
      }
      set reach [expr {max($reach, $end)}]
      if {$reach >= $high} break
    }
    if {$reach < $high} {
      set length [expr {$length + $high - $reach}]
    }
    return $length
  }

  set trunk_wire 0
  foreach net $trunk {
    if {[$net getWire] eq "NULL"} {
      fail "trunk net [$net getName] is not routed"
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
        [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
    }
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        set box [$pin getBBox]
        lappend pins [list [expr {[$box xMin] - $access}] [expr {[$box yMin] - $access}] \
          [expr {[$box xMax] + $access}] [expr {[$box yMax] + $access}]]
      }
    }
    set net_wire 0
    foreach shape [net_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$kind eq "via"} continue
      set routing [[$tech findLayer $layer] getRoutingLevel]
      if {$routing >= $lowest && $layer in $allowed} continue
      # the centre line of the segment, without its end extensions
      if {$x1 - $x0 >= $y1 - $y0} {
        set half [expr {($y1 - $y0) / 2}]
        set low [expr {$x0 + $half}]
        set high [expr {$x1 - $half}]
        set across [expr {($y0 + $y1) / 2}]
        set covers [lmap pin $pins {
          lassign $pin px0 py0 px1 py1
          if {$across < $py0 || $across > $py1} continue
          list $px0 $px1
        }]
      } else {
        set half [expr {($x1 - $x0) / 2}]
        set low [expr {$y0 + $half}]
        set high [expr {$y1 - $half}]
        set across [expr {($x0 + $x1) / 2}]
        set covers [lmap pin $pins {
          lassign $pin px0 py0 px1 py1
          if {$across < $px0 || $across > $px1} continue
          list $py0 $py1
        }]
      }
      if {$high <= $low} continue
      set outside [uncovered $low $high $covers]
      if {$outside > 0} {
        if {$routing > [[$tech findLayer [lindex $allowed end]] getRoutingLevel]} {
          fail "[$net getName] has clock trunk wire on $layer, above the allowed layers" clock_trunk_wire
        }
        set net_wire [expr {$net_wire + $outside}]
      }
    }
    if {$net_wire > 0} {
      fail [format "%s has %.3f um of trunk wire outside %s beyond pin access" [$net getName] [um $net_wire] [join $allowed /]] clock_trunk_wire
      set trunk_wire [expr {$trunk_wire + $net_wire}]
    }
  }
  puts [format "FIGURE clock_trunk_wire_um_%s %.3f" $level [um $trunk_wire]]
} message]} {
  fail "stopped: $message"
}
verdict

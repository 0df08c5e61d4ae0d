# TRUNK NETS
# The clock nets are followed from the clk port through buffers, inverters
# and clock gates. A trunk net drives no register. An engine's clk pin ends
# a trunk net at the top.
proc clock_trunk_nets {block} {
  set pending [list [[$block findBTerm clk] getNet]]
  set visited {}
  set trunk_nets {}
  while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $visited [$net getName]]} continue
    dict set visited [$net getName] 1
    set trunk 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)\w*_ASAP7_75t_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] getName] ne "qce_engine"} {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend trunk_nets $net
    }
  }
  return $trunk_nets
}

# STAND-INS
# A net is held in place through a detailed route as a special net with
# special wires of its own shapes, and its wire is detached meanwhile. The
# router takes special wires as fixed shapes and leaves the net alone.
proc stand_in {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set special [odb::dbSWire_create $net ROUTED]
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
        odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
  }
  $wire detach
  $net setSpecial
  return [list $net $special $wire]
}

# The router may leave an empty wire on a special net. It is removed before
# the net's own wire goes back.
proc release_stand_in {stand_in} {
  lassign $stand_in net special wire
  odb::dbSWire_destroy $special
  $net clearSpecial
  if {[$net getWire] ne "NULL"} {
    if {[[$net getWire] length] > 0} {
      error "[$net getName] was routed while it stood in as a special net"
    }
    odb::dbWire_destroy [$net getWire]
  }
  $wire attach $net
}

# HELD GUIDES
# A net without guides is left alone by the detailed router.
proc hold_guides {nets} {
  set held {}
  foreach net $nets {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend held [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
  }
  return $held
}

proc restore_guides {held} {
  foreach entry $held {
    lassign $entry net layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }
}

# VIOLATION COUNT
# The last count in the detailed router's report.
proc violation_count {messages stage} {
  set counts [regexp -all -inline {Number of violations = (\d+)} $messages]
  if {![llength $counts]} {
    error "$stage: no violation count in the detailed router's report"
  }
  return [lindex $counts end]
}

# TRUNK ALONE
# The trunk nets are routed while every other net is held back, with the
# layers below the trunk layers blocked outside a window of 1 um around
# each trunk pin, so that a net the router cannot fit on the trunk layers
# shows as a violation instead of as wire below them. With 0.6 um, 24
# violations stayed at the pins between fixed wires (engine-trunk-10). Each
# blockage takes the layer's minimum width for its spacing, so that the via
# stacks in a window keep only the minimum spacing from its edge. Each
# trunk guide on the trunk layers gets a copy one gcell wider on both sides
# across its direction: over the engine's header trees up to six trunk nets
# share one M6 gcell of six or seven tracks (engine-trunk-20).
proc route_trunk_alone {trunk_nets trunk_layers report} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set window [$block getDefUnits]
  set open {}
  foreach net $trunk_nets {
    set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
    foreach term [$net getBTerms] {
      foreach pin [$term getBPins] {
        lappend boxes [$pin getBBox]
      }
    }
    foreach box $boxes {
      lappend open [odb::newSetFromRect [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
        [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
    }
  }

  set die [$block getDieArea]
  set lowest [[$tech findLayer [lindex $trunk_layers 0]] getRoutingLevel]
  set outside [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] [odb::orSets $open]]
  set blockages {}
  foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] >= $lowest} continue
    foreach rect [odb::getRectangles $outside] {
      set blockage [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      $blockage setEffectiveWidth [$layer getWidth]
      lappend blockages $blockage
    }
  }

  set gcell_grid [$block getGCellGrid]
  set gcell_x [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
  set gcell_y [expr {[lindex [$gcell_grid getGridY] 1] - [lindex [$gcell_grid getGridY] 0]}]
  set widened {}
  foreach net $trunk_nets {
    foreach guide [$net getGuides] {
      set layer [$guide getLayer]
      if {[$layer getRoutingLevel] < $lowest} continue
      set box [$guide getBox]
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set rect [list [$box xMin] [expr {max([$die yMin], [$box yMin] - $gcell_y)}] \
          [$box xMax] [expr {min([$die yMax], [$box yMax] + $gcell_y)}]]
      } else {
        set rect [list [expr {max([$die xMin], [$box xMin] - $gcell_x)}] [$box yMin] \
          [expr {min([$die xMax], [$box xMax] + $gcell_x)}] [$box yMax]]
      }
      lappend widened [odb::dbGuide_create $net $layer $layer [odb::new_Rect {*}$rect] 0]
    }
  }
  puts "trunk: [llength $trunk_nets] nets, [llength $open] pin windows, [llength $blockages] blockages,\
    [llength $widened] widened guides"

  utl::teeStringBegin
  detailed_route -output_drc $report -no_pin_access -verbose 1
  set violations [violation_count [utl::teeStringEnd] trunk]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach guide $widened {
    odb::dbGuide_destroy $guide
  }
  return $violations
}

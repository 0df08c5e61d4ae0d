set build $::env(QCE_BUILD)
set stage_input $build/routed.odb
source $::env(QCE_ROOT)/flow/load.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]

# The detailed router takes guides as a preference only. In the routed
# engine it left the trunk nets' M5 and M6 guides for M4 over 92 um, most of
# it where the 20 header trees of the pending table overlap. The trunk nets
# are therefore routed again here on their own, with the layers below the
# trunk layers blocked away from their pins.

# TRUNK NETS
# The clock nets are found from the clk port through buffers, inverters and
# clock gates. A trunk net drives no register.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}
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
      set next [output_net $inst]
      if {$next ne ""} {
        lappend pending $next
      }
    } else {
      set trunk 0
    }
  }
  if {$trunk} {
    lappend trunk_nets $net
  }
}
set trunk_ids {}
foreach net $trunk_nets {
  dict set trunk_ids [$net getId] 1
}
puts "trunk: [llength $trunk_nets] trunk nets of [dict size $visited] clock nets"

# OTHER NETS HELD
# A net without guides keeps its wires and is not routed again, so the other
# nets' guides are held back during the route and put back after it.
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $trunk_ids [$net getId]]} continue
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend held [list $net [$guide getLayer] [$guide getViaLayer] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
  }
  $net clearGuides
}
foreach net $trunk_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# BLOCKAGES BELOW THE TRUNK LAYERS
# M2 to M4 are blocked outside 0.6 um of every trunk pin, which leaves room
# for a via stack there and keeps it within the 1 um of pin access.
set window [expr {round(0.6 * $dbu)}]
set windows {}
foreach net $trunk_nets {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  foreach box $boxes {
    lappend windows [odb::newSetFromRect [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]]
  }
}
set die [$block getDieArea]
set outside [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] \
  [odb::orSets $windows]]
set lowest [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set blockages {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] < 2 || [$layer getRoutingLevel] >= $lowest} continue
  foreach rect [odb::getRectangles $outside] {
    lappend blockages [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  }
}
puts "trunk: [llength $windows] pin windows, [llength $blockages] blockages below [lindex $clock_trunk_layers 0]"

# DETAILED ROUTE
# The routing layers stay as the route stage left them. Set again here with
# the clock range, they gave the router M5 as its lowest layer (its default
# vias began at V5).
utl::teeStringBegin
detailed_route \
  -output_drc $build/trunk_drc.rpt \
  -verbose 1
set route_messages [utl::teeStringEnd]

# BLOCKAGES AND GUIDES RESTORED
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
foreach entry $held {
  lassign $entry net layer via_layer x0 y0 x1 y1 congested
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
}

# DRC COUNT
set counts [regexp -all -inline {Number of violations = (\d+)} $route_messages]
if {![llength $counts]} {
  error "trunk: no violation count in the detailed router's report"
}
set violations [lindex $counts end]
puts "trunk: $violations violations after detailed routing"
if {$violations > 0} {
  error "trunk: $violations violations, see $build/trunk_drc.rpt"
}

# TRUNK WIRE BY LAYER
set lengths {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    error "trunk: [$net getName] is not routed"
  }
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} continue
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
}
foreach layer [lsort [dict keys $lengths]] {
  puts [format "trunk: wire on %s %.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
}

write_db $build/trunk.odb

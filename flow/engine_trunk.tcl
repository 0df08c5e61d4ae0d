set build $::env(QCE_BUILD)
set stage_input $build/routed.odb
source $::env(QCE_ROOT)/flow/load.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set start [clock seconds]

# The detailed router takes guides as a preference only, and in the routed
# engine it left the trunk nets' M5 and M6 guides for M4 where the pending
# table's header trees overlap. The trunk nets are therefore routed again
# here on their own, with the layers below the trunk layers blocked away
# from their pins, so that a net the router cannot fit on M5 and M6 shows
# as a violation instead of as wire on M4.

# TRUNK NETS
# The clock nets are followed from the clk port through buffers, inverters
# and clock gates. A trunk net drives no register.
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

# WIRE SIGNATURES
# Every shape of a net's wire, sorted, so that a net whose wires the router
# wrote back unchanged in another order still compares equal.
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set shapes {}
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
        lappend shapes "[$via getName] [$shape getViaXY]"
      } else {
        lappend shapes "[[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
      }
    }
  }
  return [zlib crc32 [join [lsort $shapes] \n]]
}
set other_nets {}
set signatures {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[dict exists $trunk_ids [$net getId]]} continue
  lappend other_nets $net
  dict set signatures [$net getId] [wire_signature $net]
}
puts "trunk: [llength $other_nets] other nets keep their wires"

# PIN WINDOWS
# M2 to M4 stay open within 0.6 um of a trunk pin, which leaves room for a
# via stack there and keeps it within the 1 um of pin access.
set window [expr {round(0.6 * $dbu)}]
set windows {}
foreach net $trunk_nets {
  set boxes [lmap iterm [$net getITerms] {$iterm getBBox}]
  foreach term [$net getBTerms] {
    foreach pin [$term getBPins] {
      lappend boxes [$pin getBBox]
    }
  }
  dict set windows [$net getId] [lmap box $boxes {
    odb::newSetFromRect [expr {[$box xMin] - $window}] [expr {[$box yMin] - $window}] \
      [expr {[$box xMax] + $window}] [expr {[$box yMax] + $window}]
  }]
}
set die [$block getDieArea]
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lowest [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] < $lowest} {
    lappend low_layers $layer
  }
}

# A net strays when a wire of it below the trunk layers leaves its own pin
# windows. The windows of every trunk pin are open in the first round, so a
# net can stray through another net's window.
proc strays {net} {
  set own [odb::orSets [dict get $::windows [$net getId]]]
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] >= $::lowest} continue
      set outside [odb::subtractSet [odb::newSetFromRect [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] $own]
      if {[llength [odb::getRectangles $outside]]} {
        return 1
      }
    }
  }
  return 0
}

# ROUNDS
# The first round routes every trunk net. Each later round routes again
# only the nets that strayed, with only their own windows open. Every other
# net keeps its wires: its guides are held back during the route, since
# the router leaves a net without guides alone, and put back after it.
set to_route $trunk_nets
set violations 0
set changed {}
set kinds {}
for {set round 1} {$round <= 3 && [llength $to_route]} {incr round} {
  set routed_ids {}
  foreach net $to_route {
    dict set routed_ids [$net getId] 1
  }
  set kept {}
  foreach net $trunk_nets {
    if {![dict exists $routed_ids [$net getId]]} {
      lappend kept $net
      dict set signatures [$net getId] [wire_signature $net]
    }
  }
  set held {}
  foreach net [concat $other_nets $kept] {
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend held [list $net [$guide getLayer] [$guide getViaLayer] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
    }
    $net clearGuides
  }
  foreach net $to_route {
    if {![llength [$net getGuides]]} {
      error "trunk: [$net getName] has no guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # BLOCKAGES BELOW THE TRUNK LAYERS
  set open {}
  foreach net $to_route {
    lappend open {*}[dict get $windows [$net getId]]
  }
  set outside [odb::subtractSet $die_set [odb::orSets $open]]
  set blockages {}
  foreach layer $low_layers {
    foreach rect [odb::getRectangles $outside] {
      lappend blockages [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  puts "trunk: round $round, [llength $to_route] nets, [llength $open] pin windows, [llength $blockages] blockages below [lindex $clock_trunk_layers 0]"

  # DETAILED ROUTE
  # The routing layers stay as the route stage left them. Set again here
  # with the clock range, they gave the router M5 as its lowest layer (its
  # default vias began at V5).
  set report $build/trunk_drc_$round.rpt
  utl::teeStringBegin
  detailed_route \
    -output_drc $report \
    -verbose 1
  set route_messages [utl::teeStringEnd]

  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach entry $held {
    lassign $entry net layer via_layer x0 y0 x1 y1 congested
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x0 $y0 $x1 $y1] $congested
  }

  # VIOLATIONS BY TYPE
  set counts [regexp -all -inline {Number of violations = (\d+)} $route_messages]
  if {![llength $counts]} {
    error "trunk: no violation count in the detailed router's report"
  }
  set violations [lindex $counts end]
  puts "trunk: round $round, $violations violations after detailed routing"
  if {$violations > 0} {
    set file [open $report]
    set type ""
    foreach line [split [read $file] \n] {
      if {[regexp {violation type:\s*(.+)$} $line -> type]} continue
      if {[regexp {on Layer (\S+)} $line -> layer]} {
        dict incr kinds "[string trim $type] on $layer"
      }
    }
    close $file
    dict for {kind count} $kinds {
      puts "trunk:   $count $kind"
    }
    break
  }

  foreach net $kept {
    if {[wire_signature $net] ne [dict get $signatures [$net getId]]} {
      lappend changed [$net getName]
    }
  }
  set next {}
  foreach net $to_route {
    if {[$net getWire] ne "NULL" && [strays $net]} {
      lappend next $net
    }
  }
  puts "trunk: round $round, [llength $next] nets strayed below [lindex $clock_trunk_layers 0]"
  set to_route $next
}

# OTHER NETS UNCHANGED
foreach net $other_nets {
  if {[wire_signature $net] ne [dict get $signatures [$net getId]]} {
    lappend changed [$net getName]
  }
}

# TRUNK WIRE BY LAYER
set lengths {}
set unrouted {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
    continue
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

# RUN FIGURES
set file [open /proc/[pid]/status]
regexp -line {^VmHWM:\s+(\d+)} [read $file] -> peak
close $file
puts [format "trunk: %.1f min, memory peak %.1f GB" [expr {([clock seconds] - $start) / 60.0}] [expr {$peak / 1048576.0}]]

# VERDICT
# The database is written either way, under another name when the stage
# fails, so that a failed route can be looked at.
set failures {}
if {$violations > 0} {
  lappend failures "$violations violations, see $report"
}
if {$violations == 0 && [llength $to_route]} {
  lappend failures "[llength $to_route] nets still stray below [lindex $clock_trunk_layers 0], first [[lindex $to_route 0] getName]"
}
if {[llength $unrouted]} {
  lappend failures "[llength $unrouted] trunk nets without wire, first [lindex $unrouted 0]"
}
if {[llength $changed]} {
  lappend failures "[llength $changed] other nets changed their wires, first [lindex $changed 0]"
}
if {[llength $failures]} {
  write_db $build/trunk_failed.odb
  error "trunk: [join $failures {; }]"
}
write_db $build/trunk.odb

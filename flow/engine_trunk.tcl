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
source $::env(QCE_ROOT)/flow/trunk_routing.tcl
set trunk_nets [clock_trunk_nets $block]
set trunk_ids {}
foreach net $trunk_nets {
  dict set trunk_ids [$net getId] 1
}
puts "trunk: [llength $trunk_nets] trunk nets"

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
# M2 to M4 stay open within the 1 um of pin access around every trunk pin.
# With 0.6 um, 24 violations on M2 to M4 stayed from the fifth pass on
# (engine-trunk-10), where 61 low shapes of the routed trunk had run 0.6 to
# 1 um from their pins between the other nets' wires, which now stay fixed.
set window [expr {round(1.0 * $dbu)}]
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
set gcell_grid [$block getGCellGrid]
set gcell_x [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
set gcell_y [expr {[lindex [$gcell_grid getGridY] 1] - [lindex [$gcell_grid getGridY] 0]}]
set die_set [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set lowest [[$tech findLayer [lindex $clock_trunk_layers 0]] getRoutingLevel]
set low_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 2 && [$layer getRoutingLevel] < $lowest} {
    lappend low_layers $layer
  }
}

# A net strays when a wire of it below the trunk layers leaves its own pin
# windows. A window of another net lets it stray.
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

# STAND-INS
# A net that keeps its wires through a round is made a special net for it,
# with special wires of the same shapes, and its own wire is detached from
# it meanwhile. The router takes special wires as fixed and never checks
# fixed shapes against blockages or each other, as the followpins under
# the blockages on M2 show. Left on their nets, the wires counted as routed
# metal under the blockages below the trunk layers, which the router cannot
# move (556,918 violations at 60% of the first pass, engine-trunk-5).
# Blockages of the same shapes took over 34 GB at 10% of the first pass
# (engine-trunk-7), and one special net for every shape made the first
# pass nine times slower (engine-trunk-19). A special wire carries no
# non-default rule, so a later round's net keeps only the minimum spacing
# from a kept trunk net that has the rule's double spacing.
set stand_ins {}
set detached {}
proc hold_in_place {net} {
  set entry [stand_in $net]
  if {$entry eq ""} return
  lappend ::stand_ins $entry
  dict set ::detached [$net getId] 1
}

# ROUNDS
# Each round routes again only the trunk nets that stray, first in the
# routed database and then after the round before, with only their own
# windows open. With every trunk net and every window in one round, 73 nets
# strayed through the windows of others (engine-trunk-4), and with the
# other nets in place the first pass took 18 GB (engine-trunk-14). A net
# without guides is left alone by the router, so the guides of every net
# that keeps its wires are held back until the end.
foreach net $other_nets {
  hold_in_place $net
}
set held [hold_guides $other_nets]
set to_route {}
foreach net $trunk_nets {
  if {[strays $net]} {
    lappend to_route $net
  }
}
puts "trunk: [llength $to_route] trunk nets stray below [lindex $clock_trunk_layers 0] in the routed database"
set violations 0
set kinds {}
for {set round 1} {$round <= 3 && [llength $to_route]} {incr round} {
  set routed_ids {}
  foreach net $to_route {
    dict set routed_ids [$net getId] 1
  }
  foreach net $trunk_nets {
    if {[dict exists $routed_ids [$net getId]] || [dict exists $detached [$net getId]]} continue
    dict set signatures [$net getId] [wire_signature $net]
    hold_in_place $net
    lappend held {*}[hold_guides [list $net]]
  }
  foreach net $to_route {
    if {![llength [$net getGuides]]} {
      error "trunk: [$net getName] has no guides"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }

  # WIDER TRUNK GUIDES
  # Each M5 and M6 guide of a net being routed gets a copy one gcell wider
  # on both sides across its direction for the round. Over the header trees
  # up to six trunk nets share one M6 guide gcell of six or seven tracks,
  # while wire fills 9% of the M6 tracks there, and the router takes a lower
  # layer in the same gcell before it leaves its guide for the next row.
  set widened {}
  foreach net $to_route {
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

  # BLOCKAGES BELOW THE TRUNK LAYERS
  # Each blockage takes the layer's minimum width for its spacing, so that
  # the via stacks in a window keep only the minimum spacing from its edge,
  # not that of wide metal.
  set open {}
  foreach net $to_route {
    lappend open {*}[dict get $windows [$net getId]]
  }
  set outside [odb::subtractSet $die_set [odb::orSets $open]]
  set blockages {}
  foreach layer $low_layers {
    foreach rect [odb::getRectangles $outside] {
      set blockage [odb::dbObstruction_create $block $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      $blockage setEffectiveWidth [$layer getWidth]
      lappend blockages $blockage
    }
  }
  puts "trunk: round $round, [llength $to_route] nets, [llength $open] pin windows, [llength $blockages] blockages\
    below [lindex $clock_trunk_layers 0], [dict size $detached] nets made special"

  # DETAILED ROUTE
  # The routing layers stay as the route stage left them. Set again here
  # with the clock range, they gave the router M5 as its lowest layer (its
  # default vias began at V5).
  set report $build/trunk_drc_$round.rpt
  utl::teeStringBegin
  # The router takes the pin access points that the route stage left in
  # the database. Computing them again, it crashed as it wrote them back for
  # the special nets (signal 11 in updateDbAccessPoints, engine-trunk-16).
  # The passes end after the first on stubborn tiles, which took over 20
  # minutes in engine-trunk-10 and engine-trunk-16.
  detailed_route \
    -output_drc $report \
    -drc_report_iter_step 1 \
    -droute_end_iter 7 \
    -no_pin_access \
    -verbose 1
  set route_messages [utl::teeStringEnd]
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  foreach guide $widened {
    odb::dbGuide_destroy $guide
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

  set next {}
  foreach net $to_route {
    if {[$net getWire] ne "NULL" && [strays $net]} {
      lappend next $net
    }
  }
  puts "trunk: round $round, [llength $next] nets strayed below [lindex $clock_trunk_layers 0]"
  set to_route $next
}

# WIRES AND GUIDES BACK
# A net that the router wired while it stood in keeps the new wire and is
# reported below.
set changed {}
foreach entry $stand_ins {
  lassign $entry net special wire
  if {[$net getWire] ne "NULL" && [[$net getWire] length] > 0} {
    odb::dbSWire_destroy $special
    $net clearSpecial
    dict set changed [$net getName] 1
    continue
  }
  release_stand_in $entry
}
restore_guides $held
puts "trunk: [llength $stand_ins] wires attached again, [dict size $changed] of them changed"

# OTHER NETS UNCHANGED
# Every net that was not routed in the last round it took part in.
dict for {id signature} $signatures {
  set net [odb::dbNet_getNet $block $id]
  if {[wire_signature $net] ne $signature} {
    dict set changed [$net getName] 1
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
if {[dict size $changed]} {
  lappend failures "[dict size $changed] other nets changed their wires, first [lindex [dict keys $changed] 0]"
}
if {[llength $failures]} {
  write_db $build/trunk_failed.odb
  error "trunk: [join $failures {; }]"
}
write_db $build/trunk.odb

# The global router keeps a clock net on the clock layers only if no load is
# a clock pin, and it counts the clk pins of the engines and clock gates as
# such. Guides of trunk nets that run below the trunk layers beyond one gcell
# therefore move to the trunk layer of their direction, with a via stack at
# each end.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set lowest [[$tech findLayer [lindex $trunk_guide_layers 0]] getRoutingLevel]
set gcell_grid [$block getGCellGrid]
set gcell_x [expr {[lindex [$gcell_grid getGridX] 1] - [lindex [$gcell_grid getGridX] 0]}]
set gcell_y [expr {[lindex [$gcell_grid getGridY] 1] - [lindex [$gcell_grid getGridY] 0]}]
set trunk_by_direction {}
foreach name $trunk_guide_layers {
  set layer [$tech findLayer $name]
  dict set trunk_by_direction [$layer getDirection] $layer
}

proc routing_layer {tech level} {
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == $level} {
      return $layer
    }
  }
  error "trunk guides: no routing layer at level $level"
}

# TRUNK NETS
# A trunk net is a clock net whose loads are all buffers, inverters, clock
# gates or engines.
set trunk_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set is_trunk 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {![regexp {^((BUF|INV|CKINV|HB|ICG)\w*_ASAP7_75t_|qce_engine$)} [[[$iterm getInst] getMaster] getName]]} {
      set is_trunk 0
      break
    }
  }
  if {$is_trunk} {
    lappend trunk_nets $net
  }
}

# MOVED GUIDES
set moved 0
set moved_nets {}
foreach net $trunk_nets {
  set low_runs {}
  foreach guide [$net getGuides] {
    set level [[$guide getLayer] getRoutingLevel]
    set box [$guide getBox]
    if {$level >= $lowest} continue
    if {[$box dx] <= $gcell_x && [$box dy] <= $gcell_y} continue
    lappend low_runs $guide
  }
  if {![llength $low_runs]} continue
  lappend moved_nets $net

  foreach guide $low_runs {
    set from [[$guide getLayer] getRoutingLevel]
    set box [$guide getBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    set direction [expr {[$box dx] >= [$box dy] ? "HORIZONTAL" : "VERTICAL"}]
    set target [dict get $trunk_by_direction $direction]
    set to [$target getRoutingLevel]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $target $target [odb::new_Rect $x0 $y0 $x1 $y1] 0

    # via stacks at both ends, from the old layer up to the trunk layer
    set ends [list \
      [list $x0 $y0 [expr {min($x1, $x0 + $gcell_x)}] [expr {min($y1, $y0 + $gcell_y)}]] \
      [list [expr {max($x0, $x1 - $gcell_x)}] [expr {max($y0, $y1 - $gcell_y)}] $x1 $y1]]
    foreach end $ends {
      for {set level $from} {$level < $to} {incr level} {
        odb::dbGuide_create $net [routing_layer $tech $level] [routing_layer $tech [expr {$level + 1}]] \
          [odb::new_Rect {*}$end] 0
      }
    }
    incr moved
  }
}
puts "trunk guides: [llength $trunk_nets] trunk nets, $moved guides of [llength $moved_nets] nets moved to [join $trunk_guide_layers /]"

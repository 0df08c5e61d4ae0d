set build $::env(QCE_BUILD)
set stage_input $build/grouted.odb
source $::env(QCE_ROOT)/flow/load.tcl
source $::env(QCE_ROOT)/flow/rules/clock_layers.tcl
source $::env(QCE_ROOT)/flow/trunk_routing.tcl
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The detailed router takes guides as a preference only. Where it rips up
# and reroutes a net, it takes the cheapest layer, and in engine-final-8 it
# left 219.4 um of trunk wire on M2 to M4 under the nets' own M5 and M6
# guides, most of it on the pending table's header trees, where its first
# pass had 23,749 violations to repair. The trunk nets are therefore routed
# first and alone, with the layers below the trunk layers blocked away from
# their pins, and the other nets are routed around them.

# TRUNK NETS
set trunk_nets [clock_trunk_nets $block]
set trunk_ids {}
foreach net $trunk_nets {
  dict set trunk_ids [$net getId] 1
}
set other_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[dict exists $trunk_ids [$net getId]]} continue
  lappend other_nets $net
}
# Pin access is computed once, for the cells that the repairs added as
# well, and both detailed routes take it.
pin_access
set held [hold_guides $other_nets]
puts "route: [llength $trunk_nets] trunk nets first, [llength $other_nets] other nets held back"

# DETAILED ROUTE OF THE TRUNK
set trunk_violations [route_trunk_alone $trunk_nets $clock_trunk_layers $build/route_trunk_drc.rpt]
puts "route: $trunk_violations violations after the trunk's detailed route"

# DETAILED ROUTE OF THE OTHER NETS
# The trunk's wires stay as routed, and the router moves a trunk net only
# where it takes part in a violation. Held fixed as special wires instead,
# the trunk stalled the first pass at 10% for over an hour on two threads
# (engine-route-9).
write_db $build/trunk_routed.odb
restore_guides $held
utl::teeStringBegin
detailed_route \
  -output_drc $build/route_drc.rpt \
  -no_pin_access \
  -verbose 1
set violations [violation_count [utl::teeStringEnd] route]
puts "route: $violations violations after detailed routing"

# TRUNK WIRE BY LAYER
# Pin access included, so this is an upper bound of what the layout check
# counts.
set lengths {}
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net $trunk_nets {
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
  puts [format "route: trunk wire on %s %.1f um" $layer [expr {[dict get $lengths $layer] / double($dbu)}]]
}

check_antennas
report_design_area
write_db $build/routed.odb

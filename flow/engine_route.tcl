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
# their pins. They then stand in as special wires, which the router keeps
# fixed, while every other net is routed.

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
# Pin access points are computed while no net is special. Computed by the
# router with special nets in the block, they crashed it as it wrote them
# back (signal 11 in updateDbAccessPoints, engine-trunk-16).
pin_access
set held [hold_guides $other_nets]
puts "route: [llength $trunk_nets] trunk nets first, [llength $other_nets] other nets held back"

# DETAILED ROUTE OF THE TRUNK
set trunk_violations [route_trunk_alone $trunk_nets $clock_trunk_layers $build/route_trunk_drc.rpt]
puts "route: $trunk_violations violations after the trunk's detailed route"

# DETAILED ROUTE OF THE OTHER NETS
set stand_ins {}
foreach net $trunk_nets {
  set stand_in [stand_in $net]
  if {$stand_in eq ""} {
    error "route: trunk net [$net getName] has no wire after its detailed route"
  }
  lappend stand_ins $stand_in
}
restore_guides $held
utl::teeStringBegin
detailed_route \
  -output_drc $build/route_drc.rpt \
  -no_pin_access \
  -verbose 1
set violations [violation_count [utl::teeStringEnd] route]
puts "route: $violations violations with the trunk fixed"
foreach stand_in $stand_ins {
  release_stand_in $stand_in
}

# REPAIR WITH EVERY NET FREE
# A violation against a trunk wire can be repaired only once the trunk net
# may move again.
if {$violations > 0} {
  utl::teeStringBegin
  detailed_route \
    -output_drc $build/route_drc.rpt \
    -no_pin_access \
    -verbose 1
  set violations [violation_count [utl::teeStringEnd] route]
}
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

# The reserved track rules took every fourth track out of the grid and left
# three patterns at four pitches, so the reserved positions are one pitch
# below the first kept track, every four pitches, across the block's die.
proc reserved_tracks {block layer_name} {
  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set pitch [$layer getPitch]
  set grid [$block findTrackGrid $layer]
  set die [$block getDieArea]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set count [$grid getNumGridPatternsY]
    set getter getGridPatternY
    set extent [list [$die yMin] [$die yMax]]
  } else {
    set count [$grid getNumGridPatternsX]
    set getter getGridPatternX
    set extent [list [$die xMin] [$die xMax]]
  }
  set kept {}
  for {set index 0} {$index < $count} {incr index} {
    lassign [$grid $getter $index] origin tracks step
    if {$step != 4 * $pitch} {
      error "reserved tracks: $layer_name track pattern $index of [$block getName] steps $step, not four pitches"
    }
    lappend kept $origin
  }
  set kept [lsort -integer $kept]
  if {[llength $kept] != 3 || [lindex $kept 1] - [lindex $kept 0] != $pitch
      || [lindex $kept 2] - [lindex $kept 1] != $pitch} {
    error "reserved tracks: the $layer_name track grid of [$block getName] shows no reserved tracks (kept origins: $kept)"
  }
  set reserved {}
  for {set track [expr {[lindex $kept 0] - $pitch}]} {$track <= [lindex $extent 1]} {incr track [expr {4 * $pitch}]} {
    if {$track >= [lindex $extent 0]} {
      lappend reserved $track
    }
  }
  return $reserved
}

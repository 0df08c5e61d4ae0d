# Every fourth M6 track over the block is kept for chip nets that cross it.
# The positions follow the kit's M6 track grid as built. The reserved tracks
# are taken out of the grid and covered by M6 blockages of wire width, so the
# global router loses their capacity and the detailed router never uses them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reserved_layer [$tech findLayer M6]
set dbu [$block getDefUnits]

set grid [$block findTrackGrid $reserved_layer]
if {[$grid getNumGridPatternsY] != 1} {
  error "reserved tracks: expected one M6 track pattern, found [$grid getNumGridPatternsY]"
}
lassign [$grid getGridPatternY 0] track_origin track_count track_step
if {$track_step != [$reserved_layer getPitch]} {
  error "reserved tracks: M6 track step $track_step differs from the layer pitch [$reserved_layer getPitch]"
}
lassign [$grid getGridPatternX 0] cross_origin cross_count cross_step

# rebuild the grid without every fourth track
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $reserved_layer]
$grid addGridPatternX $cross_origin $cross_count $cross_step
set kept_step [expr {4 * $track_step}]
foreach shift {1 2 3} {
  set origin [expr {$track_origin + $shift * $track_step}]
  set count [expr {($track_count - $shift + 3) / 4}]
  $grid addGridPatternY $origin $count $kept_step
}

# blockages of wire width over the reserved tracks
set half_width [expr {[$reserved_layer getWidth] / 2}]
set die [$block getDieArea]
set reserved_count 0
for {set index 0} {$index < $track_count} {incr index 4} {
  set y [expr {$track_origin + $index * $track_step}]
  odb::dbObstruction_create $block $reserved_layer \
    [$die xMin] [expr {$y - $half_width}] [$die xMax] [expr {$y + $half_width}]
  incr reserved_count
}
puts "reserved tracks: $reserved_count M6 tracks from [expr {$track_origin / double($dbu)}] um every [expr {$kept_step / double($dbu)}] um"

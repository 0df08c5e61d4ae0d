# Every fourth M7 track over the top is kept for chip nets that cross it.
# The pitch comes from the technology LEF and the positions from the M7
# track grid as built. The reserved tracks are taken out of the grid and
# covered by M7 blockages of wire width, so neither router uses them.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reserved_layer [$tech findLayer M7]
set dbu [$block getDefUnits]
if {[$reserved_layer getDirection] ne "VERTICAL"} {
  error "reserved tracks: M7 is not vertical in the technology LEF"
}

set grid [$block findTrackGrid $reserved_layer]
if {[$grid getNumGridPatternsX] != 1} {
  error "reserved tracks: expected one M7 track pattern, found [$grid getNumGridPatternsX]"
}
lassign [$grid getGridPatternX 0] track_origin track_count track_step
if {$track_step != [$reserved_layer getPitch]} {
  error "reserved tracks: M7 track step $track_step differs from the layer pitch [$reserved_layer getPitch]"
}
lassign [$grid getGridPatternY 0] cross_origin cross_count cross_step

# rebuild the grid without every fourth track
odb::dbTrackGrid_destroy $grid
set grid [odb::dbTrackGrid_create $block $reserved_layer]
$grid addGridPatternY $cross_origin $cross_count $cross_step
set kept_step [expr {4 * $track_step}]
foreach shift {1 2 3} {
  set origin [expr {$track_origin + $shift * $track_step}]
  set count [expr {($track_count - $shift + 3) / 4}]
  $grid addGridPatternX $origin $count $kept_step
}

# blockages of wire width over the reserved tracks
set half_width [expr {[$reserved_layer getWidth] / 2}]
set die [$block getDieArea]
set reserved_count 0
for {set index 0} {$index < $track_count} {incr index 4} {
  set x [expr {$track_origin + $index * $track_step}]
  odb::dbObstruction_create $block $reserved_layer \
    [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved_count
}
puts "reserved tracks: $reserved_count M7 tracks from [expr {$track_origin / double($dbu)}] um every [expr {$kept_step / double($dbu)}] um"

# LAYERS
# The fault cases in signoff/qce_engine.toml edit these three lines.
set trunk_layer M6
set data_layer M2
set data_y 5000

read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
set db [ord::get_db]
set tech [$db getTech]
set chip [odb::dbChip_create $db $tech]
set block [odb::dbBlock_create $chip qce_engine]
$block setDefUnits [$tech getDbUnitsPerMicron]

# OUTLINE
# 20 x 30 um, with a 1 um margin to the core
set width 20000
set height 30000
$block setDieArea [odb::Rect x 0 0 $width $height]
$block setCoreArea [odb::Rect x 1000 1000 [expr {$width - 1000}] [expr {$height - 1000}]]

# RESERVED M6 TRACKS
# Three track patterns at four pitches keep three tracks of every four. The fourth, one pitch below the first
# kept track, is blocked.
set m6 [$tech findLayer M6]
set pitch [$m6 getPitch]
set half_width [expr {[$m6 getWidth] / 2}]
set first_kept [expr {2 * $pitch}]
set grid [odb::dbTrackGrid_create $block $m6]
for {set index 0} {$index < 3} {incr index} {
  set origin [expr {$first_kept + $index * $pitch}]
  $grid addGridPatternY $origin [expr {($height - $origin) / (4 * $pitch) + 1}] [expr {4 * $pitch}]
}
for {set track [expr {$first_kept - $pitch}]} {$track <= $height} {incr track [expr {4 * $pitch}]} {
  odb::dbObstruction_create $block $m6 0 [expr {$track - $half_width}] $width [expr {$track + $half_width}]
}

# NETS
proc add_pin {block name layer box} {
  set net [odb::dbNet_create $block $name]
  set term [odb::dbBTerm_create $net $name]
  $term setIoType INPUT
  set pin [odb::dbBPin_create $term]
  odb::dbBox_create $pin [$::tech findLayer $layer] {*}$box
  $pin setPlacementStatus FIRM
  return $net
}

proc add_wire {net layer points} {
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  $encoder newPath [$::tech findLayer $layer] ROUTED
  foreach point $points {
    $encoder addPoint {*}$point
  }
  $encoder end
}

set data [add_pin $block data_in M2 {0 4991 100 5009}]
add_wire $data $data_layer [list [list 50 $data_y] [list 3000 $data_y]]

# The trunk runs along the first kept M6 track from the west edge.
set clock [add_pin $block clk M6 [list 0 [expr {$first_kept - $half_width}] 100 [expr {$first_kept + $half_width}]]]
$clock setSigType CLOCK
add_wire $clock $trunk_layer [list [list 50 $first_kept] [list 15000 $first_kept]]

file mkdir build/cases
write_db build/cases/layout_case.odb

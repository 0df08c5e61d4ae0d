set build $::env(QCE_BUILD)
source $::env(QCE_ROOT)/flow/load.tcl
read_lef $::env(QCE_ENGINE)/qce_engine.lef

read_verilog $build/synth.v
link_design qce_top
set block [ord::get_db_block]

# OUTLINE
# Eight engines in two rows of four around the spine. With engine width w
# and height h, channels c, end columns e and edge margin m, the top is
# W = 4w + 3c + 2e wide and 0.75 W high.
set engine [[ord::get_db] findMaster qce_engine]
set dbu [$block getDefUnits]
set engine_width [expr {[$engine getWidth] / double($dbu)}]
set engine_height [expr {[$engine getHeight] / double($dbu)}]
set channel 10.0
set end_column 25.0
set margin 5.0
set site_width 0.054
set row_height 0.27
set width [expr {4 * $engine_width + 3 * $channel + 2 * $end_column}]
set height [expr {0.75 * $width}]
set width [expr {ceil($width / $site_width) * $site_width}]
set height [expr {ceil($height / $row_height) * $row_height}]
set margin_x [expr {ceil($margin / $site_width) * $site_width}]
set margin_y [expr {ceil($margin / $row_height) * $row_height}]
set spine [expr {$height - 2 * $engine_height - 2 * $margin_y}]
puts [format "top: %.3f x %.3f um, engines %.3f x %.3f um, spine %.2f um" \
  $width $height $engine_width $engine_height $spine]
if {$spine < 2 * $channel} {
  error "the spine is only $spine um high"
}

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list $margin_x $margin_y [expr {$width - $margin_x}] [expr {$height - $margin_y}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $::env(QCE_ROOT)/flow/top_reserved_tracks.tcl

# ENGINES
set pitch [expr {[[[[ord::get_db] getTech] findLayer M4] getPitch] / double($dbu)}]
# Engines 0 to 3 form the north row, mirrored (MX) so that their pin edge
# faces the spine, and engines 4 to 7 the south row, west to east.
for {set index 0} {$index < 8} {incr index} {
  set column [expr {$index % 4}]
  set x [expr {$end_column + $column * ($engine_width + $channel)}]
  if {$index < 4} {
    set y [expr {floor(($height - $margin_y - $engine_height) / $pitch) * $pitch}]
    set orientation MX
  } else {
    set y [expr {ceil($margin_y / $pitch) * $pitch}]
    set orientation R0
  }
  place_macro -macro_name u_engine$index -location [list $x $y] -orientation $orientation
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
# The channels between engines carry wires and supply only. Their rows are
# cut, so that no cell of the top lands in a channel and pulls a wire across
# an engine to another channel. The end columns keep rows 5 um clear of the
# engines, the spine 2 um.
cut_rows -halo_width_x [expr {$channel / 2 + 0.1}] -halo_width_y 2

# CHANNEL ROWS
# Halfway up the central channel of the south row, 24 short rows take a
# second repeater on each south pin's wire. Unbuffered, the 205 um from a
# south pin to the spine gave up to 0.74 ns of slew (signoff-top-2, limit
# 0.32 ns). The rows keep 2 um from the engines, as the taps' halo does.
set centre_dbu [expr {round($width / 2 * $dbu)}]
set channel_left 0
set channel_right [expr {round($width * $dbu)}]
set south_engine NULL
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [$inst getOrient] ne "R0"} continue
  set box [$inst getBBox]
  if {[$box xMax] <= $centre_dbu} {
    set channel_left [expr {max($channel_left, [$box xMax])}]
  } elseif {[$box xMin] >= $centre_dbu} {
    set channel_right [expr {min($channel_right, [$box xMin])}]
  }
  set south_engine $box
}
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set row_left [expr {($channel_left + 2 * $dbu + $site_dbu - 1) / $site_dbu * $site_dbu}]
set row_right [expr {($channel_right - 2 * $dbu) / $site_dbu * $site_dbu}]
set core_bottom [[$block getCoreArea] yMin]
set middle_row [expr {round((([$south_engine yMin] + [$south_engine yMax]) / 2 - $core_bottom) / double($row_dbu))}]
set template NULL
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] < $channel_left} {
    set template $row
  }
}
set template_y [lindex [$template getOrigin] 1]
for {set index 0} {$index < 24} {incr index} {
  set y [expr {$core_bottom + ($middle_row - 12 + $index) * $row_dbu}]
  set flip [expr {(($y - $template_y) / $row_dbu) % 2}]
  set orient [$template getOrient]
  if {$flip} {
    set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  }
  odb::dbRow_create $block channel_row_$index [$template getSite] $row_left $y $orient HORIZONTAL \
    [expr {($row_right - $row_left) / $site_dbu}] $site_dbu
}
puts [format "top: 24 channel rows from %.3f to %.3f um" [expr {$row_left / double($dbu)}] [expr {$row_right / double($dbu)}]]

# CLOCK PIN ROWS
# Four short rows at the foot of the same channel take the clock's first
# buffer beside the clk pin. The pin's driver then sees a short wire and one
# buffer input, where it drove 100 um of wire to the repeater rows above
# (61 ps at SS on the tree's estimate).
for {set index 0} {$index < 4} {incr index} {
  set y [expr {$core_bottom + $index * $row_dbu}]
  set flip [expr {(($y - $template_y) / $row_dbu) % 2}]
  set orient [$template getOrient]
  if {$flip} {
    set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  }
  odb::dbRow_create $block clock_pin_row_$index [$template getSite] $row_left $y $orient HORIZONTAL \
    [expr {($row_right - $row_left) / $site_dbu}] $site_dbu
}

# PINS
# Events and results on the west edge, the cipher on the east edge, and the
# clocks, resets, APB and scan at the centre of the south edge. The south
# pins stay within the central channel, so that each of their wires runs
# straight up the channel and no repeater lands over an engine. M3 and M5
# both take pins there, since M5 alone has too few tracks in the channel.
# The 206 pins need 9 um of the 10 um channel: the 8 um of a 1 um margin
# gave 194 pin slots.
set centre [expr {$width / 2}]
set_io_pin_constraint -pin_names [get_ports {ev0_* ev1_* res0_* res1_*}] -region left:*
set_io_pin_constraint -pin_names [get_ports {cph_*}] -region right:*
set_io_pin_constraint \
  -pin_names [get_ports {clk rst_n pclk presetn psel penable pwrite paddr* pwdata* prdata* pready pslverr scan_*}] \
  -region bottom:[expr {$centre - $channel / 2 + 0.5}]-[expr {$centre + $channel / 2 - 0.5}]
place_pins -hor_layers M4 -ver_layers {M3 M5}

# The pin placer packed the 530 west pins into the 50 um beside the spine,
# all on M4, and the global route overflowed there by 17,700 to 91,600
# (top-route-2, top-route-3). They are spread in their order over 250 um
# centred on the spine, on M4 and M6 in turn.
set west_pins {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(ev0|ev1|res0|res1)_} [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  lappend west_pins [list [expr {([$box yMin] + [$box yMax]) / 2}] [$bterm getName]]
}
set west_pins [lsort -integer -index 0 $west_pins]
set spread 250.0
set middle [expr {$height / 2}]
set step [expr {$spread / [llength $west_pins]}]
set slot 0
foreach entry $west_pins {
  set name [lindex $entry 1]
  set layer [expr {$slot % 2 ? "M6" : "M4"}]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  lassign [[$block findTrackGrid $tech_layer] getGridPatternY 0] origin count track
  set y [expr {($middle - $spread / 2 + ($slot + 0.5) * $step) * $dbu}]
  set y [expr {($origin + round(($y - $origin) / double($track)) * $track) / double($dbu)}]
  set width [expr {[$tech_layer getWidth] / double($dbu)}]
  place_pin -pin_name $name -layer $layer -location [list 0 $y] -pin_size [list 0.4 $width] \
    -force_to_die_boundary -placed_status
  incr slot
}
puts "top: $slot west pins from [format %.1f [expr {$middle - $spread / 2}]] to [format %.1f [expr {$middle + $spread / 2}]] um"

write_db $build/floorplan.odb

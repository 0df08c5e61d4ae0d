set build $::env(QCE_BUILD)
set stage_input $build/grid.odb
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}

# Clock wires above the leaf buffers run on M6 and M7 at the top, so the
# ideal clock's wires are estimated on M6 until the tree is built. With the
# clock ideal, the timer puts the engines' registers on the ideal edge as
# well: each engine input's required time moves by the view's clock tree
# path ("macro clock tree delay" in the reports), and each output leaves
# that much before its arc, so the engines need no latency of their own.
set_wire_rc -clock -layer M6

# PORT REGISTERS
# The sample output registers are kept in the east end column beside the
# spine, with the handed-over tags, which the same port handshake sets.
# Left free, they were pulled west toward the engines, and the wire from
# cph_sample_ready took 75 ps of its 358 ps.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set west [$core xMax]
set east 0
set spine_bottom [$core yMin]
set spine_top [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set west [expr {min($west, [$box xMin])}]
  set east [expr {max($east, [$box xMax])}]
  if {[$inst getOrient] eq "MX"} {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  } else {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  }
}
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]

proc port_region {name x_min x_max reach patterns} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region $x_min [expr {$::spine_middle - $reach}] $x_max [expr {$::spine_middle + $reach}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  puts "place: $members port registers in region $name"
  return [list $region $group]
}

set port_regions [list \
  [port_region east_ports [expr {$east + 2 * $dbu}] [$core xMax] [expr {50 * $dbu}] \
    {u_cph_if.cph_sample* u_cph_if.taken* u_cph_if.store* u_cph_if.handed_over*}]]

# WEST PORT REGISTERS AT THEIR PINS
# The west pins are spread over 250 um (see the floorplan). Each pin's
# registers, the event input buffer's two entries and the result store's
# four, stand in a line at the pin's height, entry 0 nearest the pin, and
# are fixed during global placement. Synthesis names an entry's bit by
# entry * width + bit. A region over the whole column left the placer's
# cells spread along it, and the result bus reached its registers 300 um
# away (top-place-20, -1,150 ps before repair, against -437 ps fixed here).
set row_x [expr {[$core xMin] + round(0.5 * $dbu)}]
set flop_step [expr {round(1.4 * $dbu)}]
set row_step [expr {round(0.27 * $dbu)}]
set west_flops [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_res_merge([01])\.store_data\\\[([0-9]+)\\\]\\\[([0-9]+)\\\]\$} $name -> row pair index]} {
    dict lappend west_flops "res${row}_data\[[expr {$index % 128}]\]" [list [expr {2 * $pair + $index / 128}] $inst]
  } elseif {[regexp {^u_res_merge([01])\.store_kind\\\[([0-9]+)\\\]\\\[([0-9]+)\\\]\$} $name -> row pair index]} {
    dict lappend west_flops "res${row}_kind\[[expr {$index % 3}]\]" [list [expr {2 * $pair + $index / 3}] $inst]
  } elseif {[regexp {^u_res_merge([01])\.store_(last|valid)\\\[([0-9]+)\\\]\\\[([0-9]+)\\\]\$} $name -> row field pair index]} {
    dict lappend west_flops "res${row}_$field" [list [expr {2 * $pair + $index}] $inst]
  } elseif {[regexp {^u_ev_dist\.entry_data\\\[([01])\\\]\\\[([0-9]+)\\\]\$} $name -> channel index]} {
    dict lappend west_flops "ev${channel}_data\[[expr {$index % 128}]\]" [list [expr {$index / 128}] $inst]
  }
}
set anchored {}
foreach bterm [$block getBTerms] {
  if {![dict exists $west_flops [$bterm getName]]} continue
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set y [expr {$row_step * round(double($y) / $row_step)}]
  foreach entry [lsort -integer -index 0 [dict get $west_flops [$bterm getName]]] {
    lassign $entry slot inst
    $inst setLocation [expr {$row_x + $slot * $flop_step}] $y
    $inst setPlacementStatus FIRM
    lappend anchored $inst
  }
}
puts "place: [llength $anchored] west port registers fixed at their pins"

# RESULT ARBITERS
# Each row's slot arbiter is a star: requests from four engines, the mask
# from the east end column, the store's count and pop from the west into its
# room registers, and its grants back to the engines. Its registers are fixed during global placement at
# the middle of the row's request pins, 8 um off the spine's middle line, so
# that no leg is much longer than a quarter of the row. Left free, its cells
# spread along the row and its own loop missed by 208 ps (top-place-23).
set arbiter_count 0
foreach row {0 1} {
  set xs {}
  foreach index [expr {$row ? {4 5 6 7} : {0 1 2 3}}] {
    set engine_inst [$block findInst u_engine$index]
    foreach iterm [$engine_inst getITerms] {
      if {[string match res_request* [[$iterm getMTerm] getName]]} {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set direction [expr {$row ? -1 : 1}]
  set y [expr {$row_step * round(($spine_middle + $direction * 8 * $dbu) / double($row_step))}]
  set slot 0
  foreach inst [$block getInsts] {
    if {![regexp "^u_res_merge$row\\.(pending|pending_last|decided|granted|room_undecided|room_decided|locked|lock_engine|pointer|engine_grant)(\\\\\\\[|\\\$)" [$inst getName]]} continue
    $inst setLocation [expr {$x + ($slot % 8) * $flop_step}] [expr {$y + $direction * ($slot / 8) * $row_step}]
    $inst setPlacementStatus FIRM
    lappend anchored $inst
    incr slot
    incr arbiter_count
  }
}
puts "place: $arbiter_count result arbiter registers fixed at the middle of their rows"

# SAMPLE ARBITER
# The sample arbiter's request counts, grants and pointer are fixed during
# global placement at the middle of the eight engines' request pins, on the
# spine's middle line between the two result arbiters. Left free, they were
# pulled east toward the cipher port registers (x = 430 um), so a west
# engine's request crossed 300 um of spine to the arbiter and its grant came
# back as far (top-route-20, -126.2 ps into u_cph_if.engine_grant[0] at
# global route). The path from taken at the port to the far tap grant has
# the same length wherever the arbiter stands between them.
set xs {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm smp_request]
  set box [$iterm getBBox]
  lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
}
set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
set sample_arbiter {}
foreach inst [$block getInsts] {
  if {[regexp {^u_cph_if\.(pending|grant|pointer)(\\\[|\$)} [$inst getName]]} {
    lappend sample_arbiter $inst
  }
}
set rows [expr {([llength $sample_arbiter] + 7) / 8}]
set y [expr {$row_step * round($spine_middle / double($row_step)) - ($rows / 2) * $row_step}]
set slot 0
foreach inst $sample_arbiter {
  $inst setLocation [expr {$x + ($slot % 8) * $flop_step}] [expr {$y + ($slot / 8) * $row_step}]
  $inst setPlacementStatus FIRM
  lappend anchored $inst
  incr slot
}
puts "place: $slot sample arbiter registers fixed at x [format %.1f [expr {$x / double($dbu)}]] um"
if {$slot != 51} {
  error "place: expected 51 sample arbiter registers, found $slot"
}

# BUS TAP GRANTS
# The copy of a bus grant that gates an engine's data onto the sample or
# result bus is fixed during global placement beside that engine's data
# pins, 3 um into the spine. Left free, the eight sample grants stood by
# their arbiter near x = 430 um, so the west engine's gate signal ran 310 um
# to its tap and its data came back the same way (top-final-4, -49.9 ps).
# Synthesis drives each grant's gates through a tree of inverters and
# buffers, which go with the register. Left free, the tree's root stayed by
# the arbiter, and the grant still crossed 300 um before its gates.
proc fanout_buffers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      if {![regexp {^(BUF|INV)x} [[$cell getMaster] getName]]} continue
      lappend found $cell {*}[fanout_buffers $cell]
    }
  }
  return $found
}

# Each tap grant's own reset copy is moved to it after global placement
# (below), so that its reset does not cross a row from the unit's copy
# (top-final-6: -29.2 ps from rst_merge[0] into u_res_merge0.tap_grant[3]).
set tap_resets {}
set tap_reset_moves {}
foreach inst [$block getInsts] {
  if {[regexp {^(sample|result)_tap_rst\\\[([0-7])\\\]} [$inst getName] -> kind index]} {
    dict set tap_resets $kind $index $inst
  }
}

set tap_count 0
set tap_buffers 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_cph_if\.engine_grant\\\[([0-7])\\\]} $name -> index]} {
    set pattern smp_data*
    set kind sample
  } elseif {[regexp {^u_res_merge([01])\.tap_grant\\\[([0-3])\\\]} $name -> row slot]} {
    set index [expr {4 * $row + $slot}]
    set pattern res_data*
    set kind result
  } else {
    continue
  }
  set xs {}
  set pin_y 0
  foreach iterm [[$block findInst u_engine$index] getITerms] {
    if {![string match $pattern [[$iterm getMTerm] getName]]} continue
    set box [$iterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {[llength $xs] != 128} {
    error "place: found [llength $xs] $pattern pins on u_engine$index"
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / 128.0)}]
  set direction [expr {$spine_middle > $pin_y ? 1 : -1}]
  set y [expr {$row_step * round(($pin_y + $direction * 3 * $dbu) / double($row_step))}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend anchored $inst
  incr tap_count
  foreach buffer [fanout_buffers $inst] {
    $buffer setLocation $x $y
    $buffer setPlacementStatus FIRM
    lappend anchored $buffer
    incr tap_buffers
  }
  if {![dict exists $tap_resets $kind $index]} {
    error "place: no reset copy ${kind}_tap_rst\[$index\] for [$inst getName]"
  }
  lappend tap_reset_moves [dict get $tap_resets $kind $index] $x $y
}
puts "place: $tap_count bus tap grant registers and $tap_buffers of their buffers fixed beside their engines' data pins"
if {$tap_count != 16} {
  error "place: expected 16 bus tap grant registers, found $tap_count"
}

# REGISTER FILE
# The register file and the event, result and drop counts that feed it stay
# in the middle of the spine, above the APB pins. Left free, the placer spread
# some counter bits to the die's south corners, and their adders ran 300 ps
# wires there and back (-449 ps after the tree).
set centre_x [expr {[[$block getDieArea] xMax] / 2}]
set reach_x [expr {120 * $dbu}]
set register_region [odb::dbRegion_create $block register_file]
odb::dbBox_create $register_region [expr {$centre_x - $reach_x}] $spine_bottom \
  [expr {$centre_x + $reach_x}] $spine_top
set register_group [odb::dbGroup_create $register_region register_file]
set register_members 0
foreach inst [$block getInsts] {
  if {[string match {u_regs.*} [$inst getName]] || [string match {count_*} [$inst getName]]} {
    $register_group addInst $inst
    incr register_members
  }
}
puts "place: $register_members register file cells in the middle of the spine"

# GLOBAL PLACEMENT
# Wirelength-driven. The timing-driven placer kept the repair buffers of its
# last round where they stood, up to 300 um from their driver and loads
# (top-place-11 to top-place-18, -0.65 to -1.6 ns). The repair below sees
# the final placement instead.

# The channel rows are kept for the south pins' repeaters, which are placed
# after this step, so they are taken out during global placement and drawn
# again after it. Open to the placer, they took the reset synchronizers and
# their repeaters, and then overflowed (top-place-26). Under a placement
# blockage they changed the placement elsewhere, and the row arbiters
# missed by 55 ps (top-place-27, against 11 ps in top-place-25).
set kept_rows {}
foreach row [$block getRows] {
  if {[string match channel_row_* [$row getName]]} {
    lappend kept_rows [list [$row getName] [$row getSite] {*}[$row getOrigin] [$row getOrient] \
      [$row getSiteCount] [$row getSpacing]]
    odb::dbRow_destroy $row
  }
}
# The placer stops at 25% overflow and leaves the rest to legalization. Its
# last steps toward the default 10% are unstable here, where the top's cells
# are 1% of a core filled by the engines: one run reverted to its snapshot
# at 24% overflow (762,000 um of HPWL), and the next ended on a jump from
# 926,000 to 1,180,000 um, which gave 25,559 of global route overflow.
global_placement -density 0.60 -pad_left 1 -pad_right 1 -overflow 0.25
foreach row $kept_rows {
  lassign $row name site x y orientation count spacing
  odb::dbRow_create $block $name $site $x $y $orientation HORIZONTAL $count $spacing
}

# The region steers global placement only. The detailed placer crashed on
# it (segmentation fault in its group pass), and cells move little later.
foreach pair $port_regions {
  lassign $pair region group
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}
foreach inst $anchored {
  $inst setPlacementStatus PLACED
}
odb::dbGroup_destroy $register_group
odb::dbRegion_destroy $register_region

# TAP RESET COPIES
# Fixed beside their tap grants during global placement, these 16 registers
# made the placer diverge: the west result store's count logic went to the
# east end column and missed by 553 ps (top-place-32).
foreach {reset_copy x y} $tap_reset_moves {
  $reset_copy setLocation $x $y
}
puts "place: [expr {[llength $tap_reset_moves] / 3}] tap grant reset copies moved to their tap grants"

# DRAIN FLAG
# The gates that join the units' idle flags into the register file's drain
# flag, and serve nothing else, are moved to the flag's register after
# global placement, so that each unit's flag runs straight to them. Placed
# freely, the tree's levels alternated between the die's ends, and the
# west result store's flag crossed the die three times (1,100 um of wire,
# -44.4 ps at global route, top-gr-3). Fixed there during global placement
# instead, they made the placer diverge (top-place-30 and -31).
set drain_flop [$block findInst {u_regs.drained_q$_DFF_P_}]
if {$drain_flop eq "NULL"} {
  error "place: no drain flag register u_regs.drained_q"
}
set drain_cells {}
set members [list $drain_flop]
set queue {}
foreach iterm [$drain_flop getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
    lappend queue [$iterm getNet]
  }
}
while {[llength $queue]} {
  set queue [lassign $queue net]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [[$driver getMaster] isBlock] || ![regexp {^(AND|BUF)} [[$driver getMaster] getName]]} continue
  set exclusive 1
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [lsearch -exact $members [$iterm getInst]] < 0} {
      set exclusive 0
    }
  }
  if {!$exclusive || [lsearch -exact $members $driver] >= 0} continue
  lappend members $driver
  lappend drain_cells $driver
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
}
lassign [$drain_flop getLocation] drain_x drain_y
foreach inst $drain_cells {
  $inst setLocation $drain_x $drain_y
}
puts "place: [llength $drain_cells] drain flag gates moved to the drain flag register"
if {[llength $drain_cells] < 3} {
  error "place: found only [llength $drain_cells] drain flag gates"
}

# STRAY CELLS
# A buffer or inverter that stands more than 20 um outside the box of the
# pins that it connects goes to that box's centre. Nets of more than 50 pins
# and nets of a port are left out of the box. With the timing-driven placer
# this moved its kept buffers (1,111 in top-place-18); now it moves only
# the few that synthesis left on long nets.
set strays 0
foreach inst [$block getInsts] {
  if {[$inst isFixed] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} continue
  set x_min {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 50} continue
    if {[llength [$net getBTerms]]} continue
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} continue
      lassign [[$other getInst] getLocation] x y
      if {$x_min eq ""} {
        lassign [list $x $y $x $y] x_min y_min x_max y_max
      }
      lassign [list [expr {min($x_min, $x)}] [expr {min($y_min, $y)}] [expr {max($x_max, $x)}] [expr {max($y_max, $y)}]] \
        x_min y_min x_max y_max
    }
  }
  if {$x_min eq ""} continue
  lassign [$inst getLocation] x y
  set outside [expr {max(0, $x_min - $x, $x - $x_max) + max(0, $y_min - $y, $y - $y_max)}]
  if {$outside > 20 * $dbu} {
    $inst setLocation [expr {($x_min + $x_max) / 2}] [expr {($y_min + $y_max) / 2}]
    incr strays
  }
}
puts "place: $strays stray cells moved to the middle of their nets"

# CHANNEL REPEATERS
# Every signal from a south pin runs up the central channel and then along
# the spine. A repeater placed where the channel meets the spine splits each
# such net in two straight parts, so that the repeaters that repair_design
# adds stay in the channel or the spine. Left to itself, it placed them on
# the straight line from the pin to a far engine, over the engines, and the
# legalized repeaters then pulled wires across the engines (overflow on M2
# and M4 over engines 5 and 6). The detailed placer legalizes them beside
# the taps.
set repeater_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set repeater_width [$repeater_master getWidth]
set per_row [expr {int((8 * $dbu) / $repeater_width)}]
set site [expr {round(0.054 * $dbu)}]
set first_x [expr {$centre_x - ($per_row * $repeater_width) / 2}]
set first_x [expr {$first_x - $first_x % $site}]
set spine_rows {}
foreach row [$block getRows] {
  set origin [lindex [$row getOrigin] 1]
  if {$origin >= $spine_bottom && [[$row getBBox] xMin] <= $first_x} {
    dict set spine_rows $origin [$row getOrient]
  }
}
set spine_rows [lsort -integer -stride 2 -index 0 $spine_rows]

# Only nets that a south pin drives or loads. The top's own chain ports are
# still unconnected, or tied low through a buffer, at this stage, and the
# stitch joins them later.
proc tied_low {net} {
  for {set depth 0} {$depth < 4} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set south {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk pclk}} continue
  if {[$net getSigType] ne "SIGNAL"} continue
  set south_pin 0
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] <= [$core yMin]} {
        set south_pin 1
      }
    }
  }
  if {!$south_pin} continue
  if {[llength [$net getITerms]] && ![tied_low $net]} {
    lappend south $bterm
  }
}

set repeaters 0
foreach bterm $south {
  set net [$bterm getNet]
  set inst [odb::dbInst_create $block $repeater_master channel_repeater_$repeaters]
  set split [odb::dbNet_create $block channel_repeater_net_$repeaters]
  # The port keeps its own net, so that no other net carries its name.
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $split
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $split
  } else {
    [$inst findITerm A] connect $split
    [$inst findITerm Y] connect $net
  }
  set line [expr {$repeaters / $per_row}]
  lassign [lrange $spine_rows [expr {2 * $line}] [expr {2 * $line + 1}]] y orientation
  $inst setOrient $orientation
  $inst setLocation [expr {$first_x + ($repeaters % $per_row) * $repeater_width}] $y
  $inst setPlacementStatus PLACED
  # The part in the channel has no rows to take a repeater, so it stays whole.
  $net setDoNotTouch 1
  incr repeaters
}
puts "place: $repeaters channel repeaters"

# A second repeater on each of these nets stands in the channel rows
# halfway up, so that no part of the wire runs more than about 100 um.
set channel_rows {}
foreach row [$block getRows] {
  if {[string match channel_row_* [$row getName]]} {
    lappend channel_rows [list {*}[$row getOrigin] [$row getOrient] [[$row getBBox] xMax]]
  }
}
set channel_rows [lsort -integer -index 1 $channel_rows]
if {![llength $channel_rows]} {
  error "place: the floorplan has no channel rows"
}
set row_index 0
lassign [lindex $channel_rows 0] x y orientation row_end
set middle_repeaters 0
foreach bterm $south {
  set net [$bterm getNet]
  set inst [odb::dbInst_create $block $repeater_master channel_middle_$middle_repeaters]
  set split [odb::dbNet_create $block channel_middle_net_$middle_repeaters]
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $split
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $split
  } else {
    [$inst findITerm A] connect $split
    [$inst findITerm Y] connect $net
  }
  $net setDoNotTouch 1
  $split setDoNotTouch 1
  if {$x + $repeater_width > $row_end} {
    incr row_index
    if {$row_index >= [llength $channel_rows]} {
      error "place: the channel rows hold only $middle_repeaters repeaters"
    }
    lassign [lindex $channel_rows $row_index] x y orientation row_end
  }
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + $repeater_width}]
  incr middle_repeaters
}
puts "place: $middle_repeaters repeaters in the channel rows"

# PORT BUFFERS
# A port whose net reaches a gate other than a buffer or inverter gets a
# buffer of its own beside its pin, so that no gate takes the outside net
# directly. Without it, the hash inputs ev*_data[115:125], the handshake
# ready and valid ports, and cph_sample_* met logic directly (26 ports in
# signoff-top-2). The buffer is not marked dont_touch, since hold repair
# must be able to add delay ahead of it (RSZ-3009 on cph_mask_tag[6] in
# top-cts-7).
set port_buffer_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in {clk pclk}} continue
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} continue
  set gate_load 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![regexp {^(BUF|INV)} [$master getName]]} {
      set gate_load 1
    }
  }
  if {!$gate_load} continue
  set inst [odb::dbInst_create $block $port_buffer_master port_buffer_$port_buffers]
  set split [odb::dbNet_create $block port_buffer_net_$port_buffers]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $split
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $split
  } else {
    [$inst findITerm A] connect $split
    [$inst findITerm Y] connect $net
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {max([$core xMin], min([$core xMax] - [$port_buffer_master getWidth], [$pin_box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [$port_buffer_master getHeight], [$pin_box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr port_buffers
}
puts "place: $port_buffers port buffers"

# SYNCHRONIZER PAIRS
# Each synchronizer's first stage, and the gate between the two stages, go
# beside the second stage, so that the pair is one short flop-to-flop link.
# Left free, the core reset's first stage sat near the south pin and its
# link took repeaters. An inverter or buffer that feeds the first stage
# alone goes with it: the core reset's inverter was left in the die's
# south-east corner, 300 um from both its pin and its flop (-142 ps).
proc single_feeder {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || [llength [$net getITerms]] != 2} {
    return NULL
  }
  if {![regexp {^(INV|BUF)} [[$driver getMaster] getName]] || [string match channel_repeater_* [$driver getName]]} {
    return NULL
  }
  return $driver
}

set pairs 0
foreach inst [$block getInsts] {
  if {![regexp {sync\.stage1(\[[0-9]+\])?\$} [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  set partner NULL
  set between {}
  for {set depth 0} {$depth < 6 && $partner eq "NULL"} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1} break
    set load [lindex $loads 0]
    if {[[$load getMaster] isSequential]} {
      set partner $load
    } else {
      lappend between $load
      set net [[$load findITerm Y] getNet]
    }
  }
  if {$partner eq "NULL"} {
    set names {}
    foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    error "place: no second stage found after [$inst getName] (QN net: $names)"
  }
  set feeders {}
  set feeder [single_feeder $inst D]
  while {$feeder ne "NULL" && [llength $feeders] < 4} {
    lappend feeders $feeder
    set feeder [single_feeder $feeder A]
  }
  foreach cell [concat [list $inst] $between $feeders] {
    $cell setLocation {*}[$partner getLocation]
  }
  incr pairs
}
puts "place: $pairs synchronizer first stages beside their second stage"

# REPAIR
# Spine wires run up to 500 um from the west column to the far engines,
# where a single driver gave 250 ps at the slow corner. Repeaters go at
# most 100 um apart.
estimate_parasitics -placement
repair_design -max_wire_length 100

# DETAILED PLACEMENT
# A repeater on a wire over an engine can land up to half an engine's
# height from the nearest row, beyond the default search. Within 100 um,
# four repeaters found no free site (top-place-34), so the search reaches
# 300 um.
detailed_placement -max_displacement {300 300}
optimize_mirroring
check_placement

# SETUP REPAIR
# Buffer removal is left out, as in the later stages. It took the
# repeaters off a 450 um spine wire into u_engine7/ev1_valid, which was
# then driven alone with 1,400 ps of slew (-299 ps, top-route-16).
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal
detailed_placement -max_displacement {300 300}
check_placement

# New buffers and resized cells join the supplies.
global_connect

# TIMING AT PLACEMENT
# Slow corner, the engines by their slow view with an ideal clock.
estimate_parasitics -placement
report_wns > $build/placed_timing.txt
report_tns >> $build/placed_timing.txt
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 >> $build/placed_timing.txt
report_design_area
report_wns
report_tns

write_db $build/placed.odb

# PICTURE
# The supply straps cover the whole die, so they are left out of the picture.
save_image -width 640 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $build/placed.png

# FAR CLOCK LEAVES
# The tree builder can place a leaf buffer beside one register of its
# cluster and leave the others far off. Six pending entries' mask registers
# sat about 50 um from their buffer, and 37 clock pins read up to 69.8 ps of
# slew at TT against 60 (signoff-engine-15). Two or more registers over
# 40 um from their leaf driver get a buffer of the same cell at their centre.
proc far_clock_leaves {} {
  set block [ord::get_db_block]
  set far_distance [expr {40 * [$block getDefUnits]}]
  set far_leaves {}
  set clock_pins {}
  set leaf_nets {}
  foreach pin [sta::all_registers -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    dict set clock_pins $iterm $pin
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set leaf_nets [$net getName] $net
    }
  }
  dict for {name net} $leaf_nets {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set driver_box [[$driver getInst] getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far {}
    foreach iterm [$net getITerms] {
      if {![dict exists $clock_pins $iterm]} continue
      set box [[$iterm getInst] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $driver_x) + abs(([$box yMin] + [$box yMax]) / 2 - $driver_y)}]
      if {$distance > $far_distance} {
        lappend far [dict get $clock_pins $iterm]
      }
    }
    if {[llength $far] >= 2} {
      lappend far_leaves [list $net $driver $far]
    }
  }
  return $far_leaves
}

# Each new buffer is a sibling of the leaf buffer: it takes the leaf
# buffer's input net, so that its registers stay at the same depth of the
# tree. Hung on the leaf net instead, such buffers put their registers one
# buffer and about 50 um of low-metal wire deeper, up to 380.8 ps at SS
# against 311.1 ps for the rest (engine-final-9). It stands at the centre
# of the far registers and takes them, with every register of the leaf net
# that lies nearer to it than to the leaf buffer, since three registers at
# 30 to 35 um that stayed read 232 ps of slew at TT (signoff-engine-16). It
# is legalized later with the rest of the stage.
proc split_far_leaves {far_leaves prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set clock_pins {}
  foreach pin [sta::all_registers -clock_pins] {
    dict set clock_pins [sta::sta_to_db_pin $pin] 1
  }
  set split 0
  foreach leaf $far_leaves {
    lassign $leaf net driver loads
    set x 0
    set y 0
    foreach pin $loads {
      set box [[sta::sta_to_db_inst [$pin instance]] getBBox]
      set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
      set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set x [expr {$x / [llength $loads]}]
    set y [expr {$y / [llength $loads]}]

    set leaf_buffer [$driver getInst]
    set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] ${prefix}_$split]
    set output [odb::dbNet_create $block ${prefix}_net_$split]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    set far {}
    foreach pin $loads {
      dict set far [sta::sta_to_db_pin $pin] 1
    }
    lassign [$driver getAvgXY] found leaf_x leaf_y
    set moved 0
    foreach iterm [$net getITerms] {
      if {![dict exists $clock_pins $iterm]} continue
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {[dict exists $far $iterm] ||
          abs($pin_x - $x) + abs($pin_y - $y) < abs($pin_x - $leaf_x) + abs($pin_y - $leaf_y)} {
        $iterm disconnect
        $iterm connect $output
        incr moved
      }
    }
    puts [format "clock leaves: %s_%d beside [$leaf_buffer getName] for %d registers at (%.1f, %.1f)" \
      $prefix $split $moved [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    incr split
  }
}

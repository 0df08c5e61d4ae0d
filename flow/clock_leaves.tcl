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

# Each buffer is placed at the centre of its registers and legalized later
# with the rest of the stage.
proc split_far_leaves {far_leaves prefix} {
  set dbu [[ord::get_db_block] getDefUnits]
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
    set location [list [expr {$x / double([llength $loads]) / $dbu}] [expr {$y / double([llength $loads]) / $dbu}]]
    insert_buffer -buffer_cell [[[$driver getInst] getMaster] getName] -load_pins $loads -location $location \
      -buffer_name ${prefix}_$split -net_name ${prefix}_net_$split
    puts "clock leaves: ${prefix}_$split on [$net getName] for [llength $loads] registers at $location"
    incr split
  }
}

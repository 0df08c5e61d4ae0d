set build $::env(QCE_BUILD)
set stage_input $build/resized.odb
source $::env(QCE_ROOT)/flow/load.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN PORTS
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
for {set index 0} {$index < $chain_count} {incr index} {
  if {[$block findBTerm "scan_out\[$index\]"] eq "NULL"} {
    error "stitch: scan_in\[$index\] has no scan_out\[$index\]"
  }
}
if {$chain_count == 0 || [$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  error "stitch: $chain_count scan inputs do not match the scan outputs"
}

set pin_x 0.0
set pin_y 0.0
foreach term [$block getBTerms] {
  if {[string match {scan_in\[*} [$term getName]] || [string match {scan_out\[*} [$term getName]]} {
    set box [$term getBBox]
    set pin_x [expr {$pin_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set pin_y [expr {$pin_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
}
set pin_x [expr {$pin_x / (2 * $chain_count)}]
set pin_y [expr {$pin_y / (2 * $chain_count)}]

# FLOPS BY CLOCK DOMAIN
# The clock of each scan flop comes from timing, so flops behind a clock gate
# count with the clock that feeds the gate.
set domains {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[$inst findITerm SI] eq "NULL"} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    error "stitch: [$inst getName] is clocked by [llength $clocks] clocks"
  }
  dict lappend domains [get_name [lindex $clocks 0]] $inst
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr flop_count
  }
}
set timed 0
dict for {clock flops} $domains {
  incr timed [llength $flops]
}
if {$timed != $flop_count} {
  error "stitch: [expr {$flop_count - $timed}] of $flop_count scan flops have no clock"
}
if {[dict size $domains] > $chain_count} {
  error "stitch: [dict size $domains] clock domains for $chain_count chains"
}

# Each domain gets a share of the chains in proportion to its flops, and at
# least one.
set shares {}
set left $chain_count
set remaining $flop_count
foreach clock [lsort [dict keys $domains]] {
  set count [llength [dict get $domains $clock]]
  set others [expr {[dict size $domains] - [dict size $shares] - 1}]
  set share [expr {max(1, min($left - $others, round(double($count) * $left / $remaining)))}]
  dict set shares $clock $share
  incr left -$share
  incr remaining -$count
}

# CHAIN ORDER
# Flops are split into wedges around the scan pins with equal counts. A
# chain runs outwards through one half of its wedge and back through the
# other, in rings of ring_width, so it starts and ends at the pins and the
# stitches stay short.
set ring_width [expr {2.7 * $dbu}]
set pi [expr {acos(-1)}]

proc ring_order {records descending} {
  set rings {}
  foreach record $records {
    dict lappend rings [lindex $record 1] $record
  }
  set keys [lsort -integer [dict keys $rings]]
  if {$descending} {
    set keys [lreverse $keys]
  }
  set order {}
  set turn 0
  foreach ring $keys {
    set sorted [lsort -real -index 2 [dict get $rings $ring]]
    if {$turn} {
      set sorted [lreverse $sorted]
    }
    lappend order {*}$sorted
    set turn [expr {!$turn}]
  }
  return $order
}

set chains {}
foreach clock [lsort [dict keys $domains]] {
  set records {}
  foreach inst [dict get $domains $clock] {
    set box [$inst getBBox]
    set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $pin_x}]
    set dy [expr {([$box yMin] + [$box yMax]) / 2.0 - $pin_y}]
    set angle [expr {atan2($dy, $dx)}]
    if {$angle > 0} {
      set angle [expr {$angle - 2 * $pi}]
    }
    set ring [expr {int(hypot($dx, $dy) / $ring_width)}]
    lappend records [list $inst $ring $angle]
  }
  set records [lsort -real -index 2 $records]
  set share [dict get $shares $clock]
  set count [llength $records]
  set start 0
  for {set wedge 0} {$wedge < $share} {incr wedge} {
    set length [expr {$count / $share + ($wedge < $count % $share)}]
    set members [lrange $records $start [expr {$start + $length - 1}]]
    incr start $length
    set half [expr {$length / 2}]
    set outward [ring_order [lrange $members 0 [expr {$half - 1}]] 0]
    set inward [ring_order [lrange $members $half end] 1]
    set order {}
    foreach record [concat $outward $inward] {
      lappend order [lindex $record 0]
    }
    lappend chains [list $clock $order]
  }
}

# A chain must not end on a synchronizer's first stage (stage1 in qce_sync
# and qce_rst_sync), so such a flop trades places with the one before it.
set moved 0
set numbered {}
foreach chain $chains {
  lassign $chain clock order
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
    set order [lreplace $order [expr {$last - 1}] $last [lindex $order $last] [lindex $order [expr {$last - 1}]]]
    incr last -1
    incr moved
  }
  if {[string match *stage1* [[lindex $order end] getName]]} {
    error "stitch: a chain of $clock holds only synchronizer first stages"
  }
  lappend numbered [list $clock $order]
}
set chains $numbered
puts "stitch: $moved synchronizer first stages moved off a chain end"

# CONSTANT SCAN OUTPUTS
# The RTL ties scan_out low. Its driver, a tie cell or a buffer from one,
# is removed, and a tie cell with no other load goes too.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}
proc is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}
set removed 0
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_out\[$index\]"]
    $port connect $net
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set tie_net NULL
  if {[is_tie $inst]} {
    set tie_net $net
    if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 1} {
      # the tie keeps its other loads on a net of its own
      set tie_net [odb::dbNet_create $block scan_tie_$index]
      foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $tie_net
      }
      foreach term [$net getBTerms] {
        if {$term ne $port} {
          $term disconnect
          $term connect $tie_net
        }
      }
    }
  } else {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    set source_net [expr {[llength $inputs] == 1 ? [[lindex $inputs 0] getNet] : "NULL"}]
    set source [expr {$source_net eq "NULL" ? "NULL" : [driver_of $source_net]}]
    if {$source eq "NULL" || ![is_tie [$source getInst]] || [llength [$net getITerms]] != 1} {
      error "stitch: scan_out\[$index\] is driven by [$inst getName] ([[$inst getMaster] getName]), not by a constant"
    }
    odb::dbInst_destroy $inst
    incr removed
    set tie_net $source_net
  }
  set loads 0
  foreach iterm [$tie_net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  incr loads [llength [$tie_net getBTerms]]
  if {$loads == 0} {
    odb::dbInst_destroy [[driver_of $tie_net] getInst]
    odb::dbNet_destroy $tie_net
    incr removed
  }
}
puts "stitch: $removed constant drivers removed from scan_out"

# STITCHING
# SDFH has only QN, so each stitch inverts: SI takes the previous flop's QN.
# The last QN reaches scan_out through a buffer beside the last flop.
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set listing [open $build/scan_chains.txt w]
set index 0
foreach chain $chains {
  lassign $chain clock order
  set port [$block findBTerm "scan_in\[$index\]"]
  set previous [$port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    $port connect $previous
  }
  set wire 0
  set last_x [expr {round($pin_x)}]
  set last_y [expr {round($pin_y)}]
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "stitch: [$inst getName]/SI is already connected"
    }
    $si connect $previous
    set qn [$inst findITerm QN]
    set previous [$qn getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_qn]
      $qn connect $previous
    }
    lassign [$inst getLocation] x y
    incr wire [expr {abs($x - $last_x) + abs($y - $last_y)}]
    set last_x $x
    set last_y $y
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect [[$block findBTerm "scan_out\[$index\]"] getNet]
  $buffer setLocation $last_x $last_y
  $buffer setPlacementStatus PLACED
  incr wire [expr {abs(round($pin_x) - $last_x) + abs(round($pin_y) - $last_y)}]

  puts [format "stitch: chain %d (%s) %d flops, %.0f um of stitches" $index $clock [llength $order] [expr {$wire / double($dbu)}]]
  puts $listing "chain $index clock $clock scan_in\[$index\] scan_out\[$index\] flops [llength $order]"
  foreach inst $order {
    puts $listing "  [$inst getName]"
  }
  incr index
}
close $listing

# CHAIN TRACE
# Each chain is followed again from its input through the SI pins, so a
# broken or merged stitch stops the stage here.
set traced 0
for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  while 1 {
    set next {}
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] == 0} break
    if {[llength $next] > 1} {
      error "stitch: [$net getName] feeds [llength $next] scan inputs"
    }
    incr length
    set net [[[lindex $next 0] findITerm QN] getNet]
  }
  set expected [llength [lindex $chains $index 1]]
  set end [driver_of [[$block findBTerm "scan_out\[$index\]"] getNet]]
  if {$length != $expected || $end eq "NULL" || [[[$end getInst] findITerm A] getNet] ne $net} {
    error "stitch: chain $index traces $length flops of $expected and does not reach scan_out\[$index\]"
  }
  incr traced $length
}
if {$traced != $flop_count} {
  error "stitch: chains hold $traced of $flop_count scan flops"
}
puts "stitch: $chain_count chains traced, $traced flops"

# DETAILED PLACEMENT
detailed_placement
check_placement
global_connect

write_db $build/stitched.odb

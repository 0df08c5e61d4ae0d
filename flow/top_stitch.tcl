set build $::env(QCE_BUILD)
set stage_input $build/placed.odb
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
source $::env(QCE_ROOT)/flow/rules/padding.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*}
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# SCAN ENABLE NET
# The pin reaches the spine through its two channel repeaters, and the
# second one's output net carries the enable to the engines and the flops.
set port [$block findBTerm scan_en]
set scan_enable [$port getNet]
foreach stage {channel_middle_* channel_repeater_*} {
  foreach iterm [$scan_enable getITerms] {
    if {[string match $stage [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
      set scan_enable [[[$iterm getInst] findITerm Y] getNet]
      break
    }
  }
}
if {[$scan_enable isDoNotTouch]} {
  error "stitch: scan_en reaches no net beyond its channel repeaters"
}

# FLOP SWAP
# Every DFFHQN of the top becomes the SDFH of the same drive and threshold
# voltage, keeps its name and stands where the flop stood. The engines were
# swapped in their own flow. SE joins scan_en now, SI the chain below.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regsub {^DFFHQN(x[0-9]_ASAP7_75t_[A-Z]+)$} $name {SDFH\1} twin]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] &&
        ![string match SDFH* $name] && ![string match ICG* $name]} {
      dict incr others $name
    }
    continue
  }
  set instance_name [$inst getName]
  lassign [$inst getLocation] x y
  set orientation [$inst getOrient]
  set scan_flop [odb::dbInst_create $block [$db findMaster $twin] ${instance_name}_scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $instance_name
  $scan_flop setOrient $orientation
  $scan_flop setLocation $x $y
  $scan_flop setPlacementStatus PLACED
  incr swapped
}
puts "stitch: $swapped flops swapped"
dict for {name count} $others {
  puts "stitch: $count $name left without a scan twin"
}
if {[dict size $others]} {
  error "stitch: every flop of the top must have a scan twin"
}

# CLOCK DOMAINS
# Before the tree a flop's clock pin hangs on its port net, or behind a
# buffer or an inverter, so the clock is found by walking up to a port.
proc clock_port {net} {
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [lindex $inputs 0]
  }
  return ""
}

set domains {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm CLK] getNet]
  set clock [expr {$net eq "NULL" ? "" : [clock_port $net]}]
  if {$clock ni {clk pclk}} {
    error "stitch: [$inst getName] is clocked from '$clock', not from clk or pclk"
  }
  dict lappend domains $clock $inst
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage must feed nothing but its second stage, so
# each first stage is stitched straight into the flop that its output
# reaches through a short path of single loads (the reset gate of qce_sync).
# The pair then moves as one unit, and no chain ends on a first stage.
proc next_flop {inst} {
  set net [[$inst findITerm QN] getNet]
  for {set depth 0} {$depth < 4 && $net ne "NULL"} {incr depth} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend sinks $iterm
      }
    }
    if {[llength $sinks] != 1 || [llength [$net getBTerms]]} {
      return NULL
    }
    set sink [lindex $sinks 0]
    set load [$sink getInst]
    if {[string match SDFH* [[$load getMaster] getName]]} {
      return [expr {[[$sink getMTerm] getName] eq "D" ? $load : "NULL"}]
    }
    set net NULL
    foreach iterm [$load getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return NULL
}

set second_stages {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![regexp {sync\.stage1(\[[0-9]+\])?\$} [$inst getName]]} continue
  set partner [next_flop $inst]
  if {$partner eq "NULL"} {
    error "stitch: no second stage found after [$inst getName]"
  }
  dict set first_stages $inst $partner
  dict set second_stages $partner $inst
}
puts "stitch: [dict size $first_stages] synchronizer stages kept with their second stage"

# OWN CHAINS
# The top's own chains are the scan ports that the RTL leaves open: a
# scan_in with no load, and the scan_out of the same index tied low. The
# last one takes the pclk flops, the others the clk flops.
set own {}
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  set net [$bterm getNet]
  if {$net ne "NULL" && [llength [$net getITerms]]} continue
  lappend own $index
}
set own [lsort -integer $own]
if {[llength $own] < 2} {
  error "stitch: [llength $own] open scan inputs, need at least one per clock"
}
set clk_chains [lrange $own 0 end-1]
set pclk_chain [lindex $own end]
puts "stitch: clk chains $clk_chains, pclk chain $pclk_chain"

# ORDER BY LOCATION
# A chain runs in columns 5 um wide, down one column and up the next. The
# clk flops are cut at the x positions that give the chains equal lengths.
set column_width [expr {5 * $dbu}]
proc unit_order {units} {
  global column_width
  set keyed {}
  foreach inst $units {
    lassign [$inst getLocation] x y
    set column [expr {$x / $column_width}]
    set row [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $row $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc chain_units {flops} {
  global second_stages first_stages
  set units {}
  foreach inst $flops {
    if {![dict exists $second_stages $inst]} {
      lappend units $inst
    }
  }
  set chain {}
  foreach inst [unit_order $units] {
    lappend chain $inst
    if {[dict exists $first_stages $inst]} {
      lappend chain [dict get $first_stages $inst]
    }
  }
  return $chain
}

set clk_order [chain_units [dict get $domains clk]]
set chains {}
set count [llength $clk_order]
set parts [llength $clk_chains]
set bounds {}
for {set part 0} {$part < $parts} {incr part} {
  set first [expr {$part * $count / $parts}]
  set last [expr {($part + 1) * $count / $parts - 1}]
  # keep a first stage with its second stage across the cut
  while {$last < $count - 1 && [dict exists $first_stages [lindex $clk_order $last]]} {
    incr last
  }
  if {$part > 0} {
    set first [expr {[lindex $bounds end] + 1}]
  }
  lappend bounds $last
  dict set chains [lindex $clk_chains $part] [lrange $clk_order $first $last]
}
dict set chains $pclk_chain [chain_units [dict get $domains pclk]]

# TIE CELLS
# The RTL ties the open scan outputs low. The port leaves its tie net, and
# the tie cell and any buffers between tie and port go once nothing else
# hangs on them. The chain end then drives the port.
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc release_port {term} {
  set net [$term getNet]
  $term disconnect
  set removed 0
  while {$net ne "NULL" && [loads $net] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set input NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|HB)} $master]} {
        set input [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        error "stitch: [$term getName] is driven by $master, not by a tie cell"
      }
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
    set net $input
  }
  return $removed
}

# STITCHING
# Each flop's QN feeds the next flop's SI. The last QN drives its scan_out
# port through a buffer of its own, so the port load stays off the flop.
# Both ports also take a repeater in the channel rows halfway up the
# central channel, as the placement gave every other south pin.
set scan_buffer [$db findMaster BUFx2_ASAP7_75t_R]
set channel_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set channel_spots {}
foreach row [$block getRows] {
  if {[string match channel_row_* [$row getName]]} {
    set box [$row getBBox]
    lappend channel_spots [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$row getOrient]]
  }
}
if {![llength $channel_spots]} {
  error "stitch: the floorplan has no channel rows"
}
set channel_buffers 0
proc channel_buffer {block master port_net name spot input} {
  set inst [odb::dbInst_create $block $master $name]
  set split [odb::dbNet_create $block ${name}_net]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $split
  }
  if {$input} {
    [$inst findITerm A] connect $port_net
    [$inst findITerm Y] connect $split
  } else {
    [$inst findITerm A] connect $split
    [$inst findITerm Y] connect $port_net
  }
  lassign $spot x y orientation
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set report [open $build/scan_chains.txt w]
dict for {index chain} $chains {
  set in_term [$block findBTerm scan_in\[$index\]]
  set out_term [$block findBTerm scan_out\[$index\]]
  if {$out_term eq "NULL"} {
    error "stitch: scan_out\[$index\] is missing"
  }
  set in_net [$in_term getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block scan_in\[$index\]]
    $in_term connect $in_net
  }
  set removed [release_port $out_term]
  set out_net [$block findNet scan_out\[$index\]]
  if {$out_net eq "NULL"} {
    set out_net [odb::dbNet_create $block scan_out\[$index\]]
  } else {
    set out_net [odb::dbNet_create $block scan_out_$index]
  }
  $out_term connect $out_net

  set previous $in_net
  foreach inst $chain {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block [$inst getName]_scan_out]
    }
    set previous [$output getNet]
  }
  set last [lindex $chain end]
  set buffer [odb::dbInst_create $block $scan_buffer scan_out_buffer$index]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out_net
  lassign [$last getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # The channel buffers stand apart in the rows and are legalized below.
  channel_buffer $block $channel_buffer $in_net scan_in_channel$index \
    [lindex $channel_spots [expr {$channel_buffers % [llength $channel_spots]}]] 1
  incr channel_buffers
  channel_buffer $block $channel_buffer $out_net scan_out_channel$index \
    [lindex $channel_spots [expr {$channel_buffers % [llength $channel_spots]}]] 0
  incr channel_buffers

  set clock [expr {$index == $pclk_chain ? "pclk" : "clk"}]
  puts "stitch: chain $index on $clock, [llength $chain] flops, $removed tie cells taken out"
  puts $report "chain $index $clock [llength $chain]"
  foreach inst $chain {
    puts $report "  [$inst getName]"
  }
}
close $report

# LINK CHECK
# Every scan flop takes SI from a scan port or from the QN of a flop of its
# own clock, and a first stage's QN reaches no other scan input.
set open_inputs 0
set mixed 0
foreach {clock flops} $domains {
  foreach inst $flops {
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
      incr open_inputs
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "QN"} {
        set driver [$iterm getInst]
        if {$driver ni [dict get $domains $clock]} {
          incr mixed
        }
        if {[dict exists $first_stages $driver] && [dict get $first_stages $driver] ne $inst} {
          incr mixed
        }
      }
    }
  }
}
if {$open_inputs || $mixed} {
  error "stitch: $open_inputs open scan inputs, $mixed links across domains or off a first stage"
}

# REPAIR AND LEGALIZATION
# The scan flops are wider than the flops they replace, and scan_en now
# reaches every flop, so the placement is legalized and the new nets buffered.
# repair_design skips a net under case analysis, so scan_en is released for
# it. Left held, it reached global routing with 2,959 loads on one driver.
# Repeaters over the engines found no site within 100 um here on
# top-place-35's placement, so the search reaches 300 um, as in placement.
detailed_placement -max_displacement {300 300}
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
repair_design -max_wire_length 100
source $::env(QCE_ROOT)/flow/qce_top.sdc
detailed_placement -max_displacement {300 300}

# SETUP REPAIR
# The scan flops are slower than the plain ones and legalization moves
# cells, which took the placed top from -11 to -110 ps.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10 -skip_buffer_removal
detailed_placement -max_displacement {300 300}
check_placement
global_connect

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $build/stitched.odb

# Run as: openroad -exit scripts/handoff_trial.tcl in a work folder, with
# QCE_HANDOFF naming the hand-off folder (make handoff-trial).
set handoff $::env(QCE_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Only the kit's technology and cell LEF and the hand-off views are read.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $handoff/qce_top.lef
define_corners slow fast
read_liberty -corner slow $handoff/qce_top_slow.lib
read_liberty -corner fast $handoff/qce_top_fast.lib

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster qce_top]
set width [$master getWidth]
set height [$master getHeight]

# OPENINGS
# The reserved tracks are found as the gaps between the abstract's
# obstructions: M7 over the whole top, and M6 above the south-west engine,
# which spans x 25 to 154 um in the top.
proc gaps {master layer_name axis at} {
  set low [expr {$axis eq "x" ? "xMin" : "yMin"}]
  set high [expr {$axis eq "x" ? "xMax" : "yMax"}]
  set across_low [expr {$axis eq "x" ? "yMin" : "xMin"}]
  set across_high [expr {$axis eq "x" ? "yMax" : "xMax"}]
  set spans {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer_name} continue
    if {[$box $across_low] > $at || [$box $across_high] < $at} continue
    lappend spans [list [$box $low] [$box $high]]
  }
  set found {}
  set reach 0
  foreach span [lsort -integer -index 0 $spans] {
    lassign $span start end
    if {$start > $reach && $reach > 0} {
      lappend found [list $reach $start]
    }
    set reach [expr {max($reach, $end)}]
  }
  return $found
}

set m7_openings [gaps $master M7 x [expr {$height / 2}]]
set m6_openings [gaps $master M6 y [expr {90 * $dbu}]]
set m6_openings [lmap gap $m6_openings {
  if {[lindex $gap 1] > $height / 2} continue
  set gap
}]
puts "trial: [llength $m7_openings] M7 openings across the top, [llength $m6_openings] M6 openings at x 90 um in its south half"
if {![llength $m7_openings] || ![llength $m6_openings]} {
  error "trial: the abstract shows no openings"
}

proc centre {gap} {
  expr {([lindex $gap 0] + [lindex $gap 1]) / 2}
}
proc nearest {gaps target} {
  lindex [lsort -integer -index 0 [lmap gap $gaps {list [expr {abs([centre $gap] - $target)}] [centre $gap]}]] 0 1
}
set m7_cross [nearest $m7_openings [expr {$width / 4}]]
set m7_west [nearest $m7_openings [expr {40 * $dbu}]]
set m7_east [nearest $m7_openings [expr {140 * $dbu}]]
set m6_track [nearest $m6_openings [expr {$height / 4}]]

# DIE AND PLACEMENT
# The die leaves 50 um around the top. The top is placed so that the chosen
# openings fall on the die's own M7 and M6 tracks (offset 16 nm, pitch
# 64 nm, as the platform makes them).
set pitch 64
set offset 16
proc on_track {origin opening} {
  global pitch offset
  expr {$origin + (($offset - $origin - $opening) % $pitch + $pitch) % $pitch}
}
set margin [expr {50 * $dbu}]
set top_x [on_track $margin $m7_cross]
set top_y [on_track $margin $m6_track]
set die_width [expr {$top_x + $width + $margin}]
set die_height [expr {$top_y + $height + $margin}]

# TRIAL NETLIST
# Every signal pin of the top is a port of the trial for timing. Two more
# nets stand for chip wires. One crosses the top from the south to the north
# edge on an M7 opening. The other joins two pins on the south edge, below
# the west and east parts of the south-west engine, so it must rise on one
# M7 opening, run on an M6 opening over that engine and come down another.
set def [open trial.def w]
puts $def "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN qce_trial ;"
puts $def "UNITS DISTANCE MICRONS $dbu ;\nDIEAREA ( 0 0 ) ( $die_width $die_height ) ;"
puts $def "COMPONENTS 1 ;\n    - u_top qce_top + FIXED ( $top_x $top_y ) N ;\nEND COMPONENTS"
set ports {}
foreach term [$master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  lappend ports [$term getName] [$term getIoType]
}
set half 16
set depth 400
set cross_x [expr {$top_x + $m7_cross}]
set west_x [expr {$top_x + $m7_west}]
set east_x [expr {$top_x + $m7_east}]
set track_y [expr {$top_y + $m6_track}]
proc edge_pin {x side} {
  global half depth die_height
  if {$side eq "south"} {
    return [list [expr {$x - $half}] 0 [expr {$x + $half}] $depth]
  }
  return [list [expr {$x - $half}] [expr {$die_height - $depth}] [expr {$x + $half}] $die_height]
}
set chip_pins [list \
  chip_cross_south INPUT chip_cross [edge_pin $cross_x south] \
  chip_cross_north OUTPUT chip_cross [edge_pin $cross_x north] \
  chip_engine_west INPUT chip_engine [edge_pin $west_x south] \
  chip_engine_east OUTPUT chip_engine [edge_pin $east_x south]]
puts $def "PINS [expr {[llength $ports] / 2 + [llength $chip_pins] / 4}] ;"
foreach {name direction} $ports {
  puts $def "    - $name + NET $name + DIRECTION $direction + USE SIGNAL ;"
}
foreach {name direction net box} $chip_pins {
  lassign $box x_low y_low x_high y_high
  puts $def "    - $name + NET $net + DIRECTION $direction + USE SIGNAL + LAYER M7 ( $x_low $y_low ) ( $x_high $y_high ) + FIXED ( 0 0 ) N ;"
}
puts $def "END PINS"
puts $def "NETS [expr {[llength $ports] / 2 + 2}] ;"
foreach {name direction} $ports {
  puts $def "    - $name ( PIN $name ) ( u_top $name ) ;"
}
puts $def "    - chip_cross ( PIN chip_cross_south ) ( PIN chip_cross_north ) ;"
puts $def "    - chip_engine ( PIN chip_engine_west ) ( PIN chip_engine_east ) ;"
puts $def "END NETS\nEND DESIGN"
close $def
read_def trial.def
set block [ord::get_db_block]

# PORT TIMING
# The virtual clocks take the mean of the earliest and latest clock tree
# path that the view of the corner gives for each clock pin. Setup is read
# at SS and hold at FF, each with its own corner's insertion.
proc insertion {view pin} {
  set file [open $view]
  set text [read $file]
  close $file
  set pattern [string map [list PIN $pin] {pin\("PIN"\) \{.*?timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)".*?timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"}]
  if {![regexp $pattern $text -> earliest latest]} {
    error "trial: no clock tree paths on $pin in $view"
  }
  return [expr {($earliest + $latest) / 2}]
}
foreach corner {slow fast} {
  foreach clock {clk pclk} {
    dict set insertions $corner $clock [insertion $handoff/qce_top_$corner.lib $clock]
  }
}
set ::trial_insertion(clk) [dict get $insertions slow clk]
set ::trial_insertion(pclk) [dict get $insertions slow pclk]
source $::env(QCE_ROOT)/scripts/handoff_trial.sdc

set interfaces {
  "west in" {ev0_valid ev0_data* ev1_valid ev1_data* res0_ready res1_ready}
  "west out" {ev0_ready ev1_ready res0_valid res0_data* res0_kind* res0_last res1_valid res1_data* res1_kind* res1_last}
  "east in" {cph_sample_ready cph_mask_*}
  "east out" {cph_sample_valid cph_sample_data* cph_sample_tag*}
  "APB in" {psel penable pwrite paddr* pwdata*}
  "APB out" {prdata* pready pslverr}
}
set slacks {}
foreach {corner kind} {slow max fast min} {
  set_clock_latency -source [dict get $insertions $corner clk] [get_clocks chip_clk]
  set_clock_latency -source [dict get $insertions $corner pclk] [get_clocks chip_pclk]
  puts [format "trial: %s insertion clk %.1f ps, pclk %.1f ps" $corner \
    [dict get $insertions $corner clk] [dict get $insertions $corner pclk]]
  foreach {interface patterns} $interfaces {
    set ports [get_ports $patterns]
    if {[string match "* in" $interface]} {
      set paths [find_timing_paths -from $ports -path_delay $kind -scenes $corner]
    } else {
      set paths [find_timing_paths -to $ports -path_delay $kind -scenes $corner]
    }
    if {![llength $paths]} {
      error "trial: no $kind path for $interface"
    }
    dict lappend slacks $interface [llength $ports] [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]]
  }
}
puts "trial: interface, ports, setup slack at SS, hold slack at FF (ps)"
dict for {interface figures} $slacks {
  lassign $figures ports setup - hold
  puts [format "trial: %-9s %4d  setup %8s  hold %8s" $interface $ports $setup $hold]
}

# CHIP ROUTES
# The port nets serve timing only. They are marked special, so that the
# routers leave them alone and route the two chip nets. The global router
# counts an opening one track wide as full, so its overflow is allowed and
# the detailed router decides.
foreach net [$block getNets] {
  if {[$net getName] ni {chip_cross chip_engine}} {
    $net setSpecial
  }
}
source $platform/openRoad/make_tracks.tcl

# Outside the top, blockages on M2 to M7 stand for the rest of the chip and
# leave only a corridor 4 um wide from each pin to the top's edge, so that
# the chip nets cannot go round the top.
set corridor [expr {2 * $dbu}]
proc blocked_band {x_low y_low x_high y_high columns} {
  global corridor block tech
  set start $x_low
  foreach x [lsort -integer $columns] {
    lappend pieces [list $start [expr {$x - $corridor}]]
    set start [expr {$x + $corridor}]
  }
  lappend pieces [list $start $x_high]
  foreach layer {M2 M3 M4 M5 M6 M7} {
    foreach piece $pieces {
      lassign $piece from to
      if {$to > $from} {
        odb::dbObstruction_create $block [$tech findLayer $layer] $from $y_low $to $y_high
      }
    }
  }
}
blocked_band 0 0 $die_width $top_y [list $cross_x $west_x $east_x]
blocked_band 0 [expr {$top_y + $height}] $die_width $die_height [list $cross_x]
blocked_band 0 $top_y $top_x [expr {$top_y + $height}] {}
blocked_band [expr {$top_x + $width}] $top_y $die_width [expr {$top_y + $height}] {}

# The detailed router stops after its sixth pass, since each pass over this
# die takes minutes even for two nets.
set_routing_layers -signal M2-M7
global_route -allow_congestion
detailed_route -output_drc trial_drc.rpt -droute_end_iter 5 -verbose 1

# ROUTER RESULT
set violations 0
set report [open trial_drc.rpt]
foreach line [split [read $report] "\n"] {
  if {[string match "violation type*" [string trim $line]]} {
    incr violations
  }
}
close $report
puts "trial: $violations router violations"

proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
set m6_centres [lmap gap $m6_openings {centre $gap}]
set reserved_use {}
foreach name {chip_cross chip_engine} {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    puts "trial: $name is not routed"
    continue
  }
  set decoder [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape_path [odb::dbWirePathShape]
  $decoder begin $wire
  while {[$decoder getNextPath $path]} {
    while {[$decoder getNextShape $shape_path]} {
      set shape [$shape_path cget -shape]
      if {[$shape isVia]} {
        puts "trial: $name via [[$shape getTechVia] getName] at [lmap value [$shape getViaXY] {um $value}]"
        continue
      }
      set layer [[$shape getTechLayer] getName]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      puts "trial: $name $layer [lmap value $box {um $value}] um"
      # a wire over the top on an opening's centre line
      lassign $box x_low y_low x_high y_high
      set x_centre [expr {($x_low + $x_high) / 2}]
      if {$layer eq "M7" && $x_centre in [list $cross_x $west_x $east_x]
          && $y_low < $top_y + $height && $y_high > $top_y} {
        dict set reserved_use "$name M7 [um $x_centre]" 1
      }
      if {$layer eq "M6" && ($y_low + $y_high) / 2 - $top_y in $m6_centres && $x_low <= $west_x && $x_high >= $east_x} {
        dict set reserved_use "$name M6 [um [expr {($y_low + $y_high) / 2}]]" 1
      }
    }
  }
}
puts "trial: reserved tracks used over the top: [dict keys $reserved_use]"
set expected [list "chip_cross M7 [um $cross_x]" "chip_engine M7 [um $west_x]" "chip_engine M7 [um $east_x]"]
set missing [lmap key $expected {
  if {[dict exists $reserved_use $key]} continue
  set key
}]
if {![llength [dict filter $reserved_use key "chip_engine M6 *"]]} {
  lappend missing "chip_engine M6"
}
if {[llength $missing]} {
  puts "trial: no route on [join $missing {, }]"
}
if {$violations || [llength $missing]} {
  puts "FAIL handoff_trial"
  exit 1
}
puts "PASS handoff_trial"

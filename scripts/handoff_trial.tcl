# Run as: openroad -exit scripts/handoff_trial.tcl in a work folder, with
# QCE_HANDOFF naming the hand-off folder (make handoff-trial). The functional
# session times the scan shift views in a session of its own
# (QCE_TRIAL_MODE=shift) and then routes the chip nets. QCE_TRIAL_CASE names
# a Tcl file that may move the chip pins before the die is written.
set handoff $::env(QCE_HANDOFF)
set platform $::env(FLOW_HOME)/platforms/asap7
set mode func
if {[info exists ::env(QCE_TRIAL_MODE)]} {
  set mode $::env(QCE_TRIAL_MODE)
}
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set faults {}

# LIBRARIES
# Only the kit's technology and cell LEF and the hand-off views are read. The
# views of the two modes list different arcs, and with both read OpenSTA warns
# of every arc that one of them lacks (STA-1111), so each mode has a session
# of its own.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
read_lef $handoff/qce_top.lef
define_corners slow fast
read_liberty -corner slow $handoff/qce_top_slow$suffix.lib
read_liberty -corner fast $handoff/qce_top_fast$suffix.lib

set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set master [[ord::get_db] findMaster qce_top]
set width [$master getWidth]
set height [$master getHeight]

# OPENINGS
# The reserved tracks are found as the gaps between the abstract's
# obstructions: M7 over the whole top, and M6 above the south-west engine,
# which spans x 25 to 154 um in the top. The north row's M6 openings lie 2 nm
# off the south row's 64 nm grid, so no die grid serves both rows.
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

# An M6 obstruction that meets the chosen track between the two M7 openings
# would close it.
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ne "M6"} continue
  if {[$box yMin] < $m6_track && [$box yMax] > $m6_track && [$box xMax] > $m7_west && [$box xMin] < $m7_east} {
    error "trial: the M6 opening at y [expr {$m6_track / double($dbu)}] um is closed between x [expr {$m7_west / double($dbu)}] and [expr {$m7_east / double($dbu)}] um"
  }
}

# DIE AND PLACEMENT
# The die leaves 5 um around the top, which keeps the detailed router's
# passes short. The top is placed so that the chosen openings fall on the
# die's own M7 and M6 tracks (offset 16 nm, pitch 64 nm, as the platform
# makes them).
set pitch 64
set offset 16
proc on_track {origin opening} {
  global pitch offset
  expr {$origin + (($offset - $origin - $opening) % $pitch + $pitch) % $pitch}
}
set margin [expr {5 * $dbu}]
set top_x [on_track $margin $m7_cross]
set top_y [on_track $margin $m6_track]
set die_width [expr {$top_x + $width + $margin}]
set die_height [expr {$top_y + $height + $margin}]

set cross_x [expr {$top_x + $m7_cross}]
set west_x [expr {$top_x + $m7_west}]
set east_x [expr {$top_x + $m7_east}]
set track_y [expr {$top_y + $m6_track}]

# CHIP PINS
# chip_cross joins the south and north edges of the die on one M7 opening.
# chip_engine joins two pins on the south edge, below the west and east parts
# of the south-west engine, so it must rise on one M7 opening, run on an M6
# opening over that engine and come down another.
set chip_pins [dict create \
  chip_cross_south [list INPUT chip_cross $cross_x south] \
  chip_cross_north [list OUTPUT chip_cross $cross_x north] \
  chip_engine_west [list INPUT chip_engine $west_x south] \
  chip_engine_east [list OUTPUT chip_engine $east_x south]]
if {[info exists ::env(QCE_TRIAL_CASE)]} {
  source $::env(QCE_TRIAL_CASE)
}

# TRIAL NETLIST
# Every signal pin of the top is a port of the trial for timing. Two more
# nets stand for chip wires.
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
puts $def "PINS [expr {[llength $ports] / 2 + [dict size $chip_pins]}] ;"
foreach {name direction} $ports {
  puts $def "    - $name + NET $name + DIRECTION $direction + USE SIGNAL ;"
}
dict for {name pin} $chip_pins {
  lassign $pin direction net x side
  set y_low [expr {$side eq "south" ? 0 : $die_height - $depth}]
  set box "( [expr {$x - $half}] $y_low ) ( [expr {$x + $half}] [expr {$y_low + $depth}] )"
  puts $def "    - $name + NET $net + DIRECTION $direction + USE SIGNAL + LAYER M7 $box + FIXED ( 0 0 ) N ;"
}
puts $def "END PINS"
puts $def "NETS [expr {[llength $ports] / 2 + 2}] ;"
foreach {name direction} $ports {
  puts $def "    - $name ( PIN $name ) ( u_top $name ) ;"
}
foreach net {chip_cross chip_engine} {
  set ends [dict keys [dict filter $chip_pins script {name pin} {expr {[lindex $pin 1] eq $net}}]]
  puts $def "    - $net [join [lmap name $ends {format "( PIN %s )" $name}]] ;"
}
puts $def "END NETS\nEND DESIGN"
close $def
read_def trial.def
set block [ord::get_db_block]

# PORT TIMING
# The macro's clock pins take the trial's clock ports with no latency, and
# the chip's own registers are virtual clocks whose latency is measured from
# that pin. The ports are first timed with the chip's registers at 0 ps, and
# each check then moves one for one with the latency: input setup and output
# hold lose what it gains, output setup and input hold gain it. That gives,
# for each clock and corner, the window of latencies at which every port
# meets setup and hold. The chip's registers are then put at the middle of
# the window, and the ports are timed again.
set ::trial_mode $mode
source $::env(QCE_ROOT)/scripts/handoff_trial.sdc
set interfaces [dict create \
  "west in" {chip_clk {ev0_valid ev0_data* ev1_valid ev1_data* res0_ready res1_ready}} \
  "west out" {chip_clk {ev0_ready ev1_ready res0_valid res0_data* res0_kind* res0_last res1_valid res1_data* res1_kind* res1_last}} \
  "east in" {chip_clk {cph_sample_ready cph_mask_*}} \
  "east out" {chip_clk {cph_sample_valid cph_sample_data* cph_sample_tag*}} \
  "APB in" {chip_pclk {psel penable pwrite paddr* pwdata*}} \
  "APB out" {chip_pclk {prdata* pready pslverr}}]
if {$mode eq "shift"} {
  dict set interfaces "scan in" [list chip_clk [lsearch -all -inline -not [lmap port [get_ports scan_in*] {get_full_name $port}] {scan_in\[59\]}]]
  dict set interfaces "scan out" [list chip_clk [lsearch -all -inline -not [lmap port [get_ports scan_out*] {get_full_name $port}] {scan_out\[59\]}]]
  dict set interfaces "APB scan in" {chip_pclk {scan_in[59]}}
  dict set interfaces "APB scan out" {chip_pclk {scan_out[59]}}
}
set macro_clock [dict create chip_clk clk chip_pclk pclk]

proc worst {arguments} {
  set paths [find_timing_paths {*}$arguments -group_path_count 1]
  if {![llength $paths]} {
    return ""
  }
  tcl::mathfunc::min {*}[lmap path $paths {sta::time_sta_ui [$path slack]}]
}
proc port_slack {interface corner kind} {
  global interfaces macro_clock
  lassign [dict get $interfaces $interface] clock patterns
  set ports [get_ports $patterns]
  if {[string match "* in" $interface]} {
    set ports [get_ports -filter "direction == input" $ports]
    return [worst [list -from $ports -to [get_clocks [dict get $macro_clock $clock]] -path_delay $kind -scenes $corner]]
  }
  worst [list -from [get_clocks [dict get $macro_clock $clock]] -to $ports -path_delay $kind -scenes $corner]
}

set names [dict create slow SS fast FF chip_clk clk chip_pclk pclk]
set_clock_latency -source 0 [get_clocks {chip_clk chip_pclk}]
foreach corner {slow fast} {
  foreach clock {chip_clk chip_pclk} {
    dict set window $corner $clock [list -1e9 1e9]
  }
  dict for {interface entry} $interfaces {
    set clock [lindex $entry 0]
    set bounds [list -1e9 1e9]
    foreach kind {max min} {
      set slack [port_slack $interface $corner $kind]
      if {$slack eq ""} {
        lappend faults "no $kind path for $interface at [dict get $names $corner]"
        continue
      }
      if {[string match "* in" $interface] == ($kind eq "max")} {
        lset bounds 1 [expr {min([lindex $bounds 1], $slack)}]
      } else {
        lset bounds 0 [expr {max([lindex $bounds 0], -$slack)}]
      }
    }
    puts [format "trial: %s %s %-13s closes from %7.1f to %7.1f ps" $mode [dict get $names $corner] $interface {*}$bounds]
    lassign [dict get $window $corner $clock] lower upper
    dict set window $corner $clock [list [expr {max($lower, [lindex $bounds 0])}] [expr {min($upper, [lindex $bounds 1])}]]
  }
}

# SCAN SHIFT VIEWS
# The chip's tree is the same in both modes, so the shift session takes the
# functional window, narrows it with its own ports and hands it back.
if {$mode eq "shift" && [info exists ::env(QCE_TRIAL_WINDOW)]} {
  dict for {corner clocks} $::env(QCE_TRIAL_WINDOW) {
    dict for {clock bounds} $clocks {
      lassign [dict get $window $corner $clock] lower upper
      dict set window $corner $clock [list [expr {max($lower, [lindex $bounds 0])}] [expr {min($upper, [lindex $bounds 1])}]]
    }
  }
  puts "trial: window $window"
}
if {$mode eq "func"} {
  set ::env(QCE_TRIAL_WINDOW) $window
  set shift [open "|env QCE_TRIAL_MODE=shift openroad -no_init -no_splash -exit -threads [thread_count] [info script] 2>@1"]
  set returned 0
  while {[gets $shift line] >= 0} {
    if {[regexp {^trial: window (.*)$} $line -> shift_window]} {
      set window $shift_window
      set returned 1
    } elseif {[string match "trial:*" $line] || [string match "*handoff_trial*" $line] || [string match "*ERROR*" $line]} {
      puts $line
    }
  }
  if {[catch {close $shift}] || !$returned} {
    lappend faults "the scan shift session failed"
  }
}

set slacks {}
foreach corner {slow fast} {
  foreach clock {chip_clk chip_pclk} {
    lassign [dict get $window $corner $clock] lower upper
    set latency [expr {($lower + $upper) / 2}]
    puts [format "trial: %s %s at %s: every port closes with the chip registers from %.1f to %.1f ps, set to %.1f ps" \
      $mode [dict get $names $clock] [dict get $names $corner] $lower $upper $latency]
    if {$lower > $upper} {
      lappend faults "no latency of [dict get $names $clock] at [dict get $names $corner] closes both setup and hold at the ports"
    }
    set_clock_latency -source $latency [get_clocks $clock]
  }
  set kind [expr {$corner eq "slow" ? "max" : "min"}]
  dict for {interface entry} $interfaces {
    dict lappend slacks $interface [format %.1f [port_slack $interface $corner $kind]]
  }
}

# The combinational APB read spends both budgets in one pclk period, so its
# slack does not move with the latency.
set apb_in [get_ports -filter "direction == input" [lindex [dict get $interfaces "APB in"] 1]]
set apb_out [get_ports [lindex [dict get $interfaces "APB out"] 1]]
set through [list [worst [list -from $apb_in -to $apb_out -path_delay max -scenes slow]] \
  [worst [list -from $apb_in -to $apb_out -path_delay min -scenes fast]]]
dict set slacks "APB in to out" [lmap value $through {format %.1f $value}]

puts "trial: $mode interface, ports, setup slack at SS, hold slack at FF (ps)"
dict for {interface figures} $slacks {
  lassign $figures setup hold
  set count [expr {[dict exists $interfaces $interface] ? [llength [get_ports [lindex [dict get $interfaces $interface] 1]]] : ""}]
  puts [format "trial: %-13s %4s  setup %8s  hold %8s" $interface $count $setup $hold]
  if {$setup < 0 || $hold < 0} {
    lappend faults "$mode $interface misses its budget"
  }
}

if {$mode ne "func"} {
  foreach fault $faults {
    puts "trial: $fault"
  }
  if {[llength $faults]} {
    puts "FAIL handoff_trial $mode"
    exit 1
  }
  puts "PASS handoff_trial $mode"
  exit 0
}

# CHIP ROUTES
# Each chip pin must stand on a reserved M7 track, and the M6 opening on the
# die's own M6 tracks.
set m7_centres [lmap gap $m7_openings {centre $gap}]
dict for {name pin} $chip_pins {
  set x [lindex $pin 2]
  if {($x - $offset) % $pitch || $x - $top_x ni $m7_centres} {
    lappend faults "$name at x [expr {$x / double($dbu)}] um is not on a reserved M7 track"
  }
}
if {($track_y - $offset) % $pitch} {
  lappend faults "the M6 opening at y [expr {$track_y / double($dbu)}] um is off the die's M6 tracks"
}

# The port nets serve timing only. They are marked special, so that the
# routers leave them alone and route the two chip nets.
foreach net [$block getNets] {
  if {[$net getName] ni {chip_cross chip_engine}} {
    $net setSpecial
  }
}
source $platform/openRoad/make_tracks.tcl

# The global router gives the gcells over the top no M7 capacity, although
# every fourth track is open, so it sends the chip nets round the top or
# spreads them over neighbouring openings with M6 jogs. The trial lays its
# own guides instead, each on exactly the openings that its net must take.
# They go straight into the database, because read_guides took 4 GB here.
set reach 48
proc guide {name layer x_low y_low x_high y_high} {
  global block tech
  set layer [$tech findLayer $layer]
  odb::dbGuide_create [$block findNet $name] $layer $layer [odb::Rect guide_box $x_low $y_low $x_high $y_high] 0
}
guide chip_cross M7 [expr {$cross_x - $reach}] 0 [expr {$cross_x + $reach}] $die_height
guide chip_engine M7 [expr {$west_x - $reach}] 0 [expr {$west_x + $reach}] [expr {$track_y + $reach}]
guide chip_engine M6 [expr {$west_x - $reach}] [expr {$track_y - $reach}] [expr {$east_x + $reach}] [expr {$track_y + $reach}]
guide chip_engine M7 [expr {$east_x - $reach}] 0 [expr {$east_x + $reach}] [expr {$track_y + $reach}]

# read_guides laid gcells of 96 nm by 117 um from these guides, and track
# assignment then passed 8 GB. Each gcell here holds four whole openings on
# M6 and on M7, with its edges midway between two of them.
set period [expr {4 * $pitch}]
set step [expr {4 * $period}]
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX [expr {($cross_x + $period / 2) % $step}] [expr {$die_width / $step + 1}] $step
$grid addGridPatternY [expr {($track_y + $period / 2) % $step}] [expr {$die_height / $step + 1}] $step
set_routing_layers -signal M6-M7

# Clean guides route in two passes. The router stops after eight, since a
# marker that a bad input leaves can take it through all 64 at 40 s each.
detailed_route -output_drc trial_drc.rpt -droute_end_iter 7 -verbose 1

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
if {$violations} {
  lappend faults "$violations router violations remain (trial_drc.rpt)"
}

# Over the top every wire must lie on the centre line of a reserved track
# that its net may take, and every via must join two of them. chip_cross
# must run on its M7 opening across the whole top, and chip_engine on its two
# M7 openings up to one reserved M6 track of the south-west engine, along it
# from one to the other.
proc um {value} {
  format %.3f [expr {$value / double($::dbu)}]
}
set half_width [expr {[[$tech findLayer M7] getWidth] / 2}]
set m6_reserved [lmap gap $m6_openings {expr {$top_y + [centre $gap]}}]
set allowed [dict create \
  chip_cross [list M7 [list $cross_x]] \
  chip_engine [list M7 [list $west_x $east_x] M6 $m6_reserved]]
set top_box [list $top_x $top_y [expr {$top_x + $width}] [expr {$top_y + $height}]]
proc over_top {x_low y_low x_high y_high} {
  lassign $::top_box left bottom right top
  expr {$x_high > $left && $x_low < $right && $y_high > $bottom && $y_low < $top}
}
proc reach {spans key from} {
  set reach $from
  foreach span [lsort -integer -index 0 [dict get $spans $key]] {
    lassign $span low high
    if {$low <= $reach} {
      set reach [expr {max($reach, $high)}]
    }
  }
  return $reach
}
foreach name {chip_cross chip_engine} {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    lappend faults "$name is not routed"
    continue
  }
  set tracks [dict get $allowed $name]
  set spans [dict create]
  set decoder [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set shape_path [odb::dbWirePathShape]
  $decoder begin $wire
  while {[$decoder getNextPath $path]} {
    while {[$decoder getNextShape $shape_path]} {
      set shape [$shape_path cget -shape]
      if {[$shape isVia]} {
        set via [[$shape getTechVia] getName]
        lassign [$shape getViaXY] x y
        puts "trial: $name via $via at [um $x] [um $y] um"
        if {[over_top $x $y $x $y] && ($via ne "VIA67" || ![dict exists $tracks M6]
            || $x ni [dict get $tracks M7] || $y ni [dict get $tracks M6])} {
          lappend faults "$name leaves its openings: $via at [um $x] [um $y] um"
        }
        continue
      }
      set layer [[$shape getTechLayer] getName]
      lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x_low y_low x_high y_high
      puts "trial: $name $layer [um $x_low] [um $y_low] [um $x_high] [um $y_high] um"
      if {![over_top $x_low $y_low $x_high $y_high]} continue
      if {$layer eq "M7"} {
        set centre [expr {($x_low + $x_high) / 2}]
        set across [expr {$x_high - $x_low}]
        dict lappend spans "M7 $centre" [list $y_low $y_high]
      } else {
        set centre [expr {($y_low + $y_high) / 2}]
        set across [expr {$y_high - $y_low}]
        dict lappend spans "$layer $centre" [list $x_low $x_high]
      }
      if {![dict exists $tracks $layer] || $centre ni [dict get $tracks $layer] || $across != 2 * $half_width} {
        lappend faults "$name leaves its openings: $layer [um $x_low] [um $y_low] [um $x_high] [um $y_high] um"
      }
    }
  }

  if {$name eq "chip_cross"} {
    set key "M7 $cross_x"
    if {![dict exists $spans $key] || [reach $spans $key $top_y] < $top_y + $height} {
      lappend faults "chip_cross does not run on its M7 opening at x [um $cross_x] um across the whole top"
    }
    continue
  }
  set used {}
  foreach y $m6_reserved {
    if {[dict exists $spans "M6 $y"] && [reach $spans "M6 $y" $west_x] >= $east_x} {
      lappend used $y
    }
  }
  if {[llength $used] != 1} {
    lappend faults "chip_engine does not run on one reserved M6 track from x [um $west_x] to [um $east_x] um"
    continue
  }
  puts "trial: chip_engine runs on the reserved M6 track at y [um [lindex $used 0]] um"
  foreach x [list $west_x $east_x] {
    if {![dict exists $spans "M7 $x"] || [reach $spans "M7 $x" $top_y] < [lindex $used 0]} {
      lappend faults "chip_engine does not rise on its M7 opening at x [um $x] um to the M6 track"
    }
  }
}

foreach fault $faults {
  puts "trial: $fault"
}
if {[llength $faults]} {
  puts "FAIL handoff_trial"
  exit 1
}
puts "PASS handoff_trial"

set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set macros {fakeram_256x128 fakeram_256x64}
source $platform/liberty_suppressions.tcl

# LIBERTY
# A stage that repairs hold sets corners to {slow fast} before it sources
# this file. The SRAMs have one typical view, which serves every corner.
# The typical corner serves only the engine's typical view for the top.
if {![info exists corners]} {
  set corners slow
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  # The kit has two releases of the fast RVT SIMPLE library. The older one
  # is taken, like the slow corner's.
  foreach tag $vt_tags {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_2*.lib*]]
      read_liberty {*}$corner_option [lindex $files 0]
    }
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
}

# LEF, only for a stage that starts from a netlist
if {![info exists stage_input]} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  foreach macro $macros {
    read_lef $platform/lef/$macro.lef
  }
} else {
  read_db $stage_input

  # Any STA warning while the constraints are read, such as a name that
  # matches nothing, stops the stage.
  utl::teeStringBegin
  source $::env(QCE_ROOT)/flow/qce_engine.sdc
  set sdc_messages [utl::teeStringEnd]
  if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
    error "constraints: $warning"
  }
}

# CORNER SUMMARY
# Setup and hold slack of each corner in ps, one line a corner.
proc corner_summary {} {
  set lines {}
  foreach corner $::corners {
    if {[llength $::corners] > 1} {
      set scene [sta::find_scene $corner]
    } else {
      set scene [sta::cmd_scene]
    }
    lappend lines [format "%s: setup WNS %.1f TNS %.1f, hold WNS %.1f TNS %.1f (ps)" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
  return [join $lines "\n"]
}

# INSERTION DELAY
# The clock arrival at every register, flops and SRAMs, by corner.
proc insertion_summary {} {
  set times {}
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin arrivals} $pins {
      dict for {corner arrival} $arrivals {
        dict lappend times $corner [sta::time_sta_ui $arrival]
      }
    }
  }
  set lines {}
  dict for {corner values} $times {
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    lappend lines [format "%s: insertion %.1f to %.1f ps, mean %.1f ps, spread %.1f ps over %d registers" \
      $corner $low $high $mean [expr {$high - $low}] [llength $values]]
  }
  return [join $lines "\n"]
}

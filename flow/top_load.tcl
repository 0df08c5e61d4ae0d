set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# LIBERTY
# Stages up to placement time the slow corner alone. A stage that repairs
# hold sets corners to {slow fast} first, and then every cell and the
# engine are read once for each corner. The typical corner serves only the
# top's hand-off views.
if {![info exists corners]} {
  set corners {slow}
}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set kit_corner [dict get {slow SS fast FF typical TT} $corner]
  set scope [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  # The FF corner ships two SIMPLE RVT files. The older one matches the
  # dates of the other groups and of the SS files, so it is taken.
  foreach tag {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_2*.lib*]]
      read_liberty {*}$scope [lindex $files 0]
    }
  }
  if {[info exists engine_views]} {
    read_liberty {*}$scope [dict get $engine_views $corner]
  } else {
    read_liberty {*}$scope $::env(QCE_ENGINE)/qce_engine_$corner.lib
  }
}

read_db $stage_input

# Any STA warning while the constraints are read, such as a name that
# matches nothing, stops the stage.
utl::teeStringBegin
source $::env(QCE_ROOT)/flow/qce_top.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "constraints: $warning"
}

# SLACK BY CORNER
# Setup and hold slack of every loaded corner, in ps, one line each.
proc report_corner_slack {stage} {
  foreach corner $::corners {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach {check kind} {setup max hold min} {
      lappend figures $check \
        [format %.1f [expr {1e12 * [sta::worst_slack_scene $scene $kind]}]] \
        [format %.1f [expr {1e12 * [sta::total_negative_slack_scene_cmd $scene $kind]}]]
    }
    puts [format "%s %s: setup WNS %s TNS %s, hold WNS %s TNS %s (ps)" $stage $corner {*}[lrange $figures 1 2] {*}[lrange $figures 4 5]]
  }
}

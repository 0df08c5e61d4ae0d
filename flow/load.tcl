set platform $::env(FLOW_HOME)/platforms/asap7
set vt_tags {L R SL}
set macros {fakeram_256x128 fakeram_256x64}
source $platform/liberty_suppressions.tcl

# LIBERTY, SLOW CORNER
foreach tag $vt_tags {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
  }
  read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_*.lib]
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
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

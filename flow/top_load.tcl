set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# LIBERTY, SLOW CORNER
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_SS_nldm_*.lib*]
  }
  read_liberty {*}[glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${tag}VT_SS_nldm_*.lib]
}
read_liberty $::env(QCE_ENGINE)/qce_engine_slow.lib

read_db $stage_input

# Any STA warning while the constraints are read, such as a name that
# matches nothing, stops the stage.
utl::teeStringBegin
source $::env(QCE_ROOT)/flow/qce_top.sdc
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "constraints: $warning"
}

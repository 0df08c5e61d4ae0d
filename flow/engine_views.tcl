set build $::env(QCE_BUILD)
set corner $::env(QCE_CORNER)
set platform $::env(FLOW_HOME)/platforms/asap7
source $platform/liberty_suppressions.tcl

# LIBERTY, ONE CORNER
# Each corner is written in a session of its own. With several corners
# loaded, write_timing_model gives every view the slow clock-to-output.
set kit_corner [dict get {slow SS fast FF} $corner]
foreach tag {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set files [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${tag}VT_${kit_corner}_nldm_2*.lib*]]
    read_liberty [lindex $files 0]
  }
}
foreach macro {fakeram_256x128 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $build/placed.odb
source $platform/setRC.tcl
set block [ord::get_db_block]

# CONSTRAINTS
# The engine's SDC is read without its set_driving_cell, because
# write_timing_model would count that driver into every arc of the view.
# The top's own cells drive these pins. Any STA warning stops the stage.
set file [open $::env(QCE_ROOT)/flow/qce_engine.sdc]
set constraints [read $file]
close $file
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $constraints {} constraints]
if {$dropped != 1} {
  error "views: expected one set_driving_cell in qce_engine.sdc, found $dropped"
}
utl::teeStringBegin
eval $constraints
set sdc_messages [utl::teeStringEnd]
if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $sdc_messages warning]} {
  error "constraints: $warning"
}

# ABSTRACT
# The M6 blockages over the reserved tracks belong to the block's own
# routing. They are dropped in this session only, so the abstract keeps
# the pins, the M6 supply straps and the occupied layers.
if {$corner eq "slow"} {
  set tech [[ord::get_db] getTech]
  set reserved_layer [$tech findLayer M6]
  set dropped 0
  foreach obstruction [$block getObstructions] {
    if {[[$obstruction getBBox] getTechLayer] eq $reserved_layer} {
      odb::dbObstruction_destroy $obstruction
      incr dropped
    }
  }
  puts "views: $dropped reserved M6 tracks left out of the abstract"
  write_abstract_lef -bloat_occupied_layers $build/qce_engine.lef
}

# TIMING MODEL
# The engine has no clock tree yet, so its clock is ideal here and the view
# leaves out the insertion delay from the clk pin to the port registers.
estimate_parasitics -placement
set view $build/qce_engine_$corner.lib
write_timing_model -library_name qce_engine_$corner -cell_name qce_engine $view

# The writer lists the supply pins VDD and VSS as signal inputs, so they are
# taken out of the view.
set file [open $view]
set text [read $file]
close $file
set removed [regsub -all {\n    pin\("(?:VDD|VSS)"\) \{\n[^\}]*\}} $text {} text]
if {$removed != 2} {
  error "views: expected the two supply pins in $view, found $removed"
}
set file [open $view w]
puts -nonewline $file $text
close $file
puts "views: $view"

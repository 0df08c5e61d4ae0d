set build $::env(QCE_BUILD)
set view_corner $::env(QCE_CORNER)
set mode $::env(QCE_MODE)
set stage_input $build/final.odb

# LIBERTY AND CONSTRAINTS, ONE CORNER AND MODE
# Each corner and mode is written in a session of its own. With several
# corners loaded, write_timing_model gives every view the slow
# clock-to-output. The SDC leaves out its set_driving_cell for a view,
# because write_timing_model would count that driver into every arc. The
# top's own cells drive these pins.
set corners [list $view_corner]
set ::clock_tree_built 1
set ::qce_timing_view 1
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
read_spef $build/final.spef
puts [corner_summary]

# ABSTRACT
# The M6 blockages over the reserved tracks belong to the block's own
# routing. They are dropped in this session only, so the abstract keeps
# the pins, the M6 supply straps and the occupied layers.
if {$view_corner eq "slow" && $mode eq "func"} {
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
# The functional views keep their plain names, and shift mode adds _shift.
set suffix [expr {$mode eq "func" ? "" : "_$mode"}]
set name qce_engine_$view_corner$suffix
set view $build/$name.lib
write_timing_model -library_name $name -cell_name qce_engine $view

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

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

# CLOCK AT THE PIN
# The top's clock tree reaches every engine's clk pin with about 40 ps of
# slew at the slow corner and 26 ps at the fast one, and the engine's own
# tree is timed from that slew instead of an ideal edge. The typical value
# lies between the two and is not measured.
set clock_slew [dict get {slow 40 fast 26 typical 33} $view_corner]
set_input_transition $clock_slew [get_ports clk]

# The top applies its own uncertainty to every check, so the view carries none.
set_clock_uncertainty 0 [get_clocks clk]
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

# MEASURED CHECKS AND DELAYS
# write_timing_model leaves the 5% derate out of its setup and hold values
# and gives every corner the latest clock-to-output, and its checks are
# scalars taken at an ideal input slew. The top drives the engine's inputs
# with 20 to 110 ps, so every value in the view is read again from this
# session's own paths, the checks as tables over the input slew. The slow
# and typical views keep the latest clock-to-output for setup, and the fast
# view the earliest for hold.
set period [get_property [get_clocks clk] period]
set input_slews {10 25 50 100 200}
set data_inputs {}
foreach port [get_ports -filter "direction == input" *] {
  if {[get_full_name $port] ne "clk"} {
    lappend data_inputs $port
  }
}
set checks {}
foreach slew $input_slews {
  set_input_transition $slew $data_inputs
  foreach port $data_inputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      foreach {check path_delay} {setup max hold min} {
        set margin {}
        foreach path_end [find_timing_paths -${edge}_from $port -path_delay $path_delay -group_path_count 1] {
          set start [get_property [lindex [get_property $path_end points] 0] arrival]
          set slack [get_property $path_end slack]
          set value [expr {$check eq "setup" ? $period - $start - $slack : $start - $slack}]
          if {$margin eq "" || $value > $margin} {
            set margin $value
          }
        }
        if {$margin ne ""} {
          dict lappend checks [list $name $check $edge] [format %.3f $margin]
        }
      }
    }
  }
}

set output_delay [dict get {slow max fast min typical max} $view_corner]
set outputs [get_ports -filter "direction == output" *]
set loads {}
foreach {match values} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
  foreach load [split $values ,] {
    lappend loads [format %.5f $load]
  }
}
set delays {}
foreach load [lsort -real -unique $loads] {
  set_load $load $outputs
  foreach port $outputs {
    set name [get_full_name $port]
    foreach edge {rise fall} {
      set path_ends [find_timing_paths -${edge}_to $port -path_delay $output_delay -group_path_count 1]
      if {[llength $path_ends] != 1} {
        continue
      }
      set arrival [get_property [lindex [get_property [lindex $path_ends 0] points] end] arrival]
      set slew [get_property $port slew_${output_delay}_$edge]
      dict set delays [list $name cell $edge $load] [format %.3f $arrival]
      dict set delays [list $name transition $edge $load] [format %.3f $slew]
    }
  }
}

# The values are written back in place, line by line.
set lines {}
set pin ""
set check ""
set replaced 0
set source_lines [split $text \n]
for {set index 0} {$index < [llength $source_lines]} {incr index} {
  set line [lindex $source_lines $index]
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    lappend lines $line
    continue
  }
  if {[regexp {timing_type : (setup|hold)_rising;} $line -> check]} {
    lappend lines $line
    continue
  }
  if {[regexp {^(\s+)(rise|fall)_constraint\(scalar\) \{} $line -> indent edge]} {
    set key [list $pin $check $edge]
    if {![dict exists $checks $key]} {
      error "views: no $check path from $pin ($edge) in this session"
    }
    lappend lines "$indent${edge}_constraint(input_transition) \{"
    lappend lines "$indent  index_1(\"[join $input_slews {, }]\");"
    lappend lines "$indent  values(\"[join [dict get $checks $key] {, }]\");"
    lappend lines "$indent\}"
    incr index 2
    incr replaced
    continue
  }
  if {[regexp {^(\s+)(cell|rise|fall)_(rise|fall|transition)\((template_[0-9]+)\) \{} $line -> indent first second]} {
    if {$first eq "cell"} {
      set kind cell
      set edge $second
    } else {
      set kind transition
      set edge $first
    }
    set index_line [lindex $source_lines [expr {$index + 1}]]
    regexp {index_1\("([^"]*)"\)} $index_line -> index_values
    regexp {values\("([^"]*)"\)} [lindex $source_lines [expr {$index + 2}]] -> written_values
    set table_loads [split $index_values ,]
    set written [split $written_values ,]
    set measured {}
    foreach load $table_loads {
      set key [list $pin $kind $edge [format %.5f $load]]
      if {![dict exists $delays $key]} {
        error "views: no $output_delay path to $pin ($edge) in this session"
      }
      lappend measured [dict get $delays $key]
    }

    # Below the SDC's 5 fF load the session's delay calculation returns one
    # delay for every load (394.9 ps at 1.44 and 2.88 fF on res_valid), so
    # the writer's own slope over the load is kept there, moved to meet the
    # measured value at the first load above 5 fF.
    set anchor 0
    while {$anchor < [llength $table_loads] - 1 && [lindex $table_loads $anchor] < 5.0} {
      incr anchor
    }
    set offset [expr {[lindex $measured $anchor] - [string trim [lindex $written $anchor]]}]
    set values {}
    for {set position 0} {$position < [llength $table_loads]} {incr position} {
      if {$position < $anchor} {
        lappend values [format %.3f [expr {[string trim [lindex $written $position]] + $offset}]]
      } else {
        lappend values [lindex $measured $position]
      }
    }
    lappend lines $line $index_line
    lappend lines "$indent  values(\"[join $values {, }]\");"
    incr index 2
    incr replaced
    continue
  }
  lappend lines $line
}
set text [join $lines \n]
set template "  lu_table_template(input_transition) \{\n    variable_1 : constrained_pin_transition;\n"
append template "    index_1(\"[join $input_slews {, }]\");\n  \}\n"
if {![regsub {\n  lu_table_template\(} $text "\n$template  lu_table_template(" text]} {
  error "views: no table template in $view"
}
puts "views: $replaced tables read from this session's paths"

set file [open $view w]
puts -nonewline $file $text
close $file
puts "views: $view"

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

# MEASURED CHECKS
# write_timing_model leaves the 5% derate out of its setup and hold values,
# and its checks are scalars taken at an ideal input slew. The top drives the
# engine's inputs with 20 to 110 ps, so the checks are read again from this
# session's derated timing as tables over the input slew. A derate at the top
# never reaches a check, so the view must carry it here. The pin properties
# give the worst path from each port without listing paths.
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
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      foreach {check path_delay} {setup max hold min} {
        set slack [get_property $port slack_${path_delay}_$edge]
        if {$slack eq "" || abs($slack) > 1e9} {
          continue
        }
        set arrival [get_property $pin arrival_${path_delay}_$edge]
        set value [expr {$check eq "setup" ? $period - $arrival - $slack : $arrival - $slack}]
        dict lappend checks [list $name $check $edge] [format %.3f $value]
      }
    }
  }
}

# CLOCK TO OUTPUT
# The top derates these arcs by its own 5%, so they are measured with every
# derate at 1. The SRAMs keep the part of their 10% that the top does not
# apply. The slow and typical views take the latest clock-to-output for
# setup, the fast view the earliest for hold, where the writer gives every
# view the latest.
set_timing_derate -early -cell_delay 1.0
set_timing_derate -late -cell_delay 1.0
set_timing_derate -early -net_delay 1.0
set_timing_derate -late -net_delay 1.0
foreach macro $macros {
  set_timing_derate -early -cell_delay [expr {0.90 / 0.95}] [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay [expr {1.10 / 1.05}] [get_lib_cells */$macro]
}

set output_delay [dict get {slow max fast min typical max} $view_corner]
set outputs [get_ports -filter "direction == output" *]
proc output_timing {outputs path_delay} {
  set timing {}
  foreach port $outputs {
    set name [get_full_name $port]
    set pin [sta::find_pin $name]
    foreach edge {rise fall} {
      set arrival [get_property $pin arrival_${path_delay}_$edge]
      if {$arrival eq "" || abs($arrival) > 1e9} {
        continue
      }
      dict set timing [list $name cell $edge] $arrival
      dict set timing [list $name transition $edge] [get_property $pin slew_${path_delay}_$edge]
    }
  }
  return $timing
}

# OUTPUT LOADS
# With a parasitic network on an output net, the delay calculator ignores a
# set_load below the network's own capacitance and drops the network above
# it (smp_data[64] read 377.7 ps from 1.44 to 11.52 fF, then 372.8 ps at
# 23.04 fF). Each load of the tables is therefore added to the port's node
# in a copy of the output nets' parasitics, which is read again for every
# load.
set file [open $build/final.spef]
set spef [read $file]
close $file
if {![regexp {\n\*C_UNIT 1 PF\n} $spef]} {
  error "views: $build/final.spef does not give capacitance in pF"
}
set blocks [split [string map [list "\n*D_NET " \x01] $spef] \x01]
set header [lindex $blocks 0]
set output_nets {}
foreach block [lrange $blocks 1 end] {
  if {[regexp {\n\*P (\S+) O\n} $block -> port]} {
    dict set output_nets $port $block
  }
}
unset spef blocks
if {[dict size $output_nets] != [llength $outputs]} {
  error "views: [dict size $output_nets] output nets in $build/final.spef for [llength $outputs] outputs"
}

set loads {}
foreach {match values} [regexp -all -inline {index_1\("([^"]*)"\)} $text] {
  foreach load [split $values ,] {
    lappend loads [format %.5f $load]
  }
}
set_load 0 $outputs
set load_spef [file rootname $view]_loads.spef
set delays {}
foreach load [lsort -real -unique $loads] {
  set added [expr {$load / 1000.0}]
  set file [open $load_spef w]
  puts -nonewline $file $header
  dict for {port block} $output_nets {
    regexp {^(\S+) (\S+)} $block -> net total
    set block "$net [format %.6g [expr {$total + $added}]][string range $block [string first \n $block] end]"
    set quoted [regsub -all {[][\\*+?.(){}^$|]} $port {\\&}]
    if {![regexp "\n(\[0-9\]+) $quoted (\[0-9.eE+-\]+)\n" $block line node cap]} {
      error "views: no capacitance on the port node of $port"
    }
    set block [string map [list $line "\n$node $port [format %.6g [expr {$cap + $added}]]\n"] $block]
    puts -nonewline $file "\n*D_NET $block"
  }
  close $file
  read_spef $load_spef
  dict set delays $load [output_timing $outputs $output_delay]
}
file delete $load_spef

# The values are written back in place, line by line.
set lines {}
set pin ""
set direction ""
set check ""
set replaced 0
set source_lines [split $text \n]
for {set index 0} {$index < [llength $source_lines]} {incr index} {
  set line [lindex $source_lines $index]
  if {[regexp {^    pin\("([^"]+)"\) \{} $line -> pin]} {
    lappend lines $line
    continue
  }
  if {[regexp {direction : (input|output);} $line -> direction]} {
    lappend lines $line
    continue
  }

  # The writer gives an output pin the capacitance of the engine's own wire,
  # which the top adds to the load of its net. The measured arcs already
  # drive that wire, so the output pins are written with none.
  if {[regexp {^(\s+)capacitance : [0-9.]+;} $line -> indent] && $direction eq "output"} {
    lappend lines "${indent}capacitance : 0;"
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
    if {[llength [dict get $checks $key]] != [llength $input_slews]} {
      error "views: $check from $pin ($edge) is not timed at every input slew"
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
    set values {}
    foreach load [split $index_values ,] {
      set load [format %.5f $load]
      set key [list $pin $kind $edge]
      if {![dict exists $delays $load $key]} {
        error "views: no $output_delay path to $pin ($edge) in this session"
      }
      lappend values [format %.3f [dict get $delays $load $key]]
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

set build $::env(QCE_BUILD)
if {[info exists ::env(QCE_CHECK_INPUT)]} {
  set stage_input $::env(QCE_CHECK_INPUT)
} else {
  set stage_input $build/placed.odb
}
source $::env(QCE_ROOT)/flow/top_load.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED ENDPOINTS
# An engine's scan_out pin has no timing arc in its view until the engine's
# own chains are stitched, so a top scan_out port that an engine drives
# through buffers alone is left out while that pin has no arc. The top's own
# chain ends are timed from the stitch stage on. Every other endpoint that
# check_setup lists fails the check.
set file [open $::env(QCE_ENGINE)/qce_engine_slow.lib]
set view [read $file]
close $file
set untimed_pins [regexp -all {pin\("scan_out\[[0-9]+\]"\) \{\s*direction : output;\s*capacitance : [0-9.]+;\s*\}} $view]

proc engine_scan_source {port} {
  set net [[ord::get_db_block] findBTerm $port]
  set net [$net getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isBlock]} {
      return [[$driver getMTerm] getName]
    }
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Two kinds are unconstrained by the SDC's own exceptions, and pass when
# buffers and inverters alone join them to the port that the exception
# names: in func mode, an engine's scan_in pin or a chain head that a scan_in
# port drives (timed in shift mode), and the first stage of a reset
# synchronizer behind rst_n or presetn, which have no input delay and are
# bounded by set_max_delay instead. Those two ports pass the input delay
# warning only while a path from them is timed.
proc port_source {net} {
  for {set depth 0} {$depth < 40 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc endpoint_net {endpoint} {
  set separator [string last / $endpoint]
  set inst_name [string range $endpoint 0 [expr {$separator - 1}]]
  set pin_name [string range $endpoint [expr {$separator + 1}] end]
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string map {\\ {}} [$inst getName]] eq $inst_name} {
      set iterm [$inst findITerm $pin_name]
      return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
  }
  return NULL
}

proc bounded_reset {port} {
  return [expr {$port in {rst_n presetn} && [llength [find_timing_paths -from [get_ports $port]]] > 0}]
}

estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set listed ""
set waiting 0
set excepted 0
foreach line [split $setup_messages "\n"] {
  if {[regexp -nocase {warning} $line]} {
    set listed ""
    if {[regexp {unconstrained endpoints} $line]} {
      set listed endpoints
    } elseif {[regexp {input ports missing set_input_delay} $line]} {
      set listed inputs
    } else {
      lappend failures "check_setup: $line"
    }
  } elseif {$listed eq "inputs" && [regexp {^\s+(\S+)$} $line -> port]} {
    if {[bounded_reset $port]} {
      incr excepted
    } else {
      lappend failures "input port $port has no input delay"
    }
  } elseif {$listed eq "endpoints" && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    set source [expr {[string match scan_out* $endpoint] ? [engine_scan_source $endpoint] : ""}]
    if {$untimed_pins && [string match scan_out* $source]} {
      incr waiting
      continue
    }
    set port [expr {[string match */* $endpoint] ? [port_source [endpoint_net $endpoint]] : ""}]
    if {[string match scan_in* $port] && [regexp {/(SI|scan_in\[[0-9]+\])$} $endpoint] && $::mode eq "func"} {
      incr excepted
    } elseif {[regexp {_rst_sync\.stage1\$_DFF_P_/D$} $endpoint] && [bounded_reset $port]} {
      incr excepted
    } else {
      lappend failures "unconstrained endpoint $endpoint"
    }
  }
}
puts "checks: $excepted unconstrained endpoints and ports under the SDC's scan and reset exceptions"
puts "checks: $waiting scan outputs wait for the engine's chains ($untimed_pins untimed scan_out pins in its view)"

# ENGINES
# Eight engines inside the core, on the manufacturing grid and clear of each
# other. The north row is mirrored (MX) so that its pin edge faces the spine.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set engines {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend engines $inst
  }
}
if {[llength $engines] != 8} {
  lappend failures "[llength $engines] engines instead of 8"
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
foreach inst $engines {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "engine $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "engine $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "engine $name is off the manufacturing grid"
  }
  set north [expr {[$box yMin] > $middle}]
  set orientation [$inst getOrient]
  if {$north && $orientation ne "MX" || !$north && $orientation ne "R0"} {
    lappend failures "engine $name is $orientation in the [expr {$north ? "north" : "south"}] row"
  }
  foreach other $engines {
    if {$other eq $inst || [$other getName] < $name} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "engines $name and [$other getName] overlap"
    }
  }
}

# SUPPLY CONNECTIONS
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  lappend failures "$unconnected supply pins are not connected"
}

# M8 and M9 have no resistance in the kit's RC file, which stops the grid
# analysis, so they get a small one here.
set_layer_rc -layer M8 -resistance 0.01
set_layer_rc -layer M9 -resistance 0.01
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $build/power_grid_$net.rpt} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# VERDICT
foreach failure $failures {
  puts "CHECK FAILED: $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "checks: constraints, engines and supplies are clean"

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
# The top has no scan flops before its scan stage, so every endpoint that
# check_setup lists fails the check.
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]
set listed 0
foreach line [split $setup_messages "\n"] {
  if {[regexp -nocase {warning} $line]} {
    set listed [regexp {unconstrained endpoints} $line]
    lappend failures "check_setup: $line"
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    lappend failures "unconstrained endpoint $endpoint"
  }
}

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

set build $::env(QCE_BUILD)
if {[info exists ::env(QCE_CHECK_INPUT)]} {
  set stage_input $::env(QCE_CHECK_INPUT)
} else {
  set stage_input $build/placed.odb
}
source $::env(QCE_ROOT)/flow/load.tcl
source $platform/setRC.tcl
set block [ord::get_db_block]
set failures {}

# UNCONSTRAINED ENDPOINTS
estimate_parasitics -placement
utl::teeStringBegin
check_setup -verbose
set setup_messages [utl::teeStringEnd]

# Scan inputs wait for the stitching, so an SI pin on no net is expected and
# left out, as long as their number matches the open SI pins in the database.
# Every other endpoint that check_setup lists fails the check.
set open_scan_inputs 0
foreach inst [$block getInsts] {
  set iterm [$inst findITerm SI]
  if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
    incr open_scan_inputs
  }
}
set listed 0
set listed_scan_inputs 0
foreach line [split $setup_messages "\n"] {
  if {[regexp -nocase {warning} $line]} {
    set listed [regexp {unconstrained endpoints} $line]
    if {!$listed} {
      lappend failures "check_setup: $line"
    }
  } elseif {$listed && [regexp {^\s+(\S+)$} $line -> endpoint]} {
    if {[string match */SI $endpoint]} {
      incr listed_scan_inputs
    } else {
      lappend failures "unconstrained endpoint $endpoint"
    }
  }
}
if {$listed_scan_inputs != $open_scan_inputs} {
  lappend failures "$listed_scan_inputs unconstrained SI pins against $open_scan_inputs open ones"
}
puts "checks: $open_scan_inputs scan inputs wait for stitching"

# MACROS
# Inside the core, on the manufacturing grid, and clear of each other.
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst || [$other getName] < $name} continue
    set box2 [$other getBBox]
    if {[$box xMin] < [$box2 xMax] && [$box2 xMin] < [$box xMax] &&
        [$box yMin] < [$box2 yMax] && [$box2 yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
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
puts "checks: constraints, macros and supplies are clean"

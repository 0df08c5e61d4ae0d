# Run as: sta -no_init -exit scripts/flat_timing.tcl, from the project's root,
# with QCE_CORNER (slow or fast) and QCE_MODE (func or shift). One corner and
# one mode a session, so no view or derate of another corner leaks in.
# Each miss is printed under its key in signoff/pending.
set failures {}
proc fail {message {key flat_timing}} {
  lappend ::failures "$key: $message"
}
proc verdict {} {
  foreach failure $::failures {
    puts "MISS $failure"
  }
  if {[llength $::failures]} {
    puts "FAIL flat_timing $::mode $::corner: [llength $::failures] misses"
    exit 1
  }
  puts "PASS flat_timing $::mode $::corner"
  exit 0
}
proc stop {message} {
  fail $message
  verdict
}
proc setting {name default} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}
set root [setting QCE_ROOT [pwd]]
set corner [setting QCE_CORNER ""]
set mode [setting QCE_MODE ""]

# An error in any step is a miss too, so the run never ends without a verdict.
if {[catch {
  if {![dict exists {slow SS fast FF} $corner] || $mode ni {func shift}} {
    stop "QCE_CORNER must be slow or fast and QCE_MODE func or shift, not $corner and $mode"
  }
  set kit_corner [dict get {slow SS fast FF} $corner]

  # INPUTS
  # The netlists and parasitics are the ones that the sign-off runs of both
  # levels wrote, so this run sees the same extraction as theirs.
  set signoff [setting QCE_SIGNOFF $root/build/signoff]
  set top_netlist [setting QCE_TOP_NETLIST $signoff/qce_top/layout/final.v]
  set top_spef [setting QCE_TOP_SPEF $signoff/qce_top/parasitics/$kit_corner.spef]
  set engine_netlist [setting QCE_ENGINE_NETLIST $signoff/qce_engine/layout/final.v]
  set engine_spef [setting QCE_ENGINE_SPEF $signoff/qce_engine/parasitics/$kit_corner.spef]
  set lib_dir [setting FLOW_HOME /opt/orfs/flow]/platforms/asap7/lib/NLDM
  set libs {}
  foreach flavour {RVT LVT SLVT} {
    foreach pattern {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                     SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_[format $pattern $flavour $kit_corner]
    }
  }
  lappend libs $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib
  foreach file [list $top_netlist $top_spef $engine_netlist $engine_spef {*}$libs] {
    if {![file readable $file]} {
      stop "cannot read $file"
    }
  }

  # CLOCK GATE VIEWS
  # With scan_en at 1 the condition on the clock gates' falling arc is always
  # true, and OpenSTA then drops their unconditional arc, so no rising edge
  # reaches the gated registers in shift mode. A run-time copy of each
  # sequential Liberty file goes without that condition.
  set work [setting QCE_WORK $signoff/own]
  file mkdir $work/liberty
  set mended 0
  set views {}
  foreach lib $libs {
    if {[string match *_SEQ_* [file tail $lib]]} {
      set file [open $lib]
      set text [read $file]
      close $file
      incr mended [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      set lib $work/liberty/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    lappend views $lib
  }
  if {$mended == 0} {
    stop "no clock gate arc found to mend in the sequential Liberty files"
  }

  # DESIGN
  # The engine's own netlist gives the module behind every u_engine instance,
  # so its Liberty view is not read.
  catch {sta::suppress_msg_id 1212}
  foreach lib $views {
    if {[catch {read_liberty $lib} message]} {
      stop "cannot read $lib: $message"
    }
  }
  foreach netlist [list $engine_netlist $top_netlist] {
    if {[catch {read_verilog $netlist} message]} {
      stop "cannot read $netlist: $message"
    }
  }
  if {[catch {link_design qce_top} message]} {
    stop "qce_top does not link: $message"
  }
  set engines [get_cells -quiet -filter "ref_name == qce_engine" *]
  if {[llength $engines] != 8} {
    stop "expected 8 instances of qce_engine at the top, found [llength $engines]"
  }
  foreach engine $engines {
    if {![get_property $engine is_hierarchical]} {
      stop "[get_full_name $engine] is a black box, not the engine's netlist"
    }
  }

  # PARASITICS
  # A flat layout's SPEF may give another divider, since its names hold slashes.
  proc read_parasitics {spef args} {
    set file [open $spef]
    set header [read $file 4096]
    close $file
    if {![regexp -line {^\*DIVIDER\s+(\S)} $header -> divider]} {
      stop "no *DIVIDER in the header of $spef"
    }
    sta::set_path_divider $divider
    if {[catch {read_spef {*}$args $spef} message]} {
      stop "cannot read $spef: $message"
    }
    sta::set_path_divider /
  }
  read_parasitics $top_spef
  foreach engine $engines {
    read_parasitics $engine_spef -path [get_full_name $engine]
  }

  # Drivers that load nothing, such as unused input bits, carry no parasitics
  # and are left out.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*?)Found (\d+) partially unannotated drivers} \
          $annotation -> count names partial]} {
    stop "report_parasitic_annotation gave no counts"
  }
  if {$count > 50000} {
    stop "$count drivers have no parasitics (first: [lrange [string trim $names] 0 4])"
  }
  set unannotated {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set pattern [string map {[ \[ ] \]} $name]
    set driver [get_ports -quiet $pattern]
    if {$driver ne ""} {
      set driver [sta::get_port_pin $driver]
    } else {
      set driver [get_pins -quiet $pattern]
    }
    if {$driver eq ""} {
      stop "report_parasitic_annotation names $name, which is neither port nor pin"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {"" NULL}} continue
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    set outputs [get_ports -quiet -of_objects $net -filter "direction == output"]
    if {[llength $loads] || [llength $outputs]} {
      lappend unannotated $name
    }
  }
  puts "parasitics: $count drivers without, [llength $unannotated] of them with loads; $partial partly annotated"
  if {[llength $unannotated] || $partial} {
    fail "[llength $unannotated] loaded drivers have no parasitics and $partial have only some (first: [lrange $unannotated 0 4])"
  }

  # CONSTRAINTS
  # The top's SDC picks the mode from QCE_MODE. The clock tree is built, so the
  # port budgets count from the flat mean arrival of all registers of clk.
  unset -nocomplain ::env(SIGNOFF_MODE)
  set ::env(QCE_MODE) $mode
  set ::clock_tree_built 1
  if {[catch {read_sdc $root/flow/qce_top.sdc} message]} {
    stop "cannot read the top's SDC: $message"
  }
  set_propagated_clock [all_clocks]

  # CLOCKED REGISTERS
  set unclocked {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
      lappend unclocked [get_full_name $pin]
    }
  }
  puts "registers: [llength [all_registers -clock_pins]] clock pins, [llength $unclocked] without a rising clock edge"
  if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins see no rising clock edge (first: [lrange $unclocked 0 2])"
  }

  # SLACK
  foreach {check side} {setup max hold min} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || abs($wns) > 1e20} {
      fail "no $check check was timed"
      continue
    }
    puts [format "FIGURE flat_%s_wns_ns_%s_%s %.4f" $check $mode $corner [expr {$wns / 1000.0}]]
    puts [format "FIGURE flat_%s_tns_ns_%s_%s %.4f" $check $mode $corner [expr {$tns / 1000.0}]]
    if {$wns < 0} {
      fail [format "%s slack %.1f ps, total %.1f ps, in %s mode at the %s corner" $check $wns $tns $mode $corner]
      report_checks -path_delay $side -group_path_count 10 -format end
      report_checks -path_delay $side -group_path_count 1 -fields {slew capacitance fanout}
    }
  }

  # CLOCK SKEW AND INSERTION
  # Only in functional mode, where scan_en is 0 and every clock gate passes
  # the clock. Each figure is the late arrival of the rising edge at a clock
  # pin of a register or an SRAM, less that at the clk port, so the port's
  # driving cell is left out. The SRAM pins also get figures of their own.
  if {$mode eq "func"} {
    set port_arrival [get_property [sta::get_port_pin [get_ports clk]] arrival_max_rise]
    set latencies {}
    set sram_latencies {}
    foreach pin [all_registers -clock_pins -clock clk] {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || abs($arrival) > 1e20} continue
      set latency [expr {$arrival - $port_arrival}]
      lappend latencies [list $latency [get_full_name $pin]]
      if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend sram_latencies [list $latency [get_full_name $pin]]
      }
    }
    if {[llength $latencies] == 0} {
      stop "no register clock pin of clk found"
    }
    if {[llength $sram_latencies] == 0} {
      stop "no SRAM clock pin of clk found"
    }

    set skew_limit 100.0
    set insertion_limit 595.0
    foreach {group pins} [list all $latencies sram $sram_latencies] {
      set pins [lsort -real -index 0 $pins]
      lassign [lindex $pins 0] earliest earliest_pin
      lassign [lindex $pins end] latest latest_pin
      set skew [expr {$latest - $earliest}]
      puts [format "clk %s clock pins: %d, earliest %.1f ps at %s, latest %.1f ps at %s" \
        $group [llength $pins] $earliest $earliest_pin $latest $latest_pin]
      set suffix [expr {$group eq "all" ? "" : "_$group"}]
      puts [format "FIGURE clock_skew_ps%s_%s %.1f" $suffix $corner $skew]
      puts [format "FIGURE clock_insertion_ps%s_%s %.1f" $suffix $corner $latest]
      if {$skew > $skew_limit} {
        fail [format "flat clock skew %.1f ps over %s clock pins at the %s corner is over %.0f ps" \
          $skew $group $corner $skew_limit] clock_skew
      }
      if {$latest > $insertion_limit} {
        fail [format "clock insertion delay %.1f ps at %s at the %s corner is over %.0f ps" \
          $latest $latest_pin $corner $insertion_limit] clock_insertion
      }
    }
  }
} message]} {
  fail "stopped: $message"
}
verdict

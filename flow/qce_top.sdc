# Times in ps, capacitances in fF.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(QCE_MODE)]} {
  set mode $::env(QCE_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "qce_top.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set clk_period 1111
} else {
  set clk_period 10000
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
set_clock_uncertainty -setup 33 [get_clocks {clk pclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk pclk}]

# CASE ANALYSIS
if {$mode eq "func"} {
  # Functional mode never shifts, so scan_en is held low here.
  set_case_analysis 0 [get_ports scan_en]
} else {
  # Scan shift holds scan_en high so that only the chains are timed.
  set_case_analysis 1 [get_ports scan_en]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have only a typical view, so they take 10% each way instead of 5%.
foreach macro {fakeram_256x128 fakeram_256x64} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells -quiet */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells -quiet */$macro]
}

# The engine's views take the same 5% as any cell, since sign-off holds every
# cell to it. Their clock-to-output arcs are written without the engine's own
# derate, so it is applied here once, and their checks carry it already
# (runs/engine-views-derate.rst).

# DRIVERS AND LOADS
# The hand-off views are written with ::qce_timing_view set and no input
# driver, because write_timing_model counts that driver into every arc.
if {!([info exists ::qce_timing_view] && $::qce_timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set apb [at_mean_arrival pclk]

proc port_budget {patterns reference input output} {
  get_ports $patterns
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $input $inputs
    set_input_delay {*}$reference -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $output $outputs
    set_output_delay {*}$reference -min 0 $outputs
  }
}

# In scan shift every port is budgeted at 40% of the shift period.
if {$mode eq "shift"} {
  set west_in [expr {0.4 * $clk_period}]
  set west_out $west_in
  set east $west_in
} else {
  set west_in 445
  set west_out 500
  set east 720
}
set scan [expr {0.4 * $clk_period}]
set bus 4000

# west: events and results
port_budget {ev0_* ev1_* res0_* res1_*} $core $west_in $west_out

# east: cipher samples and masks
port_budget {cph_*} $core $east $east

# south: scan
# The last chain holds the register file's pclk flops, so its two ports are
# budgeted on pclk.
set apb_chain {scan_in[59] scan_out[59]}
set core_chains {}
foreach port [get_ports {scan_en scan_in* scan_out*}] {
  if {[get_full_name $port] ni $apb_chain} {
    lappend core_chains [get_full_name $port]
  }
}
port_budget $core_chains $core $scan $scan
set apb_scan [expr {0.4 * $pclk_period}]
port_budget $apb_chain $apb $apb_scan $apb_scan

# SCAN LINKS OUTSIDE SHIFT
# The scan ports reach only the chains, and a chain link is read only while
# scan_en is 1. With scan_en held at 0 the stitched netlist equals the RTL,
# in which scan_in is unread and the top's own scan_out is tied (the
# equivalence check holds scan_en at 0), and the tester reads scan_out only
# in shift mode. Their paths are therefore timed in shift mode alone. The
# engines' views still list arcs for their scan pins.
if {$mode eq "func"} {
  set_false_path -from [get_ports scan_in*]
  set_false_path -to [get_ports scan_out*]
}

# The links between the top's own scan flops are read only while scan_en is
# 1 as well, so their setup is judged in shift mode at 10 ns. The chains run
# by location between the end columns and the spine, and a link can be
# several hundred microns long. Hold stays timed in both modes.
set scan_inputs [get_pins -quiet -hierarchical */SI]
if {$mode eq "func" && [llength $scan_inputs]} {
  set_false_path -setup -to $scan_inputs
}

# south: APB
port_budget {psel penable pwrite paddr* pwdata* prdata* pready pslverr} $apb $bus $bus

# RESETS
# rst_n and presetn are raw asynchronous inputs, each sampled by its own
# two-flop reset synchronizer. Bound the wire to the first stage by one period
# of that domain and drop the hold check, which has no meaning for them.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Same bound for the APB reset into its synchronizer in the pclk domain.
set_max_delay $pclk_period -ignore_clock_latency -from [get_ports presetn]
set_false_path -hold -from [get_ports presetn]

# CLOCK CROSSINGS
# clk and pclk are asynchronous. Configuration values and the request level
# cross from pclk into qce_sync stages under a four-phase handshake, so only
# the wire delay is bounded, here by one core period to keep the bus bits close.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

# The acknowledge level and the counter snapshots cross back the same way.
# One core period is tighter than the pclk period and serves the same purpose.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]

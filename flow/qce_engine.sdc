# Times in ps, capacitances in fF.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(QCE_MODE)]} {
  set mode $::env(QCE_MODE)
} else {
  set mode func
}
if {$mode ni {func shift}} {
  error "qce_engine.sdc: unknown mode $mode"
}

# CLOCKS
if {$mode eq "func"} {
  set period 1111
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 33 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
# The timing views are written with ::qce_timing_view set and no input
# driver, because write_timing_model counts that driver into every arc.
if {!([info exists ::qce_timing_view] && $::qce_timing_view)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# PORT BUDGETS
# Every port is registered next to its pin. The engine keeps 30% of the
# period for pin to flop and flop to pin, and the spine takes the rest.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.7 * $period}]

proc port_budget {patterns outside budget} {
  get_ports $patterns
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# events and credits
port_budget {ev0_* ev1_* ev_credit} $outside $budget

# results
port_budget {res_*} $outside $budget

# cipher samples and masks
port_budget {smp_* msk_*} $outside $budget

# configuration and status
port_budget {cfg_* sts_*} $outside $budget

# reset and scan
port_budget {rst_n scan_en scan_in* scan_out*} $outside $budget

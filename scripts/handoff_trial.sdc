# Times in ps. The macro's clock pins take the trial's clock ports with no
# latency. The chip's registers are clocked by virtual clocks, whose latency
# the trial sets for each corner.

# CLOCKS
if {$::trial_mode eq "func"} {
  set clk_period 1111
} else {
  set clk_period 10000
}
set pclk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
create_clock -name chip_clk -period $clk_period
create_clock -name chip_pclk -period $pclk_period
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group {clk chip_clk} -group {pclk chip_pclk}

# The macro's clocks are propagated so that its arcs are read as written.
# With an ideal clock OpenSTA takes the view's min_clock_tree_path off every
# check and arc of the macro, and at the fast corner it takes the slow view's
# figure.
set_propagated_clock [get_clocks {clk pclk}]

# CASE ANALYSIS
set_case_analysis [expr {$::trial_mode eq "shift"}] [get_ports scan_en]

# LOADS
set_load 5 [all_outputs]

proc budget {clock patterns input output} {
  set inputs [get_ports -quiet -filter "direction == input" $patterns]
  set outputs [get_ports -quiet -filter "direction == output" $patterns]
  if {[llength $inputs]} {
    set_input_delay -clock $clock -max $input $inputs
    set_input_delay -clock $clock -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay -clock $clock -max $output $outputs
    set_output_delay -clock $clock -min 0 $outputs
  }
}

# In scan shift every port is budgeted at 40% of the shift period, as in the
# block's own constraints.
if {$::trial_mode eq "func"} {
  set west_in 445
  set west_out 500
  set east 720
} else {
  set west_in [expr {0.4 * $clk_period}]
  set west_out $west_in
  set east $west_in
}
set bus 4000

# west: events and results
budget chip_clk {ev0_* ev1_* res0_* res1_*} $west_in $west_out

# east: cipher samples and masks
budget chip_clk {cph_*} $east $east

# south: scan
# The scan ports are timed in shift mode only, and the last chain is in the
# pclk domain.
if {$::trial_mode eq "shift"} {
  set scan [expr {0.4 * $clk_period}]
  set core_chains [list scan_en]
  for {set chain 0} {$chain < 59} {incr chain} {
    lappend core_chains "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  budget chip_clk $core_chains $scan $scan
  budget chip_pclk {scan_in[59] scan_out[59]} $scan $scan
}

# south: APB
budget chip_pclk {psel penable pwrite paddr* pwdata* prdata* pready pslverr} $bus $bus

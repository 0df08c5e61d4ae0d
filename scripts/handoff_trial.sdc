# Times in ps. The chip's registers are clocked by virtual clocks whose
# latency is the top's own clock insertion, as a chip tree balanced against
# the macro would clock them.

# CLOCKS
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
create_clock -name chip_clk -period 1111
create_clock -name chip_pclk -period 10000
set_clock_latency -source $::trial_insertion(clk) [get_clocks chip_clk]
set_clock_latency -source $::trial_insertion(pclk) [get_clocks chip_pclk]
set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_clock_groups -asynchronous -group {clk chip_clk} -group {pclk chip_pclk}
set_case_analysis 0 [get_ports scan_en]
set_load 5 [all_outputs]

proc budget {clock patterns input output} {
  set inputs [get_ports -filter "direction == input" $patterns]
  set outputs [get_ports -filter "direction == output" $patterns]
  set_input_delay -clock $clock -max $input $inputs
  set_input_delay -clock $clock -min 0 $inputs
  set_output_delay -clock $clock -max $output $outputs
  set_output_delay -clock $clock -min 0 $outputs
}

# west: events and results
budget chip_clk {ev0_* ev1_* res0_* res1_*} 445 500

# east: cipher samples and masks
budget chip_clk {cph_*} 720 720

# south: APB
budget chip_pclk {psel penable pwrite paddr* pwdata* prdata* pready pslverr} 4000 4000

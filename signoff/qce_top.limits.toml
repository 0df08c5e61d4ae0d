# QUIC connection emulation block, top level: limits from the specification
kind = "block"
kit = "asap7"
cells = 28000                   # twice the estimate of 14,000 for the top's own logic

[limits]
ir_drop_pct = 2.5               # the top's share of 3% per rail; each partition takes 0.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# APB clock, 100 MHz, asynchronous to the core clock
[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# west edge: event channels in, result channels out
[[timing.port]]
name = ["ev0_*", "ev1_*", "res0_*", "res1_*"]
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.5]

# east edge: cipher samples out, masks in
[[timing.port]]
name = ["cph_*"]
modes = ["func"]
input_ns = [0.0, 0.72]
output_ns = [0.0, 0.72]

# south edge: APB
[[timing.port]]
name = ["psel", "penable", "pwrite", "paddr*", "pwdata*", "prdata*", "pready", "pslverr"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan ports outside shift
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads at the chip level
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# sustained workload: both event channels offered every cycle
[[goal]]
figure = "bench_events_per_kcycle"
min = 1980

# event-to-result latency without contention, cipher turnaround excluded
[[goal]]
figure = "bench_latency_cycles"
max = 12

# outline frozen at RTL freeze: a 4:3 rectangle around two rows of four
# partitions and the spine, 597.564 x 448.200 um
[[goal]]
figure = "die_area_um2"
max = 267829

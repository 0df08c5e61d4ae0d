# Connection engine partition: limits from the specification
kind = "block"
kit = "asap7"
cells = 52000                   # twice the estimate of 26,000 for one engine

[limits]
ir_drop_pct = 0.5               # the partition's share of 3% per rail; the top takes 2.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# core clock, 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# scan shift, 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.033]

# SRAM power for IR analysis
[power.macro_mw]
fakeram_256x64 = 3.0
fakeram_256x128 = 5.0

# outline frozen at RTL freeze: a 3:2 rectangle at 52% starting utilization,
# 129.384 x 194.130 um
[[goal]]
figure = "die_area_um2"
max = 25118

include = "signoff/qce_engine.limits.toml"
design = "designs/qce_engine.json"

[files]
synth = "build/qce_engine/synth.v"
odb = "build/qce_engine/final.odb"
gds = "build/qce_engine/final.gds"

[[mode]]
name = "func"
sdc = ["flow/qce_engine.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qce_engine.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# drivers and loads as at the chip level
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# every port is registered at its pin and keeps 30% of the period inside
[[timing.port]]
name = ["rst_n", "ev0_*", "ev1_*", "ev_credit", "res_*", "smp_*", "msk_*", "cfg_*", "sts_*", "scan_*"]
modes = ["func"]
input_ns = [0.0, 0.778]
output_ns = [0.0, 0.778]

[[timing.port]]
name = ["rst_n", "ev0_*", "ev1_*", "ev_credit", "res_*", "smp_*", "msk_*", "cfg_*", "sts_*", "scan_*"]
modes = ["shift"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched in the layout"

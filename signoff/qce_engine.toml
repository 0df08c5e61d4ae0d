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

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "ev0_data[0]", "ev0_data[1]", "ev0_data[2]", "ev0_data[3]", "ev0_data[4]", "ev0_data[5]", "ev0_data[6]",
  "ev0_data[7]", "ev0_data[8]", "ev0_data[9]", "ev0_data[10]", "ev0_data[11]", "ev0_data[12]",
  "ev0_data[13]", "ev0_data[14]", "ev0_data[15]", "ev0_data[16]", "ev0_data[17]", "ev0_data[18]",
  "ev0_data[19]", "ev0_data[20]", "ev0_data[21]", "ev0_data[22]", "ev0_data[23]", "ev0_data[24]",
  "ev0_data[25]", "ev0_data[26]", "ev0_data[27]", "ev0_data[28]", "ev0_data[29]", "ev0_data[30]",
  "ev0_data[31]", "ev0_data[32]", "ev0_data[33]", "ev0_data[34]", "ev0_data[35]", "ev0_data[36]",
  "ev0_data[37]", "ev0_data[38]", "ev0_data[39]", "ev0_data[40]", "ev0_data[41]", "ev0_data[42]",
  "ev0_data[43]", "ev0_data[44]", "ev0_data[45]", "ev0_data[46]", "ev0_data[47]", "ev1_data[0]",
  "ev1_data[1]", "ev1_data[2]", "ev1_data[3]", "ev1_data[4]", "ev1_data[5]", "ev1_data[6]", "ev1_data[7]",
  "ev1_data[8]", "ev1_data[9]", "ev1_data[10]", "ev1_data[11]", "ev1_data[12]", "ev1_data[13]",
  "ev1_data[14]", "ev1_data[15]", "ev1_data[16]", "ev1_data[17]", "ev1_data[18]", "ev1_data[19]",
  "ev1_data[20]", "ev1_data[21]", "ev1_data[22]", "ev1_data[23]", "ev1_data[24]", "ev1_data[25]",
  "ev1_data[26]", "ev1_data[27]", "ev1_data[28]", "ev1_data[29]", "ev1_data[30]", "ev1_data[31]",
  "ev1_data[32]", "ev1_data[33]", "ev1_data[34]", "ev1_data[35]", "ev1_data[36]", "ev1_data[37]",
  "ev1_data[38]", "ev1_data[39]", "ev1_data[40]", "ev1_data[41]", "ev1_data[42]", "ev1_data[43]",
  "ev1_data[44]", "ev1_data[45]", "ev1_data[46]", "ev1_data[47]"
]
reason = "bits 47 to 0 of an event carry no field for any event type, so the engine reads none of them"

[[allow]]
what = "constant_output"
names = [
  "smp_data[0]", "smp_data[1]", "smp_data[2]", "smp_data[69]", "smp_data[70]", "smp_data[71]",
  "smp_data[72]", "smp_data[108]", "smp_data[109]"
]
reason = "fixed bits of the TX_PACKET beat that the sample carries: bits 2 to 0 are unused, bits 108 and 109 are bits 3 and 4 of the first header byte, 0 in every header form, and bits 72 to 69 are the upper half of the frame type, 0x0E or 0x06"

# OWN CHECKS
# Each case damages a committed or built input in the copy, and the check must name the damage. Those that
# need the engine's build run only with --release.
[[fault]]
name = "layout_trunk_below_layers"
build = "sed -i 's/^set trunk_layer M6$/set trunk_layer M4/' tests/cases/layout_case.tcl"
command = "openroad -no_init -no_splash -exit -threads 1 tests/cases/layout_case.tcl && QCE_ROOT=$PWD QCE_LEVEL=qce_engine QCE_CHECK_INPUT=build/cases/layout_case.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_layout.tcl"
says = "MISS clock_trunk_wire: qce_engine: clk has 13.900 um of trunk wire outside M5/M6 beyond pin access"

[[fault]]
name = "layout_signal_on_reserved_track"
build = "sed -i 's/^set data_layer M2$/set data_layer M6/; s/^set data_y 5000$/set data_y 5184/' tests/cases/layout_case.tcl"
command = "openroad -no_init -no_splash -exit -threads 1 tests/cases/layout_case.tcl && QCE_ROOT=$PWD QCE_LEVEL=qce_engine QCE_CHECK_INPUT=build/cases/layout_case.odb openroad -no_init -no_splash -exit -threads 1 scripts/check_layout.tcl"
says = "MISS reserved_track_shapes: qce_engine: data_in has a M6 wire on a reserved track"

[[fault]]
name = "engine_checks_config_unbounded"
build = "sed -i '/^port_budget {cfg_\\* sts_\\*}/d' flow/qce_engine.sdc"
command = "QCE_ROOT=$PWD QCE_BUILD=build/qce_engine openroad -no_init -no_splash -exit -threads 2 flow/engine_checks.tcl"
says = "CHECK FAILED: check_setup: Warning: There are 41 input ports missing set_input_delay."
needs = ["build/qce_engine/placed.odb"]
release = true

[[fault]]
name = "floorplan_turned_sram"
build = "openroad -no_init -no_splash -exit -threads 1 tests/cases/turned_sram.tcl"
command = "QCE_ROOT=$PWD QCE_BUILD=build/qce_engine openroad -no_init -no_splash -exit -threads 2 scripts/check_floorplan.tcl"
says = "has orientation R180, not R0 or MY"
needs = ["build/qce_engine/placed.odb", "build/qce_engine/scan.odb"]
release = true

include = ["signoff/qce_top.limits.toml", "signoff/qce_top.bumps.toml"]
design = "design.json"

[files]
synth = "build/qce_top/synth.v"
odb = "build/qce_top/final.odb"
gds = "build/qce_top/final.gds"

[[mode]]
name = "func"
sdc = ["flow/qce_top.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/qce_top.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# the hardened engine: its abstract and one timing view for each corner
[[macro]]
name = "qce_engine"
lef = "build/qce_engine/qce_engine.lef"
gds = "build/qce_engine/final.gds"
lib = { slow = "build/qce_engine/qce_engine_slow.lib", fast = "build/qce_engine/qce_engine_fast.lib", typical = "build/qce_engine/qce_engine_typical.lib" }

# STRUCTURE
[[allow]]
what = "unread_input"
names = [
  "paddr[0]", "paddr[1]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]",
  "pwdata[30]", "pwdata[31]"
]
reason = "the register file decodes word addresses, so the byte address bits are ignored, and no register has a bit above 23"

# RESETS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "raw resets from outside the block, each into a two-flop reset synchronizer of its own domain"

# SCAN AND CONSTANT INPUTS
[[crossing]]
scheme = "other"
from = ["scan_in"]
modes = ["func"]
reason = "functional mode holds scan_en at 0, so no chain takes its scan input, and the tester drives scan_in only in shift mode"

[[crossing]]
scheme = "static"
from = [
  "u_engine*.smp_data[0]", "u_engine*.smp_data[1]", "u_engine*.smp_data[2]", "u_engine*.smp_data[69]",
  "u_engine*.smp_data[70]", "u_engine*.smp_data[71]", "u_engine*.smp_data[72]", "u_engine*.smp_data[108]",
  "u_engine*.smp_data[109]"
]
reason = "these sample bits are constant zero in the engine's netlist, where a tie cell drives them, so the engine's view gives them no clock"

# REGISTER FILE HANDSHAKES
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_request", "u_regs.snapshot_request"]
reason = "request levels of the four-phase handshakes from pclk into qce_sync stages in the clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_ack", "u_regs.snapshot_ack", "u_regs.core_up", "u_regs.core_stopped"]
reason = "acknowledge levels and core status from clk into qce_sync stages in the pclk domain"

[[crossing]]
scheme = "qualified"
from = ["u_regs.hold_*"]
reason = "configuration held in pclk while the request is up and taken in clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.events_hold", "u_regs.results_hold", "u_regs.drops_hold"]
reason = "counter snapshots held in clk while the acknowledge is up and copied in pclk only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace plain flops after synthesis and the chains are stitched in the layout"

# OWN CHECKS
# Each case damages a committed or built input in the copy, and the check must name the damage. Those that
# need the top's build run only with --release.
[[fault]]
name = "slvt_share_over_limit"
build = "sed -i 's/INVx1_ASAP7_75t_R output_inverter\\([01]\\)/INVx1_ASAP7_75t_SL output_inverter\\1/' tests/cases/slvt_share.v"
command = "python3 scripts/slvt_share.py tests/cases/slvt_share.v"
says = "MISS slvt_share: slvt_case: 40.00% SLVT is over 35%"

[[fault]]
name = "top_checks_rst_n_unbounded"
build = "sed -i '/^set_max_delay .*-from \\[get_ports rst_n\\]/d' flow/qce_top.sdc"
command = "QCE_ROOT=$PWD QCE_BUILD=build/qce_top QCE_ENGINE=build/qce_engine QCE_CHECK_INPUT=build/qce_top/final.odb openroad -no_init -no_splash -exit -threads 2 flow/top_checks.tcl"
says = "CHECK FAILED: input port rst_n has no input delay"
needs = ["build/qce_top/final.odb"]
release = true

[[fault]]
name = "flat_timing_engine_unread"
build = "sed -i 's/^module qce_engine\\b/module qce_engine_unread/' build/qce_engine/final.v"
command = "QCE_ROOT=$PWD QCE_MODE=shift QCE_CORNER=slow QCE_WORK=build/faults/flat QCE_TOP_NETLIST=build/qce_top/final.v QCE_TOP_SPEF=build/qce_top/final_slow.spef QCE_ENGINE_NETLIST=build/qce_engine/final.v QCE_ENGINE_SPEF=build/qce_engine/final.spef sta -no_init -exit -threads 2 scripts/flat_timing.tcl"
says = "MISS flat_timing: u_engine0 is a black box, not the engine's netlist"
needs = ["build/qce_top/final.v", "build/qce_top/final_slow.spef", "build/qce_engine/final.v", "build/qce_engine/final.spef"]
release = true

[[fault]]
name = "flat_timing_late_sram_clock"
build = "python3 tests/cases/late_sram_clock.py build/qce_engine/final.v"
command = "QCE_ROOT=$PWD QCE_MODE=func QCE_CORNER=slow QCE_WORK=build/faults/flat_sram QCE_TOP_NETLIST=build/qce_top/final.v QCE_TOP_SPEF=build/qce_top/final_slow.spef QCE_ENGINE_NETLIST=build/qce_engine/final.v QCE_ENGINE_SPEF=build/qce_engine/final.spef sta -no_init -exit -threads 2 scripts/flat_timing.tcl"
says = "u_context_low.u_macro/clk at the slow corner is over 595 ps"
needs = ["build/qce_top/final.v", "build/qce_top/final_slow.spef", "build/qce_engine/final.v", "build/qce_engine/final.spef"]
release = true

[[fault]]
name = "scan_shift_chain_head"
build = "sed -i 's/(scan_in\\[0\\])/(scan_in[1])/g' build/qce_top/final.v"
command = "python3 scripts/gatesim/scan_shift.py build/qce_top/final.v build/qce_engine/final.v --top qce_top --work build/faults/scan_shift --threads 2"
says = "scan_shift: FAIL chain 0 starts at scan_in[1], not at scan_in[0]"
needs = ["build/qce_top/final.v", "build/qce_engine/final.v"]
release = true

[[fault]]
name = "four_state_pready_open"
build = "perl -0pi -e 's/\\(\\.A\\(\\w+\\),(\\s*\\.Y\\(pready\\)\\))/(.A(pready_open),$1/' build/qce_top/final.v"
command = "python3 scripts/gatesim/four_state.py build/qce_top/final.v build/qce_engine/final.v --top qce_top --work build/faults/four_state"
says = "four_state: pready unknown in"
needs = ["build/qce_top/final.v", "build/qce_engine/final.v"]
release = true

# COVERAGE
[[coverage.exclude]]
module = "qce_eng_ack"
text = ["else if (cfg_range_limit > 6'd32) limit = 6'd32;"]
reason = "the engine's range limit is the core copy of ACK_RANGE_LIMIT, which resets to 32 and takes only written values that the register file has checked to be 1 to 32"

[[coverage.exclude]]
module = "qce_regs"
text = ["default: ;"]
reason = "write_accept needs a listed address that is not read-only, and each of the six read-write words has its own case item"

# HAND-OFF
# The chip reads the top through these views, which make handoff writes.
[[rebuilt]]
committed = "handoff/qce_top.lef"
built = "build/handoff/qce_top.lef"

[[rebuilt]]
committed = "handoff/qce_top_*.lib"
built = "build/handoff/qce_top_*.lib"

[[fault]]
name = "blocked_reserved_track"
build = "python3 tests/cases/block_reserved_track.py handoff/qce_top.lef"
command = "python3 scripts/check_abstract.py handoff/qce_top.lef"
says = "reserved M7 track at x 0.272 um is blocked"
needs = ["build/qce_top/final.def", "build/qce_engine/final.def"]
release = true

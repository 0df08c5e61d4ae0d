#!/usr/bin/env python3
# Run as: late_sram_clock.py NETLIST. Puts a chain of 24 buffers in front of
# the clock pin of the engine's low context SRAM, so that this one SRAM clock
# pin arrives far beyond the insertion limit and scripts/flat_timing.tcl must
# fail on it. The netlist is changed in place.
import re
import sys

path = sys.argv[1]
text = open(path).read()
stages = 24

# the SRAM instance and the net on its clock pin
match = re.search(r"fakeram_256x128 \\u_ctx\.u_context_low\.u_macro\s*\((.*?)\);", text, re.S)
if not match:
    sys.exit(f"late_sram_clock: no low context SRAM in {path}")
pins = match.group(1)
clock = re.search(r"\.clk\(([^()]+)\)", pins)
if not clock:
    sys.exit(f"late_sram_clock: the low context SRAM in {path} has no clk pin")
source = clock.group(1).strip()
late = f"late_sram_clock_{stages}"
pins = pins[:clock.start(1)] + late + pins[clock.end(1):]
text = text[:match.start(1)] + pins + text[match.end(1):]

# the buffer chain, before the end of the engine module
chain = [f"  wire late_sram_clock_{stage};" for stage in range(1, stages + 1)]
previous = source
for stage in range(1, stages + 1):
    net = f"late_sram_clock_{stage}"
    chain.append(f"  BUFx2_ASAP7_75t_R late_sram_buffer_{stage} (.A({previous}), .Y({net}));")
    previous = net
module = text.index("module qce_engine")
end = text.index("endmodule", module)
text = text[:end] + "\n".join(chain) + "\n" + text[end:]
open(path, "w").write(text)
print(f"late_sram_clock: {stages} buffers from {source} to the low context SRAM's clock pin in {path}")

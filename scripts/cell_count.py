#!/usr/bin/env python3
"""Count the cells of a synthesized netlist by master and threshold voltage."""
import re
import sys
from collections import Counter

masters = Counter()
text = open(sys.argv[1]).read()
for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[\w$.\[\]]+)\s*\(", text, re.M):
    if match.group(1) not in ("module", "input", "output", "wire", "inout", "assign"):
        masters[match.group(1)] += 1

cells = sum(count for master, count in masters.items() if "ASAP7" in master)
macros = {master: count for master, count in masters.items() if "ASAP7" not in master}
slvt = sum(count for master, count in masters.items() if master.endswith("_SL"))
flops = sum(count for master, count in masters.items() if master.startswith(("DFF", "SDF")))
plain = sum(count for master, count in masters.items()
            if "ASAP7" in master and not master.startswith(("BUF", "TIE")))
print(f"cells {cells}")
print(f"cells without buffers and ties {plain}")
print(f"flops {flops}")
print(f"slvt {slvt} ({100.0 * slvt / max(cells, 1):.1f}%)")
for master, count in sorted(macros.items()):
    print(f"block {master} {count}")

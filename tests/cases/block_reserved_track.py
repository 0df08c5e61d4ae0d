#!/usr/bin/env python3
# Run as: block_reserved_track.py LEF [OUTPUT]. Lays an M7 obstruction across
# the first opening of the abstract, which is a reserved M7 track, so that
# scripts/check_abstract.py must fail. OUTPUT defaults to LEF itself.
import re
import sys

source = sys.argv[1]
target = sys.argv[2] if len(sys.argv) > 2 else source
lines = open(source).read().split("\n")

# M7 OBSTRUCTIONS
start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
layer = next(index for index in range(start, len(lines)) if lines[index].split()[:2] == ["LAYER", "M7"])
rects = []
for line in lines[layer + 1:]:
    match = re.match(r"\s*RECT (\S+) (\S+) (\S+) (\S+) ;", line)
    if not match:
        break
    rects.append(tuple(float(value) for value in match.groups()))
rects.sort()

# the first gap between two obstructions that span the die's height
first, second = rects[0], rects[1]
if second[0] <= first[2]:
    sys.exit(f"block_reserved_track: no opening between the first two M7 obstructions of {source}")
blocker = f"        RECT {first[2]:g} {first[1]:g} {second[0]:g} {first[3]:g} ;"
lines.insert(layer + 1, blocker)
open(target, "w").write("\n".join(lines))
print(f"block_reserved_track: {blocker.strip()} on M7 in {target}")

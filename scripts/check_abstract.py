#!/usr/bin/env python3
# Run as: python3 scripts/check_abstract.py LEF [--build BUILD], from the
# project's root. The reserved tracks, engines and pins come from the final
# DEF of both levels, widths and spacings from the kit's technology LEF.
import argparse
import os
import re
import sys
from collections import defaultdict

LEVEL = "qce_top"
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
SUPPLY_LAYERS = ["M8", "M9"]

failures = []


def fail(key, message):
    failures.append(f"{key}: {LEVEL}: {message}")


def verdict():
    for failure in failures[:30]:
        print(f"MISS {failure}")
    if failures:
        print(f"FAIL check_abstract {LEVEL}: {len(failures)} misses")
        sys.exit(1)
    print(f"PASS check_abstract {LEVEL}")
    sys.exit(0)


# TECHNOLOGY
def read_tech(path, dbu):
    layers = {}
    name = None
    in_table = False
    for line in open(path):
        match = re.match(r"\s*LAYER\s+(\S+)\s*$", line)
        if match and name is None:
            name = match.group(1)
            layers[name] = {}
            continue
        if name is None:
            continue
        if re.match(rf"\s*END\s+{re.escape(name)}\s*$", line):
            name = None
            continue
        # the spacing table's last row is the spacing to wide metal
        if re.match(r"\s*SPACINGTABLE", line):
            in_table = True
            continue
        if in_table:
            match = re.match(r"\s*WIDTH\s+\S+\s+(\S+)", line)
            if match:
                layers[name]["WIDE_SPACING"] = round(float(match.group(1)) * dbu)
            if ";" in line:
                in_table = False
            continue
        for key in ("DIRECTION", "PITCH", "WIDTH", "SPACING"):
            match = re.match(rf"\s*{key}\s+(\S+)", line)
            if match and key not in layers[name]:
                value = match.group(1)
                layers[name][key] = value if key == "DIRECTION" else round(float(value) * dbu)
    return layers


# DEF
ORIENTATIONS = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}


def transform(box, x, y, orientation):
    x0, y0, x1, y1 = box
    corners = {
        "N": [(x0, y0), (x1, y1)],
        "S": [(-x0, -y0), (-x1, -y1)],
        "E": [(-y0, x0), (-y1, x1)],
        "W": [(y0, -x0), (y1, -x1)],
        "FN": [(-x0, y0), (-x1, y1)],
        "FS": [(x0, -y0), (x1, -y1)],
        "FE": [(y0, x0), (y1, x1)],
        "FW": [(-y0, -x0), (-y1, -x1)],
    }[orientation]
    xs = [point[0] + x for point in corners]
    ys = [point[1] + y for point in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def read_def(path, sections):
    """Die, track patterns, and from the sections asked for, signal pin shapes and engine placements."""
    design = {"tracks": defaultdict(list), "pins": defaultdict(list), "engines": []}
    wanted = set(sections)
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if section is None:
                match = re.match(r"UNITS DISTANCE MICRONS (\d+)", line)
                if match:
                    design["dbu"] = int(match.group(1))
                match = re.match(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    design["die"] = tuple(int(value) for value in match.groups())
                match = re.match(r"TRACKS ([XY]) (-?\d+) DO (\d+) STEP (\d+) LAYER (\S+)", line)
                if match:
                    axis, origin, count, step, layer = match.groups()
                    design["tracks"][layer].append((axis, int(origin), int(count), int(step)))
                word = line.split(" ", 1)[0]
                if word in wanted:
                    section = word
                elif word in ("VIAS", "COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS") and not wanted:
                    break
                continue
            if line.startswith("END "):
                wanted.discard(section)
                section = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if section == "COMPONENTS":
                match = re.match(r"\s*- (\S+) qce_engine .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.S)
                if match:
                    name, x, y, orientation = match.groups()
                    design["engines"].append((name, int(x), int(y), orientation))
            elif section == "PINS":
                match = re.match(r"\s*- (\S+) ", text)
                if not match or re.search(r"\+ USE (POWER|GROUND)", text):
                    continue
                name = match.group(1)
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
                if not placed:
                    fail("abstract_pins", f"pin {name} is not placed in {path}")
                    continue
                x, y, orientation = int(placed.group(1)), int(placed.group(2)), placed.group(3)
                for layer, *box in re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text):
                    design["pins"][name].append((layer, transform(tuple(int(v) for v in box), x, y, orientation)))
    if wanted:
        fail("check_abstract", f"{path} has no {' or '.join(sorted(wanted))} section")
    if "die" not in design or "dbu" not in design:
        fail("check_abstract", f"{path} has no DIEAREA or UNITS")
    return design


def reserved_tracks(design, layer, direction, pitch, low, high):
    """Every fourth track: one pitch below the first of the three kept patterns."""
    axis = "Y" if direction == "HORIZONTAL" else "X"
    kept = sorted(origin for pattern_axis, origin, count, step in design["tracks"][layer]
                  if pattern_axis == axis and step == 4 * pitch)
    if len(kept) != 3 or kept[1] - kept[0] != pitch or kept[2] - kept[1] != pitch:
        return None
    return [track for track in range(kept[0] - pitch, high + 1, 4 * pitch) if track >= low]


# LEF
def read_lef(path, dbu):
    tokens = open(path).read().replace(";", " ; ").split()
    macro = {"pins": {}, "obs": defaultdict(list), "rule_width": {}}
    index = 0

    def number(token):
        return round(float(token) * dbu)

    pin = None
    layer = None
    in_obs = False
    while index < len(tokens):
        token = tokens[index]
        if token == "MACRO":
            macro["name"] = tokens[index + 1]
            index += 2
        elif token == "SIZE":
            macro["size"] = (number(tokens[index + 1]), number(tokens[index + 3]))
            index += 4
        elif token == "PIN":
            pin = tokens[index + 1]
            macro["pins"][pin] = {"use": None, "shapes": []}
            index += 2
        elif token == "USE" and pin:
            macro["pins"][pin]["use"] = tokens[index + 1]
            index += 2
        elif token == "OBS":
            in_obs = True
            pin = None
            index += 1
        elif token == "LAYER":
            layer = tokens[index + 1]
            index += 2
        elif token == "DESIGNRULEWIDTH" and in_obs:
            macro["rule_width"][layer] = number(tokens[index + 1])
            index += 2
        elif token == "RECT":
            box = tuple(number(value) for value in tokens[index + 1:index + 5])
            box = (min(box[0], box[2]), min(box[1], box[3]), max(box[0], box[2]), max(box[1], box[3]))
            if in_obs:
                macro["obs"][layer].append(box)
            elif pin:
                macro["pins"][pin]["shapes"].append((layer, box))
            index += 5
        elif token == "END":
            # OBS holds only layers and shapes, so its first END closes it.
            if in_obs:
                in_obs = False
            elif pin and index + 1 < len(tokens) and tokens[index + 1] == pin:
                pin = None
                index += 1
            index += 1
        else:
            index += 1
    return macro


# GEOMETRY
class Index:
    """Rectangles binned on a coarse grid, for overlap queries."""

    def __init__(self, rects, bin_size=5000):
        self.bin = bin_size
        self.bins = defaultdict(list)
        for rect in rects:
            for key in self.keys(rect):
                self.bins[key].append(rect)

    def keys(self, rect):
        for column in range(rect[0] // self.bin, (rect[2] - 1) // self.bin + 1):
            for row in range(rect[1] // self.bin, (rect[3] - 1) // self.bin + 1):
                yield column, row

    def overlapping(self, rect):
        for key in self.keys(rect):
            for other in self.bins.get(key, ()):
                if overlap(rect, other):
                    return other
        return None


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def clip(rect, die):
    return (max(rect[0], die[0]), max(rect[1], die[1]), min(rect[2], die[2]), min(rect[3], die[3]))


def uncovered(die, covers, vertical):
    """Area of the die that no cover reaches, and one box of it, by a sweep."""
    if vertical:
        swap = lambda rect: rect
    else:
        swap = lambda rect: (rect[1], rect[0], rect[3], rect[2])
    low, span_low, high, span_high = swap(die)
    rects = [swap(clip(rect, die)) for rect in covers]
    rects = [rect for rect in rects if rect[0] < rect[2] and rect[1] < rect[3]]
    edges = sorted({low, high, *(rect[0] for rect in rects), *(rect[2] for rect in rects)})
    starts = defaultdict(list)
    for rect in rects:
        starts[rect[0]].append(rect)
    active = []
    area = 0
    example = None
    for start, end in zip(edges, edges[1:]):
        active = [rect for rect in active if rect[2] > start] + starts.get(start, [])
        reach = span_low
        for rect in sorted(active, key=lambda rect: rect[1]):
            if rect[1] > reach:
                area += (rect[1] - reach) * (end - start)
                example = example or swap((start, reach, end, rect[1]))
            reach = max(reach, rect[3])
        if reach < span_high:
            area += (span_high - reach) * (end - start)
            example = example or swap((start, reach, end, span_high))
    return area, example


def main():
    parser = argparse.ArgumentParser(description="check the hand-off abstract of qce_top")
    parser.add_argument("lef")
    parser.add_argument("--build", default="build")
    options = parser.parse_args()
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    tech_path = f"{flow_home}/platforms/asap7/lef/asap7_tech_1x_201209.lef"
    top_path = f"{options.build}/qce_top/final.def"
    engine_path = f"{options.build}/qce_engine/final.def"
    for path in (options.lef, tech_path, top_path, engine_path):
        if not os.path.isfile(path):
            fail("check_abstract", f"cannot read {path}")
    if failures:
        verdict()

    top = read_def(top_path, ["COMPONENTS", "PINS"])
    engine = read_def(engine_path, [])
    if failures:
        verdict()
    dbu = top["dbu"]
    die = top["die"]
    um = lambda value: value / dbu
    tech = read_tech(tech_path, dbu)
    macro = read_lef(options.lef, dbu)
    if macro.get("name") != LEVEL:
        fail("check_abstract", f"{options.lef} holds macro {macro.get('name')}, not {LEVEL}")
        verdict()
    if macro.get("size") != (die[2] - die[0], die[3] - die[1]):
        fail("abstract_pins", f"SIZE {macro.get('size')} differs from the die {die}")

    # PINS
    signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
    matched = 0
    for name, shapes in top["pins"].items():
        if name not in signal_pins:
            fail("abstract_pins", f"pin {name} is missing")
        elif sorted(signal_pins[name]["shapes"]) != sorted(shapes):
            fail("abstract_pins", f"pin {name} has {signal_pins[name]['shapes']}, the layout {shapes}")
        else:
            matched += 1
    for name in signal_pins:
        if name not in top["pins"]:
            fail("abstract_pins", f"pin {name} is not a pin of the layout")
    print(f"FIGURE abstract_signal_pins {matched}")
    for name in ("VDD", "VSS"):
        layers = {layer for layer, box in macro["pins"].get(name, {"shapes": []})["shapes"]}
        for layer in SUPPLY_LAYERS:
            if layer not in layers:
                fail("abstract_pins", f"supply pin {name} has no shape on {layer}")

    obstructions = {layer: Index(macro["obs"].get(layer, [])) for layer in SIGNAL_LAYERS}
    pin_shapes = defaultdict(list)
    for pin in macro["pins"].values():
        for layer, box in pin["shapes"]:
            pin_shapes[layer].append(box)
    pin_index = {layer: Index(boxes) for layer, boxes in pin_shapes.items()}
    print(f"FIGURE abstract_obstructions {sum(len(macro['obs'].get(layer, [])) for layer in SIGNAL_LAYERS)}")

    # RESERVED TRACKS
    # A reserved track is open when no obstruction or pin of its layer comes
    # within its wire width plus one spacing on each side, over the whole top
    # for M7 and over each engine's outline for M6. The spacing is the
    # layer's minimum where the obstructions carry the minimum width as their
    # design rule width, and the spacing to wide metal otherwise.
    openings = defaultdict(list)

    # An obstruction without a design rule width of the layer's minimum width
    # counts as wide metal, which asks for the wider spacing.
    def spacing_to_obstruction(layer):
        if macro["rule_width"].get(layer) == tech[layer]["WIDTH"]:
            return tech[layer]["SPACING"]
        return tech[layer].get("WIDE_SPACING", tech[layer]["SPACING"])

    def half_opening(layer):
        return tech[layer]["WIDTH"] // 2 + spacing_to_obstruction(layer)

    def judge(layer, window, label):
        blocker = obstructions[layer].overlapping(window)
        kind = "obstruction"
        if blocker is None and layer in pin_index:
            blocker = pin_index[layer].overlapping(window)
            kind = "pin"
        if blocker is not None:
            fail("abstract_reserved_tracks", f"{label} is blocked by the {layer} {kind} "
                 f"{[um(value) for value in blocker]} um")
            return False
        return True

    half = half_opening("M7")
    tracks = reserved_tracks(top, "M7", tech["M7"]["DIRECTION"], tech["M7"]["PITCH"], die[0], die[2])
    open_m7 = 0
    if not tracks:
        fail("abstract_reserved_tracks", "the top's M7 track grid shows no reserved tracks")
    for x in tracks or []:
        window = clip((x - half, die[1], x + half, die[3]), die)
        openings["M7"].append(window)
        open_m7 += judge("M7", window, f"reserved M7 track at x {um(x)} um")
    print(f"FIGURE abstract_reserved_m7_open {open_m7}")
    print(f"FIGURE abstract_reserved_m7_blocked {len(tracks or []) - open_m7}")

    half = half_opening("M6")
    engine_die = engine["die"]
    tracks = reserved_tracks(engine, "M6", tech["M6"]["DIRECTION"], tech["M6"]["PITCH"], engine_die[1], engine_die[3])
    if not tracks:
        fail("abstract_reserved_tracks", "the engine's M6 track grid shows no reserved tracks")
    if len(top["engines"]) != 8:
        fail("abstract_reserved_tracks", f"{len(top['engines'])} engines in the top, expected 8")
    open_m6 = 0
    total_m6 = 0
    for name, x, y, orientation in top["engines"]:
        if orientation not in ("N", "FS"):
            fail("abstract_reserved_tracks", f"{name} stands in {orientation}")
            continue
        for track in tracks or []:
            # A component's location is the lower left corner of its box once oriented.
            outline = transform(engine_die, 0, 0, orientation)
            window = transform((engine_die[0], track - half, engine_die[2], track + half),
                               x - outline[0], y - outline[1], orientation)
            openings["M6"].append(window)
            total_m6 += 1
            open_m6 += judge("M6", window, f"reserved M6 track of {name} at y {um(window[1] + half)} um")
    print(f"FIGURE abstract_reserved_m6_open {open_m6}")
    print(f"FIGURE abstract_reserved_m6_blocked {total_m6 - open_m6}")

    # PIN ACCESS
    # A signal pin is reachable when its shape, grown by its layer's spacing,
    # meets no obstruction of its layer, and it either touches the die edge,
    # where a wire comes in on the pin's own layer, or an adjacent layer is
    # free above or below it, where a via can land. Any other pin is enclosed.
    enclosed = 0
    for name, pin in signal_pins.items():
        for layer, box in pin["shapes"]:
            if layer not in SIGNAL_LAYERS:
                fail("abstract_pin_access", f"pin {name} is on {layer}, outside M1 to M7")
                enclosed += 1
                continue
            spacing = spacing_to_obstruction(layer)
            clearance = clip((box[0] - spacing, box[1] - spacing, box[2] + spacing, box[3] + spacing), die)
            openings[layer].append(clearance)
            blocker = obstructions[layer].overlapping(clearance)
            at_edge = box[0] <= die[0] or box[1] <= die[1] or box[2] >= die[2] or box[3] >= die[3]
            level = SIGNAL_LAYERS.index(layer)
            neighbours = [SIGNAL_LAYERS[i] for i in (level - 1, level + 1) if 0 <= i < len(SIGNAL_LAYERS)]
            via_access = any(obstructions[other].overlapping(clearance) is None for other in neighbours)
            if blocker is not None:
                fail("abstract_pin_access", f"pin {name} on {layer} meets the obstruction "
                     f"{[um(value) for value in blocker]} um")
                enclosed += 1
            elif not at_edge and not via_access:
                fail("abstract_pin_access", f"pin {name} on {layer} is inside the die and covered on "
                     f"{' and '.join(neighbours)}")
                enclosed += 1
    print(f"FIGURE abstract_enclosed_pins {enclosed}")

    # COVER
    # Everything else on M1 to M7 must be obstructed, or the chip's router
    # would take the block's own routing space.
    for layer in SIGNAL_LAYERS:
        vertical = tech[layer]["DIRECTION"] == "VERTICAL"
        area, example = uncovered(die, macro["obs"].get(layer, []) + openings.get(layer, []), vertical)
        if area:
            fail("abstract_cover", f"{layer} leaves {area / dbu / dbu:.3f} um2 outside the openings unobstructed, "
                 f"for example {[um(value) for value in example]} um")
    verdict()


if __name__ == "__main__":
    main()

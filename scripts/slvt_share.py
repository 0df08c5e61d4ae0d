#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1", "assign"}
PHYSICAL = {"SPACER", "WELLTAP"}
LIMIT = 35.0


def fail(message):
    print(f"MISS slvt_share: {message}")
    print("FAIL slvt_share")
    sys.exit(1)


def kit_classes(lef_dir):
    classes = {}
    files = sorted(glob.glob(os.path.join(lef_dir, "asap7sc7p5t_28_*_1x_*.lef")))
    if len(files) != len(FLAVOURS):
        fail(f"expected {len(FLAVOURS)} standard-cell LEFs in {lef_dir}, found {len(files)}")
    for path in files:
        master = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                master = words[1]
            elif words[:1] == ["CLASS"] and master is not None:
                classes[master] = [word for word in words[1:] if word != ";"]
                master = None
    if not classes:
        fail(f"no cell classes read from {lef_dir}")
    return classes


def statements(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")

    # comments, attributes and escaped names
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"\\\S+", "ESCAPED", text)

    modules = re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat module")
    name, body = modules[0]
    _, _, body = body.partition(";")
    return name, [statement.strip() for statement in body.split(";") if statement.strip()]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lef-dir", default=os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef"))
    arguments = parser.parse_args()

    classes = kit_classes(arguments.lef_dir)
    module, body = statements(arguments.netlist)

    # COUNT INSTANCES
    # Standard cells are the kit's CORE cells, ties included. Macros and
    # hardened blocks have no entry in the kit's LEFs, and fill, decap (CORE
    # SPACER) and taps (CORE WELLTAP) are physical only, so all of these stay
    # out of both counts.
    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    skipped = {"physical": 0, "macro": 0}
    for statement in body:
        words = statement.split()
        if words[0] in DECLARATIONS:
            continue
        match = re.match(r"([A-Za-z_]\w*)\s+(#\s*\(.*?\)\s*)?(\w+)\s*\(.*\)$", statement, flags=re.S)
        if not match:
            fail(f"unparsed statement in {module}: {statement[:80]}")
        master = match.group(1)
        if master not in classes:
            if "ASAP7" in master:
                fail(f"{master} is not in the kit's standard-cell LEFs")
            skipped["macro"] += 1
            continue
        lef_class = classes[master]
        if lef_class[0] != "CORE":
            fail(f"{master} has LEF class {' '.join(lef_class)}, not CORE")
        if lef_class[1:] and lef_class[1] in PHYSICAL:
            skipped["physical"] += 1
            continue
        suffix = re.search(r"_ASAP7_75t_(\w+)$", master)
        if not suffix or suffix.group(1) not in FLAVOURS:
            fail(f"cannot tell the threshold flavour of {master}")
        counts[FLAVOURS[suffix.group(1)]] += 1

    # VERDICT
    cells = sum(counts.values())
    if cells == 0:
        fail(f"no standard cells found in {arguments.netlist}")
    share = 100.0 * counts["SLVT"] / cells
    mix = ", ".join(f"{flavour} {count}" for flavour, count in counts.items())
    print(f"{module}: {cells} standard cells ({mix}); left out {skipped['physical']} fill, decap and tap "
          f"cells and {skipped['macro']} macros")
    print(f"FIGURE slvt_share_{module} {share:.2f}")
    if share > LIMIT:
        fail(f"{module}: {share:.2f}% SLVT is over {LIMIT:g}%")
    print(f"PASS slvt_share {module}: {share:.2f}% SLVT, limit {LIMIT:g}%")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError, IndexError) as error:
        fail(f"stopped: {error}")

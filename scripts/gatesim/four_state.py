#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time

# The helpers sit beside this script, and no bytecode cache may land in the checkout.
sys.dont_write_bytecode = True
import models  # noqa: E402
import netlist  # noqa: E402

TIMEOUT = 4 * 3600  # seconds for each build and each run


def main():
    parser = argparse.ArgumentParser(
        description="Four-state Icarus simulation of a gate-level netlist from an all-X start through both resets.")
    parser.add_argument("netlists", nargs="+", help="netlist files, the design's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for models, builds and logs")
    parser.add_argument("--core-reset-cycles", type=int, default=48)
    parser.add_argument("--apb-reset-cycles", type=int, default=4)
    parser.add_argument("--idle-pclk-cycles", type=int, default=64)
    arguments = parser.parse_args()

    work = arguments.work
    try:
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise netlist.NetlistError(f"no netlist {path}")
        os.makedirs(work, exist_ok=True)
        modules = netlist.read_modules(arguments.netlists)
        if arguments.top not in modules:
            raise netlist.NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        files, _ = models.build_cells(work, modules)
        chains, classes = models.write_harness(os.path.join(work, "gatesim_dut.sv"), modules[arguments.top],
                                               four_state=True)
    except (netlist.NetlistError, subprocess.CalledProcessError) as error:
        print(f"four_state: FAIL {error}")
        return 1

    controls = classes["control"]
    qualified = list(classes["qualified"])
    parameters = {
        "CHAINS": chains,
        "CONTROLS": len(controls),
        "QUALIFIED": len(qualified),
        "CORE_QUIET": max(len(classes["core_quiet"]), 1),
        "APB_QUIET": max(len(classes["apb_quiet"]), 1),
        "CHECK_QUIET": 1 if classes["core_quiet"] or classes["apb_quiet"] else 0,
        "CORE_RESET_CYCLES": arguments.core_reset_cycles,
        "APB_RESET_CYCLES": arguments.apb_reset_cycles,
        "IDLE_PCLK_CYCLES": arguments.idle_pclk_cycles,
        "TRAFFIC": 1 if classes["traffic"] else 0,
    }
    print(f"four_state: {arguments.top}, controls {' '.join(controls)}")
    print("four_state: known while their valid is high "
          + " ".join(f"{port} ({valid})" for port, valid in classes["qualified"].items()))
    if parameters["CHECK_QUIET"]:
        print(f"four_state: low in core reset {' '.join(classes['core_quiet'])}, "
              f"low in APB reset {' '.join(classes['apb_quiet'])}")

    # BUILD AND RUN
    image = os.path.join(work, "four_state.vvp")
    testbench = os.path.join(models.ROOT, "tb/four_state_tb.sv")
    sources = [testbench, os.path.join(work, "gatesim_dut.sv")] + files + arguments.netlists
    command = ["iverilog", "-g2012", "-o", image, "-s", "four_state_tb"]
    command += [f"-Pfour_state_tb.{name}={value}" for name, value in parameters.items()]
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if built.returncode != 0:
        print(f"four_state: FAIL iverilog build failed, see {work}/build.log")
        return 1
    print(f"four_state: built in {time.time() - started:.0f} s")
    started = time.time()
    log_path = os.path.join(work, "simulation.log")
    with open(log_path, "w") as log:
        ran = subprocess.run(["vvp", "-n", image], stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    print(f"four_state: simulated in {time.time() - started:.0f} s")

    # RESULTS
    # The testbench numbers the controls from the least significant bit of
    # the harness vector, which lists them most significant first.
    def named(line):
        found = re.match(r"four_state: (control|qualified) (\d+) (.*)", line)
        if not found:
            return line
        names = controls if found.group(1) == "control" else qualified
        index = int(found.group(2))
        return f"four_state: {names[len(names) - 1 - index]} {found.group(3)}"

    with open(log_path) as log:
        lines = [named(line.rstrip()) for line in log if line.startswith("four_state:")]
    for line in lines:
        print(line)
    known = sum(1 for line in lines if re.match(r"four_state: \w+ known in \d+ samples", line))
    known += sum(1 for line in lines if re.match(r"four_state: \w+ unknown in 0 of \d+ samples with", line))
    passed = any(line.startswith(f"four_state: PASS {len(controls)} controls") for line in lines)
    if ran.returncode != 0 or not passed or known != len(controls) + len(qualified):
        print(f"four_state: FAIL {arguments.top} ({known} of {len(controls) + len(qualified)} outputs known, "
              f"exit {ran.returncode})")
        return 1
    print(f"four_state: PASS {arguments.top}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except subprocess.TimeoutExpired as error:
        print(f"four_state: FAIL {error.cmd[0]} ran over {TIMEOUT} s")
        sys.exit(1)

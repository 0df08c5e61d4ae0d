#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

# The helpers sit beside this script, and no bytecode cache may land in the checkout.
sys.dont_write_bytecode = True
import models  # noqa: E402
import netlist  # noqa: E402

TIMEOUT = 4 * 3600  # seconds for each build and each run


def trace_chains(design, top, max_length):
    module = design.modules[top]
    outputs = netlist.bits_of(module, "scan_out")
    inputs = netlist.bits_of(module, "scan_in")
    chains = []
    problems = []
    owner = {}
    memo = {}
    for output in sorted(outputs, key=lambda bit: bit[1] or 0):
        index = output[1] or 0
        start, flops, inversion, latches, reason = design.trace(top, output, memo)
        chains.append((index, len(flops), inversion, latches, flops))
        if reason is not None:
            problems.append(f"chain {index} is broken {len(flops)} flops before scan_out[{index}]: {reason}")
        elif start not in inputs:
            problems.append(f"chain {index} starts at {netlist.bit_name(start)}, not at a scan input")
        elif start != ("scan_in", output[1]):
            problems.append(f"chain {index} starts at {netlist.bit_name(start)}, not at scan_in[{index}]")
        if not flops:
            problems.append(f"chain {index} holds no flop")
        if len(flops) > max_length:
            problems.append(f"chain {index} holds {len(flops)} flops, over the limit of {max_length}")
        for flop in flops:
            if flop in owner:
                problems.append(f"{flop} is on chains {owner[flop]} and {index}")
            owner[flop] = index

    scan_flops = design.scan_flops(top)
    unchained = [flop for flop in scan_flops if flop not in owner]
    if unchained:
        problems.append(f"{len(unchained)} of {len(scan_flops)} scan flops are on no chain, "
                        f"such as {' '.join(unchained[:5])}")
    plain = design.other_flops(top)
    if plain:
        problems.append(f"{len(plain)} flops have no scan input, such as {' '.join(plain[:5])}")
    return sorted(chains), problems, len(scan_flops)


def simulate(arguments, files, chains_path, chain_count, cycles, blocks):
    work = arguments.work
    testbench = os.path.join(models.ROOT, "tb/scan_shift_tb.sv")
    sources = [testbench, os.path.join(work, "gatesim_dut.sv")] + files + arguments.netlists
    log_path = os.path.join(work, "simulation.log")
    if arguments.simulator == "verilator":
        # Each block netlist under the top is verilated once as a hierarchical
        # block, which keeps the build of a top with eight engines to minutes.
        build = os.path.join(work, "verilator")
        config = os.path.join(work, "blocks.vlt")
        with open(config, "w") as handle:
            handle.write("`verilator_config\n")
            handle.writelines(f'hier_block -module "{block}"\n' for block in blocks)
        command = ["verilator", "--binary", "--timing", "-j", str(arguments.threads),
                   "--top-module", "scan_shift_tb", f"-GCHAINS={chain_count}", f"-GCYCLES={cycles}",
                   "--timescale", "1ps/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-MULTIDRIVEN",
                   "--x-assign", "unique", "--x-initial", "unique", "-Mdir", build, "-o", "scan_shift"]
        if blocks:
            command += ["--hierarchical", config]
        run = [os.path.join(build, "scan_shift"), "+verilator+rand+reset+2", "+verilator+seed+7",
               f"+chains={chains_path}"]
    else:
        image = os.path.join(work, "scan_shift.vvp")
        command = ["iverilog", "-g2012", "-o", image, "-s", "scan_shift_tb",
                   f"-Pscan_shift_tb.CHAINS={chain_count}", f"-Pscan_shift_tb.CYCLES={cycles}"]
        run = ["vvp", "-n", image, f"+chains={chains_path}"]
    started = time.time()
    with open(os.path.join(work, "build.log"), "w") as log:
        built = subprocess.run(command + sources, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    if built.returncode != 0:
        print(f"scan_shift: FAIL {arguments.simulator} build failed, see {work}/build.log")
        return False
    print(f"scan_shift: built in {time.time() - started:.0f} s")
    started = time.time()
    with open(log_path, "w") as log:
        ran = subprocess.run(run, stdout=log, stderr=subprocess.STDOUT, timeout=TIMEOUT)
    print(f"scan_shift: simulated in {time.time() - started:.0f} s")
    with open(log_path) as log:
        lines = [line.rstrip() for line in log if line.startswith("scan_shift:")]
    for line in lines:
        print(line)
    flushed = sum(1 for line in lines if re.match(r"scan_shift: chain \d+ length \d+ .* flushed", line))
    passed = any(line.startswith(f"scan_shift: PASS {chain_count} chains") for line in lines)
    if ran.returncode != 0 or not passed or flushed != chain_count:
        print(f"scan_shift: FAIL simulation ({flushed} of {chain_count} chains flushed, exit {ran.returncode})")
        return False
    return True


def main():
    parser = argparse.ArgumentParser(
        description="Trace the scan chains of a gate-level netlist and flush every chain in a shift simulation.")
    parser.add_argument("netlists", nargs="+", help="netlist files, the design's first")
    parser.add_argument("--top", required=True)
    parser.add_argument("--work", required=True, help="folder for models, builds and logs")
    parser.add_argument("--max-length", type=int, default=1500)
    parser.add_argument("--simulator", choices=("verilator", "icarus"), default="verilator")
    parser.add_argument("--threads", type=int, default=4)
    arguments = parser.parse_args()

    try:
        for path in arguments.netlists:
            if not os.path.isfile(path):
                raise netlist.NetlistError(f"no netlist {path}")
        # A build that crashed can leave a truncated source behind, which
        # Verilator's hierarchical mode does not write again.
        shutil.rmtree(arguments.work, ignore_errors=True)
        os.makedirs(arguments.work)
        modules = netlist.read_modules(arguments.netlists)
        if arguments.top not in modules:
            raise netlist.NetlistError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        files, cells = models.build_cells(arguments.work, modules)
        design = netlist.Design(modules, cells)
        chains, problems, flop_count = trace_chains(design, arguments.top, arguments.max_length)
        chain_count, _ = models.write_harness(os.path.join(arguments.work, "gatesim_dut.sv"),
                                              modules[arguments.top], four_state=False)
    except (netlist.NetlistError, subprocess.CalledProcessError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1

    # CHAIN TABLE
    chains_path = os.path.join(arguments.work, "chains.txt")
    with open(chains_path, "w") as table, open(os.path.join(arguments.work, "chain_flops.txt"), "w") as listing:
        for index, length, inversion, latches, flops in chains:
            table.write(f"{index} {length} {inversion}\n")
            listing.write(f"chain {index} flops {length}\n")
            listing.writelines(f"  {flop}\n" for flop in flops)
    print(f"scan_shift: {arguments.top}, {len(chains)} chains, {flop_count} scan flops")
    print("scan_shift: chain  flops  inversion  latches")
    for index, length, inversion, latches, flops in chains:
        print(f"scan_shift: {index:5d}  {length:5d}  {inversion:9d}  {latches:7d}")
    for problem in problems:
        print(f"scan_shift: FAIL {problem}")

    cycles = 2 * max(length for _, length, _, _, _ in chains) + 64
    blocks = sorted(name for name in modules if name != arguments.top)
    simulated = simulate(arguments, files, chains_path, chain_count, cycles, blocks)
    if problems or not simulated:
        print(f"scan_shift: FAIL {arguments.top}")
        return 1
    print(f"scan_shift: PASS {arguments.top}, {chain_count} chains flushed")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except subprocess.TimeoutExpired as error:
        print(f"scan_shift: FAIL {error.cmd[0]} ran over {TIMEOUT} s")
        sys.exit(1)

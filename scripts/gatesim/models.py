import glob
import os
import re
import subprocess

import netlist

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LIBERTY = os.path.join(FLOW_HOME, "platforms/asap7/lib/NLDM")
CLOCK_GATE = os.path.join(ROOT, "tb/cells/ICGx1_ASAP7_75t_R.sv")
MEMORIES = [os.path.join(ROOT, "tb/models/fakeram_256x64.sv"), os.path.join(ROOT, "tb/models/fakeram_256x128.sv")]


def liberty_files():
    files = []
    for tag in ("L", "R", "SL"):
        for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
            found = sorted(glob.glob(f"{LIBERTY}/asap7sc7p5t_{group}_{tag}VT_TT_nldm_*.lib*"))
            if not found:
                raise netlist.NetlistError(f"no {group} {tag}VT Liberty file in {LIBERTY}")
            files.append(found[0])
    return files


def build_cells(work, modules):
    """Write the run-time cell library for the masters of the netlists and
    return its files and cell modules. Logic cells and flops come from the kit's
    Liberty functions. Yosys leaves the clock gates out, so they take the
    project's own gate model under each used name. Physical cells with no
    pins get empty modules."""
    os.makedirs(work, exist_ok=True)
    liberty_cells = os.path.join(work, "cells_liberty.v")
    script = "; ".join(f"read_liberty -ignore_miss_func {path}" for path in liberty_files())
    env = dict(os.environ, TMPDIR="/tmp")
    subprocess.run(["yosys", "-q", "-p", f"{script}; write_verilog -noattr {liberty_cells}"],
                   check=True, env=env)
    cells = netlist.read_modules([liberty_cells] + MEMORIES, ports_only=True)

    used = {}
    for module in modules.values():
        for instance in module.instances:
            used.setdefault(instance.master, []).append(instance)

    with open(CLOCK_GATE) as handle:
        gate_text = handle.read()
    extra_path = os.path.join(work, "cells_extra.v")
    with open(extra_path, "w") as extra:
        for master, instances in sorted(used.items()):
            if master in modules or master in cells:
                continue
            if re.match(r"^ICG\w+_ASAP7_75t_\w+$", master):
                extra.write(re.sub(r"\bICGx1_ASAP7_75t_R\b", master, gate_text) + "\n")
            elif all(not instance.pins for instance in instances):
                extra.write(f"module {master} ();\nendmodule\n")
            else:
                raise netlist.NetlistError(f"no model for cell {master} ({instances[0].name})")
    cells.update(netlist.read_modules([extra_path], ports_only=True))
    return [liberty_cells, extra_path] + MEMORIES, cells


# PORT CLASSES
# Every port of a simulated design must be listed here, so that a new port
# is classified before the simulations accept it. Inputs hold a constant or
# X in the idle period. Control outputs must never be X or Z after reset.
# The last flag belongs to its beat and comes from a data register without
# reset, so it must be known only while its valid is high.
PORTS = {
    "qce_engine": {
        "inputs": {
            "ev0_valid": "0", "ev1_valid": "0", "ev0_age": "x", "ev1_age": "x",
            "ev0_data": "x", "ev1_data": "x",
            "res_grant": "0", "smp_grant": "0",
            "msk_valid": "0", "msk_data": "x", "msk_entry": "x",
            "cfg_impair_k": "0", "cfg_impair_restart": "0", "cfg_ack_every": "2",
            "cfg_range_limit": "32", "cfg_init_cwnd": "12000", "cfg_valid_clear": "0",
        },
        "control": ["ev_credit", "res_request", "res_request_last", "res_valid",
                    "smp_request", "smp_valid", "sts_idle", "sts_mask_drop"],
        "qualified": {"res_last": "res_valid"},
        "data": ["res_data", "res_kind", "smp_data", "smp_tag", "scan_out"],
        "core_quiet": [],
        "apb_quiet": [],
        "traffic": {},
    },
    "qce_top": {
        "inputs": {
            "ev0_valid": "0", "ev1_valid": "0", "ev0_data": "x", "ev1_data": "x",
            "res0_ready": "1", "res1_ready": "1",
            "cph_sample_ready": "1", "cph_mask_valid": "0", "cph_mask_data": "x", "cph_mask_tag": "x",
            "psel": "0", "penable": "0", "pwrite": "x", "paddr": "x", "pwdata": "x",
        },
        "control": ["ev0_ready", "ev1_ready", "res0_valid", "res1_valid",
                    "cph_sample_valid", "pready", "pslverr"],
        "qualified": {"res0_last": "res0_valid", "res1_last": "res1_valid"},
        "data": ["res0_data", "res1_data", "res0_kind", "res1_kind", "cph_sample_data",
                 "cph_sample_tag", "prdata", "scan_out"],
        "core_quiet": ["ev0_ready", "ev1_ready", "res0_valid", "res1_valid", "cph_sample_valid"],
        "apb_quiet": ["pready"],
        "traffic": {
            "ev0_valid": "event_valid",
            "ev0_data": "event_data",
            "cph_mask_valid": "mask_valid",
            "cph_mask_tag": "mask_tag",
            "cph_mask_data": "mask_valid ? 40'h12_3456_789A : {40{1'bx}}",
            "event_ready": "ev0_ready",
            "sample_valid": "cph_sample_valid",
            "sample_tag": "cph_sample_tag",
            "beat_valid": "{res1_valid, res0_valid}",
            "beat_last": "{res1_last, res0_last}",
            "beat_content": "{res1_kind, res1_data, res0_kind, res0_data}",
        },
    },
}
HARNESS_PORTS = ("clk", "pclk", "rst_n", "presetn", "scan_en", "scan_in")


def port_width(module, name):
    return len(netlist.bits_of(module, name))


def value(text, width, four_state):
    if text == "x":
        return f"{{{width}{{1'bx}}}}" if four_state else f"{width}'d0"
    return f"{width}'d{text}"


def write_harness(path, module, four_state):
    """Write gatesim_dut, which holds the design with its functional inputs
    tied and offers the ports that the testbenches drive and watch."""
    if module.name not in PORTS:
        raise netlist.NetlistError(f"no port classes for {module.name}")
    classes = PORTS[module.name]
    chains = port_width(module, "scan_in")
    if port_width(module, "scan_out") != chains:
        raise netlist.NetlistError(f"{module.name}: scan_in and scan_out differ in width")
    qualified = classes["qualified"]
    known = (set(classes["inputs"]) | set(classes["control"]) | set(qualified) | set(classes["data"])
             | set(HARNESS_PORTS))
    unknown = [port for port in module.port_order if port not in known]
    if unknown:
        raise netlist.NetlistError(f"{module.name}: ports without a class: {' '.join(unknown)}")
    for port in list(classes["inputs"]) + classes["control"] + list(qualified) + classes["data"]:
        if port not in module.directions:
            raise netlist.NetlistError(f"{module.name}: listed port {port} is not in the netlist")

    connections = []
    for port in module.port_order:
        width = port_width(module, port)
        if port in ("clk", "scan_en", "scan_in", "rst_n"):
            connections.append(f".{port}({port})")
        elif port == "pclk":
            connections.append(f".pclk({'pclk' if four_state else 'clk'})")
        elif port == "presetn":
            connections.append(".presetn(presetn)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif four_state and port in classes["traffic"]:
            connections.append(f".{port}({classes['traffic'][port]})")
        elif port in classes["inputs"]:
            connections.append(f".{port}({value(classes['inputs'][port], width, four_state)})")
        else:
            connections.append(f".{port}({port})")

    def vector(names):
        return "{" + ", ".join(names) + "}" if names else "1'b0"

    lines = ["module gatesim_dut (",
             "  input  logic clk,",
             "  input  logic pclk,",
             "  input  logic rst_n,",
             "  input  logic presetn,",
             "  input  logic scan_en,",
             f"  input  logic [{chains - 1}:0] scan_in,",
             f"  output logic [{chains - 1}:0] scan_out,",
             f"  output logic [{len(classes['control']) - 1}:0] control,",
             f"  output logic [{len(qualified) - 1}:0] qualified,",
             f"  output logic [{len(qualified) - 1}:0] qualifier,",
             f"  output logic [{max(len(classes['core_quiet']), 1) - 1}:0] core_quiet,",
             f"  output logic [{max(len(classes['apb_quiet']), 1) - 1}:0] apb_quiet,",
             "  input  logic event_valid,",
             "  input  logic [127:0] event_data,",
             "  output logic event_ready,",
             "  input  logic mask_valid,",
             "  input  logic [7:0] mask_tag,",
             "  output logic sample_valid,",
             "  output logic [7:0] sample_tag,",
             "  output logic [1:0] beat_valid,",
             "  output logic [1:0] beat_last,",
             "  output logic [261:0] beat_content",
             ");", ""]
    for port in classes["control"] + list(qualified) + classes["data"]:
        if port == "scan_out":
            continue
        width = port_width(module, port)
        lines.append(f"  logic [{width - 1}:0] {port};" if width > 1 else f"  logic {port};")
    traffic = classes["traffic"] if four_state else {}
    lines += [""]
    for name in ("event_ready", "sample_valid", "sample_tag", "beat_valid", "beat_last", "beat_content"):
        driver = traffic.get(name, "'0")
        lines.append(f"  assign {name} = {driver};")
    lines += ["",
              f"  assign control = {vector(classes['control'])};",
              f"  assign qualified = {vector(list(qualified))};",
              f"  assign qualifier = {vector(list(qualified.values()))};",
              f"  assign core_quiet = {vector(classes['core_quiet'])};",
              f"  assign apb_quiet = {vector(classes['apb_quiet'])};",
              "",
              f"  {module.name} u_design ("]
    lines += ["    " + connection + ("," if index < len(connections) - 1 else "")
              for index, connection in enumerate(connections)]
    lines += ["  );", "", "endmodule", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    return chains, classes

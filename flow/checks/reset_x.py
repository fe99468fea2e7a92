#!/usr/bin/env python3
"""Four-state reset check of the top's handshake outputs in Icarus, on the RTL or a netlist.

On the RTL it also holds scan_out to 0 in every core_clk cycle, as the
interface specifies until the chains are stitched.
"""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

KEY = "reset_x"
TOP = "amaryllis"
TESTBENCH = "tb/reset_x_tb.sv"
TESTBENCH_TOP = "reset_x_tb"

# Outputs that must be 0 or 1 in every cycle after reset
CONTROL_OUTPUTS = {
    "cmd_ready": "core_clk",
    "win_tready": "core_clk",
    "src_tready": "core_clk",
    "res_valid": "core_clk",
    "cost_ack": "core_clk",
    "ring_in_ready": "ring_clk",
    "ring_out_valid": "ring_clk",
}
# Data buses are qualified by a valid or acknowledge above. scan_out is
# judged apart: on the RTL it must read 0 in every core_clk cycle, from the
# first edge on (Interface, Ports: it reads 0 until the chains are
# stitched); in a netlist it may come from the chains' last flops, which are
# read only while the chains shift, so it is not judged there.
EXCLUDED_OUTPUTS = {"res_data", "cost_data", "ring_out_data"}
SCAN_OUTPUT = "scan_out"


# Behavioural models of the kit's cells exist in RVT only. The L and SL
# flavours have the same functions, so they get renamed run-time copies.
CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    # tap, filler and decap cells as empty modules, for a netlist written
    # from a placed database
    "empty.v",
]
FLAVOURS = ("L", "SL")

TOOL_TIMEOUT_S = 600


class CheckError(Exception):
    pass


def run(command, log_path, timeout):
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{os.path.basename(command[0])} timed out after {timeout} s, see {log_path}")
    if result.returncode != 0:
        with open(log_path) as log:
            errors = [line.strip() for line in log if "error" in line.lower()]
        detail = "; ".join(errors[:3]) or f"exit status {result.returncode}"
        raise CheckError(f"{os.path.basename(command[0])} failed ({detail}), see {log_path}")
    return time.time() - start


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not on PATH")
    return path


def cell_models(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    model_dir = os.path.join(flow_home, "platforms/asap7/verilog/stdcell")
    models = []
    os.makedirs(os.path.join(work, "cells"), exist_ok=True)
    for name in CELL_MODELS:
        source = os.path.join(model_dir, name)
        if not os.path.isfile(source):
            raise CheckError(f"missing cell model {source}")
        models.append(source)
        with open(source) as handle:
            text = handle.read()
        for flavour in FLAVOURS:
            copy_name = name.replace("RVT", f"{flavour}VT") if "RVT" in name else f"{flavour}VT_{name}"
            copy = os.path.join(work, "cells", copy_name)
            with open(copy, "w") as handle:
                handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
            models.append(copy)
    return models


def elaborate(work, replacements, timeout):
    """The RTL as Yosys elaborates it, without optimization.

    Icarus 13 cannot read rtl/window_read.sv, whose select registers index a
    packed two-dimensional array with two loop variables, so every unit goes
    through read_slang and proc and is written back as plain Verilog.
    """
    with open("design.json") as handle:
        design = json.load(handle)
    files = list(design["files"])
    for original, copy in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not in design.json's files")
        if not os.path.isfile(copy):
            raise CheckError(f"missing replacement {copy}")
        files[files.index(original)] = copy
    for path in files:
        if not os.path.isfile(path):
            raise CheckError(f"missing RTL file {path}")

    library_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/lib/NLDM")
    libraries = [os.path.join(library_dir, "asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib")]
    libraries += [os.path.join(library_dir, f"{macro}.lib") for macro in design["macros"]]
    for path in libraries:
        if not os.path.isfile(path):
            raise CheckError(f"missing Liberty {path}")

    output = os.path.join(work, "rtl.v")
    script = os.path.join(work, "elaborate.ys")
    with open(script, "w") as handle:
        for path in libraries:
            handle.write(f"read_liberty -lib {path}\n")
        handle.write(f"read_slang --keep-hierarchy --top {design['top']} {' '.join(files)}\n")
        handle.write(f"hierarchy -top {design['top']}\n")
        handle.write("proc\n")
        handle.write("chformal -remove\n")
        handle.write("bwmuxmap\n")
        handle.write(f"write_verilog -noattr {output}\n")
    seconds = run([tool("yosys"), "-s", script], os.path.join(work, "elaborate.log"), timeout)
    macro_models = [os.path.join("macros", f"{macro}.v") for macro in design["macros"]]
    for path in macro_models:
        if not os.path.isfile(path):
            raise CheckError(f"missing macro model {path}")
    return output, macro_models, seconds


def top_outputs(verilog):
    """Output names of the top module, as Yosys writes them."""
    outputs = []
    inside = False
    with open(verilog) as handle:
        for line in handle:
            if not inside:
                inside = re.match(rf"\s*module\s+{TOP}\s*\(", line) is not None
                continue
            if re.match(r"\s*endmodule\b", line):
                break
            match = re.match(r"\s*output\s+(?:wire\s+|reg\s+)?(?:\[[^\]]*\]\s*)?([A-Za-z_][A-Za-z0-9_$]*)\s*;", line)
            if match:
                outputs.append(match.group(1))
    if not inside:
        raise CheckError(f"no module {TOP} in {verilog}")
    if not outputs:
        raise CheckError(f"no output declaration found in module {TOP} of {verilog}")
    return outputs


def parse_simulation(log_path):
    ports = {}
    release = None
    end = None
    scan = None
    with open(log_path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            match = re.fullmatch(r"PORT (\w+) (\w+) checked (\d+) unknown (\d+) first_ns (\S+)", line)
            if match:
                name, clock, checked, unknown, first = match.groups()
                ports[name] = (clock, int(checked), int(unknown), first)
                continue
            match = re.fullmatch(r"SCAN_OUT checked (\d+) other_than_zero (\d+) first_ns (\S+) first_value (\S+)",
                                 line)
            if match:
                checked, other, first, value = match.groups()
                scan = (int(checked), int(other), first, value)
                continue
            match = re.fullmatch(r"(RELEASE|END) ([0-9.]+)", line)
            if match:
                if match.group(1) == "RELEASE":
                    release = float(match.group(2))
                else:
                    end = float(match.group(2))
                continue
            if re.fullmatch(r"\S+: \$finish called at \d+ \(\w+\)", line):
                continue
            raise CheckError(f"unexpected line in {log_path}: {line}")
    if release is None or end is None:
        raise CheckError(f"the simulation did not reach its end, see {log_path}")
    if scan is None:
        raise CheckError(f"the testbench reported no SCAN_OUT line, see {log_path}")
    return ports, release, end, scan


def check(arguments):
    work = arguments.work
    os.makedirs(work, exist_ok=True)
    version = subprocess.run([tool("iverilog"), "-V"], capture_output=True, text=True).stdout.split("\n")[0]
    tool("vvp")
    if not os.path.isfile(TESTBENCH):
        raise CheckError(f"missing testbench {TESTBENCH}")
    models = cell_models(work)

    if arguments.netlist:
        subject = f"netlist {arguments.netlist}"
        if not os.path.isfile(arguments.netlist):
            raise CheckError(f"missing netlist {arguments.netlist}")
        with open("design.json") as handle:
            macros = json.load(handle)["macros"]
        design_files = [arguments.netlist] + [os.path.join("macros", f"{macro}.v") for macro in macros]
        prepare_seconds = 0.0
    else:
        subject = "RTL" if not arguments.replace else "RTL with " + ", ".join(arguments.replace)
        replacements = {}
        for item in arguments.replace:
            original, _, copy = item.partition("=")
            replacements[original] = copy
        rtl, macro_models, prepare_seconds = elaborate(work, replacements, arguments.timeout)
        design_files = [rtl] + macro_models

    outputs = top_outputs(design_files[0])
    listed = set(CONTROL_OUTPUTS) | EXCLUDED_OUTPUTS | {SCAN_OUTPUT}
    unlisted = sorted(set(outputs) - listed)
    absent = sorted(listed - set(outputs))
    if unlisted or absent:
        raise CheckError(f"outputs neither checked nor excluded: {unlisted or 'none'}; "
                         f"listed but not outputs of {TOP}: {absent or 'none'}")

    simulation = os.path.join(work, "reset_x.vvp")
    compile_seconds = run([tool("iverilog"), "-g2012", "-o", simulation, "-s", TESTBENCH_TOP, TESTBENCH]
                          + design_files + models, os.path.join(work, "compile.log"), arguments.timeout)
    log_path = os.path.join(work, "simulation.log")
    run_seconds = run([tool("vvp"), "-n", simulation], log_path, arguments.timeout)
    print(f"NOTE {KEY}: {subject}, {version}, prepared in {prepare_seconds:.0f} s, compiled in {compile_seconds:.0f} s, "
          f"simulated in {run_seconds:.0f} s")

    ports, release, end, scan = parse_simulation(log_path)
    if set(ports) != set(CONTROL_OUTPUTS):
        raise CheckError(f"the testbench reported {sorted(ports)}, expected {sorted(CONTROL_OUTPUTS)}")
    unknown = []
    counts = {}
    for name, clock in CONTROL_OUTPUTS.items():
        reported_clock, checked, misses, first = ports[name]
        if reported_clock != clock or checked == 0:
            raise CheckError(f"{name} was checked {checked} times on {reported_clock}, expected {clock}")
        counts[clock] = checked
        if misses:
            unknown.append(f"{name} unknown in {misses} of {checked} {clock} cycles from {first} ns")
    scan_checked, scan_other, scan_first, scan_value = scan
    if scan_checked == 0:
        raise CheckError(f"{SCAN_OUTPUT} was checked in no core_clk cycle")
    if arguments.netlist:
        scan_note = f"{SCAN_OUTPUT} not judged (the chains' ends in a netlist)"
    else:
        scan_note = f"{SCAN_OUTPUT} 0 in all {scan_checked} core_clk cycles from the first edge"
        if scan_other:
            unknown.append(f"{SCAN_OUTPUT} other than 0 in {scan_other} of {scan_checked} core_clk cycles "
                           f"from {scan_first} ns, first {scan_value}")
    if unknown:
        print(f"FAIL {KEY}: {subject}, " + "; ".join(unknown))
        return False
    print(f"PASS {KEY}: {subject}, {len(CONTROL_OUTPUTS)} handshake outputs known in all "
          f"{counts['core_clk']} core_clk and {counts['ring_clk']} ring_clk cycles checked "
          f"from the release at {release:.1f} ns to {end:.1f} ns; {scan_note}")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", required=True, help="folder for the run's files")
    parser.add_argument("--netlist", help="simulate this netlist instead of the RTL")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="simulate COPY in place of one file of design.json")
    parser.add_argument("--timeout", type=int, default=TOOL_TIMEOUT_S, help="seconds for each tool")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except CheckError as error:
        print(f"FAIL {KEY}: {error}")
        passed = False
    except Exception as error:
        print(f"FAIL {KEY}: the check crashed: {type(error).__name__}: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

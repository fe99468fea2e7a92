#!/usr/bin/env python3
"""Every bench run of a design file, built by Verilator with --assert."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time

KEY = "assertions"
BUILD_TIMEOUT_S = 1800

# The RTL instantiates only the kit's clock-gating cell, whose model the kit
# ships in RVT alone. The L flavour has the same function, so it gets a
# renamed copy.
CELL_MODEL = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"
CELL_FLAVOUR = "L"

VERILATOR_OPTIONS = [
    "--binary", "--timing", "--assert", "--timescale", "1ns/1ps",
    "--x-initial", "unique", "--x-assign", "unique",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
    "-Wno-ZERODLY", "-Wno-SPECIFYIGN",
    "-CFLAGS", "-O1",
]

ASSERTION = re.compile(r"Assertion failed")
TOOL_ERROR = re.compile(r"%(Error|Fatal)")


class CheckError(Exception):
    pass


def tool(name):
    path = shutil.which(name)
    if path is None:
        raise CheckError(f"{name} is not on PATH")
    return path


def cell_model(work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set, so the kit's cell models cannot be found")
    source = os.path.join(flow_home, CELL_MODEL)
    if not os.path.isfile(source):
        raise CheckError(f"missing cell model {source}")
    with open(source) as handle:
        text = handle.read()
    copy = os.path.join(work, os.path.basename(source).replace("RVT", f"{CELL_FLAVOUR}VT"))
    with open(copy, "w") as handle:
        handle.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{CELL_FLAVOUR}", text))
    return copy


def build(design, work, replacements, jobs):
    files = list(design["files"])
    for original, copy in replacements.items():
        if original not in files:
            raise CheckError(f"{original} is not a file of the design")
        files[files.index(original)] = copy
    bench = design["bench"]
    macro_models = [os.path.join("macros", f"{macro}.v") for macro in design["macros"]]
    sources = [cell_model(work)] + macro_models + files + bench["files"]
    for path in sources:
        if not os.path.isfile(path):
            raise CheckError(f"missing source {path}")

    command = [tool("verilator")] + VERILATOR_OPTIONS + ["-j", str(jobs)]
    command += [f"-I{folder}" for folder in design["inc"] + bench["inc"]]
    command += [f"-D{name}" for name in design.get("defines") or []]
    command += [f"-D{name}" for name in bench.get("defines") or []]
    command += ["--Mdir", os.path.join(work, "obj"), "--top-module", bench["top"], "-o", "bench"] + sources
    log_path = os.path.join(work, "build.log")
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise CheckError(f"the build timed out after {BUILD_TIMEOUT_S} s, see {log_path}")
    binary = os.path.join(work, "obj", "bench")
    if result.returncode != 0 or not os.path.isfile(binary):
        raise CheckError(f"the build failed (exit status {result.returncode}), see {log_path}")
    return binary, time.time() - start


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def judge(log_path, status):
    """A run passes on exit status 0, with BENCH PASS as the last line before the simulator's report."""
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    fired = [line for line in lines if ASSERTION.search(line)]
    errors = [line for line in lines if TOOL_ERROR.search(line) and line not in fired]
    own = [line for line in lines if line.strip() and not line.startswith("- ")]
    reasons = []
    if status != 0:
        reasons.append(f"exit status {status}")
    if fired:
        reasons.append(f"{len(fired)} assertion failures")
    if errors:
        reasons.append(f"{len(errors)} errors")
    if any(line.strip() == "BENCH FAIL" for line in lines):
        reasons.append("BENCH FAIL")
    elif not own or own[-1].strip() != "BENCH PASS":
        reasons.append("no BENCH PASS verdict")
    return reasons, fired + errors


def run(binary, plusargs, period, work, timeout):
    name = run_name(plusargs)
    log_path = os.path.join(work, "runs", f"{name}.log")
    command = [binary, "+verilator+seed+1"] + plusargs.split() + [f"+period_ns={period}"]
    with open(log_path + ".cmd", "w") as handle:
        handle.write(" ".join(command) + "\n")
    start = time.time()
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return name, time.time() - start, [f"timed out after {timeout} s"], [], log_path
    reasons, lines = judge(log_path, status)
    return name, time.time() - start, reasons, lines, log_path


def check(arguments):
    with open(arguments.design) as handle:
        design = json.load(handle)
    replacements = {}
    for item in arguments.replace:
        original, _, copy = item.partition("=")
        replacements[original] = copy
    subject = arguments.design
    if replacements:
        subject += " with " + ", ".join(arguments.replace)

    work = arguments.work
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(os.path.join(work, "runs"))
    binary, build_seconds = build(design, work, replacements, arguments.jobs)
    version = subprocess.run([tool("verilator"), "--version"], capture_output=True, text=True).stdout.strip()

    bench = design["bench"]
    period = design["clocks"][0]["period_ns"]
    timeout = bench["seconds"]
    plusargs = bench["plusargs"]
    if not plusargs:
        raise CheckError(f"{arguments.design} lists no bench runs")
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(lambda entry: run(binary, entry, period, work, timeout), plusargs))
    print(f"NOTE {KEY}: {subject}, {version}, built in {build_seconds:.0f} s, "
          f"{len(results)} runs on {arguments.jobs} jobs in {time.time() - start:.1f} s")

    failed = 0
    fired = 0
    for name, seconds, reasons, lines, log_path in results:
        if reasons:
            failed += 1
            print(f"fail {name} in {seconds:.1f} s: {', '.join(reasons)}, see {log_path}")
        else:
            print(f"pass {name} in {seconds:.1f} s")
        for line in lines[:5]:
            print(f"    {line}")
        fired += sum(1 for line in lines if ASSERTION.search(line))
    if failed:
        print(f"FAIL {KEY}: {subject}, {failed} of {len(results)} runs failed, {fired} assertion failures")
        return False
    print(f"PASS {KEY}: {subject}, all {len(results)} runs passed with assertions on, none fired")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json", help="design file whose bench runs are run")
    parser.add_argument("--work", required=True, help="folder for the build and the logs, emptied first")
    parser.add_argument("--jobs", type=int, default=4, help="build jobs and runs at once")
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=COPY",
                        help="build COPY in place of one file of the design")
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

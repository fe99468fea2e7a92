"""Prove that two versions of an RTL module compute the same sequence of outputs.

Yosys elaborates both versions, maps their memories to flip-flops and builds
a miter whose output rises when any output differs. ABC's dprove then proves
that output constant from the all-zero start state, finding the
correspondence of the two versions' registers by itself. The clock gate cell
is read as a plain wire from clock to gated clock in both versions alike, so
every flip-flop takes every edge; the gating logic is the same text in both.
Nothing after the miter merges cells, so equal halves are not folded away
before ABC sees them.

Prints PASS KEY or FAIL KEY; anything ABC does not prove is a failure.
"""

import argparse
import os
import re
import subprocess
import sys
import tempfile

CLOCK_GATE_CELL = """
module ICGx2_ASAP7_75t_L (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
    assign GCLK = CLK;
endmodule
"""


def fail(key, text):
    print(f"FAIL {key}: {text}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--key", required=True, help="name printed with the verdict")
    parser.add_argument("--module", required=True)
    parser.add_argument("--old", required=True, help="the module's earlier source")
    parser.add_argument("--new", required=True, help="the module's current source")
    parser.add_argument("--support", nargs="*", default=[], help="sources of the modules it instantiates")
    parser.add_argument("--param", action="append", default=[], help="NAME=VALUE for the module")
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    for path in [args.old, args.new, *args.support]:
        if not os.path.isfile(path):
            fail(args.key, f"missing source {path}")
    os.makedirs(args.work, exist_ok=True)
    cell = os.path.join(args.work, "clock_gate_cell.sv")
    with open(cell, "w") as out:
        out.write(CLOCK_GATE_CELL)
    params = " ".join(f"-G {p}" for p in args.param)
    support = " ".join(os.path.abspath(p) for p in args.support)
    aig = os.path.join(args.work, "miter.aig")

    def elaborate(source, name):
        return (f"read_slang --top {args.module} {params} {os.path.abspath(source)} {support} {cell}\n"
                f"hierarchy -top {args.module}\n"
                "proc; flatten; memory; opt_clean\n"
                f"rename {args.module} {name}\n"
                f"design -stash {name}\n")

    script = (elaborate(args.old, "gold") + elaborate(args.new, "gate") +
              "design -copy-from gold -as gold gold\n"
              "design -copy-from gate -as gate gate\n"
              "miter -equiv -flatten gold gate miter\n"
              "hierarchy -top miter\n"
              "select -assert-count 1 miter/o:trigger\n"
              "async2sync; dffunmap; techmap; opt_clean\n"
              "setundef -undriven -zero; zinit -all; aigmap; opt_clean\n"
              "select -assert-none t:$mem* t:$memrd* t:$memwr*\n"
              f"write_aiger -zinit -map {aig}.map {aig}\n")
    ys = os.path.join(args.work, "miter.ys")
    with open(ys, "w") as out:
        out.write(script)
    log = os.path.join(args.work, "yosys.log")
    with open(log, "w") as out:
        done = subprocess.run(["yosys", "-q", "-s", ys], stdout=out, stderr=subprocess.STDOUT)
    if done.returncode != 0 or not os.path.isfile(aig):
        fail(args.key, f"Yosys stopped ({done.returncode}), see {log}")

    # The trigger is the miter's only output
    with open(f"{aig}.map") as names:
        outputs = [line for line in names if line.startswith("output ")]
    if len(outputs) != 1 or not outputs[0].split()[-1] == "trigger":
        fail(args.key, f"expected the trigger as the only output, read {len(outputs)} outputs")

    try:
        done = subprocess.run(["yosys-abc", "-c", f"read_aiger {aig}; strash; print_stats; dprove"],
                              capture_output=True, text=True, timeout=3600)
    except subprocess.TimeoutExpired:
        fail(args.key, "ABC did not end within an hour")
    with open(os.path.join(args.work, "abc.log"), "w") as out:
        out.write(done.stdout + done.stderr)
    stats = re.search(r"i/o\s*=\s*(\d+)/\s*(\d+)\s+lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", done.stdout)
    if done.returncode != 0 or not stats:
        fail(args.key, f"ABC stopped ({done.returncode}) or printed no statistics, see {args.work}/abc.log")
    latches = int(stats.group(3))
    if latches == 0:
        fail(args.key, "the miter has no register, so nothing sequential was compared")
    if "Networks are equivalent" in done.stdout:
        print(f"PASS {args.key}: {args.module} proved equal ({latches} registers in the miter, "
              f"{stats.group(4)} AND nodes)")
        return
    if re.search(r"networks are not equivalent", done.stdout, re.I):
        fail(args.key, f"{args.module} differs (counterexample in {args.work}/abc.log)")
    fail(args.key, f"{args.module} undecided, see {args.work}/abc.log")


if __name__ == "__main__":
    main()

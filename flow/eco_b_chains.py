#!/usr/bin/env python3
"""Writes Revision B's scan chain list: Revision A's, with the spare flops that
B's ECO renames given their new names.

B's ECO keeps every scan connection (SI, SE, QN and the chain links between
flops) and renames each spare flop that carries a new register after it, so
B's chains are A's chains in the same order and lengths, under the new names.
The list written here is what the shift simulation of B's final database
checks against. A rename source that is missing from A's list, or a name
that would appear twice, stops the script.
"""

import argparse
import re
import sys

RENAMED = re.compile(r"^spare flops renamed: (.*)$")


def renames(report):
    found = None
    for line in open(report):
        match = RENAMED.match(line.rstrip("\n"))
        if match:
            if found is not None:
                raise SystemExit(f"eco_b_chains: {report} has two 'spare flops renamed' lines")
            found = {}
            for pair in match.group(1).split(", "):
                names = pair.split()
                if len(names) != 2:
                    raise SystemExit(f"eco_b_chains: unparsed rename '{pair}' in {report}")
                old, new = (name.replace("\\", "") for name in names)
                if old in found:
                    raise SystemExit(f"eco_b_chains: {old} renamed twice in {report}")
                found[old] = new
    if not found:
        raise SystemExit(f"eco_b_chains: no 'spare flops renamed' line in {report}")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--chains", required=True, help="Revision A's chain list from the stitching stage")
    parser.add_argument("--report", required=True, help="report of B's ECO, with its 'spare flops renamed' line")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    mapping = renames(arguments.report)
    lines = []
    used = set()
    names = set()
    for number, line in enumerate(open(arguments.chains), 1):
        line = line.rstrip("\n")
        match = re.match(r"^  (\S+)$", line)
        if match:
            name = match.group(1).replace("\\", "")
            if name in mapping:
                used.add(name)
                name = mapping[name]
                # brackets escaped as the stitching stage writes them
                line = "  " + name.replace("[", "\\[").replace("]", "\\]")
            if name in names:
                raise SystemExit(f"eco_b_chains: {name} would stand twice in B's chains")
            names.add(name)
            lines.append(line)
        elif re.match(r"^chain \d+ (core_clk|ring_clk) \d+$", line):
            lines.append(line)
        else:
            raise SystemExit(f"eco_b_chains: {arguments.chains}:{number}: unparsed line '{line}'")
    missing = sorted(set(mapping) - used)
    if missing:
        raise SystemExit(f"eco_b_chains: renamed flops not in A's chains: {', '.join(missing)}")
    with open(arguments.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print(f"eco_b_chains: {len(names)} flops in B's chains, {len(used)} of them renamed by the ECO")


if __name__ == "__main__":
    sys.exit(main())

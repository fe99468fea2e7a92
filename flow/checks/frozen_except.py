#!/usr/bin/env python3
"""Revision B's frozen exception against the cells that B's ECO renames.

The sign-off configuration of amaryllis_b excepts some instances from the
placement and clock-tree comparison with Revision A, because B's ECO renames
the spare flops that carry B's new registers. This check holds the exception
to that reason: every entry must match at least one instance of A's or B's
final netlist, every instance it matches must be a renamed flop under its A
or its B name, and every renamed flop must be matched under both names.
An entry is a name in which '*' stands for any run of characters.
"""

import argparse
import re
import sys
import tomllib

KEY = "frozen_except"
RENAMED = re.compile(r"^spare flops renamed: (.*)$")
INSTANCE = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "endmodule"}


class CheckError(Exception):
    pass


def renames(report):
    found = None
    for line in open(report):
        match = RENAMED.match(line.rstrip("\n"))
        if match:
            if found is not None:
                raise CheckError(f"{report} has two 'spare flops renamed' lines")
            found = {}
            for pair in match.group(1).split(", "):
                names = pair.split()
                if len(names) != 2:
                    raise CheckError(f"unparsed rename '{pair}' in {report}")
                old, new = (name.replace("\\", "") for name in names)
                found[old] = new
    if not found:
        raise CheckError(f"no 'spare flops renamed' line in {report}")
    return found


def instances(netlist):
    names = set()
    for line in open(netlist):
        match = INSTANCE.match(line)
        if match and match.group(1) not in KEYWORDS:
            names.add(match.group(2).lstrip("\\").replace("\\", ""))
    if not names:
        raise CheckError(f"no instance read from {netlist}")
    return names


def pattern(entry):
    return re.compile("^" + ".*".join(re.escape(part) for part in entry.split("*")) + "$")


def check(arguments):
    with open(arguments.config, "rb") as stream:
        config = tomllib.load(stream)
    entries = config.get("frozen", {}).get("except")
    if not entries:
        raise CheckError(f"{arguments.config} has no [frozen] except list")
    mapping = renames(arguments.report)
    names_a = instances(arguments.netlist_a)
    names_b = instances(arguments.netlist_b)
    missing = [f"{old} (A)" for old in mapping if old not in names_a]
    missing += [f"{new} (B)" for new in mapping.values() if new not in names_b]
    if missing:
        raise CheckError(f"renamed flops not in their netlist: {', '.join(missing[:5])}")
    allowed = set(mapping) | set(mapping.values())
    everything = names_a | names_b
    faults = []
    covered = set()
    for entry in entries:
        matched = {name for name in everything if pattern(entry).match(name)}
        if not matched:
            faults.append(f"'{entry}' matches no instance")
            continue
        wider = sorted(matched - allowed)
        if wider:
            faults.append(f"'{entry}' matches {len(wider)} instances that the ECO does not rename, "
                          f"such as {wider[0]}")
        covered |= matched & allowed
    uncovered = sorted(allowed - covered)
    if uncovered:
        faults.append(f"{len(uncovered)} renamed names not excepted, such as {uncovered[0]}")
    if faults:
        print(f"FAIL {KEY}: " + "; ".join(faults))
        return False
    print(f"PASS {KEY}: {len(entries)} entries match exactly the {len(mapping)} flops that the ECO renames, "
          f"under their A and B names, and nothing else of {len(names_a)} A and {len(names_b)} B instances")
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--config", required=True, help="sign-off configuration of amaryllis_b")
    parser.add_argument("--report", required=True, help="report of B's ECO")
    parser.add_argument("--netlist-a", required=True, help="Revision A's final netlist")
    parser.add_argument("--netlist-b", required=True, help="Revision B's final netlist")
    arguments = parser.parse_args()
    try:
        passed = check(arguments)
    except (CheckError, OSError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {KEY}: {error}")
        passed = False
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()

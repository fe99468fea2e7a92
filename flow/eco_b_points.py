"""Find the nets and pins of Revision A's routed netlist that the Revision B ECO taps.

Synthesis flattened the units, so the clamp selects and the candidate strobe of
search_control survive only as unnamed gates. They are found here by
simulating the netlist with the kit's Liberty functions and matching each
net against the RTL's definition. The tie-bus loads in cost_compare are
found by structure. The result is a Tcl file for flow/eco_b.tcl.
"""

import argparse
import collections
import glob
import gzip
import os
import random
import re
import sys

OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN")
PASS_CELLS = ("BUF", "HB", "INV")
SEQUENTIAL = ("SDF", "DFF", "ICG", "DHL", "DLL", "ASYNC", "fake")


def read_functions(library_dir):
    functions = {}
    paths = glob.glob(os.path.join(library_dir, "asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not paths:
        sys.exit(f"no SS Liberty under {library_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            text = liberty.read()
        for cell in re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            pins = {}
            for pin in re.finditer(r"pin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)(?=\n\s*pin\s*\(|\Z)", body, re.S):
                function = re.search(r"function\s*:\s*\"([^\"]*)\"", pin.group(2))
                if function:
                    expression = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
                    pins[pin.group(1)] = compile(expression, cell.group(1), "eval")
            functions[cell.group(1)] = pins
    return functions


def read_netlist(path):
    with open(path) as netlist:
        text = netlist.read()
    body = text[text.index(");") + 2:]
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", body, re.S | re.M):
        cell, name = match.group(1), match.group(2).strip()
        if cell in ("wire", "input", "output", "inout", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)", match.group(3)):
            pins[pin.group(1)] = (pin.group(2) or "").strip()
        instances[name] = (cell, pins)
    if not instances:
        sys.exit(f"no cell instance read from {path}")
    return instances


class Netlist:
    def __init__(self, instances, functions):
        self.instances = instances
        self.functions = functions
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in instances.items():
            for pin, net in pins.items():
                if pin in OUTPUT_PINS:
                    self.driver[net] = (name, cell, pin)
                else:
                    self.loads[net].append((name, cell, pin))

    def register(self, name):
        if name not in self.instances:
            sys.exit(f"register {name} not in the netlist")
        return self.instances[name]

    def cone(self, nets):
        """Combinational fan-in of nets, cut at flops, ties and ports"""
        seen, leaves, stack = set(), set(), list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net not in self.driver:
                leaves.add(net)
                continue
            name, cell, _ = self.driver[net]
            if cell.startswith(SEQUENTIAL) or cell.startswith("TIE"):
                leaves.add(net)
                continue
            stack.extend(net for pin, net in self.instances[name][1].items() if pin not in OUTPUT_PINS)
        return seen, leaves

    def simulate(self, nets, leaf_values, width):
        """Bit-parallel values of nets for the given leaf values"""
        mask = (1 << width) - 1
        values = dict(leaf_values)
        for net in nets:
            stack = [net]
            while stack:
                top = stack[-1]
                if top in values:
                    stack.pop()
                    continue
                name, cell, pin = self.driver[top]
                if cell.startswith("TIELO"):
                    values[top] = 0
                    stack.pop()
                    continue
                if cell.startswith("TIEHI"):
                    values[top] = mask
                    stack.pop()
                    continue
                inputs = {p: n for p, n in self.instances[name][1].items() if p not in OUTPUT_PINS}
                missing = [n for n in inputs.values() if n not in values]
                if missing:
                    stack.extend(missing)
                    continue
                if cell not in self.functions or pin not in self.functions[cell]:
                    sys.exit(f"no Liberty function for {cell}/{pin}")
                values[top] = eval(self.functions[cell][pin], {}, {p: values[n] for p, n in inputs.items()}) & mask
                stack.pop()
        return values, mask

    def through_buffers(self, roots):
        """Nets reached from the roots through buffers and inverters, with their inversion"""
        found = {}
        stack = list(roots)
        while stack:
            net, key, inverted = stack.pop()
            if net in found:
                continue
            found[net] = (key, inverted)
            for name, cell, pin in self.loads[net]:
                if cell.startswith(PASS_CELLS):
                    stack.append((self.instances[name][1]["Y"], key, inverted ^ cell.startswith("INV")))
        return found


def value_of(values, mask, netlist, register):
    """A register's true value from its QN net"""
    return ~values[netlist.register(register)[1]["QN"]] & mask


def matching(values, mask, nets, target):
    """Nets equal to the target, and nets equal to its complement"""
    equal = sorted(net for net in nets if values[net] == target)
    inverse = sorted(net for net in nets if values[net] == ~target & mask)
    return equal, inverse


def pattern_bits(word, count, pattern):
    return sum(((word[index] >> pattern) & 1) << index for index in range(count))


def search_points(netlist, width, seeds):
    """Clamp selects and the candidate strobe of search_control"""
    candidate_regs = [name for name in netlist.instances if re.fullmatch(r"\\cand_[xy]\[\d\]_reg", name)]
    if len(candidate_regs) != 16:
        sys.exit(f"expected 16 candidate vector registers, found {len(candidate_regs)}")
    nets, leaves = netlist.cone([netlist.instances[name][1]["D"] for name in candidate_regs])
    found = None
    for seed in seeds:
        rng = random.Random(seed)
        values, mask = netlist.simulate(nets, {leaf: rng.getrandbits(width) for leaf in leaves}, width)

        def field(name, count):
            return [value_of(values, mask, netlist, f"\\u_search_control.{name}[{bit}]_reg") for bit in range(count)]

        centre_x, centre_y = field("centre_x", 8), field("centre_y", 8)
        column, row, precision = field("column", 2), field("row", 2), field("precision", 2)
        targets = dict.fromkeys(("x_low", "x_high", "y_low", "y_high"), 0)
        for pattern in range(width):
            # step and clamp range of each precision, as in search_control
            level = pattern_bits(precision, 2, pattern)
            step = (16, 4, 2, 1)[level]
            low = (0, 0, 10, 12)[level]
            high = (128, 128, 118, 115)[level]
            offsets = (-step, 0, step, step)
            sum_x = pattern_bits(centre_x, 8, pattern) + offsets[pattern_bits(column, 2, pattern)]
            sum_y = pattern_bits(centre_y, 8, pattern) + offsets[pattern_bits(row, 2, pattern)]
            targets["x_low"] |= (sum_x < low) << pattern
            targets["x_high"] |= (sum_x > high) << pattern
            targets["y_low"] |= (sum_y < low) << pattern
            targets["y_high"] |= (sum_y > high) << pattern
        targets["x_any"] = targets["x_low"] | targets["x_high"]
        targets["y_any"] = targets["y_low"] | targets["y_high"]
        issuing = value_of(values, mask, netlist, "\\u_search_control.issuing_reg")
        have_centre = value_of(values, mask, netlist, "\\u_search_control.have_centre_reg")
        valid = value_of(values, mask, netlist, "cand_valid_reg")

        matches = {name: matching(values, mask, nets, target) for name, target in targets.items()}
        # The strobe lies within issuing & have_centre, covers it wherever no
        # candidate waits, and every candidate register holds while it is low.
        strobes = []
        for net in nets:
            for inverted, value in ((False, values[net]), (True, ~values[net] & mask)):
                if value & ~(issuing & have_centre) & mask:
                    continue
                if (issuing & have_centre & ~valid) & ~value & mask:
                    continue
                holds = all(
                    not ((values[netlist.instances[name][1]["D"]] ^ value_of(values, mask, netlist, name)) & ~value & mask)
                    for name in candidate_regs)
                if holds:
                    strobes.append((net, inverted))
        matches["strobe"] = (sorted(n for n, inverted in strobes if not inverted),
                             sorted(n for n, inverted in strobes if inverted))
        found = merge(found, matches)
    return found


def ring_points(netlist, width, seeds):
    """Access and address decode of the ring node's outgoing flit"""
    data_regs = [name for name in netlist.instances if re.fullmatch(r"\\ring_out_data\[\d+\]_reg", name)]
    if len(data_regs) != 32:
        sys.exit(f"expected 32 ring_out_data registers, found {len(data_regs)}")
    nets, leaves = netlist.cone([netlist.instances[name][1]["D"] for name in data_regs])
    found = None
    for seed in seeds:
        rng = random.Random(seed)
        inputs = {leaf: rng.getrandbits(width) for leaf in leaves}
        # Hop count and address bits are biased towards 0, so that accesses to
        # the status register are frequent enough to tell nets apart.
        for bit in list(range(16, 24)) + list(range(26, 32)):
            port = f"ring_in_data[{bit}]"
            if port not in leaves:
                sys.exit(f"{port} is not in the cone of ring_out_data")
            biased = rng.getrandbits(width) & rng.getrandbits(width) & rng.getrandbits(width)
            inputs[port] = biased | (rng.getrandbits(width) if bit == 17 else 0)
        values, mask = netlist.simulate(nets, inputs, width)
        hops_zero = mask
        for bit in range(26, 32):
            hops_zero &= ~values[f"ring_in_data[{bit}]"]
        access = hops_zero & ~values["ring_in_data[25]"] & mask
        address2 = mask
        for bit in range(16, 24):
            port = values[f"ring_in_data[{bit}]"]
            address2 &= port if bit == 17 else ~port
        address2 &= mask
        # Where synthesis keeps no net for the whole address, its upper six
        # bits' zero test and the two low bits serve
        high_zero = mask
        for bit in range(18, 24):
            high_zero &= ~values[f"ring_in_data[{bit}]"]
        matches = {"access": matching(values, mask, nets, access),
                   "address2": matching(values, mask, nets, address2),
                   "high_zero": matching(values, mask, nets, high_zero),
                   "address16": matching(values, mask, nets, values["ring_in_data[16]"]),
                   "address17": matching(values, mask, nets, values["ring_in_data[17]"])}
        found = merge(found, matches)
    return found


def snapshot_points(netlist, width, seeds):
    """Load enables of the status snapshot on both sides of ring_cdc"""
    core_reg = "\\u_ring_cdc.snapshot_busy_reg"
    ring_reg = "snap_busy_reg"
    nets, leaves = netlist.cone([netlist.register(core_reg)[1]["D"], netlist.register(ring_reg)[1]["D"]])
    found = None
    for seed in seeds:
        rng = random.Random(seed)
        inputs = {leaf: rng.getrandbits(width) for leaf in leaves}
        # The settle counter is biased towards all ones, where refresh can be 1
        for bit in range(6):
            net = netlist.register(f"\\u_ring_cdc.settle_count[{bit}]_reg")[1]["QN"]
            inputs[net] = rng.getrandbits(width) & rng.getrandbits(width)
        values, mask = netlist.simulate(nets, inputs, width)

        def value(name):
            return value_of(values, mask, netlist, name)

        settled = mask
        for bit in range(6):
            settled &= value(f"\\u_ring_cdc.settle_count[{bit}]_reg")
        refresh = settled & ~(value("\\u_ring_cdc.core_acknowledge_reg") ^ value("\\u_ring_cdc.core_request_reg")) & mask
        core_load = refresh & ~value("core_rst_reg") & mask
        ring_take = (value("\\u_ring_cdc.ring_request_reg") ^ value("\\u_ring_cdc.ring_acknowledge_reg")) \
            & value("\\u_ring_cdc.primed_reg")
        found = merge(found, {"core_load": matching(values, mask, nets, core_load),
                              "ring_take": matching(values, mask, nets, ring_take)})
    return found


def merge(found, matches):
    """Nets that match under every seed"""
    if found is None:
        return matches
    return {name: tuple(sorted(set(a) & set(b)) for a, b in zip(found[name], matches[name])) for name in found}


def tie_loads(netlist):
    """Pins of the five trackers that read the sequence number as their tie bus,
    each with its tracker and whether it is in the compare or the load mux"""
    sequence = netlist.through_buffers(
        [(f"\\u_cost_compare.cost_seq[{bit}]_reg_QN", bit, True) for bit in range(6)])
    tie_regs = [name for name in netlist.instances
                if re.fullmatch(r"\\u_cost_compare\.(best_tie|quad_tie)\[\d+\]_reg", name)]
    if len(tie_regs) != 30:
        sys.exit(f"expected 30 tie registers (6 bits of 5 trackers), found {len(tie_regs)}")
    stored = netlist.through_buffers([(netlist.instances[name][1]["QN"], name, True) for name in tie_regs])
    tie_inputs = {netlist.instances[name][1]["D"]: name for name in tie_regs}
    loads = []
    decode = 0
    for net, (bit, inverted) in sequence.items():
        for name, cell, pin in netlist.loads[net]:
            if cell.startswith(PASS_CELLS):
                continue
            pins = netlist.instances[name][1]
            inputs = [n for p, n in pins.items() if p not in OUTPUT_PINS]
            outputs = [n for p, n in pins.items() if p in OUTPUT_PINS]
            # A tie load meets a stored tie in the same gate (the compare) or
            # drives a tie register's input (its load mux)
            registers = {stored[n][0] for n in inputs if n in stored}
            registers |= {tie_inputs[n] for n in outputs if n in tie_inputs}
            if not registers:
                decode += 1
                continue
            trackers = {tracker_of(register) for register in registers}
            if len(trackers) != 1:
                sys.exit(f"tie load {name}/{pin} serves trackers {sorted(trackers)}")
            kind = "mux" if any(n in tie_inputs for n in outputs) else "compare"
            loads.append((name, pin, bit, inverted, trackers.pop(), kind))
    if not loads:
        sys.exit("no tie load found on the sequence number")

    # The length is always even, so B's synthesis keeps no register for a
    # tie bus's bit 0. Every read of those registers (scan aside) is tied to
    # a constant 0, which also makes their next state a constant.
    stored_zero = [name for name in tie_regs
                   if int(re.search(r"\[(\d+)\]_reg$", name).group(1)) % 6 == 0]
    if len(stored_zero) != 5:
        sys.exit(f"expected 5 tie registers of bit 0, found {len(stored_zero)}")
    zero_reads = netlist.through_buffers([(netlist.instances[name][1]["QN"], name, True) for name in stored_zero])
    for net, (register, inverted) in zero_reads.items():
        for name, cell, pin in netlist.loads[net]:
            if not cell.startswith(PASS_CELLS) and pin != "SI":
                loads.append((name, pin, 0, inverted, tracker_of(register), "constant"))
    return loads, decode


def tracker_of(register):
    """block for best_tie, else the quadrant of a quad_tie bit"""
    match = re.fullmatch(r"\\u_cost_compare\.(best_tie|quad_tie)\[(\d+)\]_reg", register)
    if not match:
        sys.exit(f"{register} is not a tie register")
    return "block" if match.group(1) == "best_tie" else str(int(match.group(2)) // 6)


def buffered(name, matches, port):
    """A net that carries an input port's value, the port's buffer before the
    port itself, so that the port keeps one load"""
    equal = [net for net in matches[0] if net != port]
    if equal:
        return equal[0]
    if port in matches[0]:
        return port
    sys.exit(f"no net matches {name}")


def database_name(name):
    """The database spells an escaped Verilog name with its brackets escaped"""
    if not name.startswith("\\"):
        return name
    return name[1:].replace("[", "\\[").replace("]", "\\]")


def one(name, matches, inverted=False, optional=False):
    """The first matching net, or an empty name where an optional one is missing"""
    equal, inverse = matches
    chosen = inverse if inverted else equal
    if not chosen:
        if optional:
            return ""
        sys.exit(f"no net matches {name}{' (inverted)' if inverted else ''}")
    return chosen[0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="Revision A's final netlist")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--patterns", type=int, default=4096)
    args = parser.parse_args()

    netlist = Netlist(read_netlist(args.netlist), read_functions(args.liberty_dir))
    seeds = (1, 2, 3)
    search = search_points(netlist, args.patterns, seeds)
    ring = ring_points(netlist, args.patterns, seeds)
    snapshot = snapshot_points(netlist, args.patterns, seeds)
    loads, decode = tie_loads(netlist)

    points = {
        "clamp_x_n": one("x clamp", search["x_any"], inverted=True, optional=True),
        "clamp_x_low_n": one("x low clamp", search["x_low"], inverted=True, optional=True),
        "clamp_x_high_n": one("x high clamp", search["x_high"], inverted=True, optional=True),
        "clamp_y_low_n": one("y low clamp", search["y_low"], inverted=True, optional=True),
        "clamp_y_low": one("y low clamp", search["y_low"], optional=True),
        "clamp_y_high_n": one("y high clamp", search["y_high"], inverted=True),
        "strobe": one("candidate strobe", search["strobe"]),
        "ring_access": one("ring access", ring["access"]),
        "ring_address2_n": one("status address", ring["address2"], inverted=True, optional=True),
        "ring_address2": one("status address", ring["address2"], optional=True),
        "ring_address_high_zero_n": one("status address bits 7 to 2 zero", ring["high_zero"], inverted=True,
                                        optional=True),
        "ring_address16": buffered("address bit 0", ring["address16"], "ring_in_data[16]"),
        "ring_address17": buffered("address bit 1", ring["address17"], "ring_in_data[17]"),
        "snapshot_load": one("snapshot load", snapshot["core_load"]),
        "snapshot_load_n": one("snapshot load", snapshot["core_load"], inverted=True, optional=True),
        "ring_take": one("ring copy", snapshot["ring_take"]),
        "ring_take_n": one("ring copy", snapshot["ring_take"], inverted=True, optional=True),
    }
    # The x select of either edge, inverted, feeds the flag's first gate,
    # with the y low select. Where synthesis keeps no such net, the two
    # edges' inverted selects and the inverted y low select are taken instead.
    if points["clamp_x_n"]:
        if not points["clamp_y_low"]:
            sys.exit("no net matches y low clamp, which the x clamp (inverted) needs beside it")
    elif not all(points[key] for key in ("clamp_x_low_n", "clamp_x_high_n", "clamp_y_low_n")):
        sys.exit("no net matches x clamp (inverted), nor each of x low clamp, x high clamp and y low clamp (inverted)")
    # The status address decode is taken inverted where synthesis keeps it so,
    # else as it is
    if not points["ring_address2_n"] and not points["ring_address2"] and not points["ring_address_high_zero_n"]:
        sys.exit("no net matches status address, inverted or not, nor its bits 7 to 2 zero (inverted)")
    with open(args.out, "w") as out:
        out.write(f"# Generated by flow/eco_b_points.py from {args.netlist}\n")
        for key, net in points.items():
            out.write(f"set eco_point({key}) {{{database_name(net)}}}\n")
        out.write("set eco_tie_loads {\n")
        for name, pin, bit, inverted, tracker, kind in sorted(loads):
            out.write(f"    {{{{{database_name(name)}}} {pin} {bit} {int(inverted)} {tracker} {kind}}}\n")
        out.write("}\n")
    fallback = {
        "clamp_x_n": "none, the two edges' selects are used",
        "clamp_x_low_n": "none, not needed",
        "clamp_x_high_n": "none, not needed",
        "clamp_y_low_n": "none, not needed",
        "clamp_y_low": "none, not needed",
        "ring_address2_n": "none, the address decode is taken as it is",
        "ring_address2": "none, not needed",
        "ring_address_high_zero_n": "none, not needed",
    }
    for key, net in points.items():
        print(f"{key}: {net or fallback.get(key, 'none, an inverter is used')}")
    print(f"tie loads: {len(loads)}, sequence-number loads left on the decode: {decode}")


if __name__ == "__main__":
    main()

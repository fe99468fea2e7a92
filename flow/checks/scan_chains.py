#!/usr/bin/env python3
"""Scan shift simulation through every chain of a netlist written from the database."""

import argparse
import glob
import gzip
import os
import re
import shutil
import subprocess
import sys
import time

FLOW_HOME = os.environ.get("FLOW_HOME", "")
LIBERTY_GLOB = "platforms/asap7/lib/NLDM/asap7sc7p5t_*_{vt}_TT_nldm_*.lib*"
VT_NAMES = ("LVT", "RVT", "SLVT")
TOP = "amaryllis"
CHAINS = 16
CHECKED_BITS = 64
PERIOD_NS = 10
# Every flop updates 0.1 ns after its clock edge. The tree and the logic
# are modelled without delay, so a flop on a gated branch, whose edge comes
# a few delta cycles after the free branch's, still samples the old data.
FLOP_DELAY_NS = 0.1
SIM_TIMEOUT_S = 1800

PASS_CELLS = re.compile(r"^(BUF|HB|INV)")


class CheckError(Exception):
    pass


def fail(message):
    print(f"FAIL scan_chains: {message}")
    sys.exit(1)


# Liberty

def liberty_cells(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    header = re.compile(r"^\s*(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            stack = []
            cell = None
            for line in stream:
                if "{" not in line and "}" not in line and ":" not in line:
                    continue
                match = header.match(line)
                if match:
                    kind, name = match.group(1), match.group(2).strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "ff": [], "latch": [], "statetable": False, "icg": None} \
                            if name in wanted else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell["pins"][name] = {}
                        elif kind in ("ff", "latch"):
                            cell[kind].append({"vars": [part.strip() for part in name.split(",")]})
                        elif kind == "statetable":
                            cell["statetable"] = True
                        elif kind in ("bus", "bundle"):
                            raise CheckError(f"cell {stack[1][1]} has a {kind}, which the models do not cover")
                    if line.count("}") >= line.count("{"):
                        stack.pop()
                    continue
                if cell is not None and len(stack) >= 2 and stack[1][0] == "cell":
                    match = attribute.match(line)
                    if match:
                        key, value = match.group(1), match.group(2).strip('"')
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell["icg"] = value
                        elif len(stack) == 3 and stack[2][0] == "pin":
                            cell["pins"][stack[2][1]][key] = value
                        elif len(stack) == 3 and stack[2][0] in ("ff", "latch"):
                            cell[stack[2][0]][-1][key] = value
                closing = line.count("}") - line.count("{")
                for _ in range(max(0, closing)):
                    if not stack:
                        raise CheckError(f"unbalanced braces in {path}")
                    if len(stack) == 2:
                        cell = None
                    stack.pop()
    return cells


def verilog_expression(text, names):
    """Liberty function to a Verilog expression: ! and ' invert, ^ binds
    tighter than AND (*, & or a space), which binds tighter than OR (+, |)."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'*&+|^()]", text)
    if "".join(tokens) != re.sub(r"\s+", "", text):
        raise CheckError(f"unparsed function '{text}'")
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = peek()
        if token == "!":
            take()
            return f"~{primary()}"
        if token == "(":
            take()
            inner = disjunction()
            if take() != ")":
                raise CheckError(f"unbalanced function '{text}'")
            result = f"({inner})"
        elif token in ("0", "1"):
            take()
            result = f"1'b{token}"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            take()
            if token not in names:
                raise CheckError(f"function '{text}' names {token}, which is no pin or state")
            result = token
        else:
            raise CheckError(f"unparsed function '{text}'")
        while peek() == "'":
            take()
            result = f"(~{result})"
        return result

    def exclusive():
        terms = [primary()]
        while peek() == "^":
            take()
            terms.append(primary())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def conjunction():
        terms = [exclusive()]
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            terms.append(exclusive())
        return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def disjunction():
        terms = [conjunction()]
        while peek() in ("+", "|"):
            take()
            terms.append(conjunction())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = disjunction()
    if position != len(tokens):
        raise CheckError(f"unparsed function '{text}'")
    return result


def cell_model(name, cell):
    pins = cell["pins"]
    inputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "input"]
    outputs = [pin for pin, attributes in pins.items() if attributes.get("direction") == "output"]
    others = [pin for pin, attributes in pins.items()
              if attributes.get("direction") not in ("input", "output", "internal")]
    if others:
        raise CheckError(f"cell {name} has pins {others} that are neither input nor output")
    lines = [f"module {name} ({', '.join(inputs + outputs)});"]
    lines += [f"    input {pin};" for pin in inputs]
    lines += [f"    output {pin};" for pin in outputs]
    names = set(inputs)
    delay = f"#{FLOP_DELAY_NS}"

    if cell["icg"] is not None:
        if cell["icg"] != "latch_posedge_precontrol":
            raise CheckError(f"cell {name}: clock gate kind {cell['icg']} has no model")
        role = {}
        for pin, attributes in pins.items():
            for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"):
                if attributes.get(key) == "true":
                    role[key] = pin
        if len(role) != 4:
            raise CheckError(f"cell {name}: clock gate pins not found")
        clock, enable = role["clock_gate_clock_pin"], role["clock_gate_enable_pin"]
        test, out = role["clock_gate_test_pin"], role["clock_gate_out_pin"]
        lines += ["    reg enabled;",
                  "    always @*",
                  f"        if (!{clock})",
                  f"            enabled = {enable} | {test};",
                  f"    assign {out} = {clock} & enabled;",
                  "endmodule"]
        return "\n".join(lines)
    if cell["statetable"]:
        raise CheckError(f"cell {name} is described by a state table, which has no model")

    body = []
    for group in cell["ff"]:
        state, inverse = (group["vars"] + [None])[:2]
        names.update(item for item in (state, inverse) if item)
        for key in ("clocked_on", "next_state"):
            if key not in group:
                raise CheckError(f"cell {name}: ff without {key}")
        body += [f"    reg {state};",
                 f"    wire {state}_clock = {verilog_expression(group['clocked_on'], set(inputs))};",
                 f"    wire {state}_next = {verilog_expression(group['next_state'], set(inputs))};"]
        events = [f"posedge {state}_clock"]
        branches = []
        clear = group.get("clear")
        preset = group.get("preset")
        if clear:
            body.append(f"    wire {state}_clear = {verilog_expression(clear, set(inputs))};")
            events.append(f"posedge {state}_clear")
        if preset:
            body.append(f"    wire {state}_preset = {verilog_expression(preset, set(inputs))};")
            events.append(f"posedge {state}_preset")
        if clear and preset:
            both = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": state, "T": f"~{state}"}.get(
                group.get("clear_preset_var1", "X"))
            if both is None:
                raise CheckError(f"cell {name}: clear_preset_var1 {group.get('clear_preset_var1')}")
            branches.append((f"{state}_clear && {state}_preset", both))
        if clear:
            branches.append((f"{state}_clear", "1'b0"))
        if preset:
            branches.append((f"{state}_preset", "1'b1"))
        body.append(f"    always @({' or '.join(events)})")
        keyword = "if"
        for condition, value in branches:
            body.append(f"        {keyword} ({condition}) {state} <= {delay} {value};")
            keyword = "else if"
        body.append(f"        {'else ' if branches else ''}{state} <= {delay} {state}_next;")
        if inverse:
            body.append(f"    wire {inverse} = ~{state};")
    for group in cell["latch"]:
        state, inverse = (group["vars"] + [None])[:2]
        names.update(item for item in (state, inverse) if item)
        if "enable" not in group or "data_in" not in group:
            raise CheckError(f"cell {name}: latch without enable or data_in")
        if "clear" in group or "preset" in group:
            raise CheckError(f"cell {name}: latch with clear or preset has no model")
        body += [f"    reg {state};",
                 "    always @*",
                 f"        if ({verilog_expression(group['enable'], set(inputs))})",
                 f"            {state} = {verilog_expression(group['data_in'], set(inputs))};"]
        if inverse:
            body.append(f"    wire {inverse} = ~{state};")
    lines += body
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise CheckError(f"cell {name}: output {pin} has no function")
        if "three_state" in pins[pin]:
            raise CheckError(f"cell {name}: three-state output {pin} has no model")
        lines.append(f"    assign {pin} = {verilog_expression(function, names)};")
    lines.append("endmodule")
    return "\n".join(lines)


# Netlist

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)


def read_netlist(path):
    text = open(path).read()
    tokens = [token for token in TOKEN.findall(text) if not token.startswith(("//", "/*"))]
    position = 0
    module = None
    ports = {}
    instances = {}
    assigns = []

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def expect(token):
        if take() != token:
            raise CheckError(f"netlist: expected '{token}' near token {position} ({' '.join(tokens[position - 5:position + 5])})")

    def name(token):
        return token[1:] if token.startswith("\\") else token

    def signal():
        """An identifier, a bit of one, a constant or a concatenation, as a list of names."""
        token = take()
        if token == "{":
            items = []
            while True:
                items += signal()
                token = take()
                if token == "}":
                    return items
                if token != ",":
                    raise CheckError(f"netlist: unparsed concatenation near token {position}")
        if re.match(r"\d+'", token):
            return [f"const:{token}"]
        base = name(token)
        if position < len(tokens) and tokens[position] == "[":
            take()
            index = take()
            if tokens[position] == ":":
                raise CheckError(f"netlist: part select {base}[{index}:...] is not handled")
            expect("]")
            return [f"{base}[{index}]"]
        return [base]

    while position < len(tokens):
        token = take()
        if token == "module":
            module = name(take())
            while take() != ";":
                pass
        elif token == "endmodule":
            if module == TOP:
                break
            module = None
        elif token in ("input", "output", "inout", "wire"):
            width = None
            if tokens[position] == "[":
                take()
                high = int(take())
                expect(":")
                low = int(take())
                expect("]")
                width = (high, low)
            while True:
                declared = name(take())
                if token != "wire" and module == TOP:
                    ports[declared] = (token, width)
                separator = take()
                if separator == ";":
                    break
                if separator != ",":
                    raise CheckError(f"netlist: unparsed declaration of {declared}")
        elif token == "assign":
            left = signal()
            expect("=")
            right = signal()
            expect(";")
            if len(left) != len(right):
                raise CheckError("netlist: assign of unequal widths")
            assigns += list(zip(left, right))
        elif module == TOP and re.match(r"[A-Za-z_\\]", token):
            cell = name(token)
            instance = name(take())
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = take()
                expect("(")
                pins[pin] = [] if tokens[position] == ")" else signal()
                expect(")")
                if tokens[position] == ",":
                    take()
            expect(")")
            expect(";")
            instances[instance] = (cell, pins)
        elif module is None or module == TOP:
            raise CheckError(f"netlist: unparsed token '{token}' near token {position}")
    if not instances:
        raise CheckError(f"netlist {path}: no instance of module {TOP} found")
    return ports, instances, assigns


def read_chain_list(path):
    chains = {}
    current = None
    for number, line in enumerate(open(path), 1):
        match = re.match(r"^chain (\d+) (core_clk|ring_clk) (\d+)$", line.rstrip("\n"))
        if match:
            current = int(match.group(1))
            chains[current] = {"clock": match.group(2), "length": int(match.group(3)), "flops": []}
            continue
        match = re.match(r"^  (\S+)$", line.rstrip("\n"))
        if match and current is not None:
            chains[current]["flops"].append(match.group(1).replace("\\", ""))
            continue
        raise CheckError(f"{path}:{number}: unparsed line '{line.rstrip()}'")
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path}: chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    for chain, entry in chains.items():
        if entry["length"] != len(entry["flops"]) or entry["length"] == 0:
            raise CheckError(f"{path}: chain {chain} lists {len(entry['flops'])} flops against {entry['length']}")
    return chains


# Structure: each link from the previous QN (or scan_in) to the next SI
# through buffers and inverters, counting the inversions

def trace_chains(chains, instances, assigns, directions):
    alias = {}

    def root(net):
        while alias.get(net, net) != net:
            net = alias[net]
        return net

    for left, right in assigns:
        a, b = root(left), root(right)
        if a != b:
            alias[a] = b
    loads = {}
    for instance, (cell, pins) in instances.items():
        for pin, nets in pins.items():
            if len(nets) == 1 and directions.get(cell, {}).get(pin) == "input":
                loads.setdefault(root(nets[0]), []).append((instance, cell, pin))

    def single(instance, pin):
        nets = instances[instance][1].get(pin, [])
        return root(nets[0]) if len(nets) == 1 else None

    def reach(net, target):
        """Inversions from net through buffers and inverters to target, which
        is an (instance, pin) load or a net, or None if it is not reached."""
        frontier = [(net, 0)]
        seen = set()
        while frontier and len(seen) < 4096:
            net, inversions = frontier.pop(0)
            if net is None or net in seen:
                continue
            seen.add(net)
            if net == target:
                return inversions
            for instance, cell, pin in loads.get(net, []):
                if (instance, pin) == target:
                    return inversions
                if PASS_CELLS.match(cell):
                    for output in [p for p, d in directions[cell].items() if d == "output"]:
                        frontier.append((single(instance, output), inversions + cell.startswith("INV")))
        return None

    results = {}
    for chain, entry in chains.items():
        net = root(f"scan_in[{chain}]")
        inversions = 0
        fault = None
        for index, flop in enumerate(entry["flops"]):
            if flop not in instances:
                fault = f"flop {index + 1} ({flop}) is not in the netlist"
                break
            found = reach(net, (flop, "SI"))
            if found is None:
                fault = f"no link into flop {index + 1} ({flop}) from {'scan_in' if index == 0 else 'flop ' + str(index)}"
                break
            inversions += found + 1
            net = single(flop, "QN")
        if fault is None:
            found = reach(net, root(f"scan_out[{chain}]"))
            if found is None:
                fault = f"the last flop does not reach scan_out[{chain}]"
            else:
                inversions += found
        results[chain] = (fault, inversions)
    return results


def pattern(chain, cycles):
    """A walking one in the first 24 bits, at a place of its own for each chain, then a PRBS15."""
    bits = []
    state = 0x1ACE + 97 * chain
    for cycle in range(cycles):
        if cycle < 24:
            bits.append(1 if cycle == 4 + chain else 0)
            continue
        feedback = ((state >> 14) ^ (state >> 13)) & 1
        state = ((state << 1) | feedback) & 0x7FFF
        bits.append(feedback)
    return bits


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--db", help="database to write the netlist from")
    source.add_argument("--netlist", help="netlist to simulate as it is")
    parser.add_argument("--chains", required=True, help="chain list of the stitching stage")
    parser.add_argument("--macros", default="macros", help="folder of the macro models")
    parser.add_argument("--work", required=True, help="scratch folder under the build folder")
    parser.add_argument("--threads", default="1")
    options = parser.parse_args()

    start = time.time()
    for tool in ("iverilog", "vvp") + (("openroad",) if options.db else ()):
        if shutil.which(tool) is None:
            raise CheckError(f"{tool} is not on PATH")
    if not FLOW_HOME:
        raise CheckError("FLOW_HOME is not set, so the ASAP7 Liberty cannot be found")
    for path in [options.chains] + ([options.db] if options.db else [options.netlist]):
        if not os.path.isfile(path):
            raise CheckError(f"missing {path}")
    macro_models = sorted(glob.glob(os.path.join(options.macros, "*.v")))
    if not macro_models:
        raise CheckError(f"no macro models in {options.macros}")
    os.makedirs(options.work, exist_ok=True)

    # Netlist without supply pins
    netlist = options.netlist
    if options.db:
        netlist = os.path.join(options.work, "netlist.v")
        script = os.path.join(options.work, "write_netlist.tcl")
        with open(script, "w") as stream:
            stream.write(f"read_db {{{os.path.abspath(options.db)}}}\n")
            stream.write(f"write_verilog {{{os.path.abspath(netlist)}}}\n")
        if os.path.exists(netlist):
            os.remove(netlist)
        run = subprocess.run(["openroad", "-exit", "-no_init", "-threads", options.threads, script],
                             capture_output=True, text=True, timeout=900)
        if run.returncode != 0 or not os.path.isfile(netlist):
            raise CheckError(f"write_verilog failed: {run.stdout[-400:]} {run.stderr[-400:]}")

    ports, instances, assigns = read_netlist(netlist)
    chains = read_chain_list(options.chains)
    for port in ("core_clk", "ring_clk", "core_rst_n", "ring_rst_n", "scan_en", "scan_mode", "scan_in", "scan_out"):
        if port not in ports:
            raise CheckError(f"netlist has no port {port}")

    # Cell models from the Liberty functions, for the cells the netlist uses
    macro_names = set()
    for path in macro_models:
        macro_names.update(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = {cell for cell, _ in instances.values()} - macro_names
    libraries = sorted(path for vt in VT_NAMES
                       for path in glob.glob(os.path.join(FLOW_HOME, LIBERTY_GLOB.format(vt=vt)))
                       if "FAKE" not in path)
    if not libraries:
        raise CheckError(f"no ASAP7 Liberty under {FLOW_HOME}")
    cells = liberty_cells(libraries, used)
    models = [f"`timescale 1ns/1ps"]
    directions = {}
    for cell in sorted(used):
        if cell not in cells:
            connected = [name for name, (master, pins) in instances.items()
                         if master == cell and any(pins.values())]
            if connected:
                raise CheckError(f"no Liberty model for {cell}, used by {connected[0]}")
            models.append(f"module {cell};\nendmodule")
            continue
        directions[cell] = {pin: attributes.get("direction") for pin, attributes in cells[cell]["pins"].items()}
        models.append(cell_model(cell, cells[cell]))
    models_path = os.path.join(options.work, "cells.v")
    with open(models_path, "w") as stream:
        stream.write("\n\n".join(models) + "\n")

    structure = trace_chains(chains, instances, assigns, directions)

    # Stimulus: one line of scan_in a cycle, chain 15 first as %b prints it
    longest = max(entry["length"] for entry in chains.values())
    cycles = longest + CHECKED_BITS
    bits = {chain: pattern(chain, cycles) for chain in range(CHAINS)}
    stimulus_path = os.path.join(options.work, "stimulus.mem")
    with open(stimulus_path, "w") as stream:
        for cycle in range(cycles):
            stream.write("".join(str(bits[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # Testbench: scan_en and scan_mode high, resets released, both clocks at
    # 100 MHz with the ring clock 2 ns behind. scan_out is sampled and scan_in
    # changed 1 ns after each falling core edge, between all rising edges.
    held = {"scan_en": 1, "scan_mode": 1, "core_rst_n": 1, "ring_rst_n": 1}
    output_path = os.path.join(options.work, "scan_out.txt")
    lines = ["`timescale 1ns/1ps", "module scan_tb;"]
    for port, (direction, width) in sorted(ports.items()):
        vector = f"[{width[0]}:{width[1]}] " if width else ""
        if direction == "input":
            lines.append(f"    reg {vector}{port} = {held.get(port, 0)};")
        else:
            lines.append(f"    wire {vector}{port};")
    lines.append(f"    {TOP} dut (" + ", ".join(f".{port}({port})" for port in sorted(ports)) + ");")
    half = PERIOD_NS // 2
    lines += [f"    reg [{CHAINS - 1}:0] stimulus [0:{cycles - 1}];",
              "    integer cycle;",
              "    integer log;",
              f"    always #{half} core_clk = ~core_clk;",
              "    initial begin",
              "        #2;",
              f"        forever #{half} ring_clk = ~ring_clk;",
              "    end",
              "    initial begin",
              f"        $readmemb(\"{os.path.abspath(stimulus_path)}\", stimulus);",
              f"        log = $fopen(\"{os.path.abspath(output_path)}\", \"w\");",
              "        #1;",
              f"        for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "            $fdisplay(log, \"%b\", scan_out);",
              "            scan_in = stimulus[cycle];",
              f"            #{PERIOD_NS};",
              "        end",
              "        $fclose(log);",
              "        $finish;",
              "    end",
              "endmodule"]
    bench_path = os.path.join(options.work, "scan_tb.v")
    with open(bench_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")

    binary = os.path.join(options.work, "scan_tb.vvp")
    if os.path.exists(output_path):
        os.remove(output_path)
    compiled = subprocess.run(["iverilog", "-g2012", "-o", binary, "-s", "scan_tb", bench_path, models_path,
                               netlist] + macro_models, capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    if compiled.returncode != 0:
        raise CheckError(f"iverilog failed: {compiled.stderr.strip()[-600:]}")
    simulation = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=SIM_TIMEOUT_S)
    if simulation.returncode != 0 or not os.path.isfile(output_path):
        raise CheckError(f"vvp failed: {simulation.stdout.strip()[-300:]} {simulation.stderr.strip()[-300:]}")
    samples = [line.strip() for line in open(output_path) if line.strip()]
    if len(samples) != cycles or any(not re.fullmatch(r"[01xz]{%d}" % CHAINS, line) for line in samples):
        raise CheckError(f"{output_path}: {len(samples)} samples of {cycles}, or an unparsed line")
    outputs = {chain: [line[CHAINS - 1 - chain] for line in samples] for chain in range(CHAINS)}

    # Verdict per chain: the pattern, inverted once per inverting link, after
    # exactly the chain's length
    faults = []
    for chain in range(CHAINS):
        length = chains[chain]["length"]
        fault, inversions = structure[chain]
        polarity = (inversions if fault is None else length) % 2
        expected = [str(bits[chain][cycle - length] ^ polarity) for cycle in range(length, cycles)]
        seen = outputs[chain][length:]
        if seen == expected:
            if fault is not None:
                faults.append(f"chain {chain}: shifts, but {fault}")
            continue
        unknown = next((cycle for cycle in range(length, cycles) if outputs[chain][cycle] in "xz"), None)
        delay = None
        for candidate in range(1, cycles - 16):
            for flip in (0, 1):
                if all(outputs[chain][cycle] == str(bits[chain][cycle - candidate] ^ flip)
                       for cycle in range(candidate, cycles)):
                    delay = (candidate, flip)
                    break
            if delay:
                break
        detail = f"chain {chain} ({length} flops)"
        if fault is not None:
            detail += f": {fault}"
        if unknown is not None:
            detail += f", scan_out[{chain}] unknown from cycle {unknown}"
        elif delay is not None:
            detail += f", pattern seen after {delay[0]} cycles" + (" inverted" if delay[1] != polarity else "")
        else:
            detail += ", no shifted copy of the pattern at scan_out"
        faults.append(detail)

    lengths = " ".join(str(chains[chain]["length"]) for chain in range(CHAINS))
    elapsed = time.time() - start
    if faults:
        fail(f"{len(faults)} of {CHAINS} chains fail: " + "; ".join(faults))
    print(f"PASS scan_chains: {CHAINS} chains shift {cycles} cycles of their own pattern out after exactly"
          f" their lengths ({lengths}), {len(instances)} instances, {elapsed:.0f} s")


if __name__ == "__main__":
    try:
        main()
    except CheckError as error:
        fail(str(error))
    except subprocess.TimeoutExpired as error:
        fail(f"time-out after {error.timeout} s: {' '.join(error.cmd[:2])}")
    except Exception as error:
        fail(f"{type(error).__name__}: {error}")

#!/usr/bin/env python3
"""Lane ECO cones"""

# The changed logic is found by comparing the two synthesized netlists, both
# flattened by Yosys. No tool computes it.
#
# An endpoint is a flip-flop's D pin, a clock gate's ENA or SE pin, a macro
# input bit or an output port bit. Its fan-in cone is walked back through the
# combinational cells to flip-flops, clock gates, macros, ports and
# constants, which are named the same in both netlists (flip-flops keep the
# RTL's names through synthesis). An endpoint has changed when it is new in
# the patched netlist, or when its cone computes another function than the
# cone of the same name in the start netlist. The functions are compared by
# simulating both netlists' logic, from the Liberty functions of the cells,
# on 20,480 random patterns that give every named source the same values in
# both. The patterns come in five sets, with ones at rates of 1/2, 1/8, 7/8,
# 1/32 and 31/32, so that wide AND and OR terms (a run of twelve in sixteen)
# are exercised. Synthesis restructures every module that the patch touches,
# and a comparison of structure alone would take those whole modules in. A
# function missed by the patterns is caught by the equivalence checks of
# sign-off, which prove the final netlist against the patched netlist and
# RTL. The clock of every flip-flop is compared by its source, and a changed
# clock stops the script.
#
# The patch then rebuilds the changed endpoints' fan-in cones. Walking back
# from each, a signal whose structure (cell types and pins down to named
# sources, through buffers) is also found in the start netlist, on a gate
# that the start layout still holds with the same function, is taken from
# that gate's output. Everything else is a new cell, copied from the patched
# netlist under an "eco" name, and buffers are left to timing repair. The old
# cone cells that the layout no longer needs are swept by the ECO script once
# the changed D pins are disconnected.

import argparse
import gzip
import hashlib
import json
import random
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL)")
BUFFER = re.compile(r"^(BUFx|HB)")
FUNCTION = re.compile(r"^(.*?)x(p?\d+f?)_ASAP7_75t_\w+$")


PATTERNS = 4096
RATES = [(1, False), (3, False), (3, True), (5, False), (5, True)]
MASK = (1 << (PATTERNS * len(RATES))) - 1


def log(message):
    print(f"eco cones: {message}", flush=True)


def function_of(master):
    match = FUNCTION.match(master)
    return match.group(1) if match else master


def liberty_functions(paths):
    """Output functions of every cell, as Python expressions on integers"""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    text = re.sub(r"!", "~", text).replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "MASK", text)
                    functions[(cell, pin)] = compile(text, f"{cell}/{pin}", "eval")
    log(f"{len(functions)} cell functions from {len(paths)} Liberty files")
    return functions


def pattern(key):
    """Random values of a named source, the same in both netlists"""
    generator = random.Random(repr(key))
    value = 0
    for terms, inverted in RATES:
        word = (1 << PATTERNS) - 1
        for _ in range(terms):
            word &= generator.getrandbits(PATTERNS)
        if inverted:
            word ^= (1 << PATTERNS) - 1
        value = (value << PATTERNS) | word
    return value


class Netlist:
    def __init__(self, path, top):
        log(f"reading {path}")
        module = json.load(open(path))["modules"][top]
        self.cells = module["cells"]
        self.ports = module["ports"]
        self.driver = {}
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.driver[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "output":
                    continue
                for index, bit in enumerate(bits):
                    if isinstance(bit, int):
                        self.driver[bit] = ("cell", name, pin, index)
        self.memo = {}
        self.values = {}
        log(f"{len(self.cells)} cells, {len(self.ports)} ports")

    def kind(self, name):
        master = self.cells[name]["type"]
        if master.startswith("fakeram") or master.startswith("kpd_"):
            return "macro"
        if SEQUENTIAL.match(master):
            return "sequential"
        if BUFFER.match(master):
            return "buffer"
        return "logic"

    def pin_name(self, name, pin, index):
        if len(self.cells[name]["connections"][pin]) > 1:
            return f"{pin}[{index}]"
        return pin

    def source(self, bit):
        """Driver of a bit, looking through buffers"""
        while True:
            if not isinstance(bit, int):
                return ("const", bit)
            driver = self.driver.get(bit)
            if driver is None:
                return ("const", "x")
            if driver[0] == "port":
                return driver
            _, name, pin, index = driver
            if self.kind(name) != "buffer":
                return driver
            bit = self.cells[name]["connections"]["A"][0]

    def inputs(self, name):
        cell = self.cells[name]
        pins = sorted(p for p, d in cell["port_directions"].items() if d == "input")
        return [(pin, cell["connections"][pin][0]) for pin in pins]

    def signature(self, bit):
        """Hash of the structure behind a bit"""
        stack = [bit]
        while stack:
            top = stack[-1]
            key = self.source(top)
            if key in self.memo:
                stack.pop()
                continue
            if key[0] != "cell" or self.kind(key[1]) != "logic":
                self.memo[key] = hashlib.sha1(repr(key).encode()).hexdigest()
                stack.pop()
                continue
            name, pin = key[1], key[2]
            pending = [b for _, b in self.inputs(name) if self.source(b) not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = [self.cells[name]["type"], pin]
            for input_pin, input_bit in self.inputs(name):
                text.append(f"{input_pin}={self.memo[self.source(input_bit)]}")
            self.memo[key] = hashlib.sha1(" ".join(text).encode()).hexdigest()
            stack.pop()
        return self.memo[self.source(bit)]

    def value(self, bit, functions):
        """Simulated values of a bit"""
        stack = [bit]
        while stack:
            top = stack[-1]
            key = self.source(top)
            if key in self.values:
                stack.pop()
                continue
            if key[0] == "const":
                self.values[key] = MASK if key[1] == "1" else 0
                stack.pop()
                continue
            if key[0] != "cell" or self.kind(key[1]) != "logic":
                self.values[key] = pattern(key)
                stack.pop()
                continue
            name, pin = key[1], key[2]
            pending = [b for _, b in self.inputs(name) if self.source(b) not in self.values]
            if pending:
                stack.extend(pending)
                continue
            master = self.cells[name]["type"]
            if (master, pin) not in functions:
                sys.exit(f"eco cones: no Liberty function for {master}/{pin}")
            scope = {p: self.values[self.source(b)] for p, b in self.inputs(name)}
            scope["MASK"] = MASK
            self.values[key] = eval(functions[(master, pin)], {}, scope) & MASK
            stack.pop()
        return self.values[self.source(bit)]

    def endpoints(self):
        """Endpoint name and bit of every sequential, macro and output input"""
        found = {}
        for name, cell in self.cells.items():
            kind = self.kind(name)
            if kind not in ("sequential", "macro"):
                continue
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) != "input":
                    continue
                for index, bit in enumerate(bits):
                    found[(name, self.pin_name(name, pin, index))] = bit
        for name, port in self.ports.items():
            if port["direction"] == "output":
                for index, bit in enumerate(port["bits"]):
                    found[("port", f"{name}[{index}]")] = bit
        return found


def start_components(path):
    """Instance masters of the start layout's DEF"""
    masters = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                fields = line.split()
                masters[fields[1].replace("\\", "")] = fields[2]
    log(f"{len(masters)} instances in {path}")
    return masters


def tcl(text):
    return "{" + str(text) + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="flattened start netlist (Yosys JSON)")
    parser.add_argument("--patched", required=True, help="flattened patched netlist (Yosys JSON)")
    parser.add_argument("--def", dest="start_def", required=True, help="DEF of the start layout")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of the cells")
    parser.add_argument("--top", default="kpd_lane")
    parser.add_argument("--out", required=True, help="patch for the ECO script (Tcl)")
    args = parser.parse_args()

    start = Netlist(args.start, args.top)
    patched = Netlist(args.patched, args.top)
    layout = start_components(args.start_def)
    functions = liberty_functions(args.liberty)

    # Compare endpoints
    start_ends = start.endpoints()
    patched_ends = patched.endpoints()
    changed = []
    for key, bit in sorted(patched_ends.items()):
        name, pin = key
        is_clock = pin in ("CLK", "clk")
        if key not in start_ends:
            changed.append(key)
            continue
        if is_clock:
            if patched.signature(bit) != start.signature(start_ends[key]):
                sys.exit(f"eco cones: the clock of {name} differs from the start's")
            continue
        if patched.value(bit, functions) == start.value(start_ends[key], functions):
            continue
        if name == "port":
            sys.exit(f"eco cones: output {pin} changed, which the patch does not handle")
        changed.append(key)
    removed = sorted({n for n, _ in start_ends if n != "port" and n not in patched.cells})
    new_registers = sorted({n for n, _ in changed if n not in start.cells})
    log(f"{len(patched_ends)} endpoints, {len(changed)} changed, "
        f"{len(new_registers)} new sequential cells, {len(removed)} removed")
    for key in changed:
        log(f"changed endpoint {key[0]}/{key[1]}")

    # Start-layout outputs by signature
    # Only gates that the layout still holds, with their function, qualify.
    reusable = {}
    for name, cell in start.cells.items():
        if start.kind(name) != "logic" or name not in layout:
            continue
        if function_of(layout[name]) != function_of(cell["type"]):
            continue
        for pin, bits in cell["connections"].items():
            if cell["port_directions"].get(pin) == "output" and isinstance(bits[0], int):
                reusable.setdefault(start.signature(bits[0]), (name, pin))

    # Walk back the changed cones
    cells = {}
    reused = set()

    def reference(bit):
        source = patched.source(bit)
        if source[0] == "const":
            if source[1] not in ("0", "1"):
                sys.exit(f"eco cones: undriven bit {bit} in a changed cone")
            return ["const", source[1]]
        if source[0] == "port":
            return ["port", f"{source[1]}[{source[2]}]"
                    if len(patched.ports[source[1]]["bits"]) > 1 else source[1]]
        _, name, pin, index = source
        pin = patched.pin_name(name, pin, index)
        if patched.kind(name) != "logic":
            return ["pin", name, pin]
        match = reusable.get(patched.signature(bit))
        if match is not None:
            reused.add(match[0])
            return ["pin", match[0], match[1]]
        parent, _, base = name.rpartition("/")
        copy = f"{parent}/eco{base}" if parent else f"eco{base}"
        if copy not in cells:
            cells[copy] = None
            connections = [[input_pin, reference(input_bit)] for input_pin, input_bit in patched.inputs(name)]
            cells[copy] = [patched.cells[name]["type"], connections]
        return ["pin", copy, pin]

    sys.setrecursionlimit(100000)
    endpoints = []
    for name, pin in changed:
        if pin in ("CLK", "clk"):
            continue
        endpoints.append([name, pin, reference(patched_ends[(name, pin)])])

    # Clock sources of the new sequential cells
    registers = []
    for name in new_registers:
        cell = patched.cells[name]
        clock = patched.source(cell["connections"]["CLK"][0])
        if clock[0] == "cell" and not patched.cells[clock[1]]["type"].startswith("ICG"):
            sys.exit(f"eco cones: the clock of {name} comes from {clock[1]}")
        clock_name = clock[1] if clock[0] != "const" else ""
        peers = sorted(n for n, c in patched.cells.items()
                       if n in start.cells and patched.kind(n) == "sequential"
                       and not c["type"].startswith("ICG")
                       and patched.source(c["connections"]["CLK"][0]) == clock)
        if not peers:
            sys.exit(f"eco cones: no start flip-flop shares the clock of {name}")
        registers.append([name, cell["type"], clock_name, peers])
        log(f"new flip-flop {name} ({cell['type']}) on {clock_name}, {len(peers)} peers")

    log(f"{len(cells)} new cells, {len(reused)} start gates reused")
    with open(args.out, "w") as out:
        out.write("# Lane ECO patch, written by flow/lane/eco/cones.py\n")
        out.write(f"set eco_removed {tcl(' '.join(tcl(n) for n in removed))}\n")
        out.write("set eco_registers {\n")
        for name, master, clock_name, peers in registers:
            out.write(f"  {{{tcl(name)} {master} {tcl(clock_name)} {{{' '.join(tcl(p) for p in peers)}}}}}\n")
        out.write("}\n")
        out.write("set eco_cells {\n")
        for name, (master, connections) in cells.items():
            pins = " ".join(f"{{{pin} {{{' '.join(tcl(x) for x in ref)}}}}}" for pin, ref in connections)
            out.write(f"  {{{tcl(name)} {master} {{{pins}}}}}\n")
        out.write("}\n")
        out.write("set eco_endpoints {\n")
        for name, pin, ref in endpoints:
            out.write(f"  {{{tcl(name)} {tcl(pin)} {{{' '.join(tcl(x) for x in ref)}}}}}\n")
        out.write("}\n")
    log(f"wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Scan chain tracer

import argparse
import json
import re
import sys

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC)")
BLOCK = "kpd_lane"


class TraceError(Exception):
    pass


class Module:
    def __init__(self, name, body):
        self.name = name
        self.ports = body["ports"]
        self.cells = body["cells"]
        self.loads = {}
        for cell_name, cell in self.cells.items():
            directions = cell.get("port_directions", {})
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    continue
                for index, bit in enumerate(bits):
                    self.loads.setdefault(bit, []).append((cell_name, pin, index))
        for port, body in self.ports.items():
            if body["direction"] == "output":
                for index, bit in enumerate(body["bits"]):
                    self.loads.setdefault(bit, []).append((None, port, index))

    def port_bit(self, port, index):
        return self.ports[port]["bits"][index]

    def cells_of(self, pattern):
        return sorted(name for name, cell in self.cells.items() if pattern.match(cell["type"]))

    # Chain continuations reached from a net through buffers and inverters
    def next_elements(self, bit, parity):
        found = []
        pending = [(bit, parity, 0)]
        seen = set()
        while pending:
            bit, parity, inverters = pending.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            for cell_name, pin, index in self.loads.get(bit, []):
                if cell_name is None:
                    if pin == "scan_out":
                        found.append(("out", index, parity, inverters))
                    continue
                kind = self.cells[cell_name]["type"]
                outputs = self.cells[cell_name]["connections"]
                if BUFFER.match(kind) and pin == "A":
                    pending.append((outputs["Y"][0], parity, inverters))
                elif INVERTER.match(kind) and pin == "A":
                    pending.append((outputs["Y"][0], parity ^ 1, inverters + 1))
                elif SCAN_FLOP.match(kind) and pin == "SI":
                    found.append(("flop", cell_name, parity, inverters))
                elif kind == BLOCK and pin == "scan_in":
                    found.append(("block", (cell_name, index), parity, inverters))
        return found


# Follow one chain from a scan input to a scan output
def trace(module, start, blocks, visited, used_blocks):
    bit = module.port_bit("scan_in", start)
    parity = 0
    length = 0
    inversions = 0
    while True:
        found = module.next_elements(bit, parity)
        if not found:
            raise TraceError(f"stops after {length} flops, no scan input or scan_out follows")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise TraceError(f"forks after {length} flops into {names}")
        kind, target, parity, inverters = found[0]
        inversions += inverters

        if kind == "out":
            if target != start:
                raise TraceError(f"leaves at scan_out[{target}]")
            if length == 0:
                raise TraceError("holds no flop")
            return length, inversions, parity

        if kind == "flop":
            if target in visited:
                raise TraceError(f"reaches {target} a second time, after {length} flops")
            visited[target] = start
            cell = module.cells[target]
            length += 1
            inversions += 1
            parity ^= 1
            bit = cell["connections"]["QN"][0]
            continue

        instance, chain = target
        if (instance, chain) in used_blocks:
            raise TraceError(f"enters {instance} scan_in[{chain}] a second time")
        used_blocks[(instance, chain)] = start
        block_length, block_inversions, block_parity = blocks[chain]
        length += block_length
        inversions += block_inversions
        parity ^= block_parity
        bit = module.cells[instance]["connections"]["scan_out"][chain]


# Trace every chain of a module and check that each scan flop is on one
def trace_module(module, blocks):
    chains = len(module.ports["scan_in"]["bits"])
    visited = {}
    used_blocks = {}
    results = []
    problems = []
    for chain in range(chains):
        try:
            results.append(trace(module, chain, blocks, visited, used_blocks))
        except TraceError as error:
            results.append(None)
            problems.append(f"{module.name} chain {chain} {error}")

    # Flag scan flops on no chain
    loose = [name for name in module.cells_of(SCAN_FLOP) if name not in visited]
    if loose:
        problems.append(f"{module.name}: {len(loose)} scan flops on no chain, first {loose[0]}")

    # Flag block chains on no top chain
    if blocks:
        for instance in module.cells_of(re.compile(f"^{BLOCK}$")):
            for chain in range(len(blocks)):
                if (instance, chain) not in used_blocks:
                    problems.append(f"{module.name}: {instance} scan_in[{chain}] is on no chain")

    # Allow only synchronizer first stages and reset synchronizers outside scan
    kept = module.cells_of(PLAIN_FLOP)
    for name in kept:
        kind = module.cells[name]["type"]
        first_stage = kind.startswith("DFFHQN") and re.search(r"/stage1(\[\d+\])?\$", name)
        reset_sync = kind.startswith("DFFASR") and "reset_sync/" in name
        if not (first_stage or reset_sync):
            problems.append(f"{module.name}: non-scan flop {name} ({kind}) is on no chain")
    return results, problems, kept


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist_json")
    parser.add_argument("top")
    parser.add_argument("table")
    parser.add_argument("--models", help="file of module names that have a simulation model")
    args = parser.parse_args()

    with open(args.netlist_json) as handle:
        design = json.load(handle)["modules"]
    problems = []

    # Check that every cell in use has a simulation model
    if args.models:
        with open(args.models) as handle:
            models = set(handle.read().split())
        used = set()
        for name in (BLOCK, args.top):
            if name in design:
                used.update(cell["type"] for cell in design[name]["cells"].values())
        missing = sorted(kind for kind in used - models - {BLOCK} if not kind.startswith("$"))
        for kind in missing:
            print(f"trace: no simulation model for {kind}")
        if missing:
            return 1

    # Trace the hardened block first
    blocks = []
    if args.top != BLOCK:
        if BLOCK not in design or not design[BLOCK]["cells"]:
            print(f"trace: no netlist for {BLOCK}")
            return 1
        lane = Module(BLOCK, design[BLOCK])
        print(f"trace: {BLOCK}, {len(lane.cells)} cells, {len(lane.cells_of(SCAN_FLOP))} scan flops")
        results, lane_problems, kept = trace_module(lane, [])
        problems += lane_problems
        for name in kept:
            print(f"trace: {BLOCK} keeps out of scan {name} ({lane.cells[name]['type']})")
        for chain, result in enumerate(results):
            if result:
                print(f"trace: {BLOCK} chain {chain}: length {result[0]}, inversions {result[1]}")
        if lane_problems:
            for problem in problems:
                print(f"trace: {problem}")
            return 1
        blocks = results

    # Trace the top of the netlist
    top = Module(args.top, design[args.top])
    print(f"trace: {args.top}, {len(top.cells)} cells, {len(top.cells_of(SCAN_FLOP))} scan flops")
    results, top_problems, kept = trace_module(top, blocks)
    problems += top_problems
    for name in kept:
        print(f"trace: {args.top} keeps out of scan {name} ({top.cells[name]['type']})")

    # Write the table for the testbench
    with open(args.table, "w") as handle:
        for chain, result in enumerate(results):
            if result:
                length, inversions, parity = result
                handle.write(f"{chain} {length} {inversions} {parity}\n")
                print(f"trace: chain {chain}: length {length}, inversions {inversions}")
            else:
                handle.write(f"{chain} untraced\n")
                print(f"trace: chain {chain}: untraced")
    for problem in problems:
        print(f"trace: {problem}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())

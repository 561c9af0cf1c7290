#!/usr/bin/env python3
"""Scan chain trace"""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*(\S+)$", re.S)
ASSIGN = re.compile(r"assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*$", re.S)
CELL = re.compile(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]+)?\s*\)")
CONSTANT = re.compile(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+$")
VERILOG_OUTPUT = re.compile(r"\boutput\s+(?:wire\s+|logic\s+|reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
MODULE = re.compile(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", re.S)
SCAN_FLOP = re.compile(r"SDFH")
BUFFER = re.compile(r"(BUF|HB)")
INVERTER = re.compile(r"INV")
CLOCK_GATE = re.compile(r"ICG")


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def cell_outputs(paths):
    outputs = {}
    for path in paths:
        for match in MODULE.finditer(Path(path).read_text()):
            outputs[match.group(1)] = set(VERILOG_OUTPUT.findall(match.group(2)))
    return outputs


class Netlist:
    def __init__(self, path, outputs):
        self.ports = {}
        self.cells = {}
        self.pins = {}
        self.parent = {}
        self.parse(Path(path).read_text())

        # Map each net to its driver
        self.drivers = {}
        for name, direction in self.ports.items():
            if direction == "input":
                self.drivers[self.find(name)] = ("port", name, None)
        for inst, cell in self.cells.items():
            if cell not in outputs:
                raise SystemExit(f"no model for cell {cell} ({inst})")
            for pin in outputs[cell]:
                net = self.pins[inst].get(pin)
                if isinstance(net, str):
                    root = self.find(net)
                    if root in self.drivers:
                        raise SystemExit(f"net {net} has two drivers")
                    self.drivers[root] = ("cell", inst, pin)

    def find(self, net):
        while net in self.parent:
            net = self.parent[net]
        return net

    def parse(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        for statement in text.split(";"):
            statement = statement.strip()
            word = statement.split(None, 1)[0] if statement else ""
            if word in ("", "module", "wire", "endmodule"):
                continue
            if word in ("input", "output", "inout"):
                match = PORT.match(statement)
                direction, high, low, name = match.groups()
                name = net_name(name)
                if high is None:
                    self.ports[name] = direction
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        self.ports[f"{name}[{bit}]"] = direction
                continue
            if word == "assign":
                match = ASSIGN.match(statement)
                if not match:
                    raise SystemExit(f"cannot read '{statement[:80]}'")
                left, right = net_name(match.group(1)), net_name(match.group(2))
                if not CONSTANT.match(right):
                    self.alias(left, right)
                continue
            match = CELL.match(statement)
            if not match:
                raise SystemExit(f"cannot read '{statement[:80]}'")
            cell, inst, body = match.groups()
            inst = net_name(inst)
            pins = {}
            for pin, expression in PIN.findall(body):
                if expression.startswith("{"):
                    pins[pin] = [net_name(part) for part in expression[1:-1].split(",")]
                elif expression and not CONSTANT.match(expression):
                    pins[pin] = net_name(expression)
            self.cells[inst] = cell
            self.pins[inst] = pins

    def alias(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[first] = second

    # Walk back from a net through buffers and inverters to a scan flop or an input port
    def source(self, net):
        inversions = 0
        seen = set()
        while True:
            root = self.find(net)
            if root in seen:
                return None, 0, f"loop at net {net}"
            seen.add(root)
            driver = self.drivers.get(root)
            if driver is None:
                return None, 0, f"net {net} has no driver"
            kind, inst, pin = driver
            if kind == "port":
                return ("in", inst), inversions, None
            cell = self.cells[inst]
            if SCAN_FLOP.match(cell) and pin == "QN":
                return ("flop", inst), inversions, None
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.pins[inst].get("A")
                if net is None:
                    return None, 0, f"{cell} {inst} has no input"
                continue
            return None, 0, f"net {net} is driven by {cell} {inst}"

    # Walk back from a clock pin to a clock port
    def clock_port(self, net):
        seen = set()
        while net is not None:
            root = self.find(net)
            if root in seen:
                break
            seen.add(root)
            driver = self.drivers.get(root)
            if driver is None:
                break
            kind, inst, pin = driver
            if kind == "port":
                return inst
            cell = self.cells[inst]
            if CLOCK_GATE.match(cell):
                net = self.pins[inst].get("CLK")
            elif BUFFER.match(cell) or INVERTER.match(cell):
                net = self.pins[inst].get("A")
            else:
                return f"{cell} {inst}"
        return "none"


def read_chain_file(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, domain, inst = line.split()
        chains.setdefault(int(chain), []).append((int(position), domain, inst.replace("\\", "")))
    return {chain: sorted(entries) for chain, entries in chains.items()}


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chain-file", required=True)
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the netlist
    netlist = Netlist(args.netlist, cell_outputs(args.models))
    flops = sorted(inst for inst, cell in netlist.cells.items() if SCAN_FLOP.match(cell))
    print(f"trace: {len(netlist.cells)} cells, {len(flops)} scan flops in {args.netlist}")
    errors = []

    # Link each scan input and scan output to what shifts into it
    successors = {}
    loads = [(("flop", inst), netlist.pins[inst].get("SI")) for inst in flops]
    loads += [(("out", chain), f"scan_out[{chain}]") for chain in range(args.chains)]
    for load, net in loads:
        label = f"scan_out[{load[1]}]" if load[0] == "out" else f"SI of {load[1]}"
        if net is None or isinstance(net, list):
            errors.append(f"{label} is not connected")
            continue
        source, inversions, problem = netlist.source(net)
        if problem:
            errors.append(f"{label}: {problem}")
            continue
        successors.setdefault(source, []).append((load, inversions))

    # Follow each chain from scan_in to scan_out
    traced = {}
    chained = set()
    for chain in range(args.chains):
        node = ("in", f"scan_in[{chain}]")
        members = []
        parity = 0
        while True:
            links = successors.get(node, [])
            if len(links) != 1:
                errors.append(f"chain {chain}: {node[1]} shifts into {len(links)} loads")
                break
            (kind, name), inversions = links[0]
            parity ^= inversions & 1
            if kind == "out":
                if name != chain:
                    errors.append(f"chain {chain}: ends at scan_out[{name}]")
                else:
                    traced[chain] = (members, parity)
                break
            if name in chained:
                errors.append(f"chain {chain}: {name} is reached twice")
                break
            chained.add(name)
            members.append(name)
            parity ^= 1
            node = ("flop", name)
    unchained = [inst for inst in flops if inst not in chained]
    if unchained:
        errors.append(f"{len(unchained)} scan flops are on no chain, first {unchained[0]}")

    # Compare with the stitch report
    stitched = read_chain_file(args.chain_file)
    if sorted(stitched) != list(range(args.chains)):
        errors.append(f"{args.chain_file} lists chains {sorted(stitched)}")
    clocks = {}
    for chain, (members, parity) in traced.items():
        entries = stitched.get(chain, [])
        names = [inst for _, _, inst in entries]
        if [position for position, _, _ in entries] != list(range(len(entries))):
            errors.append(f"chain {chain}: positions in {args.chain_file} are not 0 to {len(entries) - 1}")
        if len(names) != len(members):
            errors.append(f"chain {chain}: traced {len(members)} flops, stitch report lists {len(names)}")
        for position, (found, listed) in enumerate(zip(members, names)):
            if found != listed:
                errors.append(f"chain {chain}: position {position} is {found}, stitch report lists {listed}")
                break
        for position, domain, inst in entries:
            net = netlist.pins.get(inst, {}).get("CLK")
            if net not in clocks:
                clocks[net] = netlist.clock_port(net)
            if clocks[net] != domain:
                errors.append(f"chain {chain}: {inst} is clocked from {clocks[net]}, stitch report says {domain}")
                break

    # Write lengths and parities for the testbench
    # An untraced chain keeps its stitch report length and the parity of its flops alone, so the simulation
    # still runs and shows how the break looks at scan_out.
    with open(args.out, "w") as out:
        out.write(f"# Generated by scripts/scan_shift/trace_chains.py from {args.netlist}\n")
        out.write("# chain, flops, odd parity\n")
        print(f"trace: {'chain':>5} {'flops':>6} {'parity':>7} {'clock':>6}  stitch report")
        for chain in range(args.chains):
            entries = stitched.get(chain, [])
            agrees = not any(error.startswith(f"chain {chain}:") for error in errors)
            if chain in traced and traced[chain][0]:
                members, parity = traced[chain]
                length = len(members)
                domain = netlist.clock_port(netlist.pins[members[0]].get("CLK"))
                note = "agrees" if agrees else "differs"
            else:
                length = len(entries)
                parity = length & 1
                domain = "?"
                note = "broken, length from the stitch report"
            print(f"trace: {chain:5d} {length:6d} {'odd' if parity else 'even':>7} {domain:>6}  {note}")
            out.write(f"{chain} {length} {parity}\n")

    # Report
    for error in errors[:40]:
        print(f"trace: error: {error}")
    if len(errors) > 40:
        print(f"trace: {len(errors) - 40} more errors")
    print(f"trace: {'PASS' if not errors else 'FAIL'}")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())

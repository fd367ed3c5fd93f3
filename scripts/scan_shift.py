#!/usr/bin/env python3
"""Scan shift simulation of every chain"""
import argparse
import os
import re
import shlex
import subprocess
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
INSTANCE = re.compile(r"^\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.([A-Za-z0-9_]+)\s*\(\s*([^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", re.MULTILINE)
SCAN_LINE = re.compile(r"^SCAN (\d+) ([01xzXZ]+) ([01]+)$")


def net_name(text):
    return text.strip().lstrip("\\").strip()


class Netlist:
    """Instances and net connections of a flat gate-level netlist"""

    def __init__(self, path):
        with open(path) as netlist:
            text = netlist.read()
        self.instances = {}
        self.loads = defaultdict(list)
        alias = {}
        for left, right in ASSIGN.findall(text):
            alias[net_name(left)] = net_name(right)
        self.alias = alias
        for master, name, body in INSTANCE.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {pin: net_name(net) for pin, net in CONNECTION.findall(body)}
            self.instances[net_name(name)] = (master, pins)

    def resolve(self, net):
        seen = set()
        while net in self.alias and net not in seen:
            seen.add(net)
            net = self.alias[net]
        return net

    def index(self, cells):
        """Record the input pins on each net, with pin directions from Liberty"""
        for name, (master, pins) in self.instances.items():
            view = cells.get(master)
            for pin, net in pins.items():
                if view is None or view["pins"].get(pin, {}).get("direction") == "input":
                    self.loads[self.resolve(net)].append((name, pin))

    def masters(self):
        return {master for master, _ in self.instances.values()}


def is_scan_flop(master):
    return master.startswith("SDF")


def pass_through(master, cells):
    """Inversion of a one-input, one-output buffer or inverter, else None"""
    view = cells.get(master)
    if view is None:
        return None
    pins = view["pins"]
    inputs = [p for p, d in pins.items() if d["direction"] == "input"]
    outputs = [p for p, d in pins.items() if d["direction"] == "output"]
    if len(inputs) != 1 or len(outputs) != 1:
        return None
    function = (pins[outputs[0]]["function"] or "").replace(" ", "").strip("()")
    if function == inputs[0]:
        return 0
    if function == "!" + inputs[0]:
        return 1
    return None


def trace_chain(netlist, cells, chain):
    """Follow scan_in[chain] through scan inputs, buffers and inverters to scan_out[chain]"""
    target = netlist.resolve(f"scan_out[{chain}]")
    net = netlist.resolve(f"scan_in[{chain}]")
    flops = 0
    inversions = 0
    visited = set()
    while True:
        # Search this net's loads, through buffers and inverters, for one scan input or the scan output
        found = []
        stack = [(net, 0)]
        while stack:
            current, parity = stack.pop()
            if current == target:
                found.append(("end", None, parity))
                continue
            for name, pin in netlist.loads.get(current, []):
                master, pins = netlist.instances[name]
                if is_scan_flop(master) and pin == "SI":
                    found.append(("flop", name, parity))
                    continue
                # pass the scan output gate, which is open while scan_en is high
                if master.startswith("AND2") and pin == "A":
                    inversion = 0
                else:
                    inversion = pass_through(master, cells)
                if inversion is None:
                    continue
                output = [p for p in pins if cells[master]["pins"].get(p, {}).get("direction") == "output"]
                if output and name not in visited:
                    visited.add(name)
                    stack.append((netlist.resolve(pins[output[0]]), parity ^ inversion))
        if len(found) != 1:
            where = "scan_in" if flops == 0 else f"flop {flops}"
            return None, None, f"{len(found)} scan paths leave {where} (net {net})"
        kind, name, parity = found[0]
        inversions ^= parity
        if kind == "end":
            return flops, inversions, None
        if name in visited:
            return None, None, f"loop at {name}"
        visited.add(name)
        flops += 1
        inversions ^= 1
        net = netlist.resolve(netlist.instances[name][1].get("QN", ""))


def find_lag(inputs, outputs, pattern):
    """Shift length and inversion at which the whole input stream leaves the chain intact"""
    total = len(outputs)
    for lag in range(1, total - pattern + 1):
        first = outputs[lag]
        if first not in "01":
            continue
        inversion = int(first) ^ inputs[0]
        if all(outputs[lag + t] == str(inputs[t] ^ inversion) for t in range(total - lag)):
            return lag, inversion
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--out-dir", default=os.path.join(ROOT, "build/own/scan"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"),
                        help="simulator command that takes --top TOP, sources and plusargs")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--pattern", type=int, default=256)
    args = parser.parse_args()

    if not args.simulator:
        print("scan_shift: FAIL no simulator command (SIM_RUN is set in tools/tools.mk)")
        return 1
    if not os.path.isfile(args.netlist):
        print(f"scan_shift: FAIL no netlist at {args.netlist}")
        return 1
    args.out_dir = os.path.abspath(args.out_dir)
    args.netlist = os.path.abspath(args.netlist)
    os.makedirs(args.out_dir, exist_ok=True)

    # Trace each chain in the netlist for its expected length and inversion
    print(f"scan_shift: reading {args.netlist}")
    netlist = Netlist(args.netlist)
    kit_masters = {m for m in netlist.masters() if cell_models.CELL_NAME.fullmatch(m)}
    try:
        cells = cell_models.load_cells(kit_masters, cell_models.DEFAULT_LIB_DIR)
    except LookupError as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    netlist.index(cells)
    scan_flops = sum(1 for master, _ in netlist.instances.values() if is_scan_flop(master))
    print(f"scan_shift: {len(netlist.instances)} instances, {scan_flops} scan flops")
    expected = {}
    failures = []
    for chain in range(args.chains):
        length, inversion, problem = trace_chain(netlist, cells, chain)
        if problem:
            print(f"scan_shift: chain {chain} trace: {problem}")
            failures.append(f"chain {chain} does not trace from scan_in to scan_out")
        else:
            expected[chain] = (length, inversion)
            print(f"scan_shift: chain {chain} traces through {length} flops, "
                  f"{'inverting' if inversion else 'not inverting'}")
    longest = max((length for length, _ in expected.values()), default=scan_flops)
    cycles = max(longest, 1) + args.pattern + 8

    # Shift a pattern through all chains at once
    models = os.path.join(args.out_dir, "cells.v")
    try:
        cell_models.write_models([args.netlist], [os.path.join(ROOT, "models/asap7_cells.v")], models)
    except (LookupError, ValueError) as error:
        print(f"scan_shift: FAIL {error}")
        return 1
    macro_models = sorted(os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models")))
    command = shlex.split(args.simulator) + [
        "--top", "scan_tb", os.path.join(ROOT, "tests/scan/scan_tb.sv"), models, args.netlist, *macro_models,
        f"+pattern={args.pattern}", f"+cycles={cycles}"]
    log_path = os.path.join(args.out_dir, "scan_tb.log")
    print(f"scan_shift: simulating {cycles} shift cycles at 10 ns, log in {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=args.out_dir, stdout=log, stderr=subprocess.STDOUT)
    inputs = [[] for _ in range(args.chains)]
    outputs = [[] for _ in range(args.chains)]
    with open(log_path) as log:
        for line in log:
            match = SCAN_LINE.match(line.strip())
            if not match:
                continue
            out_bits, in_bits = match.group(2).lower(), match.group(3)
            for chain in range(args.chains):
                outputs[chain].append(out_bits[args.chains - 1 - chain])
                inputs[chain].append(int(in_bits[args.chains - 1 - chain]))
    if result.returncode != 0 or len(outputs[0]) != cycles:
        print(f"scan_shift: FAIL simulation exit {result.returncode}, {len(outputs[0])} of {cycles} cycles")
        return 1

    # Find where each pattern leaves its chain and compare it with the trace
    lengths = []
    for chain in range(args.chains):
        lag, inversion = find_lag(inputs[chain], outputs[chain], args.pattern)
        if lag is None:
            failures.append(f"chain {chain} does not shift: the pattern never leaves scan_out[{chain}] intact")
            print(f"scan_shift: chain {chain} FAIL pattern not seen on scan_out[{chain}]")
            continue
        lengths.append(lag)
        print(f"scan_shift: chain {chain} length {lag}, {'inverting' if inversion else 'not inverting'}, "
              f"{cycles - lag} bits checked")
        if chain in expected and expected[chain] != (lag, inversion):
            failures.append(f"chain {chain} shifts {lag} flops (inversion {inversion}), "
                            f"the netlist has {expected[chain][0]} (inversion {expected[chain][1]})")
    if len(lengths) == args.chains and sum(lengths) != scan_flops:
        failures.append(f"chains hold {sum(lengths)} flops, the netlist has {scan_flops} scan flops")
    if lengths:
        print(f"FIGURE scan_chain_min_length {min(lengths)}")
        print(f"FIGURE scan_chain_max_length {max(lengths)}")
        print(f"FIGURE scan_flops {sum(lengths)}")

    for failure in failures:
        print(f"scan_shift: FAIL {failure}")
    if failures:
        return 1
    print(f"scan_shift: PASS {args.chains} chains shift intact")
    return 0


if __name__ == "__main__":
    sys.exit(main())

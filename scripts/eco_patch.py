#!/usr/bin/env python3
"""Functional patch of a routed layout from two synthesised netlists.

The old netlist is the synthesis that the routed layout was built from, the new one the
synthesis of the changed RTL, and the layout netlist is written from the routed database. All
three are simulated over 4,096 random states: every register, macro and input port starts a cone
with a value drawn from its name, and every gate takes its Liberty function. A register input,
macro input, clock gate input or output port whose value differs between the new netlist and the
layout is a changed endpoint, and the old netlist must agree with the layout on that list.

For each changed endpoint the new netlist's cone is copied into the layout back to nets that the
layout already has: a net with the same value (or its complement, through a new inverter), or
the output of a register, macro or input port of the same name. Only values that neither nearly
always nor nearly never hold are matched this way. A register whose clock changed takes the
clock leaf of the nearest register that has the new clock. The script writes a Tcl file that
creates the new gates and nets and moves each changed pin; the layout stage sources it, sweeps
the gates left without a load, and places and routes what is new. The layout is then proved
equal to the new netlist by the sign-off's equivalence check.

Register names match between the netlists once the register type that synthesis appends to the
name ("$_SDFF_PP0_" and the like) is removed. Gate and net names do not match, and the layout's
repair renames and inverts nets, so no net is matched by name.
"""

import argparse
import hashlib
import json
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"^(DFF|SDF|ICG|DHL|DLL|fakeram)")
TIE = re.compile(r"^TIE(HI|LO)")
REGISTER = re.compile(r"^(DFF|SDF)")
CELL_FUNCTION = re.compile(r"^(.*?)(x\d+(p\d+)?f?)?(_ASAP7_75t_(R|L|SL))?$")
REGISTER_TYPE = re.compile(r"\$_[A-Z0-9_]+_$")
BUFFERS = {"BUF", "HB1", "HB2", "HB3", "HB4"}
INVERTER = "INVx1_ASAP7_75t_R"


def read_lef_pins(paths):
    """Pin directions of every cell and macro: {master: {pin: 'INPUT'|'OUTPUT'|'INOUT'}}."""
    pins = defaultdict(dict)
    for path in paths:
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    master = words[1]
                elif words[0] == "PIN" and master:
                    pin = words[1]
                elif words[0] == "DIRECTION" and master and pin:
                    pins[master][pin] = words[1].rstrip(";")
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == master:
                        master = None
    if not pins:
        raise SystemExit("eco_patch: no pins read from the LEF files")
    return pins


def unescape(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """A flat structural Verilog netlist: ports, instances and their pin connections."""

    def __init__(self, path, lef_pins):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.insts = {}          # name -> (master, {pin: net})
        self.driver = {}         # net -> (inst, pin) or ('<port>', name)
        self.loads = defaultdict(list)  # net -> [(inst, pin)] and ('<port>', name) for outputs
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\b(.*?)\bendmodule\b", text, flags=re.S)
        if not module:
            raise SystemExit(f"eco_patch: no module in {path}")
        body = module.group(1)
        statements = body.split(";")[1:]  # the first is the module's name and port list
        buses = {}
        for statement in statements:
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            keyword = words[0]
            if keyword in ("input", "output", "wire", "inout"):
                rest = words[1]
                bus = re.match(r"\[(\d+):(\d+)\]\s*(.*)", rest, flags=re.S)
                if bus:
                    high, low, names = int(bus.group(1)), int(bus.group(2)), bus.group(3)
                else:
                    high = low = None
                    names = rest
                for name in names.replace("\n", " ").split(","):
                    name = unescape(name.strip())
                    if not name:
                        continue
                    if high is None:
                        bits = [name]
                    else:
                        step = -1 if high >= low else 1
                        bits = [f"{name}[{i}]" for i in range(high, low + step, step)]
                        buses[name] = bits
                    if keyword == "input":
                        self.inputs.extend(bits)
                    elif keyword == "output":
                        self.outputs.extend(bits)
                    elif keyword == "inout":
                        raise SystemExit(f"eco_patch: inout port {name} in {path}")
                continue
            if keyword == "assign":
                raise SystemExit(f"eco_patch: assign statement in {path}: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
            if not match:
                raise SystemExit(f"eco_patch: unread statement in {path}: {statement[:80]}")
            master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections):
                if not expression:
                    continue
                if expression.startswith("{"):
                    # a bus pin, most significant bit first
                    bits = [b.strip() for b in expression.strip("{} \n").split(",")]
                    connected = {f"{pin}[{len(bits) - 1 - i}]": b for i, b in enumerate(bits)}
                else:
                    connected = {pin: expression}
                for bit_pin, net in connected.items():
                    net = unescape(net.strip())
                    if not net or net.startswith("1'b") or net.startswith("1'h") or "[" in net and ":" in net:
                        raise SystemExit(f"eco_patch: unread connection {name}/{bit_pin} = {net!r} in {path}")
                    pins[bit_pin] = net
            if master not in lef_pins:
                raise SystemExit(f"eco_patch: {master} of {name} is in no LEF")
            self.insts[name] = (master, pins)
        for port in self.inputs:
            self.driver[port] = ("<port>", port)
        for port in self.outputs:
            self.loads[port].append(("<port>", port))
        for name, (master, pins) in self.insts.items():
            for pin, net in pins.items():
                direction = lef_pins[master].get(pin)
                if direction is None:
                    raise SystemExit(f"eco_patch: {master} has no pin {pin} ({name})")
                if direction == "OUTPUT":
                    if net in self.driver:
                        raise SystemExit(f"eco_patch: net {net} has two drivers in {path}")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.lef_pins = lef_pins
        # registers, macros and clock gates by name without the register type
        self.sequential = {}
        for name, (master, pins) in self.insts.items():
            if SEQUENTIAL.match(master):
                base = REGISTER_TYPE.sub("", name)
                if base in self.sequential:
                    raise SystemExit(f"eco_patch: two registers named {base} in {path}")
                self.sequential[base] = name

    def is_sequential(self, inst):
        return bool(SEQUENTIAL.match(self.insts[inst][0]))

    def inputs_of(self, inst):
        master, pins = self.insts[inst]
        return sorted((pin, net) for pin, net in pins.items() if self.lef_pins[master][pin] != "OUTPUT")


def function_of(master):
    match = CELL_FUNCTION.match(master)
    return match.group(1)


def digest(*parts):
    return hashlib.blake2b(repr(parts).encode(), digest_size=12).hexdigest()


def hash_nets(netlist):
    """Structural hash of every driven net, computed without recursion."""
    hashes = {}

    def leaf(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return digest("undriven")
        inst, pin = driver
        if inst == "<port>":
            return digest("port", pin)
        master = netlist.insts[inst][0]
        if netlist.is_sequential(inst):
            return digest("sequential", REGISTER_TYPE.sub("", inst), pin)
        if TIE.match(master):
            return digest("tie", function_of(master))
        return None

    for start in list(netlist.driver):
        if start in hashes:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in hashes:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                hashes[net] = value
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            pending = [n for _, n in netlist.inputs_of(inst) if n not in hashes]
            if pending:
                if len(stack) > 200000:
                    raise SystemExit(f"eco_patch: combinational loop through {net} in {netlist.path}")
                stack.extend(pending)
                continue
            master = netlist.insts[inst][0]
            function = function_of(master)
            if function in BUFFERS:
                hashes[net] = hashes[netlist.inputs_of(inst)[0][1]]
            else:
                hashes[net] = digest(function, pin, tuple((p, hashes[n]) for p, n in netlist.inputs_of(inst)))
            stack.pop()
    return hashes


WIDTH = 4096
MASK = (1 << WIDTH) - 1


def read_functions(lib_dir):
    """Output functions of every cell of the slow Liberty files, as compiled Python expressions."""
    import glob
    import gzip
    functions = {}
    paths = sorted(glob.glob(f"{lib_dir}/asap7sc7p5t_*_SS_nldm_*.lib*"))
    if not paths:
        raise SystemExit(f"eco_patch: no slow Liberty files in {lib_dir}")
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as liberty:
            for line in liberty:
                match = re.match(r"\s*(cell|pin)\s*\(\s*\"?([^\")]+)\"?\s*\)", line)
                if match:
                    if match.group(1) == "cell":
                        cell = match.group(2)
                    else:
                        pin = match.group(2)
                    continue
                match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
                if match and cell and pin:
                    text = match.group(1)
                    if "'" in text:
                        raise SystemExit(f"eco_patch: unread function {text} of {cell}/{pin}")
                    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    functions.setdefault(cell, {})[pin] = compile(expression, f"{cell}/{pin}", "eval")
    return functions


def random_word(*parts):
    return int.from_bytes(hashlib.shake_256(repr(parts).encode()).digest(WIDTH // 8), "little")


def signatures(netlist, functions):
    """Value of every driven net over WIDTH random assignments of the cone starts."""
    values = {}

    def leaf(net):
        driver = netlist.driver.get(net)
        if driver is None:
            return 0
        inst, pin = driver
        if inst == "<port>":
            return random_word("port", pin)
        master = netlist.insts[inst][0]
        if master.startswith("ICG"):
            return None
        if netlist.is_sequential(inst):
            return random_word("sequential", REGISTER_TYPE.sub("", inst), pin)
        if master.startswith("TIEHI"):
            return MASK
        if master.startswith("TIELO"):
            return 0
        return None

    for start in list(netlist.driver):
        if start in values:
            continue
        stack = [start]
        while stack:
            net = stack[-1]
            if net in values:
                stack.pop()
                continue
            value = leaf(net)
            if value is not None:
                values[net] = value
                stack.pop()
                continue
            inst, pin = netlist.driver[net]
            pending = [n for _, n in netlist.inputs_of(inst) if n not in values]
            if pending:
                stack.extend(pending)
                continue
            master = netlist.insts[inst][0]
            if master.startswith("ICG"):
                # a gated clock follows its source and enables, so copies of one gate agree
                values[net] = random_word("gate", tuple(values[n] for _, n in netlist.inputs_of(inst)))
                stack.pop()
                continue
            if master not in functions or pin not in functions[master]:
                raise SystemExit(f"eco_patch: no function for {master}/{pin}")
            scope = {p: values[n] for p, n in netlist.inputs_of(inst)}
            values[net] = eval(functions[master][pin], {}, scope) & MASK
            stack.pop()
    return values


def telling(value):
    """A signature that few other functions share: neither nearly constant nor nearly so."""
    ones = bin(value).count("1")
    return WIDTH // 64 <= ones <= WIDTH - WIDTH // 64


def endpoints(netlist):
    """Every endpoint, keyed by (register name without type, pin) or ('<port>', name)."""
    points = {}
    for base, inst in netlist.sequential.items():
        for pin, net in netlist.inputs_of(inst):
            points[(base, pin)] = net
    for port in netlist.outputs:
        points[("<port>", port)] = port
    return points


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesised netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="synthesised netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lib-dir", required=True, help="folder of the cells' Liberty files, for their functions")
    parser.add_argument("--inserted", nargs="*", default=[],
                        help="output ports that the layout adds or rewires (such as scan outputs), not compared")
    parser.add_argument("--prefix", default="eco", help="prefix of the new instances and nets")
    parser.add_argument("--tcl", required=True, help="Tcl patch to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    lef_pins = read_lef_pins(args.lef)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    old_hash = hash_nets(old)
    new_hash = hash_nets(new)
    functions = read_functions(args.lib_dir)
    print(f"eco_patch: simulating {WIDTH} random states of the three netlists")
    old_value = signatures(old, functions)
    new_value = signatures(new, functions)
    layout_value = signatures(layout, functions)

    # Registers that the new netlist adds or drops
    added = sorted(set(new.sequential) - set(old.sequential))
    removed = sorted(set(old.sequential) - set(new.sequential))
    if added or removed:
        raise SystemExit(f"eco_patch: registers added {added[:5]} or removed {removed[:5]}: "
                         "this script moves cones only, and a register change needs its own step")

    # Layout registers, macros and gates by name without type
    layout_seq = {}
    for name, (master, pins) in layout.insts.items():
        if SEQUENTIAL.match(master):
            layout_seq.setdefault(REGISTER_TYPE.sub("", name), name)

    import fnmatch
    def compared(points):
        return {point: net for point, net in points.items()
                if not (point[0] == "<port>" and any(fnmatch.fnmatchcase(point[1], p) for p in args.inserted))}
    old_points = compared(endpoints(old))
    new_points = compared(endpoints(new))
    if set(old_points) != set(new_points):
        raise SystemExit("eco_patch: the netlists differ in their endpoints: "
                         f"{sorted(set(old_points) ^ set(new_points))[:5]}")

    def layout_point(point):
        """The layout's net at an endpoint of the new netlist."""
        base, pin = point
        if base == "<port>":
            return pin
        inst = layout_seq.get(base)
        if inst is None:
            raise SystemExit(f"eco_patch: {base} is not in the layout")
        net = layout.insts[inst][1].get(pin)
        if net is None:
            raise SystemExit(f"eco_patch: {inst}/{pin} is not connected in the layout")
        return net

    # An endpoint changes where its function over the random states differs from the layout's.
    # Synthesis of the new RTL restructures logic far from the change, and the layout's repair
    # renames and inverts nets, so neither structure nor net names can be trusted.
    changed = sorted(point for point in new_points
                     if new_value.get(new_points[point]) != layout_value.get(layout_point(point)))
    rtl_changed = sorted(point for point in new_points
                         if new_value.get(new_points[point]) != old_value.get(old_points[point]))
    restructured = sum(1 for point in new_points
                       if new_hash.get(new_points[point]) != old_hash.get(old_points[point]))
    print(f"eco_patch: {len(new_points)} endpoints, {restructured} synthesised anew, "
          f"{len(rtl_changed)} with a new function against the old synthesis, {len(changed)} against the layout")
    if changed != rtl_changed:
        raise SystemExit(f"eco_patch: the layout and the old synthesis disagree on endpoints "
                         f"{sorted(set(changed) ^ set(rtl_changed))[:5]}")
    clock_pins = {"CLK"}
    changed_clocks = [p for p in changed if p[1] in clock_pins]
    changed_data = [p for p in changed if p[1] not in clock_pins]

    # Layout nets by function, only for functions that few others share. A buffered signal is
    # taken at the root of its buffers.
    def buffered(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return False
        return function_of(layout.insts[driver[0]][0]) in BUFFERS

    layout_by_value = {}
    for net in sorted(layout_value, key=lambda n: (buffered(n), n)):
        value = layout_value[net]
        if telling(value):
            layout_by_value.setdefault(value, net)

    def layout_output(inst_base, pin):
        inst = layout_seq.get(inst_base)
        if inst is None:
            raise SystemExit(f"eco_patch: {inst_base} is not in the layout")
        master, pins = layout.insts[inst]
        net = pins.get(pin)
        if net is None:
            raise SystemExit(f"eco_patch: {inst}/{pin} is unconnected in the layout")
        return net

    def layout_port_input(port):
        """The net that the layout's input buffer of a port drives, else the port's net."""
        loads = layout.loads.get(port, [])
        if len(loads) == 1 and loads[0][0] != "<port>":
            inst = loads[0][0]
            master, pins = layout.insts[inst]
            if function_of(master) == "BUF":
                return pins["Y"]
        return port

    lines = []
    new_cells = []
    new_nets = []
    reused = {}
    built = {}
    counter = [0]

    def build(net):
        """Name of the layout net that carries the new netlist's net."""
        if net in built:
            return built[net]
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"eco_patch: net {net} of the new netlist has no driver")
        inst, pin = driver
        if inst == "<port>":
            result = layout_port_input(pin)
        elif new.is_sequential(inst):
            result = layout_output(REGISTER_TYPE.sub("", inst), pin)
        elif new_value[net] in layout_by_value:
            result = layout_by_value[new_value[net]]
            reused[result] = net
        elif telling(new_value[net]) and (~new_value[net] & MASK) in layout_by_value:
            counter[0] += 1
            result = f"{args.prefix}_net_{counter[0]}"
            source = layout_by_value[~new_value[net] & MASK]
            reused[source] = net
            new_nets.append(result)
            new_cells.append({"name": f"{args.prefix}_cell_{counter[0]}", "master": INVERTER, "from": "inverse of " + net,
                              "pins": {"A": source, "Y": result}})
        else:
            master, pins = new.insts[inst]
            counter[0] += 1
            cell = f"{args.prefix}_cell_{counter[0]}"
            connections = {}
            outputs = sorted(p for p, d in lef_pins[master].items() if d == "OUTPUT" and p in pins)
            for out_pin in outputs:
                out_net = f"{args.prefix}_net_{counter[0]}" + ("" if len(outputs) == 1 else f"_{out_pin}")
                connections[out_pin] = out_net
                new_nets.append(out_net)
                built[pins[out_pin]] = out_net
            for in_pin, in_net in new.inputs_of(inst):
                connections[in_pin] = build(in_net)
            new_cells.append({"name": cell, "master": master, "from": inst, "pins": connections})
            result = connections[pin]
        built[net] = result
        return result

    moves = []
    for point in changed_data:
        base, pin = point
        target = build(new_points[point])
        if base == "<port>":
            # the layout's output buffer of the port takes the new net
            driver = layout.driver.get(pin)
            if driver is None or driver[0] == "<port>":
                raise SystemExit(f"eco_patch: output port {pin} has no driver in the layout")
            inst = driver[0]
            master, pins = layout.insts[inst]
            if function_of(master) != "BUF":
                raise SystemExit(f"eco_patch: output port {pin} is driven by {master}, not a buffer")
            moves.append({"inst": inst, "pin": "A", "net": target, "old": pins["A"]})
        else:
            inst = layout_seq[base]
            master, pins = layout.insts[inst]
            if pin not in pins:
                raise SystemExit(f"eco_patch: {inst}/{pin} is not connected in the layout")
            moves.append({"inst": inst, "pin": pin, "net": target, "old": pins[pin]})

    clock_moves = []
    for base, pin in changed_clocks:
        # registers of the new netlist on the same clock net, unchanged in the patch, give the
        # layout's clock leaves that can take this register; clock gates hang higher in the tree
        net = new_points[(base, pin)]
        peers = []
        for other_base, other in new.sequential.items():
            if other_base == base or (other_base, pin) in changed:
                continue
            other_master, other_pins = new.insts[other]
            if not REGISTER.match(other_master):
                continue
            if other_pins.get(pin) == net and other_base in layout_seq:
                peers.append(layout_seq[other_base])
        if not peers:
            raise SystemExit(f"eco_patch: no register shares the new clock of {base}")
        clock_moves.append({"inst": layout_seq[base], "pin": pin, "peers": sorted(peers)})

    def tcl_name(name):
        return "{" + name + "}"

    lines.append("# Functional patch, written by scripts/eco_patch.py; do not edit")
    lines.append(f"# old netlist {args.old}, new netlist {args.new}, layout netlist {args.layout}")
    for net in new_nets:
        lines.append(f"eco_create_net {tcl_name(net)}")
    for cell in new_cells:
        pins = " ".join(f"{pin} {tcl_name(net)}" for pin, net in sorted(cell["pins"].items()))
        lines.append(f"eco_create_cell {tcl_name(cell['name'])} {cell['master']} {{{pins}}}")
    for move in moves:
        lines.append(f"eco_move_pin {tcl_name(move['inst'])} {move['pin']} {tcl_name(move['net'])}")
    for move in clock_moves:
        peers = " ".join(tcl_name(p) for p in move["peers"])
        lines.append(f"eco_move_clock {tcl_name(move['inst'])} {move['pin']} {{{peers}}}")
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    summary = {
        "changed_endpoints": [list(p) for p in changed],
        "new_cells": [{k: c[k] for k in ("name", "master", "from")} for c in new_cells],
        "data_moves": moves,
        "clock_moves": clock_moves,
        "reused_nets": len(reused),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    print(f"eco_patch: {len(changed)} changed endpoints ({len(changed_clocks)} clock pins), "
          f"{len(new_cells)} new cells, {len(reused)} layout nets reused at the frontier")
    for point in changed:
        print(f"eco_patch: changed {point[0]}/{point[1]}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Power breakdown of a signed-off release"""
import argparse
import json
import os
import re
import sys
import tomllib
from collections import Counter, defaultdict

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns")
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
KINDS = ("internal", "switching", "leakage", "total")

# Cell classes of ASAP7 and the fakeram macros
STANDARD_CELL = re.compile(r"_ASAP7_75t_(SL|L|R|SRAM)$")
MACRO = re.compile(r"^fakeram")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|INV|HB|CKINV)")
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP|TAP_|PHY_EDGE)")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L", "rd_out"}
CLOCK_PINS = {"CLK", "clk"}

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_]+)|(\d+)|"
                   r"(//[^\n]*|/\*.*?\*/)|(\S)", re.S)
SPECIAL_UNITS = ("shared logic", "shared clock network", "unconnected", "physical cells")
TOLERANCE_MW = 0.01
TOP_GROUPS = 20


class Failure(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# Netlist

class Netlist:
    """One flat module: its cells with the nets on each pin, and each net's driver and loads"""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise Failure(f"no netlist at {path}")
        with open(path) as netlist:
            self.tokens = self.tokenize(netlist.read())
        self.position = 0
        self.module = None
        self.ports = {}
        self.buses = {}
        self.cells = {}
        self.aliases = {}
        self.parse()
        self.connect()

    @staticmethod
    def tokenize(text):
        tokens = []
        for escaped, identifier, constant, number, comment, mark in TOKEN.findall(text):
            if comment:
                continue
            if escaped:
                tokens.append(("id", plain(escaped)))
            elif identifier:
                tokens.append(("id", identifier))
            elif constant:
                tokens.append(("const", constant))
            elif number:
                tokens.append(("num", number))
            else:
                tokens.append(("mark", mark))
        return tokens

    def peek(self):
        if self.position >= len(self.tokens):
            raise Failure("netlist ends inside a statement")
        return self.tokens[self.position]

    def take(self, mark=None):
        token = self.peek()
        self.position += 1
        if mark is not None and token != ("mark", mark):
            raise Failure(f"netlist: expected '{mark}' near token {self.position}, found '{token[1]}'")
        return token

    def skip_statement(self):
        while self.take() != ("mark", ";"):
            pass

    def parse(self):
        while self.position < len(self.tokens):
            kind, word = self.take()
            if kind != "id":
                raise Failure(f"netlist: unexpected '{word}' near token {self.position}")
            if word == "module":
                if self.module is not None:
                    raise Failure("netlist holds more than one module; a flat netlist is needed")
                self.module = self.take()[1]
                self.skip_statement()
            elif word == "endmodule":
                continue
            elif word in ("input", "output", "inout", "wire"):
                self.declaration(word)
            elif word == "assign":
                left = self.expression()
                self.take("=")
                right = self.expression()
                self.take(";")
                if len(left) != len(right):
                    raise Failure(f"netlist: assign of {len(right)} bits to {len(left)} bits")
                for target, source in zip(left, right):
                    if target is not None and source is not None:
                        self.aliases[target] = source
            else:
                self.instance(word)
        if self.module is None:
            raise Failure("netlist holds no module")

    def declaration(self, direction):
        bits = None
        if self.peek() == ("mark", "["):
            self.take()
            high = int(self.take()[1])
            self.take(":")
            low = int(self.take()[1])
            self.take("]")
            bits = (high, low)
        while True:
            name = self.take()[1]
            if bits is not None:
                self.buses[name] = bits
            if direction != "wire":
                self.ports[name] = direction
            if self.take() == ("mark", ";"):
                break

    def bus_bits(self, name):
        if name not in self.buses:
            return [name]
        high, low = self.buses[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]

    def expression(self):
        kind, word = self.take()
        if (kind, word) == ("mark", "{"):
            bits = []
            while True:
                bits += self.expression()
                if self.take() == ("mark", "}"):
                    return bits
        if kind == "const":
            width = int(word.split("'")[0])
            return [None] * width
        if kind != "id":
            raise Failure(f"netlist: unexpected '{word}' in a connection near token {self.position}")
        if self.peek() != ("mark", "["):
            return self.bus_bits(word)
        self.take()
        high = int(self.take()[1])
        if self.peek() == ("mark", ":"):
            self.take()
            low = int(self.take()[1])
            self.take("]")
            step = -1 if high >= low else 1
            return [f"{word}[{index}]" for index in range(high, low + step, step)]
        self.take("]")
        return [f"{word}[{high}]"]

    def instance(self, master):
        kind, name = self.take()
        if kind != "id":
            raise Failure(f"netlist: cell {master} has no instance name near token {self.position}")
        pins = {}
        self.take("(")
        while self.peek() != ("mark", ")"):
            self.take(".")
            pin = self.take()[1]
            self.take("(")
            pins[pin] = [] if self.peek() == ("mark", ")") else self.expression()
            self.take(")")
            if self.peek() == ("mark", ","):
                self.take()
        self.take(")")
        self.take(";")
        if name in self.cells:
            raise Failure(f"netlist: instance {name} appears twice")
        self.cells[name] = {"master": master, "pins": pins}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net

    def connect(self):
        """Driver and loads of every net; a port is named ('port', name)"""
        self.driver = {}
        self.loads = defaultdict(list)
        for name, direction in self.ports.items():
            for bit in self.bus_bits(name):
                if direction == "input":
                    self.driver[self.resolve(bit)] = (None, bit)
                else:
                    self.loads[self.resolve(bit)].append((None, bit))
        for name, cell in self.cells.items():
            master = cell["master"]
            if not (STANDARD_CELL.search(master) or MACRO.match(master)):
                raise Failure(f"netlist: {name} is a {master}, neither an ASAP7 cell nor a fakeram macro")
            for pin, nets in cell["pins"].items():
                nets[:] = [self.resolve(net) if net is not None else None for net in nets]
                for net in nets:
                    if net is None:
                        continue
                    if pin in OUTPUT_PINS:
                        self.driver[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def outputs(self, name):
        return [net for pin, nets in self.cells[name]["pins"].items() if pin in OUTPUT_PINS
                for net in nets if net is not None]

    def inputs(self, name):
        return [net for pin, nets in self.cells[name]["pins"].items() if pin not in OUTPUT_PINS
                for net in nets if net is not None]


# Sign-off's figures and instance table

def read_report(path):
    if not os.path.isfile(path):
        raise Failure(f"no sign-off report at {path}")
    with open(path) as report:
        data = json.load(report)
    figures = data.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{path} has no figures")
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise Failure(f"{path} lacks the figures {', '.join(missing)}")
    return data.get("name", "?"), {name: float(figures[name]) for name in FIGURES}


def read_instances(path):
    """Power of each instance in watts: name -> (cell, internal, switching, leakage, total)"""
    if not os.path.isfile(path):
        raise Failure(f"no instance table at {path}")
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        missing = [column for column in COLUMNS if column not in header]
        if missing:
            raise Failure(f"{path} lacks the columns {', '.join(missing)}")
        where = [header.index(column) for column in COLUMNS]
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                name, cell, *values = (fields[index] for index in where)
                values = [float(value) for value in values]
            except (IndexError, ValueError):
                raise Failure(f"{path} line {number} is not a row of the table: {line.strip()[:80]}")
            if abs(sum(values[:3]) - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise Failure(f"{path} line {number}: {name} total is not the sum of its parts")
            rows[plain(name)] = (cell, *values)
    if not rows:
        raise Failure(f"{path} has no rows")
    return rows


def read_limits(path):
    """Macro power per macro cell that sign-off adds, and the corner of its power run"""
    if not os.path.isfile(path):
        raise Failure(f"no limits file at {path}")
    with open(path, "rb") as limits:
        power = tomllib.load(limits).get("power", {})
    per_macro = power.get("macro_mw")
    if not isinstance(per_macro, dict) or not per_macro:
        raise Failure(f"{path} has no [power] macro_mw")
    return {name: float(value) for name, value in per_macro.items()}, power.get("corner")


def milliwatts(values):
    return {kind: value * 1e3 for kind, value in zip(KINDS, values)}


def add(total, values):
    for index, value in enumerate(values):
        total[index] += value


# Units

def named_unit(name):
    """Unit of a cell that keeps its RTL name, or None for a name that the tools made"""
    if "/" in name:
        return re.split(r"[.\[]", name.split("/")[0])[0]
    if "$" in name:
        return "top"
    return None


def attribute_units(netlist):
    """Unit of every cell: by its name, else by the cells it drives, else by the cells that drive it"""
    unit = {}
    how = {}
    for name in netlist.cells:
        found = named_unit(name)
        if found is not None:
            unit[name] = found
            how[name] = "name"
    loads = {}
    drivers = {}
    for name in netlist.cells:
        if name in unit:
            continue
        loads[name] = {load for net in netlist.outputs(name) for load, _ in netlist.loads.get(net, [])
                       if load is not None and load != name}
        drivers[name] = {netlist.driver[net][0] for net in netlist.inputs(name)
                         if net in netlist.driver and netlist.driver[net][0] not in (None, name)}

    def settle(neighbours, label, strict):
        changed = True
        while changed:
            changed = False
            for name, others in neighbours.items():
                if name in unit or not others:
                    continue
                known = [unit[other] for other in others if other in unit]
                if not known or (strict and len(known) < len(others)):
                    continue
                found = set(known)
                unit[name] = known[0] if len(found) == 1 else "shared"
                how[name] = "shared" if unit[name] == "shared" else label
                changed = True

    # Settle the fanout first, strictly, then with the cells still open left out
    settle(loads, "fanout", True)
    settle(loads, "fanout", False)
    settle(drivers, "fanin", True)
    settle(drivers, "fanin", False)
    for name in netlist.cells:
        if name not in unit:
            unit[name] = "unconnected"
            how[name] = "none"
    return unit, how


# Clock network

def clock_branches(netlist, clock_ports):
    """Branches of the clock network from each root through buffers and inverters to the sinks"""
    cells = netlist.cells
    for port in clock_ports:
        if netlist.ports.get(port) != "input":
            raise Failure(f"netlist has no clock input {port}")

    def root_of(net):
        seen = set()
        while net not in seen:
            seen.add(net)
            if net not in netlist.driver:
                return ("undriven", net)
            name, pin = netlist.driver[net]
            if name is None:
                return ("port", pin)
            if BUFFER.match(cells[name]["master"]):
                net = cells[name]["pins"]["A"][0]
                continue
            return ("cell", name)
        return ("loop", net)

    # Find the roots from the clock pins of registers, macros and gates
    roots = {("port", port) for port in clock_ports}
    for name, cell in cells.items():
        master = cell["master"]
        if CLOCK_GATE.match(master):
            roots.add(("cell", name))
        if REGISTER.match(master) or MACRO.match(master) or CLOCK_GATE.match(master):
            for pin in CLOCK_PINS & cell["pins"].keys():
                nets = [net for net in cell["pins"][pin] if net is not None]
                if nets:
                    roots.add(root_of(nets[0]))

    # Trace each root forward
    branches = {}
    parent = {}
    for kind, root in sorted(roots):
        if kind == "port":
            start = [root]
        elif kind == "cell":
            start = netlist.outputs(root)
        else:
            start = [root]
        buffers, registers, macros, gates, others = [], [], [], [], []
        stack = list(start)
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.loads.get(net, []):
                if name is None:
                    others.append(f"port {pin}")
                    continue
                master = cells[name]["master"]
                if BUFFER.match(master):
                    buffers.append(name)
                    stack.extend(netlist.outputs(name))
                elif pin in CLOCK_PINS and REGISTER.match(master):
                    registers.append(name)
                elif pin in CLOCK_PINS and MACRO.match(master):
                    macros.append(name)
                elif pin in CLOCK_PINS and CLOCK_GATE.match(master):
                    gates.append(name)
                    parent[name] = root
                else:
                    others.append(f"{name}/{pin}")
                    if ("cell", name) in roots:
                        parent.setdefault(name, root)
        gated = kind == "cell" and bool(CLOCK_GATE.match(cells[root]["master"]))
        branches[root] = {"branch": root if gated else f"ungated {root}", "root": root, "root_kind": kind,
                          "gated": gated, "buffers": buffers, "registers": registers, "macros": macros,
                          "gates": gates, "other_sinks": others}
    for root, branch in branches.items():
        branch["fed_from"] = parent.get(root)
    return branches


def register_group(name):
    name = name.split("$")[0]
    name = re.sub(r"(\[\d+\])+$", "", name)
    return re.sub(r"\[\d+\]", "[*]", name)


# Breakdown

def breakdown(signoff_dir, netlist_path, limits_path, clock_ports):
    release, figures = read_report(os.path.join(signoff_dir, "report.json"))
    print(f"power_breakdown: sign-off run {release}, {figures['power_mw']:.3f} mW over {figures['workload_ns']:.0f} ns")
    table_path = os.path.join(signoff_dir, "power", "instances.tsv")
    print(f"power_breakdown: reading {table_path}")
    rows = read_instances(table_path)
    print(f"power_breakdown: {len(rows)} instances")
    per_macro, corner = read_limits(limits_path)
    print(f"power_breakdown: reading {netlist_path}")
    netlist = Netlist(netlist_path)
    print(f"power_breakdown: {len(netlist.cells)} cells in module {netlist.module}")

    # Match the netlist with the table
    missing = [name for name in netlist.cells if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} cells of the netlist are not in the instance table, e.g. {missing[0]}")
    extra = {name: row for name, row in rows.items() if name not in netlist.cells}
    powered = [name for name, row in extra.items() if not PHYSICAL.match(row[0]) or row[4] != 0.0]
    if powered:
        raise Failure(f"{len(powered)} instances of the table are not in the netlist, e.g. {powered[0]}")
    print(f"power_breakdown: {len(extra)} physical cells (fill, taps, edges) are in the table alone, at 0 W")

    def power_of(names):
        total = [0.0] * 4
        for name in names:
            add(total, rows[name][1:])
        return total

    everything = power_of(rows)
    macros = [name for name in netlist.cells if MACRO.match(netlist.cells[name]["master"])]
    registers = [name for name in netlist.cells if REGISTER.match(netlist.cells[name]["master"])]

    # Limits' macro addition
    addition = {}
    for name in macros:
        master = netlist.cells[name]["master"]
        if master not in per_macro:
            raise Failure(f"{limits_path} gives no macro power for {master} ({name})")
        addition[name] = per_macro[master]
    addition_mw = sum(addition.values())
    table_mw = milliwatts(everything)
    macro_table_mw = milliwatts(power_of(macros))

    # Clock network
    print(f"power_breakdown: tracing the clock network from {', '.join(clock_ports)} and the clock gates")
    branches = clock_branches(netlist, clock_ports)
    clock_cells = set()
    for branch in branches.values():
        clock_cells.update(branch["buffers"])
        if branch["root_kind"] == "cell":
            clock_cells.add(branch["root"])
    clocked = Counter(name for branch in branches.values() for name in branch["registers"])
    unclocked = [name for name in registers if clocked[name] == 0]
    twice = [name for name, count in clocked.items() if count > 1]
    if twice:
        raise Failure(f"{len(twice)} registers sit on more than one clock branch, e.g. {twice[0]}")
    sequential_cells = [name for name in registers if name not in clock_cells]
    combinational_cells = [name for name in netlist.cells
                           if name not in clock_cells and name not in macros and name not in registers]

    # Check the figures against the table
    checks = []

    def check(label, expected, found):
        good = abs(expected - found) <= TOLERANCE_MW
        checks.append({"check": label, "expected_mw": round(expected, 4), "found_mw": round(found, 4), "ok": good})
        print(f"power_breakdown: check {label}: {expected:.4f} against {found:.4f} mW, {'ok' if good else 'FAIL'}")

    for kind in ("internal", "switching", "leakage"):
        check(f"{kind} figure is the table's {kind} sum", figures[f"{kind}_power_mw"], table_mw[kind])
    check("power figure is the table plus the limits' macro addition", figures["power_mw"],
          table_mw["total"] + addition_mw)
    check("macro figure is the macros' rows plus the limits' macro addition", figures["macro_power_mw"],
          macro_table_mw["total"] + addition_mw)
    check("clock, sequential, combinational and macro figures add up to the power figure", figures["power_mw"],
          sum(figures[f"{group}_power_mw"] for group in ("clock", "sequential", "combinational", "macro")))

    groups = [{"group": kind, "signoff_mw": figures[f"{kind}_power_mw"], "table_mw": table_mw[kind]}
              for kind in ("internal", "switching", "leakage")]
    groups.append({"group": "limits' macro addition", "signoff_mw": figures["power_mw"] - table_mw["total"],
                   "table_mw": addition_mw})
    groups.append({"group": "total", "signoff_mw": figures["power_mw"], "table_mw": table_mw["total"] + addition_mw})
    classes = [
        {"group": "clock", "signoff_mw": figures["clock_power_mw"], "cells": len(clock_cells),
         "table_mw": milliwatts(power_of(clock_cells))["total"]},
        {"group": "sequential", "signoff_mw": figures["sequential_power_mw"], "cells": len(sequential_cells),
         "table_mw": milliwatts(power_of(sequential_cells))["total"]},
        {"group": "combinational", "signoff_mw": figures["combinational_power_mw"], "cells": len(combinational_cells),
         "table_mw": milliwatts(power_of(combinational_cells))["total"]},
        {"group": "macro, Liberty", "signoff_mw": figures["macro_power_mw"] - addition_mw, "cells": len(macros),
         "table_mw": macro_table_mw["total"]},
        {"group": "macro, limits' addition", "signoff_mw": addition_mw, "cells": len(macros), "table_mw": addition_mw},
        {"group": "total", "signoff_mw": figures["power_mw"], "cells": len(netlist.cells),
         "table_mw": table_mw["total"] + addition_mw},
    ]

    # Units
    print("power_breakdown: placing each cell in a unit")
    unit, how = attribute_units(netlist)
    unit_rows = defaultdict(lambda: {"cells": 0, "registers": 0, "macros": 0, "power": [0.0] * 4})
    for name, found in unit.items():
        if found == "shared" and name in clock_cells:
            found = "shared clock network"
        elif found == "shared":
            found = "shared logic"
        entry = unit_rows[found]
        entry["cells"] += 1
        entry["registers"] += bool(REGISTER.match(netlist.cells[name]["master"]))
        entry["macros"] += name in addition
        add(entry["power"], rows[name][1:])
    entry = unit_rows["physical cells"]
    entry["cells"] += len(extra)
    units = []
    for name, entry in unit_rows.items():
        power = milliwatts(entry["power"])
        units.append({"unit": name, "cells": entry["cells"], "registers": entry["registers"], "macros": entry["macros"],
                      **{f"{kind}_mw": power[kind] for kind in KINDS}})
    units.sort(key=lambda row: (row["unit"] in SPECIAL_UNITS,
                                SPECIAL_UNITS.index(row["unit"]) if row["unit"] in SPECIAL_UNITS else 0,
                                -row["total_mw"]))
    attribution = Counter(how.values())
    attribution["physical"] = len(extra)

    # Clock branches with their power
    branch_rows = []
    for root, branch in branches.items():
        cells = list(branch["buffers"]) + ([root] if branch["root_kind"] == "cell" else [])
        branch_rows.append({
            "branch": branch["branch"], "gated": branch["gated"], "fed_from": branch["fed_from"],
            "sinks": len(branch["registers"]) + len(branch["macros"]) + len(branch["gates"]),
            "registers": len(branch["registers"]), "macros": len(branch["macros"]), "gates": len(branch["gates"]),
            "other_sinks": branch["other_sinks"], "clock_cells": len(cells),
            "clock_cells_mw": milliwatts(power_of(cells))["total"],
            "sink_mw": milliwatts(power_of(branch["registers"] + branch["macros"]))["total"]})
    branch_rows.sort(key=lambda row: -(row["clock_cells_mw"] + row["sink_mw"]))

    # Largest register groups and the macros
    register_groups = defaultdict(lambda: {"bits": 0, "power": [0.0] * 4})
    for name in registers:
        entry = register_groups[register_group(name)]
        entry["bits"] += 1
        add(entry["power"], rows[name][1:])
    top = sorted(register_groups.items(), key=lambda item: -item[1]["power"][3])[:TOP_GROUPS]
    top_registers = [{"group": group, "unit": named_unit(group) or "top", "bits": entry["bits"],
                      **{f"{kind}_mw": value for kind, value in milliwatts(entry["power"]).items()}}
                     for group, entry in top]
    macro_rows = []
    for name in sorted(macros, key=lambda name: -rows[name][4]):
        power = milliwatts(rows[name][1:])
        macro_rows.append({"macro": name, "cell": netlist.cells[name]["master"],
                           **{f"{kind}_mw": power[kind] for kind in KINDS},
                           "limits_mw": addition[name], "with_limits_mw": power["total"] + addition[name]})

    return {
        "release": release, "signoff_dir": os.path.abspath(signoff_dir), "netlist": os.path.abspath(netlist_path),
        "limits": os.path.abspath(limits_path), "corner": corner, "figures": figures, "checks": checks,
        "groups": groups, "classes": classes,
        "macro_addition": {"per_cell_mw": per_macro, "macros": len(macros), "mw": addition_mw},
        "units": units, "attribution": dict(attribution),
        "unclocked_registers": unclocked, "clock_branches": branch_rows,
        "register_groups": top_registers, "register_group_count": len(register_groups), "macros": macro_rows,
    }


# Text tables

def rst_table(header, rows):
    text = [[str(cell) for cell in row] for row in [header] + rows]
    widths = [max(len(row[column]) for row in text) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule]
    for index, row in enumerate(text):
        cells = [cell.ljust(width) if column == 0 or not re.match(r"^[-+0-9.,]+$", cell) else cell.rjust(width)
                 for column, (cell, width) in enumerate(zip(row, widths))]
        lines.append("  ".join(cells).rstrip())
        if index == 0:
            lines.append(rule)
    lines.append(rule)
    return "\n".join(lines)


def upper_first(text):
    return text[:1].upper() + text[1:]


def literal(name):
    return f"``{name}``" if name else "-"


def mw(value):
    return f"{value:.3f}"


def write_text(result):
    figures = result["figures"]
    addition = result["macro_addition"]
    corner = f" at the {result['corner']} corner" if result["corner"] else ""
    parts = [f"Power of {result['release']} on the sign-off workload window of {figures['workload_ns']:.0f} ns"
             f"{corner}, {figures['power_mw']:.2f} mW in all. The instance table holds "
             f"each cell's Liberty power, and sign-off adds the limits' macro power ({addition['mw']:.3f} mW "
             f"over {addition['macros']} macros) on top of it."]

    parts.append(rst_table(["Group", "Sign-off (mW)", "Table and limits (mW)"],
                           [[upper_first(row["group"]), mw(row["signoff_mw"]), mw(row["table_mw"])]
                            for row in result["groups"]]))
    parts.append("The same power by class of cell. In the last column the cells are classed by this "
                 "script's trace of the clock network, which can class a cell differently from sign-off.")
    parts.append(rst_table(["Class", "Cells", "Sign-off (mW)", "Table and limits (mW)"],
                           [[upper_first(row["group"]), f"{row['cells']:,}", mw(row["signoff_mw"]),
                             mw(row["table_mw"])] for row in result["classes"]]))

    attribution = result["attribution"]
    parts.append(f"Power by unit, Liberty power alone. A cell keeps the unit of its name where it has one "
                 f"({attribution.get('name', 0):,} cells). A cell that the tools named takes the unit of "
                 f"the cells it drives where they all lie in one unit ({attribution.get('fanout', 0):,} "
                 f"cells), else the unit of the cells that drive it ({attribution.get('fanin', 0):,} cells). "
                 f"A cell whose neighbours lie in several units is counted in a shared row "
                 f"({attribution.get('shared', 0):,} cells), and a cell with no attributed neighbour as "
                 f"unconnected ({attribution.get('none', 0):,} cells). The registers at the top level form the "
                 f"unit top. The limits' macro addition has a row of its own.")
    unit_rows = [[upper_first(row["unit"]) if row["unit"] in SPECIAL_UNITS else literal(row["unit"]),
                  f"{row['cells']:,}", f"{row['registers']:,}", row["macros"],
                  mw(row["internal_mw"]), mw(row["switching_mw"]), mw(row["leakage_mw"]), mw(row["total_mw"])]
                 for row in result["units"]]
    total = [sum(row[f"{kind}_mw"] for row in result["units"]) for kind in KINDS]
    unit_rows.append(["Limits' macro addition", "", "", addition["macros"], "", "", "", mw(addition["mw"])])
    unit_rows.append(["Total", f"{sum(row['cells'] for row in result['units']):,}",
                      f"{sum(row['registers'] for row in result['units']):,}", addition["macros"],
                      mw(total[0]), mw(total[1]), mw(total[2]), mw(total[3] + addition["mw"])])
    parts.append(rst_table(["Unit", "Cells", "Registers", "Macros", "Internal (mW)", "Switching (mW)",
                            "Leakage (mW)", "Total (mW)"], unit_rows))

    parts.append("Power by clock branch. A branch starts at a clock gate's output or at an ungated root (a "
                 "clock port or a clock mux) and runs through buffers and inverters to its sinks. Its clock "
                 "cells are its buffers and its root cell, and its sinks' power is that of its registers and "
                 "macros (Liberty power). A gate's own clock pin is a sink of the branch that feeds it.")
    parts.append(rst_table(["Branch", "Gated", "Fed from", "Registers", "Macros", "Gates", "Clock cells",
                            "Clock cells (mW)", "Sinks (mW)"],
                           [[literal(row["branch"]) if row["gated"] else f"ungated {literal(row['branch'][8:])}",
                             "yes" if row["gated"] else "no", literal(row["fed_from"]), f"{row['registers']:,}",
                             row["macros"], row["gates"], row["clock_cells"], mw(row["clock_cells_mw"]),
                             mw(row["sink_mw"])] for row in result["clock_branches"]]))

    parts.append(f"The {len(result['register_groups'])} register groups of most power, of "
                 f"{result['register_group_count']:,} (indices of generate blocks shown as [*]).")
    parts.append(rst_table(["Register group", "Bits", "Internal (mW)", "Switching (mW)", "Total (mW)"],
                           [[literal(row["group"]), f"{row['bits']:,}", mw(row["internal_mw"]),
                             mw(row["switching_mw"]), mw(row["total_mw"])] for row in result["register_groups"]]))
    parts.append("The macros, Liberty power and the limits' addition.")
    parts.append(rst_table(["Macro", "Cell", "Internal (mW)", "Switching (mW)", "Leakage (mW)", "Liberty (mW)",
                            "Limits (mW)", "Total (mW)"],
                           [[literal(row["macro"]), row["cell"], mw(row["internal_mw"]), mw(row["switching_mw"]),
                             mw(row["leakage_mw"]), mw(row["total_mw"]), mw(row["limits_mw"]),
                             mw(row["with_limits_mw"])] for row in result["macros"]]))
    return "\n\n".join(parts) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff-dir", required=True, help="sign-off output folder with report.json and power/")
    parser.add_argument("--netlist", required=True, help="the release's final netlist")
    parser.add_argument("--limits", default=os.path.join(ROOT, "signoff/kumasi_tsq_1000_lp.limits.toml"),
                        help="limits file whose [power] macro_mw sign-off adds per macro")
    parser.add_argument("--clock-port", action="append", dest="clock_ports",
                        help="clock input of the block (default clk_core and clk_ring)")
    parser.add_argument("--out-dir", required=True)
    args = parser.parse_args()

    try:
        result = breakdown(args.signoff_dir, args.netlist, args.limits, args.clock_ports or ["clk_core", "clk_ring"])
    except (Failure, OSError, json.JSONDecodeError, tomllib.TOMLDecodeError) as error:
        print(f"power_breakdown: FAIL {error}")
        return 1

    # Write the JSON and the tables
    os.makedirs(args.out_dir, exist_ok=True)
    json_path = os.path.join(args.out_dir, "power_breakdown.json")
    with open(json_path, "w") as output:
        json.dump(result, output, indent=1)
    text_path = os.path.join(args.out_dir, "power_breakdown.rst")
    with open(text_path, "w") as output:
        output.write(write_text(result))
    print(f"power_breakdown: wrote {json_path} and {text_path}")
    if result["unclocked_registers"]:
        print(f"power_breakdown: {len(result['unclocked_registers'])} registers on no clock branch, "
              f"e.g. {result['unclocked_registers'][0]}")
    failed = [row["check"] for row in result["checks"] if not row["ok"]]
    for label in failed:
        print(f"power_breakdown: FAIL {label}")
    if failed:
        return 1
    print(f"FIGURE breakdown_power_mw {result['figures']['power_mw']:.3f}")
    print("power_breakdown: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Simulation models of ASAP7 cells"""
import argparse
import glob
import gzip
import os
import re
import sys

CELL_NAME = re.compile(r"\b([A-Za-z0-9]+_ASAP7_75t_(?:SL|L|R|SRAM))\b")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
MODULE_NAME = re.compile(r"^\s*module\s+([A-Za-z0-9_$]+)", re.MULTILINE)
DEFAULT_LIB_DIR = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7/lib/NLDM")
VT_LIBRARY = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
LIBERTY_LINE = re.compile(
    r"^\s*(cell|pin|pg_pin|ff|latch)\s*\(([^)]*)\)|"
    r"^\s*(direction|function|state_function|clocked_on|next_state|clear|preset|"
    r"clock_gating_integrated_cell)\s*:\s*\"?([^\";]*)\"?\s*;")


def cells_in(netlists):
    used = set()
    for path in netlists:
        with open(path) as netlist:
            used.update(CELL_NAME.findall(netlist.read()))
    return used


def defined_in(model_files):
    names = set()
    for path in model_files:
        with open(path) as models:
            names.update(MODULE_NAME.findall(models.read()))
    return names


_parsed = {}


def read_liberty(path, wanted):
    """Pins, functions and state of the wanted cells in one Liberty file"""
    if path not in _parsed:
        _parsed[path] = parse_liberty(path)
    return {name: cell for name, cell in _parsed[path].items() if name in wanted}


def parse_liberty(path):
    cells = {}
    cell = None
    pin = None
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        for line in liberty:
            match = LIBERTY_LINE.match(line)
            if not match:
                continue
            group, name, attribute, value = match.groups()
            if group == "cell":
                name = name.strip().strip('"')
                cell = {"pins": {}, "ff": None, "latch": None, "gate": None}
                cells[name] = cell
                pin = None
            elif cell is None:
                continue
            elif group == "pin":
                pin = {"direction": None, "function": None}
                cell["pins"][name.strip().strip('"')] = pin
            elif group == "pg_pin":
                pin = None
            elif group in ("ff", "latch"):
                cell[group] = {"state": name.split(",")[0].strip()}
                pin = None
            elif attribute == "clock_gating_integrated_cell":
                cell["gate"] = value.strip()
            elif attribute in ("clocked_on", "next_state", "clear", "preset"):
                for state in (cell["ff"], cell["latch"]):
                    if state is not None:
                        state[attribute] = value.strip()
            elif pin is not None and attribute == "direction":
                pin["direction"] = value.strip()
            elif pin is not None and attribute in ("function", "state_function"):
                pin["function"] = value.strip()
    return cells


def expression(function):
    """Liberty function text as a Verilog expression"""
    text = function.strip()
    if text in ("0", "1"):
        return "1'b" + text
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"(\w)\s+(?=[\w(~])", r"\1 & ", text)


def module_text(name, cell):
    pins = cell["pins"]
    outputs = [p for p, d in pins.items() if d["direction"] == "output"]
    inputs = [p for p, d in pins.items() if d["direction"] == "input"]
    lines = [f"module {name} ({', '.join(outputs + inputs)});"]
    lines += [f"  output {p};" for p in outputs]
    lines += [f"  input {p};" for p in inputs]

    # Flip-flop: the state takes its next value in the NBA region, as the cell does.
    if cell["ff"] is not None:
        state = cell["ff"]
        if "clear" in state or "preset" in state:
            raise ValueError(f"{name}: flip-flops with clear or preset are not modelled")
        clock = state["clocked_on"].strip()
        edge = "negedge" if clock.startswith("!") else "posedge"
        lines.append(f"  reg {state['state']};")
        lines.append(f"  always @({edge} {clock.lstrip('!')}) {state['state']} <= {expression(state['next_state'])};")

    # Clock gate: the enable latch is open while CLK is low.
    elif cell["gate"] is not None:
        if cell["gate"] != "latch_posedge_precontrol" or set(inputs) != {"CLK", "ENA", "SE"}:
            raise ValueError(f"{name}: clock gate {cell['gate']} is not modelled")
        lines.append("  reg IQ;")
        lines.append("  always @(CLK or ENA or SE) if (!CLK) IQ <= ENA | SE;")
    elif cell["latch"] is not None:
        raise ValueError(f"{name}: latches are not modelled")
    for output in outputs:
        function = pins[output]["function"]
        if function is None:
            raise ValueError(f"{name}: output {output} has no function")
        lines.append(f"  assign {output} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def load_cells(names, lib_dir, corner="TT"):
    """Liberty view of each named cell; raises LookupError for any not found"""
    names = {name for name in names if not PHYSICAL.match(name)}
    found = {}
    for vt in sorted({name.rsplit("_", 1)[1] for name in names}):
        pattern = os.path.join(lib_dir, f"asap7sc7p5t_*_{VT_LIBRARY[vt]}_{corner}_nldm_*.lib*")
        files = sorted(glob.glob(pattern))
        if not files:
            raise LookupError(f"no Liberty matches {pattern}")
        for path in files:
            found.update(read_liberty(path, names))
    missing = sorted(set(names) - set(found))
    if missing:
        raise LookupError(f"no Liberty for {', '.join(missing)}")
    return found


def write_models(netlists, skip, out, lib_dir=DEFAULT_LIB_DIR, corner="TT"):
    """Write a model of every kit cell in the netlists that the skip files do not define"""
    used = cells_in(netlists)
    wanted = used - defined_in(skip)
    print(f"cell_models: {len(used)} cell types in the netlists, {len(wanted)} to model")
    cells = load_cells(wanted, lib_dir, corner)

    # Taps, fillers and decaps have no Liberty view and no signal pins
    text = "".join(module_text(name, cells[name]) if name in cells else f"module {name} ();\nendmodule\n"
                   for name in sorted(wanted))
    os.makedirs(os.path.dirname(os.path.abspath(out)), exist_ok=True)
    with open(out, "w") as models:
        models.write("// ASAP7 cell models from Liberty functions\n`timescale 1ns/1ps\n\n")
        models.write(text)
    print(f"cell_models: wrote {len(wanted)} models to {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="model files whose modules are not written")
    parser.add_argument("--lib-dir", default=DEFAULT_LIB_DIR)
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        write_models(args.netlist, args.skip, args.out, args.lib_dir, args.corner)
    except (LookupError, ValueError, OSError) as error:
        print(f"cell_models: FAIL {error}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

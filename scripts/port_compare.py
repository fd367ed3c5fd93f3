#!/usr/bin/env python3
"""Port timing windows against sign-off's slack"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from port_timing import Failure, read_table  # noqa: E402

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "scan"]
PIN_FIELDS = ["mode", "corner", "check", "port", "other", "figure", "slack", "uncertainty", "credit"]
TOLERANCE = 1.0
MIDPOINT_TOLERANCE = 0.01
DELAY = re.compile(r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] (-max|-min) -add_delay"
                   r"(?: -reference_pin \[get_pins \{(.+?)\}\])? \[get_ports \{(.+?)\}\]$")


def signed(value):
    text = f"{value:+.3f}"
    return "+0.000" if text == "-0.000" else text


def bus_of(port):
    return re.sub(r"\[[0-9]+\]$", "[*]", port)


def read_pins(path, corner, mode):
    """Pin lines of one table, with their figures as numbers"""
    pins = []
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "pin":
                continue
            pin = dict(zip(PIN_FIELDS, fields[1:]))
            if pin["mode"] != mode or pin["corner"] != corner or pin["check"] not in ("setup", "hold"):
                raise Failure(f"{path} line {number} has a pin line of another corner, mode or check")
            try:
                for name in ("figure", "slack", "uncertainty", "credit"):
                    pin[name] = float(pin[name])
            except ValueError:
                raise Failure(f"{path} line {number} has a pin field that is not a number") from None
            pins.append(pin)
    return pins


def read_tables(layout_dir, core_period):
    """Rows by corner, mode, bus and check, and the pin lines of every table"""
    rows, pins, spefs = {}, [], {}
    for corner in CORNERS:
        for mode in MODES:
            path = os.path.join(layout_dir, f"port_timing_{corner}_{mode}.tsv")
            run, table, _ = read_table(path, corner, mode)
            spefs[corner] = run[3]
            for (_, bus, _, check), row in table.items():
                rows[(corner, mode, bus, check)] = row
            found = read_pins(path, corner, mode)
            pins += found
            print(f"port compare: {len(table)} rows and {len(found)} pin lines from {path}")

    # Hold the functional tables to the core period of this grade
    cycles = {row["cycle"] for (_, mode, _, _), row in rows.items()
              if mode == "func" and row["status"] == "timed" and row["clock"] == "clk_core"}
    if cycles and cycles != {core_period}:
        raise Failure(f"the tables time clk_core with a cycle of {', '.join(f'{cycle:g}' for cycle in cycles)} ps, "
                      f"not CORE_PERIOD_PS {core_period:g} ps")
    return rows, pins, spefs


def read_signoff(signoff_dir, core_period):
    """Slack lines by corner, mode, check and endpoint, and the budgets of effective.sdc"""
    if not os.path.isdir(signoff_dir):
        raise Failure(f"there is no sign-off folder {signoff_dir}")
    slacks, budgets, midpoints = {}, {}, {}
    for corner, label in CORNERS.items():
        for mode in MODES:
            folder = os.path.join(signoff_dir, "timing", mode, label)
            path = os.path.join(folder, "sta.tsv")
            if not os.path.isfile(path):
                raise Failure(f"there is no {path}")
            sections = {"slack max": 0, "slack min": 0, "worst max": 0, "worst min": 0, "clock": 0, "end": 0}
            period = None
            with open(path) as handle:
                for number, line in enumerate(handle, start=1):
                    kind = line[:line.find("\t")] if "\t" in line else line.strip()
                    if kind not in ("slack", "worst", "clock", "reference", "end"):
                        continue
                    fields = line.rstrip("\n").split("\t")
                    try:
                        if kind == "slack":
                            _, side, role, _, value, pin, start = fields
                            check = {"max": "setup", "min": "hold"}[side]
                            entry = (start, float(value) * 1000, role, path, number)
                            slacks.setdefault((corner, mode, check, pin), []).append(entry)
                            kind += " " + side
                        elif kind == "worst":
                            kind += " " + fields[1]
                            float(fields[2])
                        elif kind == "reference":
                            _, clock, pin, value = fields
                            midpoints[(corner, mode, clock, pin)] = float(value) * 1000
                        elif kind == "clock" and fields[1] == "clk_core" and not fields[3]:
                            period = float(fields[2]) * 1000
                    except (ValueError, KeyError, IndexError):
                        raise Failure(f"{path} line {number} is not a {kind} line that can be read") from None
                    if kind in sections:
                        sections[kind] += 1
            missing = [name for name, count in sections.items() if not count]
            if missing:
                raise Failure(f"{path} has no {', '.join(missing)} section")
            if mode == "func" and (period is None or abs(period - core_period) > 0.001):
                raise Failure(f"{path} times clk_core with a period of {period} ps, not CORE_PERIOD_PS "
                              f"{core_period:g} ps")

            path = os.path.join(folder, "effective.sdc")
            if not os.path.isfile(path):
                raise Failure(f"there is no {path}")
            count = 0
            with open(path) as handle:
                for number, line in enumerate(handle, start=1):
                    if not re.match(r"set_(input|output)_delay ", line):
                        continue
                    match = DELAY.match(line.rstrip("\n"))
                    if not match:
                        raise Failure(f"{path} line {number} is an external delay that cannot be read")
                    _, _, clock, side, reference, port = match.groups()
                    check = "setup" if side == "-max" else "hold"
                    budgets[(corner, mode, check, port)] = (clock, reference)
                    count += 1
            if not count:
                raise Failure(f"{path} has no external delays")
            print(f"port compare: {label} {mode} sign-off from {folder}, {count} external delays")
    return slacks, budgets, midpoints


def read_arrivals(paths):
    """Early and late arrival of each reference pin, with the spread of its clock at the source"""
    arrivals = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Failure(f"there is no {path}")
        with open(path) as handle:
            lines = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
        if not lines or lines[-1][0] != "end":
            raise Failure(f"{path} was not finished")
        for number, fields in enumerate(lines[:-1], start=1):
            if fields[0] != "arrival" or len(fields) != 9:
                raise Failure(f"{path} line {number} is not an arrival line")
            _, mode, corner, clock, pin, early, late, source, spread = fields
            try:
                arrivals[(corner, mode, clock, pin)] = {"early": float(early), "late": float(late),
                                                        "spread": float(spread), "source": source}
            except ValueError:
                raise Failure(f"{path} line {number} has an arrival that is not a number") from None
    return arrivals


def implied(row, pin, arrival):
    """Slack that the window gives when the budget counts from sign-off's reference"""
    check, figure, uncertainty = pin["check"], pin["figure"], pin["uncertainty"]
    cycle, budget = row["cycle"], row["external"]
    if arrival is None:
        if check == "setup":
            return cycle - budget - uncertainty - figure
        return (figure if row["direction"] == "output" else -figure) + budget - uncertainty
    early, late, spread = arrival["early"], arrival["late"], arrival["spread"]
    if row["direction"] == "output":
        if check == "setup":
            return cycle - budget - uncertainty + late - figure
        return figure + budget - early - uncertainty
    if check == "setup":
        return cycle - budget - uncertainty - figure - late + spread
    return early + budget - figure - uncertainty + spread


def check_arrivals(arrivals, midpoints):
    """Hold the session's arrivals to the midpoints that sign-off recorded for its references"""
    for (corner, mode, clock, pin), arrival in sorted(arrivals.items(), key=lambda item: (item[0][0] != "slow",
                                                                                           item[0][1:])):
        middle = (arrival["early"] + arrival["late"]) / 2
        recorded = midpoints.get((corner, mode, clock, pin))
        if recorded is None:
            raise Failure(f"sign-off records no {CORNERS[corner]} {mode} arrival of {clock} at {pin}")
        if abs(middle - recorded) > MIDPOINT_TOLERANCE:
            raise Failure(f"the {CORNERS[corner]} {mode} session has {clock} at {pin} at {middle:.3f} ps, sign-off "
                          f"at {recorded:.3f} ps")
        print(f"port compare: {CORNERS[corner]} {mode} {clock} at {pin} early {arrival['early']:.3f} ps, late "
              f"{arrival['late']:.3f} ps, midpoint {middle:.3f} ps as sign-off's {recorded:.3f} ps")


def compare(rows, pins, slacks, budgets, arrivals):
    """Each pin whose path sign-off reports, with the slack its window implies"""
    compared, held_back = [], {}
    for pin in pins:
        corner, mode, check = pin["corner"], pin["mode"], pin["check"]
        bus = bus_of(pin["port"])
        row = rows.get((corner, mode, bus, check))
        if row is None or row["status"] != "timed":
            raise Failure(f"{pin['port']} has a {mode} {check} pin line at {CORNERS[corner]} but no timed row")
        if row["direction"] == "output":
            end, start = pin["port"], pin["other"]
        else:
            end, start = pin["other"], pin["port"]

        # Sign-off keeps one path for each endpoint, which need not start where this pin's does
        entries = slacks.get((corner, mode, check, end))
        if not entries:
            raise Failure(f"sign-off reports no {mode} {check} path to {end} at {CORNERS[corner]} "
                          f"({pin['port']})")
        entries = [entry for entry in entries if entry[0] == start]
        if not entries:
            held_back.setdefault((corner, mode, bus, check), []).append(pin["port"])
            continue
        _, value, _, path, number = min(entries, key=lambda entry: entry[1])

        if (corner, mode, check, pin["port"]) not in budgets:
            raise Failure(f"sign-off's {mode} constraints at {CORNERS[corner]} give {pin['port']} no {check} budget")
        clock, reference = budgets[(corner, mode, check, pin["port"])]
        arrival = None
        if row["reference"] != row["anchor"]:
            if reference is None:
                raise Failure(f"{pin['port']} {mode} {check} counts from a register in the tables but from "
                              f"the clock edge in sign-off")
            if clock != row["clock"]:
                raise Failure(f"{pin['port']} {mode} {check} counts from {row['clock']} in the tables but from "
                              f"{clock} in sign-off")
            arrival = arrivals.get((corner, mode, clock, reference))
            if arrival is None:
                raise Failure(f"no {CORNERS[corner]} {mode} arrival of {clock} at {reference}")
        elif reference is not None:
            raise Failure(f"{pin['port']} {mode} {check} counts from the clock pin in the tables but from "
                          f"{reference} in sign-off")
        slack = implied(row, pin, arrival)
        compared.append({"corner": corner, "mode": mode, "check": check, "bus": bus, "port": pin["port"],
                         "edge": row["edge"], "direction": row["direction"], "figure": pin["figure"],
                         "reference": reference or "pin", "arrival": arrival, "implied": slack, "signoff": value,
                         "difference": slack - value, "line": f"{path}:{number}",
                         "worst": pin["port"] == row["port"]})
    return compared, held_back


def summary(compared, rows):
    """One pin for each bus, mode, check and corner: the window's worst bit, else the bit furthest off"""
    groups = {}
    for entry in compared:
        groups.setdefault((entry["corner"], entry["mode"], entry["bus"], entry["check"]), []).append(entry)
    lines = []
    for key in sorted(groups, key=lambda key: (key[0] != "slow", rows[key]["edge"], key[2], key[1], key[3])):
        entries = groups[key]
        furthest = max(entries, key=lambda entry: abs(entry["difference"]))
        shown = next((entry for entry in entries if entry["worst"]), furthest)
        lines.append((shown, len(entries), furthest))
    return lines


def print_table(lines):
    header = ["Corner", "Edge", "Mode", "Check", "Pin", "F (ps)", "Reference", "E / L (ps)", "G (ps)",
              "Window (ps)", "Sign-off (ps)", "Diff (ps)", "Bits", "Worst diff (ps)"]
    table = [header]
    for entry, count, furthest in lines:
        arrival = entry["arrival"]
        table.append([CORNERS[entry["corner"]], entry["edge"], entry["mode"], entry["check"],
                      entry["port"] + ("" if entry["worst"] else " *"), f"{entry['figure']:.2f}",
                      entry["reference"],
                      "-" if arrival is None else f"{arrival['early']:.2f} / {arrival['late']:.2f}",
                      "-" if arrival is None or entry["direction"] == "output" else f"{arrival['spread']:.2f}",
                      f"{entry['implied']:.3f}", f"{entry['signoff']:.3f}", signed(entry["difference"]),
                      str(count), signed(furthest["difference"])])
    widths = [max(len(row[column]) for row in table) for column in range(len(header))]
    for number, row in enumerate(table):
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
        if number == 0:
            print("  ".join("-" * width for width in widths))


def write_pins(path, compared):
    with open(path, "w") as handle:
        handle.write("\t".join(["corner", "mode", "check", "port", "reference", "figure", "early", "late", "spread",
                                "implied", "signoff", "difference", "signoff_line"]) + "\n")
        for entry in compared:
            arrival = entry["arrival"] or {"early": 0.0, "late": 0.0, "spread": 0.0}
            handle.write("\t".join([CORNERS[entry["corner"]], entry["mode"], entry["check"], entry["port"],
                                    entry["reference"], f"{entry['figure']:.3f}", f"{arrival['early']:.3f}",
                                    f"{arrival['late']:.3f}", f"{arrival['spread']:.3f}", f"{entry['implied']:.3f}",
                                    f"{entry['signoff']:.3f}", f"{entry['difference']:+.3f}", entry["line"]]) + "\n")


def run(args):
    period = os.environ.get("CORE_PERIOD_PS", "")
    if not re.fullmatch(r"[0-9]+(\.[0-9]+)?", period):
        raise Failure(f"CORE_PERIOD_PS is '{period}', not a period in ps")
    core_period = float(period)
    print(f"port compare: core period {core_period:g} ps")

    rows, pins, spefs = read_tables(args.layout_dir, core_period)
    for corner, label in CORNERS.items():
        theirs = os.path.join(os.path.abspath(args.signoff_dir), "parasitics", f"{label}.spef")
        if os.path.abspath(spefs[corner]) != theirs:
            print(f"port compare: note the {label} tables were timed on {spefs[corner]}, not on {theirs}")
    slacks, budgets, midpoints = read_signoff(args.signoff_dir, core_period)
    if args.inputs_only:
        print("port compare: the tables and sign-off's outputs can be read")
        return
    arrivals = read_arrivals(args.arrivals)
    check_arrivals(arrivals, midpoints)
    compared, held_back = compare(rows, pins, slacks, budgets, arrivals)

    # Buses of which sign-off keeps no path at all
    for key in sorted(held_back, key=lambda key: (key[0] != "slow", key[1], key[3], key[2])):
        if not any((entry["corner"], entry["mode"], entry["bus"], entry["check"]) == key for entry in compared):
            corner, mode, bus, check = key
            print(f"port compare: unchecked {bus} {mode} {check} at {CORNERS[corner]}, sign-off keeps no path "
                  f"from any of its {len(held_back[key])} bits")
    skipped = sum(len(ports) for ports in held_back.values())
    print(f"port compare: {len(compared)} pins compared, {skipped} left out because sign-off keeps another path "
          f"to their endpoint")
    if not compared:
        raise Failure("no pin was compared")

    print_table(summary(compared, rows))
    if args.pins:
        write_pins(args.pins, compared)
        print(f"port compare: every compared pin written to {args.pins}")

    over = [entry for entry in compared if abs(entry["difference"]) > TOLERANCE]
    largest = max(compared, key=lambda entry: abs(entry["difference"]))
    if over:
        for entry in over:
            print(f"port compare: {entry['port']} {entry['mode']} {entry['check']} at {CORNERS[entry['corner']]} "
                  f"window {entry['implied']:.3f} ps, sign-off {entry['signoff']:.3f} ps ({entry['line']})")
        raise Failure(f"{len(over)} of {len(compared)} pins differ from sign-off by more than {TOLERANCE:g} ps, "
                      f"largest {largest['difference']:+.3f} ps ({largest['port']} {largest['mode']} "
                      f"{largest['check']} at {CORNERS[largest['corner']]})")
    print(f"port compare: largest difference {largest['difference']:+.3f} ps ({largest['port']} {largest['mode']} "
          f"{largest['check']} at {CORNERS[largest['corner']]})")
    print(f"port compare: PASS, {len(compared)} pins within {TOLERANCE:g} ps")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", required=True)
    parser.add_argument("--signoff-dir", required=True)
    parser.add_argument("--arrivals", nargs="+", default=[])
    parser.add_argument("--pins")
    parser.add_argument("--inputs-only", action="store_true")
    args = parser.parse_args()
    if not args.arrivals and not args.inputs_only:
        parser.error("--arrivals is needed unless --inputs-only is given")
    try:
        run(args)
    except Failure as failure:
        print(f"port compare: FAIL {failure}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

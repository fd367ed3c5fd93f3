#!/usr/bin/env python3
"""Port timing windows as reStructuredText tables"""
import argparse
import os
import sys
import textwrap

CORNERS = {"slow": "SS", "fast": "FF"}
MODES = ["func", "scan"]
CHECKS = ["setup", "hold"]
STATUSES = {"timed", "no_path", "max_delay"}
DEFAULT_RELEASE = "1.1"
FIELDS = ["edge", "bus", "direction", "ports", "mode", "corner", "check", "status", "figure", "external", "cycle",
          "uncertainty", "clock", "anchor", "reference", "offset", "slack", "port", "other", "paths"]
NUMBERS = ["figure", "external", "cycle", "uncertainty", "offset", "slack"]
PIN_FIELDS = ["mode", "corner", "check", "port", "other", "figure", "slack", "uncertainty", "credit"]
LATENCY_FIELDS = ["mode", "corner", "clock", "anchor", "count", "early", "late"]
EDGE_NAMES = {"link": "Link edge", "packet": "Packet edge", "ring": "Ring edge", "south": "South edge"}

# Every bus of these edges must have a window in the functional mode
WINDOWED_EDGES = ["link", "packet", "ring"]
EDGES = ["link", "packet", "ring", "south"]
LINK_BUSES = ["lnk_tx_valid", "lnk_tx_word[*]", "lnk_rx_valid", "lnk_rx_word[*]"]


class Failure(Exception):
    pass


def read_table(path, corner, mode):
    """Run line, rows and clock latencies written by one session of port_timing.tcl"""
    if not os.path.exists(path):
        raise Failure(f"no table {path}")
    with open(path) as handle:
        lines = [line.rstrip("\n") for line in handle if line.strip()]
    if not lines or not lines[0].startswith("run\t"):
        raise Failure(f"{path} has no run line")
    run = lines[0].split("\t")[1:]
    if len(run) != 5 or run[:2] != [corner, mode]:
        raise Failure(f"{path} does not name the {corner} corner and {mode} mode in its run line")
    if not lines[-1].startswith("end\t"):
        raise Failure(f"{path} was not finished")
    rows, latencies, pins = {}, {}, 0
    for number, line in enumerate(lines[1:-1], start=2):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "pin" and len(fields) == len(PIN_FIELDS) + 1:
            pins += 1
            continue
        if kind == "latency" and len(fields) == len(LATENCY_FIELDS) + 1:
            latency = dict(zip(LATENCY_FIELDS, fields[1:]))
            try:
                latency["count"] = int(latency["count"])
                latency["early"] = float(latency["early"])
                latency["late"] = float(latency["late"])
            except ValueError:
                raise Failure(f"{path} line {number} has a latency that is not a number") from None
            if latency["corner"] != corner or latency["mode"] != mode or latency["count"] < 1:
                raise Failure(f"{path} line {number} has a latency of another corner or mode, or of no register")
            latency["mean"] = (latency["early"] + latency["late"]) / 2
            latencies[(latency["mode"], latency["clock"])] = latency
            continue
        if kind != "row" or len(fields) != len(FIELDS) + 1:
            raise Failure(f"{path} line {number} is not a whole row")
        row = dict(zip(FIELDS, fields[1:]))
        if row["corner"] != corner or row["mode"] != mode or row["check"] not in CHECKS \
                or row["status"] not in STATUSES:
            raise Failure(f"{path} line {number} has another corner or mode, or an unknown check or status")
        if row["status"] == "timed":
            try:
                for name in NUMBERS:
                    row[name] = float(row[name])
            except ValueError:
                raise Failure(f"{path} line {number} has a field that is not a number") from None
        key = (row["edge"], row["bus"], row["mode"], row["check"])
        if key in rows:
            raise Failure(f"{path} line {number} repeats {' '.join(key)}")
        rows[key] = row
    counts = lines[-1].split("\t")[1:]
    if len(counts) != 2 or not all(count.isdigit() for count in counts) \
            or (int(counts[0]), int(counts[1])) != (len(rows), pins):
        raise Failure(f"{path} ends with {' and '.join(counts)} but holds {len(rows)} rows and {pins} pins")
    return run, rows, latencies


def read_both(layout_dir):
    """Rows of both corners by edge, bus, mode and check, with the latency each counts with"""
    runs, tables, latencies = {}, {}, {}
    for corner in CORNERS:
        tables[corner], latencies[corner] = {}, {}
        for mode in MODES:
            path = os.path.join(layout_dir, f"port_timing_{corner}_{mode}.tsv")
            runs[(corner, mode)], rows, clocks = read_table(path, corner, mode)
            tables[corner].update(rows)
            latencies[corner].update(clocks)
            print(f"port timing: {len(rows)} rows from {path}")
    netlists = {run[2] for run in runs.values()}
    spefs = {corner: {runs[(corner, mode)][3] for mode in MODES} for corner in CORNERS}
    sdcs = {mode: {runs[(corner, mode)][4] for corner in CORNERS} for mode in MODES}
    if len(netlists) != 1 or any(len(files) != 1 for files in list(spefs.values()) + list(sdcs.values())):
        raise Failure("the sessions read different netlists, parasitics or constraints")
    slow_spef, fast_spef = spefs["slow"].pop(), spefs["fast"].pop()
    if os.path.dirname(slow_spef) != os.path.dirname(fast_spef):
        raise Failure("the two corners read parasitics from different folders")
    run = {"netlist": netlists.pop(), "slow_spef": slow_spef, "fast_spef": fast_spef,
           "func_sdc": sdcs["func"].pop(), "scan_sdc": sdcs["scan"].pop()}

    if set(tables["slow"]) != set(tables["fast"]):
        raise Failure("the two corners hold different buses")
    for edge, bus in {key[:2] for key in tables["slow"]}:
        for mode in MODES:
            for check in CHECKS:
                if (edge, bus, mode, check) not in tables["slow"]:
                    raise Failure(f"no {mode} {check} row for {bus}")

    # Both corners see the same budgets from the same pin, and the windowed buses are timed
    for key, slow in tables["slow"].items():
        fast = tables["fast"][key]
        if slow["status"] != fast["status"]:
            raise Failure(f"{' '.join(key)} is {slow['status']} at SS but {fast['status']} at FF")
        if slow["status"] != "timed":
            continue
        if any(slow[name] != fast[name] for name in ("external", "cycle", "clock", "anchor")) \
                or pinned(slow) != pinned(fast):
            raise Failure(f"{' '.join(key)} has other budgets or another clock pin at SS than at FF")
        for corner in CORNERS:
            row = tables[corner][key]
            if pinned(row):
                row["latency"] = 0.0
            elif (row["mode"], row["clock"]) in latencies[corner]:
                row["latency"] = latencies[corner][(row["mode"], row["clock"])]["mean"]
            else:
                raise Failure(f"no {CORNERS[corner]} latency of {row['clock']} in {row['mode']} for {key[1]}")
            row["limit"] = limit(row)
            row["margin"] = row["figure"] - row["limit"] if least_bound(row) else row["limit"] - row["figure"]
    for edge in EDGES:
        if not any(key[0] == edge for key in tables["slow"]):
            raise Failure(f"no bus on the {edge} edge")
    buses = {key[1] for key in tables["slow"]}
    for bus in LINK_BUSES:
        if bus not in buses:
            raise Failure(f"no row for {bus}")
    for (edge, bus, mode, check), row in sorted(tables["slow"].items()):
        if edge in WINDOWED_EDGES and mode == "func" and row["status"] != "timed":
            raise Failure(f"{bus} has no {check} window in func ({row['status']})")
    return run, tables, latencies


def pinned(row):
    """A budget that counts from the clock at the pin itself, not from a register's arrival"""
    return row["reference"] == row["anchor"]


def least_bound(row):
    return row["direction"] == "output" and row["check"] == "hold"


def limit(row):
    """The budget's limit on the figure, moved from the mean arrival to the clock pin"""
    latency = row["latency"]
    if row["check"] == "setup":
        base = row["cycle"] - row["external"]
        return base + latency if row["direction"] == "output" else base - latency
    if row["direction"] == "input":
        return row["external"] + latency
    return latency - row["external"]


def figure_name(direction, check):
    if direction == "output":
        return "latest change" if check == "setup" else "earliest change"
    return "setup needed" if check == "setup" else "hold needed"


def number(value):
    text = f"{value:.1f}"
    return "0.0" if text == "-0.0" else text


def whole(value):
    value += 0.0
    return f"{value:.0f}" if value == int(value) else f"{value:.1f}"


def limit_text(row):
    return f"at least {number(row['limit'])}" if least_bound(row) else f"at most {number(row['limit'])}"


def list_table(caption, header, rows):
    lines = [f".. list-table:: {caption}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines += [f"     - {cell}" for cell in row[1:]]
    return lines + [""]


def bus_order(tables, edges):
    """Buses of the edges in the order of the edges, inputs first"""
    found = {}
    for (edge, bus, _, _), row in tables["slow"].items():
        if edge in edges:
            found[bus] = (edges.index(edge), row["direction"])
    return sorted(found, key=lambda bus: (found[bus][0], found[bus][1] != "input", bus))


def window_rows(tables, edge, buses, directions):
    """One row for each bus, mode and check that has a window, and the least margin of all"""
    rows, misses, least = [], [], None
    for bus in buses:
        for mode in MODES:
            for check in CHECKS:
                key = (edge, bus, mode, check)
                if key not in tables["slow"] or tables["slow"][key]["direction"] not in directions:
                    continue
                slow, fast = tables["slow"][key], tables["fast"][key]
                if slow["status"] != "timed":
                    continue
                name = figure_name(slow["direction"], check)
                corner, worst = min(((CORNERS[corner], tables[corner][key]) for corner in CORNERS),
                                    key=lambda item: item[1]["margin"])
                if worst["margin"] < 0:
                    misses.append(f"{bus} {mode} {name} at {corner}")
                if least is None or worst["margin"] < least[0]:
                    least = (worst["margin"], f"{bus} {mode} {name} at {corner}")
                rows.append([f"``{bus}``", mode, name, number(slow["figure"]), number(fast["figure"]),
                             limit_text(slow), limit_text(fast), f"{number(worst['margin'])} ({corner})"])
                print(f"port timing: {bus} {mode} {name} SS {number(slow['figure'])} ps {limit_text(slow)}, "
                      f"FF {number(fast['figure'])} ps {limit_text(fast)}, margin {number(worst['margin'])} ps "
                      f"at {corner}")
    return rows, misses, least


WINDOW_HEADER = ["Pins", "Mode", "Figure", "SS (ps)", "FF (ps)", "Limit at SS (ps)", "Limit at FF (ps)",
                 "Margin (ps)"]


def reference_rows(tables, edges):
    """Clock pin, budgets and latency of each edge and mode"""
    rows = []
    for edge in edges:
        for mode in MODES:
            timed = {corner: [row for (owner, _, row_mode, _), row in tables[corner].items()
                              if owner == edge and row_mode == mode and row["status"] == "timed"]
                     for corner in CORNERS}
            if not timed["slow"]:
                continue
            pins = sorted({row["anchor"] for row in timed["slow"]})
            origins = sorted({budget_origin(row) for row in timed["slow"]})
            budgets = {}
            for row in timed["slow"]:
                if row["check"] == "setup":
                    budgets.setdefault(row["direction"], set()).add(whole(row["external"]))
            latency = []
            for corner in CORNERS:
                values = sorted({number(row["latency"]) for row in timed[corner]})
                latency.append(", ".join(values))
            rows.append([EDGE_NAMES[edge], mode, ", ".join(f"``{pin}``" for pin in pins), ", ".join(origins),
                         ", ".join(sorted({whole(row["cycle"]) for row in timed["slow"]})),
                         ", ".join(sorted(budgets.get("input", {"none"}))),
                         ", ".join(sorted(budgets.get("output", {"none"}))), *latency])
    return rows


def budget_origin(row):
    if pinned(row):
        return f"``{row['clock']}`` at ``{row['anchor']}``"
    return f"mean arrival of ``{row['clock']}``"


REFERENCE_HEADER = ["Edge", "Mode", "Clock pin", "Budgets count from", "Cycle (ps)", "Input budget (ps)",
                    "Output budget (ps)", "Latency at SS (ps)", "Latency at FF (ps)"]


def untimed_rows(tables, edges):
    """Buses without a window, by mode, and why"""
    rows = []
    for bus in bus_order(tables, edges):
        for mode in MODES:
            keys = [key for key in tables["slow"] if key[1] == bus and key[2] == mode]
            statuses = {tables["slow"][key]["check"]: tables["slow"][key]["status"] for key in keys}
            if all(status == "timed" for status in statuses.values()):
                continue
            if statuses.get("setup") == "max_delay":
                reason = "bounded by a max-delay exception and not checked for hold"
            elif all(status == "no_path" for status in statuses.values()):
                reason = "no timed path"
            else:
                reason = ", ".join(f"{check}: {status.replace('_', ' ')}" for check, status in statuses.items()
                                   if status != "timed")
            rows.append([f"``{bus}``", mode, reason])
    return rows


def paragraph(text):
    return textwrap.fill(text, width=100, break_long_words=False, break_on_hyphens=False).split("\n") + [""]


def display_path(path):
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    for base in (root, os.path.realpath(os.path.join(root, "build"))):
        if path.startswith(base + os.sep):
            prefix = "" if base == root else "build/"
            return prefix + os.path.relpath(path, base)
    return path


def method(run_name, run):
    return paragraph(
        f"The figures come from OpenSTA, the timer that sign-off runs, on the finished netlist "
        f"``{os.path.basename(run['netlist'])}`` of run ``{run_name}``, with sign-off's extraction of the same layout "
        f"(``{os.path.basename(run['slow_spef'])}`` and ``{os.path.basename(run['fast_spef'])}`` in "
        f"``{display_path(os.path.dirname(run['slow_spef']))}``) and the constraints of both modes "
        f"(``{os.path.basename(run['func_sdc'])}`` in func and ``{os.path.basename(run['scan_sdc'])}`` in scan). "
        "Each mode and corner was timed in a session of its own and loaded as sign-off loads it. Each figure is that "
        "of the worst bit of the bus, rising or falling, and each margin is the lesser of the two corners.") + paragraph(
        "For an output you get the earliest and latest change after the clock edge at the clock pin that the "
        "first table names. For an input you get the setup and hold that the block needs around that edge. "
        "They count from the point where the constraints apply the input delay, so they include the driver that "
        "the constraints model on every input. A negative setup means that the input may arrive after the edge, "
        "and a negative hold that it may change before the edge. Every mode counts from the edge of its own "
        "constraints, so the scan rows count from the shift clock at ``clk_core``.") + paragraph(
        "The constraints give most budgets against a clock at its mean arrival, which is the mean over the "
        "clock's flip-flops of the midpoint between early and late arrival. SRAMs, clock gates and dividers are "
        "left out of the mean. The first table gives that mean as a latency after the clock pin at each corner, "
        "measured in the same session as the windows. A budget against the clock at a pin of the block counts "
        "from that pin, with a latency of 0.") + paragraph(
        "The limit is the budget moved to the clock pin by the latency. The latest change may take up the cycle "
        "less the maximum budget, plus the latency, and the earliest change must come at least the latency less "
        "the minimum budget after the edge. The setup needed may take up the cycle less the maximum budget and "
        "the latency, and the hold needed may take up the minimum budget plus the latency. The margin is the "
        "difference between the figure and its limit, with clock uncertainty left out.") + paragraph(
        "Sign-off counts a mean-arrival budget from the one flip-flop that the constraints pick near the mean in "
        "its own session. It takes that flip-flop's late arrival for setup and its early arrival for hold, where "
        "the margin takes the mean of the two, and its slack differs from the margin less the uncertainty by "
        "about half the spread between them. On the packet inputs it also credits the spread of ``clk_pkt`` at "
        "the mux output where that clock is defined. You get sign-off's slack from the window and the picked "
        "flip-flop's own arrival.")


def header(title, run_name, run, release):
    selected = "" if release == DEFAULT_RELEASE else f" RELEASE={release}"
    command = (f"make port-timing RUN={run_name}{selected} "
               f"PORT_SPEF_DIR={display_path(os.path.dirname(run['slow_spef']))}")
    return [title, "-" * len(title), "",
            f"Generated by ``scripts/port_timing.tcl`` and ``scripts/port_timing.py`` from run ``{run_name}`` "
            f"(``{command}``). Do not edit.", ""]


def forwarded_clock(tables):
    """Early to late arrival of the forwarded clock at its pin, at each corner"""
    text = []
    for corner in CORNERS:
        offsets = [row["offset"] for (edge, _, mode, _), row in tables[corner].items()
                   if edge == "link" and mode == "func" and row["status"] == "timed" and pinned(row)]
        if offsets:
            text.append(f"{number(min(offsets))} to {number(max(offsets))} ps at {CORNERS[corner]}")
    return " and ".join(text)


def link_document(run_name, run, tables, release):
    buses = bus_order(tables, ["link"])
    outputs, output_misses, output_least = window_rows(tables, "link", buses, {"output"})
    inputs, input_misses, input_least = window_rows(tables, "link", buses, {"input"})
    lines = header("Link edge timing", run_name, run, release)
    lines += paragraph(
        f"These are the timing windows at the link pins of the finished layout of run ``{run_name}``. In the "
        "functional mode you time them against the rising edge of ``clk_link_out`` at its pin, which is where "
        "the constraints give the link budgets too. Each link figure has the pessimism of the clock path that "
        "``clk_link_out`` shares with the link register removed, because the PHY sees the clock and the data "
        f"through it alike. ``clk_link_out`` follows the ``clk_core`` edge by {forwarded_clock(tables)}.")
    lines += method(run_name, run)
    lines += list_table("Clock pins of the link pins", REFERENCE_HEADER, reference_rows(tables, ["link"]))
    lines += list_table("Link outputs", WINDOW_HEADER, outputs)
    lines += list_table("Link inputs", WINDOW_HEADER, inputs)
    untimed = untimed_rows(tables, ["link"])
    if untimed:
        lines += list_table("Link pins without a window", ["Pins", "Mode", "Reason"], untimed)
    leasts = [least for least in (output_least, input_least) if least]
    return lines, output_misses + input_misses, len(outputs) + len(inputs), min(leasts)


def edge_document(run_name, run, tables, release):
    edges = ["packet", "ring", "south"]
    lines = header("Packet, ring and south edge timing", run_name, run, release)
    lines += paragraph(
        f"These are the timing windows at the packet, ring and south pins of the finished layout of run "
        f"``{run_name}``. You time the packet and south pins against the rising edge at ``clk_core`` and the "
        "ring pins against the rising edge at ``clk_ring``. For the packet pins that is the ``clk_core`` edge "
        "that starts a packet cycle, because ``clk_pkt`` is divided from ``clk_core`` inside the block. No window "
        "depends on which register the constraints pick as the reference of a budget.")
    lines += method(run_name, run)
    lines += list_table("Clock pins of the packet, ring and south pins", REFERENCE_HEADER,
                        reference_rows(tables, edges))
    misses, count, leasts = [], 0, []
    for edge in edges:
        rows, edge_misses, least = window_rows(tables, edge, bus_order(tables, [edge]), {"input", "output"})
        if rows:
            lines += list_table(EDGE_NAMES[edge], WINDOW_HEADER, rows)
        misses += edge_misses
        count += len(rows)
        if least:
            leasts.append(least)
    untimed = untimed_rows(tables, edges)
    if untimed:
        lines += list_table("Pins without a window", ["Pins", "Mode", "Reason"], untimed)
    if not leasts:
        raise Failure("no window on the packet, ring or south edge")
    return lines, misses, count, min(leasts)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout-dir", required=True, help="layout folder holding the tables of each mode and corner")
    parser.add_argument("--run", required=True, help="run name")
    parser.add_argument("--release", default=DEFAULT_RELEASE, help="the release that the make command names")
    parser.add_argument("--doc-dir", required=True, help="folder for link_timing.rst and edge_timing.rst")
    args = parser.parse_args()

    try:
        run, tables, latencies = read_both(args.layout_dir)
        for corner in CORNERS:
            for (mode, clock), latency in sorted(latencies[corner].items()):
                print(f"port timing: {mode} {clock} mean arrival {number(latency['mean'])} ps after "
                      f"{latency['anchor']} at {CORNERS[corner]}")
        documents = {"link_timing.rst": link_document(args.run, run, tables, args.release),
                     "edge_timing.rst": edge_document(args.run, run, tables, args.release)}
    except Failure as error:
        print(f"port timing: FAIL {error}")
        return 1

    misses = []
    os.makedirs(args.doc_dir, exist_ok=True)
    for name, (lines, document_misses, count, least) in documents.items():
        path = os.path.join(args.doc_dir, name)
        with open(path, "w") as handle:
            handle.write("\n".join(lines).rstrip("\n") + "\n")
        print(f"port timing: {count} windows written to {path}, least margin {number(least[0])} ps ({least[1]})")
        misses += document_misses
    if misses:
        print(f"port timing: FAIL {len(misses)} windows miss their limit: {', '.join(misses)}")
        return 1
    print(f"port timing: PASS every window of run {args.run} within its limit")
    return 0


if __name__ == "__main__":
    sys.exit(main())

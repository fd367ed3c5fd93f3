#!/usr/bin/env python3
"""Standard-cell power of the workload's idle and sustained windows"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
FIGURE = re.compile(r"^FIGURE (\S+) (-?\d+)")
FIELD = re.compile(r"\((T0|T1|TX|TC|IG) (\d+)\)")
TIME_UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
WINDOWS = ("sustained", "idle")
MACRO_INSTANCE = re.compile(r"^\s*(fakeram\w*)\s+\S+\s*\(", re.MULTILINE)


def model_files(macro_models=None):
    """The project's models, with those of macro_models in place of the macro models of the same name"""
    models = {name: os.path.join(ROOT, "models", name) for name in os.listdir(os.path.join(ROOT, "models"))}
    if macro_models:
        replaced = sorted(name for name in os.listdir(macro_models) if name.startswith("fakeram"))
        wanted = sorted(name for name in models if name.startswith("fakeram"))
        if replaced != wanted:
            raise LookupError(f"{macro_models} holds {', '.join(replaced) or 'no models'}, "
                              f"not the macro models {', '.join(wanted)}")
        models.update((name, os.path.join(macro_models, name)) for name in replaced)
    return [models[name] for name in sorted(models)]


def bench_sources(netlist, models, source_root, macro_models=None):
    return [models, netlist, *model_files(macro_models),
            os.path.join(source_root, "rtl/tsq_pkg.sv"), os.path.join(source_root, "tb/tsq_tb_ref.sv"),
            os.path.join(source_root, "tb/tsq_tb.sv"), os.path.join(ROOT, "tests/power/power_bind.sv")]


def macro_limits(netlist, limits):
    """Macro power that sign-off adds for each macro of the netlist, from the limits' [power] macro_mw"""
    with open(limits, "rb") as text:
        per_cell = tomllib.load(text).get("power", {}).get("macro_mw")
    if not isinstance(per_cell, dict) or not per_cell:
        raise LookupError(f"{limits} has no [power] macro_mw")
    with open(netlist) as text:
        cells = MACRO_INSTANCE.findall(text.read())
    unknown = sorted(set(cells) - per_cell.keys())
    if unknown:
        raise LookupError(f"{limits} gives no macro power for {', '.join(unknown)}")
    return len(cells), sum(float(per_cell[cell]) for cell in cells)


def simulate(simulator, sources, log_path, extra):
    """Run the workload in the simulator from the project root; return its figures and verdict"""
    command = shlex.split(simulator) + ["--top", "tsq_tb", *sources, "+test=workload", *extra]
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT)
    figures = {}
    verdict = None
    with open(log_path) as log:
        for line in log:
            if match := FIGURE.match(line):
                figures[match.group(1)] = int(match.group(2))
            if "BENCH PASS" in line or "BENCH FAIL" in line or line.startswith("power_window: window ends"):
                verdict = line.strip()
    return result.returncode, figures, verdict


def saif_rows(path, scope):
    """Nets of the scope instance in a SAIF file, as (name, transitions per second, duty, unknown)"""
    duration = None
    unit = 1e-12
    depth_names = []
    rows = []
    inside = False
    with open(path) as saif:
        for line in saif:
            text = line.strip()
            if text.startswith("(TIMESCALE"):
                match = re.match(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", text)
                unit = int(match.group(1)) * TIME_UNITS[match.group(2)]
            elif text.startswith("(DURATION"):
                duration = int(text.split()[1].rstrip(")"))
            elif text.startswith("(INSTANCE"):
                depth_names.append(text.split()[1])
                if inside:
                    break
            elif text == "(NET" and depth_names == scope:
                inside = True
            elif inside and text.startswith(")"):
                break
            elif inside:
                name = text[1:].split()[0]
                fields = dict((key, int(value)) for key, value in FIELD.findall(text))
                rows.append((name, fields.get("TC", 0), fields.get("T0", 0), fields.get("T1", 0), fields.get("TX", 0)))
    if duration is None or not rows:
        raise ValueError(f"{path} has no duration or no nets under {'/'.join(scope)}")
    seconds = duration * unit
    table = []
    for name, toggles, low, high, unknown in rows:
        duty = high / (low + high) if low + high else 0.5
        table.append((name, toggles / seconds, duty, unknown == duration))
    return seconds, table


def window_power(engine, env, log_path):
    """Run the power script on one window; return the group totals in watts and the annotation counts"""
    command = shlex.split(engine) + [os.path.join(ROOT, "scripts/idle_power.tcl")]
    log = open(log_path, "w")
    process = subprocess.Popen(command, cwd=os.path.dirname(log_path), stdout=log, stderr=subprocess.STDOUT,
                               env={**os.environ, **env})
    return process, log


def read_power_log(log_path):
    """Group totals in watts, annotated instance pins, unannotated instance pins, and each group's
    internal, switching, leakage and total power"""
    groups = {}
    columns = {}
    annotated = 0
    unannotated = 0
    listing = False
    with open(log_path) as log:
        for line in log:
            fields = line.split()
            if line.startswith("Unannotated pins"):
                listing = True
            elif listing and len(fields) == 1 and line.startswith(" "):
                # Count instance pins alone. Top-level ports carry no cell power, and only pins have a divider.
                unannotated += "/" in fields[0]
            elif len(fields) >= 5 and fields[0] in ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"):
                groups[fields[0]] = float(fields[4])
                columns[fields[0]] = tuple(float(field) for field in fields[1:5])
                listing = False
            elif len(fields) == 2 and fields[1].isdigit() and re.fullmatch(r"[a-z_]+", fields[0]):
                if fields[0] != "unannotated":
                    annotated += int(fields[1])
    return groups, annotated, unannotated, columns


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="placed or routed netlist")
    parser.add_argument("--def", dest="def_file", help="its layout; without one, wires are not counted")
    parser.add_argument("--spef", help="extracted parasitics of the routed layout")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints/kumasi_tsq_func.sdc"))
    parser.add_argument("--top", default="kumasi_tsq")
    parser.add_argument("--source-root", default=ROOT, help="folder that holds the release's rtl/ and tb/")
    parser.add_argument("--sustained-saif", help="activity of the sustained window, instead of simulating")
    parser.add_argument("--idle-saif", help="activity of the idle window, instead of simulating")
    parser.add_argument("--scope", default="tsq_tb.dut")
    parser.add_argument("--out-dir", default=os.path.join(ROOT, "build/own/power"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"))
    parser.add_argument("--activity-options", default=os.environ.get("SIM_ACTIVITY"))
    parser.add_argument("--engine", default=os.environ.get("POWER_RUN"),
                        help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--period-ns", default="1.25", help="the bench's core period, the grade's clock")
    parser.add_argument("--max-ratio-pct", type=float, default=15.0)
    parser.add_argument("--min-annotated-pct", type=float, default=95.0)
    parser.add_argument("--macro-models", help="folder of macro models to simulate in place of those in models/")
    parser.add_argument("--limits", help="sign-off limits whose [power] macro_mw is added for each macro")
    args = parser.parse_args()

    # Check the inputs
    for label, path in (("netlist", args.netlist), ("DEF", args.def_file), ("SPEF", args.spef), ("SDC", args.sdc),
                        ("sustained SAIF", args.sustained_saif), ("idle SAIF", args.idle_saif),
                        ("limits file", args.limits)):
        if path and not os.path.isfile(path):
            print(f"idle_power: FAIL no {label} at {path}")
            return 1
    if args.macro_models and not os.path.isdir(args.macro_models):
        print(f"idle_power: FAIL no macro model folder at {args.macro_models}")
        return 1
    macro_count, limits_mw = 0, None
    if args.limits:
        try:
            macro_count, limits_mw = macro_limits(args.netlist, args.limits)
        except (LookupError, ValueError, tomllib.TOMLDecodeError) as error:
            print(f"idle_power: FAIL {error}")
            return 1
        print(f"idle_power: limits' macro power {limits_mw:.3f} mW over {macro_count} macros, from {args.limits}")
    if not args.engine:
        print("idle_power: FAIL no power engine command (POWER_RUN is set in tools/tools.mk)")
        return 1
    out_dir = os.path.abspath(args.out_dir)
    os.makedirs(out_dir, exist_ok=True)
    netlist = os.path.abspath(args.netlist)
    saifs = {"sustained": args.sustained_saif, "idle": args.idle_saif}
    lengths = {}

    # Simulate the netlist through the workload, then once more for each window
    if not all(saifs.values()):
        if not args.simulator or not args.activity_options:
            print("idle_power: FAIL no simulator command (SIM_RUN and SIM_ACTIVITY are set in tools/tools.mk)")
            return 1
        models = os.path.join(out_dir, "cells.v")
        try:
            cell_models.write_models([netlist], [os.path.join(ROOT, "models/asap7_cells.v")], models)
        except (LookupError, ValueError) as error:
            print(f"idle_power: FAIL {error}")
            return 1
        try:
            macro_models = os.path.abspath(args.macro_models) if args.macro_models else None
            sources = bench_sources(netlist, models, os.path.abspath(args.source_root), macro_models)
        except LookupError as error:
            print(f"idle_power: FAIL {error}")
            return 1
        if args.macro_models:
            print(f"idle_power: macro models from {args.macro_models} in place of those in models/")
        log_path = os.path.join(out_dir, "workload.log")
        print(f"idle_power: simulating the workload on {netlist}, log in {log_path}")
        print("idle_power: note: the bench sees scan_out held at 0, because the stitched chains drive it")
        print(f"idle_power: core period {args.period_ns} ns")
        code, figures, verdict = simulate(args.simulator, sources, log_path, [f"+period_ns={args.period_ns}"])
        print(f"idle_power: workload: {verdict}")
        names = ("sustained_start_ns", "sustained_end_ns", "idle_start_ns", "idle_end_ns")
        if code != 0 or verdict != "BENCH PASS" or any(name not in figures for name in names):
            print(f"idle_power: FAIL the workload did not pass on the netlist (exit {code})")
            return 1
        for name in names:
            print(f"idle_power: {name} {figures[name]}")
        for window in WINDOWS:
            start, end = figures[f"{window}_start_ns"], figures[f"{window}_end_ns"]
            lengths[window] = end - start
            saifs[window] = os.path.join(out_dir, f"{window}.saif")
            options = args.activity_options.format(file=saifs[window], scope=args.scope, from_ps=start * 1000)
            log_path = os.path.join(out_dir, f"{window}.log")
            print(f"idle_power: simulating the {window} window, {start} ns to {end} ns")
            code, _, verdict = simulate(args.simulator, sources, log_path,
                                        [f"+period_ns={args.period_ns}", f"+power_stop_ns={end}",
                                         *shlex.split(options)])
            if code != 0 or verdict is None or not verdict.startswith("power_window"):
                print(f"idle_power: FAIL the {window} window run ended with {verdict} (exit {code})")
                return 1
    elif args.macro_models:
        print(f"idle_power: note: {args.macro_models} is not used, as both windows' activity is given")

    # Turn each window's SAIF into a table of net activity
    tables = {}
    for window in WINDOWS:
        try:
            seconds, table = saif_rows(saifs[window], args.scope.split("."))
        except (ValueError, KeyError, AttributeError) as error:
            print(f"idle_power: FAIL {error}")
            return 1
        if window in lengths and abs(seconds * 1e9 - lengths[window]) > 2:
            print(f"idle_power: FAIL the {window} activity covers {seconds * 1e9:.0f} ns of a {lengths[window]} ns window")
            return 1
        tables[window] = os.path.join(out_dir, f"{window}_activity.txt")
        unknown = sum(1 for row in table if row[3])
        mean = sum(row[1] for row in table) / len(table) * 1e-6
        print(f"idle_power: {window}: {len(table)} nets over {seconds * 1e9:.0f} ns, "
              f"{mean:.1f} transitions per us on average, {unknown} unknown throughout")
        with open(tables[window], "w") as rows:
            for name, density, duty, _ in table:
                rows.write(f"{{{name}}} {density:.6g} {duty:.6g}\n")

    # Compute the power of both windows side by side
    layout = {"POWER_DEF": os.path.abspath(args.def_file)} if args.def_file else \
        {"POWER_NETLIST": netlist, "POWER_TOP": args.top}
    if args.spef:
        layout["POWER_SPEF"] = os.path.abspath(args.spef)
    if args.spef:
        print(f"idle_power: parasitics from {args.spef}")
    else:
        print("idle_power: parasitics estimated from placement" if args.def_file else "idle_power: no wires counted")
    runs = {}
    for window in WINDOWS:
        env = {**layout, "POWER_SDC": os.path.abspath(args.sdc), "POWER_ACTIVITY": tables[window]}
        log_path = os.path.join(out_dir, f"{window}_power.log")
        print(f"idle_power: computing {window} power, log in {log_path}")
        runs[window] = (*window_power(args.engine, env, log_path), log_path)
    power = {}
    with_macros = {}
    failures = []
    for window, (process, log, log_path) in runs.items():
        code = process.wait()
        log.close()
        groups, annotated, unannotated, columns = read_power_log(log_path)
        if code != 0 or "Total" not in groups:
            failures.append(f"the {window} power run failed (exit {code})")
            continue
        cells = groups["Total"] - groups.get("Macro", 0.0) - groups.get("Pad", 0.0)
        power[window] = cells * 1e3
        share = 100.0 * annotated / max(annotated + unannotated, 1)
        print(f"idle_power: {window}: cells {cells * 1e3:.3f} mW (sequential {groups['Sequential'] * 1e3:.3f}, "
              f"combinational {groups['Combinational'] * 1e3:.3f}, clock {groups['Clock'] * 1e3:.3f}), "
              f"macros {groups.get('Macro', 0.0) * 1e3:.3f} mW left out")
        print(f"FIGURE {window}_annotated_pct {share:.1f}")
        if share < args.min_annotated_pct:
            failures.append(f"{window}: {share:.1f}% of pins annotated, below {args.min_annotated_pct}%")

        # Report the macros beside the cells
        if "Macro" not in columns:
            failures.append(f"the {window} power log has no Macro row")
            continue
        internal, switching, leakage, liberty = (value * 1e3 for value in columns["Macro"])
        with_macros[window] = power[window] + liberty + (limits_mw or 0.0)
        print(f"idle_power: {window}: macros' Liberty power {liberty:.3f} mW (internal {internal:.3f}, "
              f"switching {switching:.3f}, leakage {leakage:.3f})")
        print(f"FIGURE {window}_macro_liberty_mw {liberty:.3f}")
        if limits_mw is None:
            print(f"idle_power: {window}: limits' macro power not added, as no limits file was given")
        else:
            print(f"idle_power: {window}: limits' macro power {limits_mw:.3f} mW over {macro_count} macros")
            print(f"FIGURE {window}_macro_limits_mw {limits_mw:.3f}")
        print(f"FIGURE {window}_with_macros_mw {with_macros[window]:.3f}")
    if len(power) == len(WINDOWS):
        ratio = 100.0 * power["idle"] / power["sustained"] if power["sustained"] > 0 else float("inf")
        print(f"FIGURE idle_power_mw {power['idle']:.3f}")
        print(f"FIGURE sustained_power_mw {power['sustained']:.3f}")
        print(f"FIGURE idle_ratio_pct {ratio:.1f}")
        if ratio > args.max_ratio_pct:
            failures.append(f"idle power is {ratio:.1f}% of sustained, above {args.max_ratio_pct}%")

        # The ratio with the macros is reported beside the cells' ratio, and never checked
        if len(with_macros) == len(WINDOWS) and with_macros["sustained"] > 0:
            print(f"FIGURE idle_ratio_with_macros_pct {100.0 * with_macros['idle'] / with_macros['sustained']:.1f}")

    for failure in failures:
        print(f"idle_power: FAIL {failure}")
    if failures:
        return 1
    print(f"idle_power: PASS idle power within {args.max_ratio_pct}% of sustained")
    return 0


if __name__ == "__main__":
    sys.exit(main())

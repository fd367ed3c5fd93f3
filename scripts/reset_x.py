#!/usr/bin/env python3
"""Four-state reset simulation of the control outputs"""
import argparse
import os
import re
import shlex
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests/reset/reset_tb.sv")
KNOWN = re.compile(r"^RESET known (\S+) from cycle (\d+)")
COUNT = re.compile(r"^RESET unknown samples (\d+)")
CHECK = re.compile(r"checks from cycle (\d+)")


def rtl_sources(source_root):
    with open(os.path.join(source_root, "rtl/files.f")) as file_list:
        lines = [line.strip() for line in file_list]
    return [os.path.join(source_root, line) for line in lines if line and not line.startswith(("#", "//"))]


def model_files():
    folder = os.path.join(ROOT, "models")
    return sorted(os.path.join(folder, name) for name in os.listdir(folder) if name.endswith(".v"))


def simulate(label, simulator, sources, out_dir, cycles):
    """Run the bench on one view of the design and judge its outputs"""
    log_path = os.path.join(out_dir, f"{label}.log")
    command = shlex.split(simulator) + ["--top", "reset_tb", BENCH, *sources, f"+cycles={cycles}"]
    print(f"reset_x: simulating the {label} for {cycles} core cycles, log in {log_path}")
    with open(log_path, "w") as log:
        result = subprocess.run(command, cwd=out_dir, stdout=log, stderr=subprocess.STDOUT)
    known = {}
    unknown = None
    check_cycle = None
    finished = False
    with open(log_path) as log:
        for line in log:
            line = line.strip()
            if line.startswith("RESET unknown ") and "samples" not in line:
                print(f"reset_x: {label}: {line[6:]}")
            if match := KNOWN.match(line):
                known[match.group(1)] = int(match.group(2))
            elif match := COUNT.match(line):
                unknown = int(match.group(1))
            elif match := CHECK.search(line):
                check_cycle = int(match.group(1))
            finished |= line == "reset_tb: done"
    if result.returncode != 0 or not finished or unknown is None or check_cycle is None:
        print(f"reset_x: {label}: FAIL simulation exit {result.returncode}, finished {finished}")
        return False
    for name, cycle in known.items():
        if cycle >= cycles:
            print(f"reset_x: {label}: {name:15s} never known")
        else:
            state = "ok" if cycle <= check_cycle else "LATE"
            print(f"reset_x: {label}: {name:15s} known from core cycle {cycle:5d}  {state}")
    free = max(known.values())
    if free < cycles:
        print(f"FIGURE reset_x_free_cycle_{label} {free}")
    if unknown:
        late = [name for name, cycle in known.items() if cycle > check_cycle]
        print(f"reset_x: {label}: FAIL {unknown} unknown samples from core cycle {check_cycle} on ({', '.join(late)})")
        return False
    print(f"reset_x: {label}: PASS every control output is 0 or 1 from core cycle {check_cycle} to {cycles}")
    return True


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", help="placed or routed netlist, run after the RTL")
    parser.add_argument("--no-rtl", action="store_true", help="run the netlist alone")
    parser.add_argument("--source-root", default=ROOT, help="folder that holds the release's rtl/")
    parser.add_argument("--out-dir", default=os.path.join(ROOT, "build/own/reset"))
    parser.add_argument("--simulator", default=os.environ.get("SIM_RUN"),
                        help="four-state simulator command that takes --top TOP, sources and plusargs")
    parser.add_argument("--cycles", type=int, default=4400)
    args = parser.parse_args()

    if not args.simulator:
        print("reset_x: FAIL no simulator command (SIM_RUN is set in tools/tools.mk)")
        return 1
    if args.no_rtl and not args.netlist:
        print("reset_x: FAIL nothing to simulate")
        return 1
    args.out_dir = os.path.abspath(args.out_dir)
    os.makedirs(args.out_dir, exist_ok=True)
    passed = True

    # Simulate the RTL with the kit cell and macro models
    if not args.no_rtl:
        passed &= simulate("rtl", args.simulator, rtl_sources(os.path.abspath(args.source_root)) + model_files(), args.out_dir, args.cycles)

    # Simulate the netlist from X, with cell models from Liberty
    if args.netlist:
        netlist = os.path.abspath(args.netlist)
        if not os.path.isfile(netlist):
            print(f"reset_x: FAIL no netlist at {netlist}")
            return 1
        models = os.path.join(args.out_dir, "cells.v")
        try:
            cell_models.write_models([netlist], [os.path.join(ROOT, "models/asap7_cells.v")], models)
        except (LookupError, ValueError) as error:
            print(f"reset_x: FAIL {error}")
            return 1
        passed &= simulate("netlist", args.simulator, [models, netlist] + model_files(), args.out_dir, args.cycles)

    print("reset_x: PASS" if passed else "reset_x: FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Threshold-voltage share of a mapped netlist"""
import argparse
import re
import sys

# ASAP7 cell names end in _ASAP7_75t_<flavour>
FLAVOUR = re.compile(r"^\s*([A-Za-z0-9_]+_ASAP7_75t_(SL|L|R|SRAM))\s+\S+\s*\(")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP|TIEHI|TIELO)", re.IGNORECASE)


def count(path):
    counts = {"SL": 0, "L": 0, "R": 0, "SRAM": 0}
    with open(path) as netlist:
        for line in netlist:
            match = FLAVOUR.match(line)
            if not match:
                continue
            if PHYSICAL.match(match.group(1)):
                continue
            counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=28.0)
    args = parser.parse_args()

    print(f"vt_share: reading {args.netlist}")
    counts = count(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print("vt_share: FAIL no ASAP7 cells found")
        return 1

    # report each flavour
    for flavour, number in counts.items():
        print(f"vt_share: {flavour:4s} {number:7d} {100.0 * number / total:6.2f}%")
    slvt = 100.0 * counts["SL"] / total
    print(f"FIGURE slvt_pct {slvt:.2f}")
    if slvt > args.max_slvt_pct:
        print(f"vt_share: FAIL SLVT {slvt:.2f}% above {args.max_slvt_pct}%")
        return 1
    print(f"vt_share: PASS SLVT {slvt:.2f}% within {args.max_slvt_pct}%")
    return 0


if __name__ == "__main__":
    sys.exit(main())

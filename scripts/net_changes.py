#!/usr/bin/env python3
"""Nets and layers that a metal-only patch changed between two DEF files."""

import argparse
import re
import sys
from collections import defaultdict

WIRE = re.compile(r"^(?:\+ ROUTED|NEW) (\S+) (.*)$")
VIA = re.compile(r"\bVIA(\d)(\d)\b")


def fail(message):
    print(f"net changes: FAIL {message}")
    sys.exit(1)


def read_nets(path):
    """Routing statements of every net: {net: set of (layer, rest)}."""
    nets = {}
    section = False
    name = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if stripped.startswith("END NETS"):
                return nets
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                nets[name] = set()
                continue
            if name is None:
                fail(f"unread line in the NETS section of {path}: {stripped[:80]}")
            match = WIRE.match(stripped.rstrip(";").strip())
            if match:
                nets[name].add((match.group(1), match.group(2)))
            elif not stripped.startswith(("+ USE", "(", "+ SOURCE", "+ WEIGHT", "+ NONDEFAULTRULE", ";")):
                fail(f"unread line of net {name} in {path}: {stripped[:80]}")
    fail(f"no NETS section in {path}")


def layers_of(statement):
    """Layers that one wire or via statement draws on."""
    layer, rest = statement
    layers = {layer}
    for lower, upper in VIA.findall(rest):
        layers.update({f"M{lower}", f"V{lower}", f"M{upper}"})
    words = re.sub(r"\([^)]*\)", " ", rest).split()
    for word in words:
        if word in ("RECT", "MASK", "VIRTUAL", "*") or word.isdigit() or VIA.fullmatch(word):
            continue
        fail(f"unread word {word!r} in a wire on {layer}: {rest[:80]}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--start", required=True, help="DEF before the patch")
    parser.add_argument("--final", required=True, help="DEF after the patch")
    parser.add_argument("--touched", required=True, help="nets whose pins the patch changed, one a line")
    parser.add_argument("--moved", required=True,
                        help="other nets that the router may move, one a line with its reason after the name")
    parser.add_argument("--layers", nargs="+", required=True, help="metal and via layers that may change")
    parser.add_argument("--out", required=True, help="table to write")
    args = parser.parse_args()

    touched = {line.split()[0] for line in open(args.touched) if line.strip()}
    moved = {}
    for line in open(args.moved):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 1)
        if len(words) < 2:
            fail(f"{args.moved} gives no reason for {words[0]}")
        moved[words[0]] = words[1].strip()
    if not touched:
        fail(f"no touched nets in {args.touched}")

    print(f"net changes: {args.start} against {args.final}")
    start = read_nets(args.start)
    final = read_nets(args.final)
    gone = sorted(set(start) - set(final))
    if gone:
        fail(f"the patch removed nets {gone[:5]}")

    faults = []
    changed_layers = defaultdict(int)
    rows = []
    for name in sorted(final):
        before = start.get(name, set())
        difference = before ^ final[name]
        if not difference:
            continue
        layers = set()
        for statement in difference:
            layers |= layers_of(statement)
        for layer in layers:
            changed_layers[layer] += 1
        kind = "touched" if name in touched else "moved" if name in moved else "unexpected"
        rows.append((name, kind, len(before - final[name]), len(final[name] - before), sorted(layers)))
        if kind == "unexpected":
            faults.append(f"{name} changed and the patch did not touch it")
        outside = sorted(layers - set(args.layers))
        if outside:
            faults.append(f"{name} changed on {' '.join(outside)}")
    unused = sorted(set(moved) - {row[0] for row in rows})
    if unused:
        faults.append(f"{args.moved} names nets that did not change: {unused[:5]}")

    with open(args.out, "w") as out:
        out.write("net\tkind\tstatements_removed\tstatements_added\tlayers\n")
        for name, kind, removed, added, layers in rows:
            out.write(f"{name}\t{kind}\t{removed}\t{added}\t{' '.join(layers)}\n")
    for name, kind, removed, added, layers in rows:
        print(f"net changes: {name} ({kind}), {removed} statements removed, {added} added, on {' '.join(layers)}")
    print(f"net changes: {len(rows)} nets changed, layers {' '.join(sorted(changed_layers))}")
    if faults:
        for fault in faults:
            print(f"net changes: {fault}")
        fail(f"{len(faults)} faults")
    print(f"net changes: PASS, only {' '.join(args.layers)} may change and only they did")


if __name__ == "__main__":
    main()

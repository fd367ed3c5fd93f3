#!/usr/bin/env python3
"""Move a layout's signal pins onto a smaller die, keeping each pin's edge, layer, shape and order."""

import argparse
import hashlib
import re
import sys

PIN = re.compile(
    r"- (\S+) \+ NET (\S+) \+ DIRECTION (\w+) \+ USE SIGNAL\s+\+ PORT\s+"
    r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s+\+ PLACED \( (-?\d+) (-?\d+) \) N ;")
DIE = re.compile(r"^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;", re.M)
VERTICAL = {"M5", "M7"}
HORIZONTAL = {"M6"}

# A shift along an edge that is a whole number of tracks on M5 (48 nm) and M7 (64 nm) alike
TRACK_STEP = 192
M6_PITCH = 64
CORNER = 10000


def read_pins(path):
    with open(path) as handle:
        text = handle.read()
    die = DIE.search(text)
    if not die:
        sys.exit(f"move_pins: no DIEAREA in {path}")
    start = text.find("\nPINS ")
    end = text.find("\nEND PINS", start)
    if start < 0 or end < 0:
        sys.exit(f"move_pins: no PINS section in {path}")
    section = text[start:end]
    pins = []
    for match in PIN.finditer(section):
        name, net, direction, layer, left, bottom, right, top, x, y = match.groups()
        pins.append(dict(name=name, net=net, direction=direction, layer=layer,
                         box=tuple(int(value) for value in (left, bottom, right, top)), x=int(x), y=int(y)))
    # Every signal pin must be parsed: count the entries that are not supplies
    entries = len(re.findall(r"^\s*- \S+ \+ NET", section, re.M))
    supplies = len(re.findall(r"\+ USE (?:POWER|GROUND)", section))
    if len(pins) != entries - supplies:
        sys.exit(f"move_pins: parsed {len(pins)} signal pins of {entries - supplies} in {path}")
    return (int(die.group(1)), int(die.group(2))), pins, hashlib.sha256(section.encode()).hexdigest()


def edge_of(pin, width, height):
    if pin["layer"] in HORIZONTAL:
        if pin["x"] + pin["box"][0] <= 0:
            return "west"
        if pin["x"] + pin["box"][2] >= width:
            return "east"
    elif pin["layer"] in VERTICAL:
        if pin["y"] + pin["box"][1] <= 0:
            return "south"
        if pin["y"] + pin["box"][3] >= height:
            return "north"
    sys.exit(f"move_pins: pin {pin['name']} on {pin['layer']} at ({pin['x']}, {pin['y']}) touches no edge")


def along(pin, edge):
    return pin["y"] if edge in ("west", "east") else pin["x"]


def snapped(shift, step):
    return int(shift // step) * step


def move(pins, old, new):
    (old_width, old_height), (new_width, new_height) = old, new
    moved = []
    for pin in pins:
        edge = edge_of(pin, old_width, old_height)
        x, y = pin["x"], pin["y"]
        if edge in ("north", "south"):
            # Pins within 10 um of a corner keep their distance from it, the rest their offset from
            # the middle
            if x < CORNER:
                shift = 0
            elif x > old_width - CORNER:
                shift = snapped(old_width - new_width, TRACK_STEP)
            else:
                shift = snapped((old_width - new_width) / 2, TRACK_STEP)
            x -= shift
            if edge == "north":
                y -= old_height - new_height
        else:
            y -= int(round((old_height - new_height) / 2 / M6_PITCH)) * M6_PITCH
            if edge == "east":
                x -= old_width - new_width
        moved.append(dict(pin, x=x, y=y, edge=edge))
    return moved


def order(pins, edge):
    return [pin["name"] for pin in sorted((p for p in pins if p["edge"] == edge), key=lambda p: (along(p, edge), p["name"]))]


def check(old_pins, new_pins, old, new, regions):
    width, height = new
    faults = []
    for pin in new_pins:
        left, bottom, right, top = pin["box"]
        if pin["x"] + left < 0 or pin["x"] + right > width or pin["y"] + bottom < 0 or pin["y"] + top > height:
            faults.append(f"{pin['name']} leaves the die")
    for pin in old_pins:
        pin["edge"] = edge_of(pin, *old)
    for edge in ("north", "south", "west", "east"):
        if order(old_pins, edge) != order(new_pins, edge):
            faults.append(f"the order along the {edge} edge changed")
    for name in ("clk_core", "clk_ring"):
        for pin in new_pins:
            if pin["name"] == name and abs(pin["x"] - width / 2) > 2000:
                faults.append(f"{name} is {abs(pin['x'] - width / 2) / 1000:.3f} um from the middle of its edge")
    for edge, span in regions.items():
        low, high = (height - span) / 2, (height + span) / 2
        for pin in new_pins:
            if pin["edge"] == edge and pin["layer"] in HORIZONTAL and not (
                    low <= pin["y"] + pin["box"][1] and pin["y"] + pin["box"][3] <= high):
                faults.append(f"{pin['name']} is outside the {span / 1000:g} um region of the {edge} edge")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="source", required=True, help="DEF whose pins are moved")
    parser.add_argument("--die", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"), help="new die in um")
    parser.add_argument("--west-span", type=float, required=True, help="packet pin region in um")
    parser.add_argument("--east-span", type=float, required=True, help="link pin region in um")
    parser.add_argument("--out", required=True)
    parser.add_argument("--check", action="store_true", help="fail unless --out already holds exactly this")
    args = parser.parse_args()

    old, pins, digest = read_pins(args.source)
    new = tuple(int(round(value * 1000)) for value in args.die)
    print(f"move_pins: {len(pins)} signal pins of {args.source}, die {old[0]} x {old[1]} to {new[0]} x {new[1]} nm")
    moved = move(pins, old, new)
    faults = check(pins, moved, old, new, {"west": args.west_span * 1000, "east": args.east_span * 1000})
    for fault in faults:
        print(f"move_pins: FAIL, {fault}")
    if faults:
        sys.exit(1)

    lines = [
        "# Signal pins of the compact outline, generated by scripts/move_pins.py; do not edit.",
        f"# Source: release 2.0's final DEF (sha256 of its PINS section {digest[:16]}), die {old[0] / 1000:g} x {old[1] / 1000:g} um,",
        f"# moved to a die of {new[0] / 1000:g} x {new[1] / 1000:g} um with the same edges, layers, shapes and order.",
        f"DIEAREA ( 0 0 ) ( {new[0]} {new[1]} ) ;",
        f"PINS {len(moved)} ;",
    ]
    for pin in moved:
        left, bottom, right, top = pin["box"]
        lines.append(f"    - {pin['name']} + NET {pin['net']} + DIRECTION {pin['direction']} + USE SIGNAL")
        lines.append("      + PORT")
        lines.append(f"        + LAYER {pin['layer']} ( {left} {bottom} ) ( {right} {top} )")
        lines.append(f"        + PLACED ( {pin['x']} {pin['y']} ) N ;")
    lines.append("END PINS")
    text = "\n".join(lines) + "\n"
    edges = {edge: sum(1 for pin in moved if pin["edge"] == edge) for edge in ("west", "east", "north", "south")}
    print("move_pins: pins by edge " + ", ".join(f"{edge} {count}" for edge, count in edges.items()))

    if args.check:
        try:
            with open(args.out) as handle:
                current = handle.read()
        except OSError as error:
            sys.exit(f"move_pins: FAIL, cannot read {args.out}: {error}")
        if current != text:
            sys.exit(f"move_pins: FAIL, {args.out} differs from the pins moved from {args.source}")
        print(f"move_pins: PASS, {args.out} matches {args.source}")
        return
    with open(args.out, "w") as handle:
        handle.write(text)
    print(f"move_pins: wrote {args.out}")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Spare gate record"""
import argparse
import collections
import csv
import os
import re
import sys
from pathlib import Path

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import region_density  # noqa: E402

SPARE = re.compile(r"^spare_(\d+)_(\d+)_(\w+)$")
TIE_KIND = "TIELOx1"
OUTSIDE = "outside the regions"


class Failure(Exception):
    pass


def say(text):
    print(f"spare record: {text}", flush=True)


def unescape(name):
    return name.replace("\\", "")


def read_pins(folder):
    """Pin directions of every cell and SRAM master, from the LEFs that region_density.py sizes"""
    directions = collections.defaultdict(dict)
    files = sorted(Path(folder).glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(Path(folder).glob("fakeram*.lef"))
    if not files:
        raise Failure(f"no cell or SRAM LEF in {folder}")
    for lef in files:
        macro = pin = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro, pin = words[1], None
            elif words[:1] == ["PIN"] and macro:
                pin = words[1]
            elif words[:1] == ["DIRECTION"] and macro and pin:
                directions[macro][pin] = words[1]
            elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def connections(text, path, number):
    """(instance, pin) pairs of a net's connection list, PIN for a block pin"""
    found = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)
    if re.sub(r"\(\s*\S+\s+\S+\s*\)", "", text).strip():
        raise Failure(f"{path} line {number}: unread connection text {text.strip()[:80]}")
    return [(unescape(instance), unescape(pin)) for instance, pin in found]


def read_def(path):
    """Spare cells, masters of every other cell, output block pins and the nets that touch a spare"""
    spares, masters, outputs, nets = {}, {}, set(), {}
    dbu = None
    section = None
    statement, start = [], 0
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            stripped = line.strip()
            if section is None:
                words = stripped.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    dbu = int(words[3])
                elif words[:1] in (["COMPONENTS"], ["PINS"], ["NETS"]):
                    section = words[0]
                continue
            if stripped == f"END {section}":
                if statement or net:
                    raise Failure(f"{path} line {start}: statement not closed before END {section}")
                section = None
                continue
            if not stripped:
                continue

            # Read a net's connections up to its first option, and skip its routing
            if section == "NETS":
                if net is None:
                    if not stripped.startswith("- "):
                        raise Failure(f"{path} line {number}: unread line in NETS: {stripped[:80]}")
                    words = stripped.split(None, 2)
                    net = {"name": unescape(words[1]), "pins": [], "open": True}
                    rest = words[2] if len(words) > 2 else ""
                else:
                    rest = stripped
                if net["open"]:
                    head = re.split(r"(?<!\S)[+;]", rest, maxsplit=1)[0]
                    net["pins"] += connections(head, path, number)
                    if head != rest:
                        net["open"] = False
                if stripped.endswith(";"):
                    if any(SPARE.match(instance) for instance, _ in net["pins"]):
                        nets[net["name"]] = net["pins"]
                    net = None
                continue

            if not statement:
                if not stripped.startswith("- "):
                    raise Failure(f"{path} line {number}: unread line in {section}: {stripped[:80]}")
                start = number
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            name = unescape(words[1])
            if section == "COMPONENTS":
                master = words[2]
                found = SPARE.match(name)
                if found:
                    place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                    if not place:
                        raise Failure(f"{path} line {start}: spare {name} is not placed")
                    spares[name] = {"instance": name, "group": f"{found.group(1)}_{found.group(2)}",
                                    "kind": found.group(3), "master": master,
                                    "x": int(place.group(2)), "y": int(place.group(3))}
                if not master.startswith("FILLER"):
                    masters[name] = master
            else:
                text = " ".join(words)
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                if direction and direction.group(1) in ("OUTPUT", "INOUT"):
                    outputs.add(name)
    if dbu is None:
        raise Failure(f"{path} has no UNITS line")
    if section is not None:
        raise Failure(f"{path} ends inside its {section} section")
    return dbu, spares, masters, outputs, nets


def read_netlist(path, names):
    """Pin to net of each spare instance in a structural netlist"""
    text = Path(path).read_text()
    found = {}
    instance = re.compile(r"^\s*(\S+)\s+(\\?spare_\d+_\d+_\w+)\s*\((.*?)\)\s*;", re.M | re.S)
    for match in instance.finditer(text):
        master, name, body = match.group(1), match.group(2).lstrip("\\"), match.group(3)
        pins = {}
        rest = body
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        rest = re.sub(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", "", body)
        if rest.replace(",", "").strip():
            raise Failure(f"{path}: unread pin list of {name}: {rest.strip()[:80]}")
        found[name] = (master, {pin: net for pin, net in pins.items() if net})
    statements = len(re.findall(r"^\s*\S+\s+\\?spare_\d+_\d+_\w+\s*\(", text, re.M))
    if statements != len(found):
        raise Failure(f"{path}: {statements} spare instance statements, {len(found)} read")
    missing = sorted(set(names) - set(found))
    if missing:
        raise Failure(f"{path} has no instance {missing[0]} ({len(missing)} spares of the DEF missing)")
    extra = sorted(set(found) - set(names))
    if extra:
        raise Failure(f"{path} has spare {extra[0]}, which the DEF does not place ({len(extra)} in all)")
    return found


def regions_of_layout(path, lef_dir, columns):
    """Standard-cell regions of the floorplan as region_density.py draws them"""
    sizes = region_density.read_sizes(lef_dir)
    _, rows, _, macros = region_density.read_def(path, sizes)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    found = region_density.macro_columns(macros, core)
    if columns and len(columns) != len(found):
        raise Failure(f"{len(found)} macro columns found, {len(columns)} named")
    return region_density.regions_of(found, core, columns), sizes


def region_at(regions, x, y):
    for name, box in regions:
        if box[0] <= x < box[2] and box[1] <= y < box[3]:
            return name
    return OUTSIDE


def judge(spares, masters, outputs, nets, netlist, directions):
    """Used or left for each spare, with its nets and any wiring fault"""
    faults = []
    pins_of = collections.defaultdict(dict)
    for net, pins in nets.items():
        for instance, pin in pins:
            if instance in spares:
                pins_of[instance][pin] = net

    # Check the netlist against the DEF and find each group's tie net
    ties = {}
    for name, spare in spares.items():
        master, netlist_pins = netlist[name]
        if master != spare["master"]:
            faults.append(f"{name} is {spare['master']} in the DEF and {master} in the netlist")
        if spare["master"].split("_")[0] != spare["kind"]:
            faults.append(f"{name} is a {spare['master']}, not a {spare['kind']}")
        if netlist_pins != pins_of[name]:
            differ = sorted(set(netlist_pins.items()) ^ set(pins_of[name].items()))
            faults.append(f"{name}: the netlist and the DEF differ on {differ[0][0]} ({len(differ)} pin nets differ)")
        if spare["kind"] == TIE_KIND:
            ties[spare["group"]] = pins_of[name].get("L")
    for group in sorted({spare["group"] for spare in spares.values()}):
        if not ties.get(group):
            faults.append(f"group {group} has no {TIE_KIND} driving a tie net")

    for name, spare in sorted(spares.items()):
        pins = directions.get(spare["master"])
        if pins is None:
            raise Failure(f"no LEF pins for {spare['master']} of {name}")
        group, tie = spare["group"], ties.get(spare["group"])
        output_pins = sorted(pin for pin, direction in pins.items() if direction == "OUTPUT")
        input_pins = sorted(pin for pin, direction in pins.items() if direction == "INPUT")
        spare.update(output_net="", inputs=[], tied=[], note="")

        # Count the loads of the output, leaving out the group's own spare inputs on its tie net
        loads = 0
        for pin in output_pins:
            net = pins_of[name].get(pin)
            if not net:
                continue
            spare["output_net"] = f"{pin}={net}"
            for instance, other in nets[net]:
                if (instance, other) == (name, pin):
                    continue
                if instance == "PIN":
                    loads += other in outputs
                    continue
                if spare["kind"] == TIE_KIND and instance in spares and spares[instance]["group"] == group:
                    continue
                master = masters.get(instance)
                if master is None or master not in directions or other not in directions[master]:
                    raise Failure(f"no LEF pin {other} of {instance} ({master}) on net {net}")
                loads += directions[master][other] in ("INPUT", "INOUT")

        off_tie = False
        for pin in input_pins:
            net = pins_of[name].get(pin)
            if net is None:
                faults.append(f"{name} input {pin} is not connected")
                off_tie = True
            elif net == tie:
                spare["tied"].append(pin)
            else:
                spare["inputs"].append(f"{pin}={net}")
                off_tie = True
        spare["loads"] = loads
        spare["used"] = bool(loads) or off_tie
        if spare["output_net"] and input_pins and not off_tie:
            faults.append(f"{name} drives {spare['output_net'].split('=')[1]} but every input is on its tie net")
            spare["note"] = "output connected and inputs tied"
        elif off_tie and not loads:
            spare["note"] = "inputs connected and output without load"
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--columns", nargs="*", default=[], help="names of the macro columns from west to east")
    parser.add_argument("--out", required=True, help="stem of the CSV and the table")
    args = parser.parse_args()

    try:
        say(f"reading {args.layout}")
        dbu, spares, masters, outputs, nets = read_def(args.layout)
        if not spares:
            raise Failure(f"{args.layout} places no spare gate")
        groups = {spare["group"] for spare in spares.values()}
        say(f"{len(spares)} spares in {len(groups)} groups, {len(nets)} nets touch a spare")
        say(f"reading {args.netlist}")
        netlist = read_netlist(args.netlist, spares)
        directions = read_pins(args.lef_dir)
        say("regions of the floorplan from scripts/region_density.py")
        regions, sizes = regions_of_layout(args.layout, args.lef_dir, args.columns)
        for name, box in regions:
            say(f"  {name}: ({box[0]:.2f} {box[1]:.2f}) ({box[2]:.2f} {box[3]:.2f}) um")
        faults = judge(spares, masters, outputs, nets, netlist, directions)
    except Failure as error:
        say(f"FAIL {error}")
        sys.exit(1)

    # Place each spare by the middle of its cell
    for spare in spares.values():
        width, height = sizes.get(spare["master"], (0.0, 0.0))
        spare["x_um"], spare["y_um"] = spare["x"] / dbu, spare["y"] / dbu
        spare["region"] = region_at(regions, spare["x_um"] + width / 2, spare["y_um"] + height / 2)

    # Write the record
    ordered = sorted(spares.values(), key=lambda spare: (tuple(int(part) for part in spare["group"].split("_")), spare["kind"]))
    fields = ["group", "kind", "instance", "master", "x_um", "y_um", "region", "state", "output", "inputs", "tied", "note"]
    Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    with open(args.out + ".csv", "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(fields)
        for spare in ordered:
            writer.writerow([spare["group"], spare["kind"], spare["instance"], spare["master"], f"{spare['x_um']:.3f}",
                             f"{spare['y_um']:.3f}", spare["region"], "used" if spare["used"] else "left",
                             spare["output_net"], " ".join(spare["inputs"]), " ".join(spare["tied"]), spare["note"]])

    kinds = collections.defaultdict(lambda: [0, 0])
    places = collections.defaultdict(lambda: [0, 0])
    for spare in ordered:
        kinds[spare["kind"]][0 if spare["used"] else 1] += 1
        places[spare["region"]][0 if spare["used"] else 1] += 1
    used = [spare for spare in ordered if spare["used"]]
    lines = [f"Spare gates of {args.layout} and {args.netlist}", "",
             f"{len(spares)} spares in {len(groups)} groups: {len(used)} used, {len(spares) - len(used)} left", "",
             f"{'kind':<22}{'used':>6}{'left':>6}"]
    lines += [f"{kind:<22}{count[0]:>6}{count[1]:>6}" for kind, count in sorted(kinds.items())]
    lines += ["", f"{'region':<22}{'used':>6}{'left':>6}"]
    order = [name for name, _ in regions] + [OUTSIDE]
    lines += [f"{name:<22}{places[name][0]:>6}{places[name][1]:>6}" for name in order if name in places]
    lines += ["", "Used spares" if used else "No spare is used"]
    for spare in used:
        lines.append(f"  {spare['instance']} ({spare['master']}) at ({spare['x_um']:.3f} {spare['y_um']:.3f}) um in the "
                     f"{spare['region']}: output {spare['output_net'] or 'open'}, inputs {' '.join(spare['inputs']) or 'none'}"
                     + (f", tied {' '.join(spare['tied'])}" if spare["tied"] else "")
                     + (f" ({spare['note']})" if spare["note"] else ""))
    if faults:
        lines += ["", "Faults"] + [f"  {fault}" for fault in faults]
    Path(args.out + ".txt").write_text("\n".join(lines) + "\n")
    for line in lines[2:]:
        if line:
            print(f"  {line}")
    say(f"record in {args.out}.csv and {args.out}.txt")
    if faults:
        say(f"FAIL {faults[0]}" + (f", and {len(faults) - 1} more faults" if len(faults) > 1 else ""))
        sys.exit(1)
    say("PASS")


if __name__ == "__main__":
    main()

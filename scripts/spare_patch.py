#!/usr/bin/env python3
"""Metal-only patch of a routed layout onto its spare gates."""

import argparse
import json
import re
import sys
from collections import defaultdict

from eco_patch import (MASK, REGISTER, REGISTER_TYPE, SEQUENTIAL, Netlist, endpoints, read_functions,
                       read_lef_pins, signatures, telling)

SPARE = re.compile(r"^(spare_\d+_\d+)_(\w+)$")
COMPONENT = re.compile(r"^- (\S+) (\S+) (?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;")

# Gates of each form. A set form ORs the reset into the old data, a clear form ANDs its
# inverse in, and the kit has no AND2 among the spares, so the clear form takes two gates.
FORMS = {
    "set": ["AO22x1"],
    "clear": ["INVx2", "NOR2x1"],
}


def fail(message):
    raise SystemExit(f"spare_patch: {message}")


def read_places(path):
    """Placed components of a DEF: {name: (master, x, y)} in database units."""
    places = {}
    units = None
    section = False
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = int(stripped.split()[3])
            elif stripped.startswith("COMPONENTS "):
                section = True
            elif stripped.startswith("END COMPONENTS"):
                break
            elif section and stripped.startswith("- "):
                match = COMPONENT.match(stripped)
                if not match:
                    fail(f"unread component in {path}: {stripped[:80]}")
                name = match.group(1).replace("\\", "")
                places[name] = (match.group(2), int(match.group(3)), int(match.group(4)))
    if not places or not units:
        fail(f"no placed components or units in {path}")
    return places, units


def routed_layers(path, names):
    """Metal layers of the routing of the named nets in a DEF: {net: set of layers}."""
    layers = {}
    wanted = set(names)
    section = False
    current = None
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if stripped.startswith("NETS "):
                section = True
                continue
            if not section:
                continue
            if stripped.startswith("END NETS"):
                break
            if stripped.startswith("- "):
                name = stripped.split()[1].replace("\\", "")
                current = name if name in wanted else None
                if current:
                    layers[current] = set()
            if current:
                layers[current].update(re.findall(r"(?:ROUTED|NEW) (M\d+)", stripped))
    missing = wanted - set(layers)
    if missing:
        fail(f"nets {sorted(missing)[:5]} are not in the NETS section of {path}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesised netlist that the layout was built from")
    parser.add_argument("--new", required=True, help="synthesised netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist written from the routed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the routed layout")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files")
    parser.add_argument("--lib-dir", required=True, help="folder of the cells' Liberty files")
    parser.add_argument("--inserted", nargs="*", default=[], help="output ports that the layout adds")
    parser.add_argument("--prefix", default="eco", help="prefix of the new nets")
    parser.add_argument("--expect", nargs="+", required=True,
                        help="registers (without their type) whose data input the change must reach, and no other")
    parser.add_argument("--tap-layers", nargs="+", required=True,
                        help="metal layers that the routing of a tapped net may use, so that rerouting it changes no other")
    parser.add_argument("--tcl", required=True, help="Tcl patch to write")
    parser.add_argument("--summary", required=True, help="JSON summary to write")
    args = parser.parse_args()

    # Simulate the three netlists
    lef_pins = read_lef_pins(args.lef)
    old = Netlist(args.old, lef_pins)
    new = Netlist(args.new, lef_pins)
    layout = Netlist(args.layout, lef_pins)
    functions = read_functions(args.lib_dir)
    print("spare_patch: simulating random states of the old, new and layout netlists")
    old_value = signatures(old, functions)
    new_value = signatures(new, functions)
    layout_value = signatures(layout, functions)

    if set(new.sequential) != set(old.sequential):
        fail(f"the new netlist adds or drops registers: {sorted(set(new.sequential) ^ set(old.sequential))[:5]}")
    layout_seq = {}
    for name, (master, pins) in layout.insts.items():
        if SEQUENTIAL.match(master):
            layout_seq.setdefault(REGISTER_TYPE.sub("", name), name)

    import fnmatch
    def compared(points):
        return {point: net for point, net in points.items()
                if not (point[0] == "<port>" and any(fnmatch.fnmatchcase(point[1], p) for p in args.inserted))}
    old_points = compared(endpoints(old))
    new_points = compared(endpoints(new))
    if set(old_points) != set(new_points):
        fail(f"the netlists differ in their endpoints: {sorted(set(old_points) ^ set(new_points))[:5]}")

    def layout_net(point):
        base, pin = point
        if base == "<port>":
            return pin
        if base not in layout_seq:
            fail(f"register {base} is not in the layout")
        net = layout.insts[layout_seq[base]][1].get(pin)
        if net is None:
            fail(f"{layout_seq[base]}/{pin} is not connected in the layout")
        return net

    # Find the changed endpoints, with the old netlist agreeing with the layout on each
    changed = []
    for point in sorted(new_points):
        net = layout_net(point)
        if new_value[new_points[point]] == layout_value[net]:
            continue
        if old_value[old_points[point]] != layout_value[net]:
            fail(f"the old netlist and the layout differ at {point[0]}/{point[1]}: is the layout the old one's?")
        changed.append(point)
    if not changed:
        fail("the new netlist changes no endpoint of the layout")
    print(f"spare_patch: {len(changed)} changed endpoints")
    found = sorted(base for base, _ in changed)
    if found != sorted(args.expect):
        fail(f"the change reaches {found}, and {sorted(args.expect)} were expected")

    # A net equal in every random state may still differ in a rare one (a wide decode ORed in), so
    # only a register's output, through buffers and inverters alone, can carry the cause
    def register_copy(net):
        for _ in range(64):
            driver = layout.driver.get(net)
            if driver is None or driver[0] == "<port>":
                return False
            master = layout.insts[driver[0]][0]
            if SEQUENTIAL.match(master):
                return REGISTER.match(master) is not None
            if not re.match(r"^(BUF|HB\d|INV)", master):
                return False
            inputs = layout.inputs_of(driver[0])
            if len(inputs) != 1:
                return False
            net = inputs[0][1]
        return False

    # Classify each change as the reset value of a register turned to 1 or to 0
    by_value = defaultdict(list)
    for net, value in layout_value.items():
        by_value[value].append(net)
    changes = []
    for point in changed:
        base, pin = point
        if base == "<port>" or pin != "D" or not REGISTER.match(layout.insts[layout_seq[base]][0]):
            fail(f"{base}/{pin} changed, and only register data inputs can be patched on spare gates")
        data = layout_net(point)
        before = layout_value[data]
        after = new_value[new_points[point]]
        difference = before ^ after
        if after & ~before & MASK == difference:
            form = "set"
        elif before & ~after & MASK == difference:
            form = "clear"
        else:
            fail(f"{base} changes both ways, which no spare form here covers")
        if not telling(difference):
            fail(f"the change at {base} is nearly constant, so its cause cannot be matched to a net")
        causes = sorted(net for net in by_value.get(difference, []) if register_copy(net))
        if not causes:
            fail(f"no layout net that copies a register carries the change at {base} ({form})")
        changes.append({"register": layout_seq[base], "base": base, "form": form, "data": data,
                        "cause": difference, "cause_nets": causes})
        print(f"spare_patch: {base} takes the {form} form on {data}, {len(causes)} layout nets carry its cause")
    if len({change["cause"] for change in changes}) != 1:
        fail("the changes have more than one cause, and this patch taps one signal")

    # Spare gates, their places and whether they are free
    places, units = read_places(args.def_file)
    groups = defaultdict(dict)
    for name, (master, x, y) in places.items():
        match = SPARE.match(name)
        if not match:
            continue
        if name not in layout.insts:
            fail(f"spare {name} is in the DEF but not in the layout netlist")
        groups[match.group(1)][match.group(2)] = (name, x, y)
    if not groups:
        fail(f"no spare gates in {args.def_file}")

    def is_free(name):
        master, pins = layout.insts[name]
        for pin, net in pins.items():
            if lef_pins[master][pin] == "OUTPUT":
                if layout.loads.get(net):
                    return False
            else:
                driver = layout.driver.get(net)
                if driver is None or not layout.insts[driver[0]][0].startswith("TIELO"):
                    return False
        return True

    free = {group: {kind: cell for kind, cell in kinds.items() if kind != "TIELOx1" and is_free(cell[0])}
            for group, kinds in groups.items()}

    def place_of(inst):
        if inst not in places:
            fail(f"{inst} has no place in the DEF")
        return places[inst][1], places[inst][2]

    # Take the nearest group with the gates of each form, two-gate forms first
    changes.sort(key=lambda change: (-len(FORMS[change["form"]]), change["base"]))
    for change in changes:
        x, y = place_of(change["register"])
        kinds = FORMS[change["form"]]
        best = None
        for group, cells in free.items():
            if not all(kind in cells for kind in kinds):
                continue
            gx, gy = cells[kinds[0]][1], cells[kinds[0]][2]
            distance = abs(gx - x) + abs(gy - y)
            if best is None or distance < best[0]:
                best = (distance, group)
        if best is None:
            fail(f"no spare group has {' and '.join(kinds)} free for {change['base']}")
        change["group"] = best[1]
        change["distance_um"] = round(best[0] / units, 2)
        change["gates"] = [free[best[1]].pop(kind)[0] for kind in kinds]

    # Tap the cause net whose driver lies nearest the gates that read it, with a um for each load
    # it has, since the new wire and pins hang on that driver alone. Only a net routed on the
    # patch's own layers qualifies, since its wires are redrawn.
    readers = [change["gates"][-1] for change in changes]
    def tap_cost(net):
        driver = layout.driver.get(net)
        if driver is None or driver[0] == "<port>":
            return None
        dx, dy = place_of(driver[0])
        reach = sum(abs(dx - gx) + abs(dy - gy) for gx, gy in (place_of(reader) for reader in readers))
        return reach / units + len(layout.loads.get(net, []))
    layers = routed_layers(args.def_file, changes[0]["cause_nets"])
    costs = {net: tap_cost(net) for net in changes[0]["cause_nets"] if layers[net] <= set(args.tap_layers)}
    costs = {net: cost for net, cost in costs.items() if cost is not None}
    if not costs:
        fail(f"no cause net has a placed pin and routing on {' '.join(args.tap_layers)} only")
    tap = min(sorted(costs), key=lambda net: costs[net])
    driver = layout.driver[tap][0]
    print(f"spare_patch: the gates tap {tap}, driven by {layout.insts[driver][0]} {driver} "
          f"({len(layout.loads.get(tap, []))} loads, routed on "
          f"{' '.join(sorted(layers[tap]))}), {len(costs)} of {len(layers)} cause nets within the layers")

    # Write the patch
    lines = ["# Spare-gate patch, written by scripts/spare_patch.py; do not edit",
             f"# old netlist {args.old}, new netlist {args.new}, layout netlist {args.layout}"]
    def braced(name):
        return "{" + name + "}"
    for index, change in enumerate(sorted(changes, key=lambda change: change["base"])):
        output = f"{args.prefix}_d{index}"
        lines.append(f"# {change['base']}: {change['form']} form, group {change['group']}")
        lines.append(f"eco_create_net {braced(output)}")
        if change["form"] == "set":
            (gate,) = change["gates"]
            for pin in ("A1", "A2"):
                lines.append(f"eco_connect {braced(gate)} {pin} {braced(tap)}")
            for pin in ("B1", "B2"):
                lines.append(f"eco_connect {braced(gate)} {pin} {braced(change['data'])}")
            lines.append(f"eco_connect {braced(gate)} Y {braced(output)}")
        else:
            inverter, nor = change["gates"]
            inverted = f"{args.prefix}_n{index}"
            lines.append(f"eco_create_net {braced(inverted)}")
            lines.append(f"eco_connect {braced(inverter)} A {braced(change['data'])}")
            lines.append(f"eco_connect {braced(inverter)} Y {braced(inverted)}")
            lines.append(f"eco_connect {braced(nor)} A {braced(tap)}")
            lines.append(f"eco_connect {braced(nor)} B {braced(inverted)}")
            lines.append(f"eco_connect {braced(nor)} Y {braced(output)}")
        lines.append(f"eco_connect {braced(change['register'])} D {braced(output)}")
        change["output"] = output
    with open(args.tcl, "w") as out:
        out.write("\n".join(lines) + "\n")

    left = defaultdict(int)
    for cells in free.values():
        for kind in cells:
            left[kind] += 1
    summary = {
        "tap": tap,
        "changes": [{key: change[key] for key in ("base", "register", "form", "data", "output", "group",
                                                 "distance_um", "gates")}
                    for change in sorted(changes, key=lambda change: change["base"])],
        "spares_left": dict(sorted(left.items())),
    }
    with open(args.summary, "w") as out:
        json.dump(summary, out, indent=1)
    for change in summary["changes"]:
        print(f"spare_patch: {change['base']} ({change['form']}) on {', '.join(change['gates'])}, "
              f"{change['distance_um']} um away")
    print(f"spare_patch: wrote {args.tcl}, {sum(len(c['gates']) for c in summary['changes'])} spare gates used")


if __name__ == "__main__":
    sys.exit(main())

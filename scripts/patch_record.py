#!/usr/bin/env python3
"""Patch record: what an ECO changed between two DEF files of one design."""

import argparse
import csv
import re
import sys
import tomllib

FILL = re.compile(r"^FILLER")


def read_def(path):
    """Components {name: (master, x, y, orient)} and nets {name: (pins, routing)}."""
    components = {}
    nets = {}
    section = None
    statement = []
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END "):
                section = None
                statement = []
                continue
            statement.append(stripped)
            if not stripped.endswith(";"):
                continue
            words = " ".join(statement).split()
            statement = []
            if words[0] != "-":
                raise SystemExit(f"patch_record: unread line in {path}: {' '.join(words)[:80]}")
            name = words[1].replace("\\", "")
            if section == "components":
                place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(words))
                if not place:
                    raise SystemExit(f"patch_record: component {name} is not placed in {path}")
                components[name] = (words[2], int(place.group(2)), int(place.group(3)), place.group(4))
            else:
                body = " ".join(words[2:])
                split = body.find("+ ROUTED")
                pins = body if split < 0 else body[:split]
                routing = "" if split < 0 else body[split:]
                nets[name] = (pins.strip(), routing.strip())
    if not components or not nets:
        raise SystemExit(f"patch_record: no components or nets read from {path}")
    return components, nets


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="DEF of the release that the ECO starts from")
    parser.add_argument("--final", required=True, help="DEF of the patched layout")
    parser.add_argument("--removed", help="cells that the patch swept, one per line with the master")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] except list must match")
    parser.add_argument("--out", required=True, help="path of the record without extension")
    args = parser.parse_args()

    print(f"patch_record: reading {args.start}")
    start_cells, start_nets = read_def(args.start)
    print(f"patch_record: reading {args.final}")
    final_cells, final_nets = read_def(args.final)

    rows = []
    fill_added = fill_removed = 0
    for name in sorted(set(final_cells) - set(start_cells)):
        if FILL.match(name):
            fill_added += 1
            continue
        master, x, y, _ = final_cells[name]
        rows.append(("added", name, "", master, f"{x / 1000:.3f} {y / 1000:.3f}"))
    removed_fill = []
    for name in sorted(set(start_cells) - set(final_cells)):
        if FILL.match(name):
            fill_removed += 1
            removed_fill.append(name)
            continue
        master, x, y, _ = start_cells[name]
        rows.append(("removed", name, master, "", f"{x / 1000:.3f} {y / 1000:.3f}"))
    moved = []
    for name in sorted(set(start_cells) & set(final_cells)):
        old_master, ox, oy, oorient = start_cells[name]
        new_master, nx, ny, norient = final_cells[name]
        if old_master != new_master:
            rows.append(("resized", name, old_master, new_master, f"{nx / 1000:.3f} {ny / 1000:.3f}"))
        if (ox, oy, oorient) != (nx, ny, norient):
            moved.append(name)
            rows.append(("moved", name, f"{ox / 1000:.3f} {oy / 1000:.3f}", f"{nx / 1000:.3f} {ny / 1000:.3f}", ""))

    # Registers and gates whose clock pin changed net, which the clock tree check counts
    def clock_pins(nets):
        pins = {}
        for net, (connections, _) in nets.items():
            for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
                if pin in ("CLK", "clk"):
                    pins[inst.replace("\\", "")] = net
        return pins
    start_clocks = clock_pins(start_nets)
    final_clocks = clock_pins(final_nets)
    clock_moved = []
    for name in sorted(set(start_clocks) & set(final_clocks)):
        if start_clocks[name] != final_clocks[name]:
            clock_moved.append(name)
            rows.append(("clock moved", name, start_clocks[name], final_clocks[name], ""))

    rerouted = []
    for name in sorted(set(start_nets) | set(final_nets)):
        old = start_nets.get(name)
        new = final_nets.get(name)
        if old is None:
            rows.append(("net added", name, "", "", ""))
            rerouted.append(name)
        elif new is None:
            rows.append(("net removed", name, "", "", ""))
        elif old[1] != new[1]:
            kind = "net rerouted" if old[0] == new[0] else "net reconnected"
            rows.append((kind, name, "", "", ""))
            rerouted.append(name)

    counts = {}
    for row in rows:
        counts[row[0]] = counts.get(row[0], 0) + 1
    with open(args.out + ".csv", "w", newline="") as out:
        writer = csv.writer(out)
        writer.writerow(["change", "name", "before", "after", "place_um"])
        writer.writerows(rows)
    summary = [
        f"cells added        {counts.get('added', 0)}",
        f"cells removed      {counts.get('removed', 0)}",
        f"cells resized      {counts.get('resized', 0)}",
        f"cells moved        {counts.get('moved', 0)}",
        f"clock pins moved   {counts.get('clock moved', 0)}",
        f"fill cells         {fill_removed} taken out, {fill_added} put in",
        f"nets added         {counts.get('net added', 0)}",
        f"nets removed       {counts.get('net removed', 0)}",
        f"nets reconnected   {counts.get('net reconnected', 0)}",
        f"nets rerouted      {len(rerouted)} (added, reconnected or with new wires)",
    ]
    with open(args.out + ".txt", "w") as out:
        out.write(f"Patch record of {args.final} against {args.start}, written by scripts/patch_record.py\n\n")
        out.write("\n".join(summary) + "\n\n")
        for row in rows:
            out.write(" ".join(part for part in row if part) + "\n")
    for line in summary:
        print(f"patch_record: {line}")

    failed = False
    if args.removed:
        swept = {line.split()[0] for line in open(args.removed) if line.strip()}
        removed = {row[1] for row in rows if row[0] == "removed"}
        if swept != removed:
            print(f"patch_record: FAIL the cells removed ({len(removed)}) are not those the patch swept ({len(swept)}): "
                  f"{sorted(swept ^ removed)[:5]}")
            failed = True
    if args.config:
        with open(args.config, "rb") as config:
            frozen = tomllib.load(config).get("frozen", {})
        listed = set(frozen.get("except", []))
        # the sign-off command names cells with dots for the hierarchy
        expected = {name.replace("/", ".") for name in
                    {row[1] for row in rows if row[0] == "removed"} | set(removed_fill) | set(moved) | set(clock_moved)}
        missing = sorted(expected - listed)
        extra = sorted(name for name in listed - expected if "*" not in name)
        if missing or extra:
            print(f"patch_record: FAIL [frozen] except in {args.config} does not list the removed, moved and reclocked cells: "
                  f"missing {missing[:5]} ({len(missing)}), not removed or moved {extra[:5]} ({len(extra)})")
            failed = True
        else:
            print(f"patch_record: [frozen] except in {args.config} lists every removed, moved and reclocked cell")
    print(f"patch_record: record in {args.out}.txt and {args.out}.csv")
    if failed:
        sys.exit(1)
    print("patch_record: PASS")


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
"""Placement density map and density by floorplan region."""

import argparse
import re
import struct
import sys
import zlib
from pathlib import Path

BIN_UM = 4.32
HALO_UM = 2.0


def fail(text):
    print(f"region density: FAIL, {text}")
    sys.exit(1)


def read_sizes(folder):
    sizes = {}
    files = sorted(Path(folder).glob("asap7sc7p5t_28_*_1x_*.lef")) + sorted(Path(folder).glob("fakeram*.lef"))
    if not files:
        fail(f"no cell or SRAM LEF in {folder}")
    for lef in files:
        macro = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path, sizes):
    text = Path(path).read_text()
    dbu = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    die = [int(value) / dbu for value in re.search(r"^DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \) ;", text, re.M).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M):
        site, x, y, count, step = match.groups()
        left, bottom = int(x) / dbu, int(y) / dbu
        rows.append((left, bottom, left + int(count) * int(step) / dbu, bottom + 0.27))
    if not rows:
        fail(f"{path} has no rows")
    start, end = text.find("\nCOMPONENTS "), text.find("\nEND COMPONENTS")
    if start < 0 or end < 0:
        fail(f"{path} has no COMPONENTS section")
    cells, macros = [], []
    statement = re.compile(r"- (\S+) (\S+)(.*?);", re.S)
    place = re.compile(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    for match in statement.finditer(text, start, end):
        name, master, rest = match.groups()
        found = place.search(rest)
        if found is None:
            fail(f"{name} is not placed")
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if found.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = int(found.group(2)) / dbu, int(found.group(3)) / dbu
        box = (x, y, x + width, y + height)
        if master.startswith("FILLER"):
            continue
        (macros if master.startswith("fakeram") else cells).append((name, master, box))
    return die, rows, cells, macros


def overlap(first, second):
    width = min(first[2], second[2]) - max(first[0], second[0])
    height = min(first[3], second[3]) - max(first[1], second[1])
    return width * height if width > 0 and height > 0 else 0.0


def macro_columns(macros, core):
    """Macros grouped into columns by overlapping x ranges, with halos, from west to east"""
    columns = []
    for box in sorted(box for _, _, box in macros):
        halo_box = (box[0] - HALO_UM, box[1], box[2] + HALO_UM, box[3])
        if columns and halo_box[0] < columns[-1]["right"] - 1e-6:
            columns[-1]["boxes"].append(box)
            columns[-1]["right"] = max(columns[-1]["right"], halo_box[2])
        else:
            columns.append({"left": halo_box[0], "right": halo_box[2], "boxes": [box]})
    return columns


def regions_of(columns, core, labels):
    """Channels between columns more than two halos apart, and the largest gap in each column"""
    regions = []
    edges = [core[0]] + [value for column in columns for value in (column["left"], column["right"])] + [core[2]]
    names = iter(["west channel", "centre", "east channel"] + [f"channel {index}" for index in range(4, 20)])
    for index in range(0, len(edges), 2):
        left, right = max(edges[index], core[0]), min(edges[index + 1], core[2])
        if right - left > 1.0:
            regions.append((next(names), (left, core[1], right, core[3])))
    for number, column in enumerate(columns):
        spans = sorted((box[1], box[3]) for box in column["boxes"])
        gaps = [(spans[0][0] - HALO_UM - core[1], core[1], spans[0][0] - HALO_UM)]
        gaps += [(upper[0] - lower[1] - 2 * HALO_UM, lower[1] + HALO_UM, upper[0] - HALO_UM) for lower, upper in zip(spans, spans[1:])]
        gaps.append((core[3] - spans[-1][1] - HALO_UM, spans[-1][1] + HALO_UM, core[3]))
        size, bottom, top = max(gaps)
        if size > 5.0:
            label = labels[number] if number < len(labels) else f"column {number + 1}"
            regions.append((f"gap of {label}", (column["left"] + HALO_UM * 0, bottom, column["right"], top)))
    return regions


def density(box, rows, cells):
    free = sum(overlap(box, row) for row in rows)
    used = sum(overlap(box, cell) for _, _, cell in cells)
    return used, free


def write_png(path, grid, width, height, scale):
    raw = bytearray()
    for row in reversed(range(height)):
        line = bytearray()
        for column in range(width):
            value = grid[row][column]
            if value is None:
                pixel = (40, 40, 40)
            else:
                # White at 0, through yellow at 50% to red at 100%
                level = max(0.0, min(1.0, value))
                pixel = (255, int(255 * (1 - max(0.0, level - 0.5) * 2)), int(255 * (1 - min(1.0, level * 2))))
            line.extend(pixel * scale)
        for _ in range(scale):
            raw.append(0)
            raw.extend(line)
    width, height = width * scale, height * scale
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(bytes(raw), 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--out", required=True, help="stem of the table and the density map")
    parser.add_argument("--columns", nargs="*", default=[], help="names of the macro columns from west to east")
    parser.add_argument("--scale", type=int, default=6, help="pixels of the map for each bin")
    parser.add_argument("--bin", type=float, default=BIN_UM, help="map bin in um")
    args = parser.parse_args()

    print(f"region density: reading {args.layout}")
    sizes = read_sizes(args.lef_dir)
    die, rows, cells, macros = read_def(args.layout, sizes)
    core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
    columns = macro_columns(macros, core)
    if args.columns and len(args.columns) != len(columns):
        fail(f"{len(columns)} macro columns found, {len(args.columns)} named")
    print(f"region density: {len(cells)} cells, {len(macros)} macros in {len(columns)} columns")

    lines = ["region\tleft_um\tbottom_um\tright_um\ttop_um\tcell_um2\tfree_um2\tdensity_pct"]
    used, free = density(core, rows, cells)
    lines.append(f"standard-cell area\t{core[0]:.2f}\t{core[1]:.2f}\t{core[2]:.2f}\t{core[3]:.2f}\t{used:.0f}\t{free:.0f}\t{100 * used / free:.1f}")
    for name, box in regions_of(columns, core, args.columns):
        used, free = density(box, rows, cells)
        if free <= 0:
            fail(f"the {name} has no rows")
        lines.append(f"{name}\t{box[0]:.2f}\t{box[1]:.2f}\t{box[2]:.2f}\t{box[3]:.2f}\t{used:.0f}\t{free:.0f}\t{100 * used / free:.1f}")
    Path(args.out + ".tsv").write_text("\n".join(lines) + "\n")
    for line in lines:
        print("  " + "  ".join(f"{field:>12}" if index else f"{field:<20}" for index, field in enumerate(line.split("\t"))))

    # Map each bin's cell area over its row area
    columns_count = int((core[2] - core[0]) / args.bin + 0.999)
    rows_count = int((core[3] - core[1]) / args.bin + 0.999)
    used = [[0.0] * columns_count for _ in range(rows_count)]
    free = [[0.0] * columns_count for _ in range(rows_count)]
    for target, boxes in ((free, rows), (used, [cell for _, _, cell in cells])):
        for box in boxes:
            first_column = max(0, int((box[0] - core[0]) / args.bin))
            last_column = min(columns_count - 1, int((box[2] - core[0]) / args.bin))
            first_row = max(0, int((box[1] - core[1]) / args.bin))
            last_row = min(rows_count - 1, int((box[3] - core[1]) / args.bin))
            for row in range(first_row, last_row + 1):
                for column in range(first_column, last_column + 1):
                    bin_box = (core[0] + column * args.bin, core[1] + row * args.bin,
                               core[0] + (column + 1) * args.bin, core[1] + (row + 1) * args.bin)
                    target[row][column] += overlap(box, bin_box)
    grid = [[used[row][column] / free[row][column] if free[row][column] > 0.25 * args.bin ** 2 else None
             for column in range(columns_count)] for row in range(rows_count)]
    write_png(args.out + ".png", grid, columns_count, rows_count, args.scale)
    full = sum(1 for row in grid for value in row if value is not None and value > 0.9)
    print(f"region density: map of {columns_count} x {rows_count} bins of {args.bin} um in {args.out}.png, {full} bins over 90%")
    print(f"region density: table in {args.out}.tsv")


if __name__ == "__main__":
    main()

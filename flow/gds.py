#!/usr/bin/env python3
"""Kumasi-TSQ GDS merge."""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

TOP = "kumasi_tsq"
# The SRAM views of the kit are abstracts with no layout, so their cells stay empty.
EMPTY_ALLOWED = re.compile(r"fakeram.*")
# GDS record types: BGNLIB and BGNSTR carry a modification and an access date
BGNLIB, ENDLIB, BGNSTR = 0x01, 0x04, 0x05


def dated_records(path):
    """Byte offsets of the BGNLIB and BGNSTR records of a GDS file whose dates are not all zero"""
    data = Path(path).read_bytes()
    dated = []
    offset = 0
    while offset + 4 <= len(data):
        length = data[offset] << 8 | data[offset + 1]
        record = data[offset + 2]
        if length < 4:
            raise ValueError(f"{path}: record of {length} bytes at byte {offset}")
        if record == BGNLIB or record == BGNSTR:
            if any(data[offset + 4:offset + length]):
                dated.append(offset)
        elif record == ENDLIB:
            break
        offset += length
    return dated


def write_stream(layout, path):
    """Write a GDS file with zero dates, so that the same layout always gives the same bytes"""
    options = db.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    layout.write(str(path), options)
    dated = dated_records(path)
    if dated:
        sys.exit(f"gds: {path} has {len(dated)} dated BGNLIB or BGNSTR records, the first at byte {dated[0]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    platform = Path(args.platform)

    # Read the DEF with the kit's layer map and every LEF by its full path, since the layer file
    # names them relative to a folder that is not this one
    technology = db.Technology()
    technology.load(str(platform / "KLayout" / "asap7.lyt"))
    options = technology.load_layout_options
    lefs = [platform / "lef" / "asap7_tech_1x_201209.lef"]
    lefs += sorted(platform.glob("lef/asap7sc7p5t_28_*_1x_220121a.lef"))
    lefs += sorted(platform.glob("lef/fakeram*.lef"))
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    layout = db.Layout()
    layout.read(args.def_file, options)
    if not layout.has_cell(TOP):
        sys.exit(f"gds: the DEF has no cell {TOP}")
    top = layout.cell(TOP)
    print(f"gds: read {args.def_file}, {top.child_instances()} instances in {TOP}")

    # Empty the cells that the LEFs drew, keeping the vias, and fill them from the kit's GDS
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
            cell.clear()
    kit_gds = sorted(platform.glob("gds/asap7sc7p5t_28_*_220121a.gds"))
    for path in kit_gds:
        layout.read(str(path))
        print(f"gds: merged {path.name}")

    # Copy the top cell and what it uses into the stream, and check that no cell stayed empty
    stream = db.Layout()
    stream.dbu = layout.dbu
    stream.create_cell(TOP).copy_tree(top)
    empty = [cell.name for cell in stream.each_cell() if cell.is_empty()]
    missing = [name for name in empty if not EMPTY_ALLOWED.fullmatch(name)]
    if missing:
        sys.exit(f"gds: {len(missing)} cells have no layout, such as {', '.join(sorted(missing)[:5])}")
    orphans = [cell.name for cell in stream.each_cell() if cell.name != TOP and cell.parent_cells() == 0]
    if orphans:
        sys.exit(f"gds: cells outside {TOP}: {', '.join(orphans[:5])}")
    labels = sum(1 for index in stream.layer_indexes() for _ in stream.cell(TOP).shapes(index).each(db.Shapes.STexts))
    print(f"gds: {len(empty)} SRAM cells left as abstracts, {labels} pin labels in {TOP}")

    # Write zero dates in BGNLIB and BGNSTR, since the date of writing would change the file's hash
    write_stream(stream, args.out)
    print(f"gds: wrote {args.out} with zero dates")


if __name__ == "__main__":
    main()

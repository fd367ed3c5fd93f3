#!/usr/bin/env python3
"""Mask comparison of two GDS files"""
import argparse
import collections
import re
import sys
import tempfile
import time
import xml.etree.ElementTree as ElementTree
from pathlib import Path

import klayout.db as db

MAX_THREADS = 8
ROUTING = re.compile(r"^([MV])\d+$")

# A DEF with one region and one placement blockage. The DEF reader numbers the layers that the
# technology names without a number (placement blockages, regions), so the comparison reads this
# DEF the way flow/gds.py reads the block's to learn which numbers they got.
PROBE_DEF = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN probe ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
REGIONS 1 ;
- probe_region ( 0 0 ) ( 400 400 ) + TYPE FENCE ;
END REGIONS
BLOCKAGES 1 ;
- PLACEMENT RECT ( 0 0 ) ( 400 400 ) ;
END BLOCKAGES
END DESIGN
"""


class Failure(Exception):
    pass


def say(text):
    print(f"mask compare: {text}", flush=True)


def layer_names(platform):
    """Names of each (layer, datatype) from the kit's technology file, its layer properties and the
    layers that the DEF reader numbers"""
    technology_file = Path(platform) / "KLayout" / "asap7.lyt"
    if not technology_file.is_file():
        raise Failure(f"no technology file {technology_file}")
    try:
        root = ElementTree.parse(technology_file).getroot()
    except ElementTree.ParseError as error:
        raise Failure(f"{technology_file} is not read: {error}") from None
    names = collections.defaultdict(list)

    # Read the LEF/DEF layer map
    lefdef = root.find("reader-options/lefdef")
    mapping = lefdef.findtext("layer-map", "") if lefdef is not None else ""
    entries = re.findall(r"'\s*([^':]+?)\s*:\s*(\d+)/(\d+)\s*'", mapping)
    if not entries:
        raise Failure(f"{technology_file} has no LEF/DEF layer map")
    for name, layer, datatype in entries:
        names[(int(layer), int(datatype))].append(name)

    # Read the layer properties that the technology names
    properties = root.findtext("layer-properties_file", "").strip()
    if not properties:
        raise Failure(f"{technology_file} names no layer properties file")
    properties_file = technology_file.parent / properties
    if not properties_file.is_file():
        raise Failure(f"no layer properties file {properties_file}")
    try:
        entries = ElementTree.parse(properties_file).getroot().iter("properties")
    except ElementTree.ParseError as error:
        raise Failure(f"{properties_file} is not read: {error}") from None
    count = 0
    for entry in entries:
        source = re.match(r"^\s*(\d+)/(\d+)", entry.findtext("source", ""))
        title = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name", "")).strip()
        if source and title:
            key = (int(source.group(1)), int(source.group(2)))
            if title not in names[key]:
                names[key].append(title)
            count += 1
    if not count:
        raise Failure(f"{properties_file} names no layer")

    # Number the reader's own layers with the technology's options and technology LEF
    technology = db.Technology()
    technology.load(str(technology_file))
    options = technology.load_layout_options
    lef_names = [Path(path).name for path in options.lefdef_config.lef_files]
    lefs = [Path(platform) / "lef" / name for name in lef_names]
    missing = [str(path) for path in lefs if not path.is_file()]
    if missing:
        raise Failure(f"no technology LEF {', '.join(missing)}")
    options.lefdef_config.lef_files = [str(path) for path in lefs]
    options.lefdef_config.read_lef_with_def = False
    with tempfile.TemporaryDirectory() as folder:
        probe = Path(folder) / "probe.def"
        probe.write_text(PROBE_DEF)
        layout = db.Layout()
        layout.read(str(probe), options)
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name and info.layer >= 0 and info.name not in names[(info.layer, info.datatype)]:
            names[(info.layer, info.datatype)].append(info.name)

    # List the routing and cut layers of the technology LEF from the bottom up
    stack = []
    for lef in lefs:
        layer = None
        for line in lef.read_text().splitlines():
            words = line.split()
            if words[:1] == ["LAYER"] and len(words) > 1:
                layer = words[1]
            elif words[:1] == ["TYPE"] and layer and words[1] in ("ROUTING", "CUT"):
                stack.append(layer)
                layer = None
    return names, stack, technology_file, properties_file


def routing_names(frozen, stack):
    """The routing and cut layers from M1 up that the frozen list leaves free to change. V0 is left
    out, since only the cells draw it."""
    unknown = [name for name in frozen if name not in stack]
    if unknown:
        raise Failure(f"--frozen names {', '.join(unknown)}, which the technology LEF has no routing or cut layer for")
    if "M1" not in stack:
        raise Failure("the technology LEF has no M1")
    return [name for name in stack[stack.index("M1"):] if name not in frozen]


def layer_class(titles):
    for title in titles:
        found = ROUTING.match(re.split(r"[.\s]", title)[0])
        if found:
            return "metal" if found.group(1) == "M" else "via"
    return "base"


def read_gds(path, top_name):
    if not Path(path).is_file():
        raise Failure(f"no file {path}")
    layout = db.Layout()
    try:
        layout.read(str(path))
    except RuntimeError as error:
        raise Failure(f"{path} is not read: {str(error).splitlines()[0]}") from None
    if not layout.has_cell(top_name):
        raise Failure(f"{path} has no cell {top_name}")
    top = layout.cell(top_name)
    if top.bbox().empty():
        raise Failure(f"{path}: the cell {top_name} is empty")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not top.bbox(index).empty():
            layers[(info.layer, info.datatype)] = index
    return layout, top, layers


def label_count(layout, top, index, scale):
    labels = collections.Counter()
    if index is None:
        return labels
    for text in db.Texts(top.begin_shapes_rec(index)).each():
        labels[(text.string, round(text.x * scale), round(text.y * scale))] += 1
    return labels


def compare_layer(first, second, key, dbu, threads, tile_um):
    """XOR of one layer, flattened and tiled, and the labels found in one file only"""
    processor = db.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = True
    processor.threads = threads
    processor.tile_size(tile_um, tile_um)
    empty = {}
    inputs = []
    for name, (layout, top, layers) in (("a", first), ("b", second)):
        index = layers.get(key)
        if index is None:
            # Keep the empty region alive for as long as the processor runs
            empty[name] = db.Region()
            processor.input(name, empty[name])
        else:
            processor.input(name, top.begin_shapes_rec(index))
        inputs.append((layout, top, index))
    difference = db.Region()
    processor.output("difference", difference)
    processor.queue("_output(difference, a ^ b)")
    processor.execute(f"XOR of {key[0]}/{key[1]}")
    difference.merge()

    labels = [label_count(layout, top, index, layout.dbu / dbu) for layout, top, index in inputs]
    only = (labels[0] - labels[1]) + (labels[1] - labels[0])
    box = difference.bbox()
    for (_, x, y), _ in only.items():
        box += db.Point(x, y)
    return difference.count(), difference.area() * dbu * dbu, sum(only.values()), box


def box_um(box, dbu):
    if box.empty():
        return ""
    return f"({box.left * dbu:.3f} {box.bottom * dbu:.3f}) ({box.right * dbu:.3f} {box.top * dbu:.3f})"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--start", required=True, help="GDS that the change starts from")
    parser.add_argument("--final", required=True, help="GDS after the change")
    parser.add_argument("--platform", required=True, help="kit folder with KLayout/asap7.lyt")
    parser.add_argument("--may-change", nargs="*", default=[], metavar="LAYER",
                        help="metal and via layers that may differ, by name (M1, V1, M2.PIN)")
    parser.add_argument("--frozen", nargs="*", metavar="LAYER",
                        help="routing and cut layers of the technology LEF that must not differ, the others from M1 up may")
    parser.add_argument("--top", default="kumasi_tsq")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile-um", type=float, default=20.0)
    parser.add_argument("--out", help="report file")
    args = parser.parse_args()
    started = time.time()
    lines = []
    verdict = "FAIL"
    try:
        if not 1 <= args.threads <= MAX_THREADS:
            raise Failure(f"--threads is {args.threads}, not 1 to {MAX_THREADS}")

        # Name the layers
        names, stack, technology_file, properties_file = layer_names(args.platform)
        say(f"layer names from {technology_file} and {properties_file}, {len(names)} layers")
        if args.frozen is not None:
            if args.may_change:
                raise Failure("give --may-change or --frozen, not both")
            if not args.frozen:
                raise Failure("--frozen names no layer")
            free = routing_names(args.frozen, stack)
            args.may_change = [name for name in free if any(name in titles for titles in names.values())]
            say(f"frozen: {' '.join(args.frozen)}, so {' '.join(args.may_change)} may change"
                + "".join(f", {name} has no layer in the map" for name in free if name not in args.may_change))
        allowed = set()
        for name in args.may_change:
            keys = [key for key, titles in names.items() if name in titles]
            if not keys:
                raise Failure(f"--may-change names {name}, which the layer map does not have")
            for key in keys:
                if layer_class(names[key]) == "base":
                    raise Failure(f"--may-change names {name}, which is not a metal or via layer")
                allowed.add(key)
        say("layers that may change: " + (", ".join(f"{key[0]}/{key[1]} {names[key][0]}" for key in sorted(allowed)) or "none"))

        # Read both files
        files = []
        for path in (args.start, args.final):
            say(f"reading {path}")
            clock = time.time()
            files.append(read_gds(path, args.top))
            layout, top, layers = files[-1]
            say(f"  {len(layers)} layers with shapes, {top.child_instances()} instances in {args.top}, "
                f"dbu {layout.dbu:g} um, {time.time() - clock:.1f} s")
        dbu = min(layout.dbu for layout, _, _ in files)

        # Compare layer by layer
        keys = sorted(set(files[0][2]) | set(files[1][2]))
        say(f"comparing {len(keys)} layers flat from {args.top}, {args.threads} threads, tiles of {args.tile_um:g} um")
        header = ("layer", "name", "class", "result", "shapes", "area_um2", "labels", "box_um")
        rows = []
        faults = []
        for key in keys:
            clock = time.time()
            titles = names.get(key, [])
            kind = layer_class(titles)
            count, area, labels, box = compare_layer(files[0], files[1], key, dbu, args.threads, args.tile_um)
            if not titles:
                result = "not named"
                faults.append(f"{key[0]}/{key[1]} has no name in the layer map")
            elif not count and not labels:
                result = "same"
            elif key in allowed:
                result = "differs, may change"
            elif kind == "base":
                result = "differs, base layer"
                faults.append(f"base layer {key[0]}/{key[1]} {titles[0]} differs")
            else:
                result = "differs, not allowed"
                faults.append(f"{kind} layer {key[0]}/{key[1]} {titles[0]} differs and is not one that may change")
            title = titles[0] if titles else "?"
            if len(titles) > 1:
                title += f" ({titles[-1]})"
            rows.append((f"{key[0]}/{key[1]}", title, kind, result, str(count), f"{area:.4f}", str(labels), box_um(box, dbu)))
            say(f"{key[0]:>3}/{key[1]:<3} {title:<24} {kind:<5} {result:<21} {count} shapes, {area:.4f} um2, "
                f"{labels} labels {box_um(box, dbu)} ({time.time() - clock:.1f} s)")

        widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
        lines.append("  ".join(field.ljust(width) for field, width in zip(header, widths)).rstrip())
        lines += ["  ".join(field.ljust(width) for field, width in zip(row, widths)).rstrip() for row in rows]
        differ = [row for row in rows if row[3].startswith("differs")]
        lines.append("")
        lines.append(f"{len(rows)} layers compared, {len(differ)} differ, {len(faults)} faults, {time.time() - started:.1f} s")
        for fault in faults:
            lines.append(f"FAIL {fault}")
        if not faults:
            verdict = "PASS"
    except Failure as error:
        lines.append(f"FAIL {error}")

    elapsed = time.time() - started
    summary = f"mask compare: {verdict}, {args.final} against {args.start}, {elapsed:.1f} s"
    if args.out:
        Path(args.out).parent.mkdir(parents=True, exist_ok=True)
        Path(args.out).write_text(f"Mask comparison of {args.final} against {args.start}, top cell {args.top}\n"
                                  + (f"Frozen: {' '.join(args.frozen)}\n" if args.frozen else "")
                                  + f"May change: {' '.join(args.may_change) or 'none'}\n\n"
                                  + "\n".join(lines) + f"\n\n{summary}\n")
    for line in lines:
        if line.startswith("FAIL"):
            say(line)
    say(f"{verdict}, {elapsed:.1f} s" + (f", report in {args.out}" if args.out else ""))
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()

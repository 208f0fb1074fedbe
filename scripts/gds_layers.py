#!/usr/bin/env python3
# Layer-by-layer GDS comparison

import argparse
import collections
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
LAYER_MAP = os.path.join(FLOW_HOME, "platforms", "asap7", "KLayout", "asap7.lyp")
CONDUCTOR = re.compile(r"^([MV])(\d+)\b")
RULE = ("Base layers are every layer below V1, with M1 and V0 among them because the standard cells "
        "draw them, and any layer the map does not name. Signals are routed from M2 up, so a change "
        "in the routing alone leaves the base layers as they are. Metal and via layers are V1 and M2 up.")


class InputError(Exception):
    pass


def say(message):
    print(f"gds-layers: {message}", flush=True)


# Layer names from the kit's KLayout properties file
def read_layer_map(path):
    if not os.path.isfile(path):
        raise InputError(f"no layer map {path}")
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"^(\d+)/(\d+)", source.strip())
        if not match:
            continue
        title = re.sub(r"^\s*\d+\s*/\s*\d+\s+", "", name).strip()
        if title:
            names[(int(match.group(1)), int(match.group(2)))] = title
    if not names:
        raise InputError(f"{path} names no layer")
    return names


def layer_name(names, pair):
    if pair in names:
        return names[pair]
    for (layer, datatype), title in sorted(names.items()):
        if layer == pair[0]:
            return f"{title}, datatype {pair[1]}"
    return ""


def is_base(name):
    match = CONDUCTOR.match(name)
    if not match:
        return True
    number = int(match.group(2))
    return number < (1 if match.group(1) == "V" else 2)


def read_gds(path, top_name):
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise InputError(f"can't read {path}: {error}")
    if top_name is None:
        tops = layout.top_cells()
        if len(tops) != 1:
            raise InputError(f"{path} has {len(tops)} top cells, name one with --top")
        return layout, tops[0]
    top = layout.cell(top_name)
    if top is None:
        raise InputError(f"{path} has no cell {top_name}")
    return layout, top


# Count the drawn shapes and texts per layer, flat, from each cell's own
# shapes times its placements under the top
def flat_counts(layout, top):
    placements = collections.Counter({top.cell_index(): 1})
    for index in layout.each_cell_top_down():
        times = placements[index]
        if not times:
            continue
        for instance in layout.cell(index).each_inst():
            placements[instance.cell_index] += times * instance.size()
    counts = {}
    for layer in layout.layer_indexes():
        info = layout.get_info(layer)
        shapes = texts = 0
        for index, times in placements.items():
            cell_shapes = layout.cell(index).shapes(layer)
            if cell_shapes.is_empty():
                continue
            cell_texts = sum(1 for _ in cell_shapes.each(db.Shapes.STexts))
            shapes += times * (cell_shapes.size() - cell_texts)
            texts += times * cell_texts
        counts[(info.layer, info.datatype)] = (shapes, texts)
    return counts


# Texts as a multiset of string and place, in the first file's units
def flat_texts(layout, top, pair, scale):
    layer = layout.find_layer(*pair)
    if layer is None:
        return collections.Counter()
    texts = db.Texts(top.begin_shapes_rec(layer))
    return collections.Counter((text.string, round(text.x * scale), round(text.y * scale))
                               for text in texts.each())


def layers(count, kind):
    return f"{count} {kind} layer" + ("" if count == 1 else "s")


def differ(count, kind):
    return layers(count, kind) + (" differs" if count == 1 else " differ")


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one top cell layer by layer")
    parser.add_argument("base", help="GDS before the change")
    parser.add_argument("changed", help="GDS after the change")
    parser.add_argument("--top", help="top cell (the first file's only top cell if not given)")
    parser.add_argument("--layer-map", default=LAYER_MAP, help="KLayout layer properties file of the kit")
    parser.add_argument("--metal-only", action="store_true",
                        help="exit 1 if a base layer differs")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=50.0, help="XOR tile size (um)")
    parser.add_argument("--out", help="report file")
    arguments = parser.parse_args()
    start = time.time()

    # Read the map and both files
    names = read_layer_map(arguments.layer_map)
    say(f"{len(names)} layer names from {arguments.layer_map}")
    for path in (arguments.base, arguments.changed):
        if not os.path.isfile(path):
            raise InputError(f"no GDS file {path}")
    say(f"reading {arguments.base}")
    base, base_top = read_gds(arguments.base, arguments.top)
    say(f"reading {arguments.changed}")
    changed, changed_top = read_gds(arguments.changed, base_top.name)
    scale = changed.dbu / base.dbu
    say(f"top cell {base_top.name}, {base.dbu * 1000:g} nm units, read in {time.time() - start:.0f} s")

    # Count the drawn shapes of each file
    base_counts = flat_counts(base, base_top)
    changed_counts = flat_counts(changed, changed_top)
    pairs = sorted(set(base_counts) | set(changed_counts))
    placed = sum(base_counts.get((100, 0), (0, 0)))
    say(f"{len(pairs)} layers in either file, {placed} cell boundaries in {arguments.base}")

    # XOR every layer in one tiled pass, the second file scaled to the first's units
    processor = db.TilingProcessor()
    processor.dbu = base.dbu
    processor.threads = arguments.threads
    processor.tile_size(arguments.tile, arguments.tile)
    results = {}
    script = []
    for number, pair in enumerate(pairs):
        for prefix, layout, top in (("a", base, base_top), ("b", changed, changed_top)):
            layer = layout.find_layer(*pair)
            if layer is None:
                # An empty layer stands for one the file does not have
                layer = layout.layer(*pair)
            processor.input(f"{prefix}{number}", top.begin_shapes_rec(layer))
        results[pair] = db.Region()
        processor.output(f"x{number}", results[pair])
        script.append(f"_output(x{number}, a{number} ^ b{number})")
    processor.queue("; ".join(script))
    xor_start = time.time()
    say(f"XOR of {len(pairs)} layers over {arguments.tile:g} um tiles, {arguments.threads} threads")
    processor.execute("XOR")
    say(f"XOR done in {time.time() - xor_start:.0f} s")

    # Merge the differences and compare the texts
    say("merging the differences and comparing the texts")
    rows = []
    for pair in pairs:
        name = layer_name(names, pair)
        difference = results[pair].merged()
        area = difference.area() * base.dbu * base.dbu
        polygons = difference.count()
        texts = 0
        if base_counts.get(pair, (0, 0))[1] or changed_counts.get(pair, (0, 0))[1]:
            before = flat_texts(base, base_top, pair, 1.0)
            after = flat_texts(changed, changed_top, pair, scale)
            texts = sum(((before - after) + (after - before)).values())
        state = "changed" if polygons or texts else "same"
        rows.append((pair, name, base_counts.get(pair, (0, 0)), changed_counts.get(pair, (0, 0)),
                     area, polygons, texts, state))
        if state == "changed":
            say(f"{pair[0]}/{pair[1]} {name or 'unnamed'}: changed, XOR {area:.4g} um2 in {polygons} polygons, "
                f"{texts} texts")

    # Write the report
    lines = [f"Layer comparison of {base_top.name}",
             "",
             f"base file     {arguments.base}",
             f"changed file  {arguments.changed}",
             f"layer map     {arguments.layer_map}",
             f"XOR           {arguments.tile:g} um tiles, {arguments.threads} threads, "
             f"{time.time() - start:.0f} s in all",
             "",
             RULE,
             ""]
    header = f"{'layer':<8} {'name':<22} {'shapes base':>12} {'shapes changed':>14} " \
             f"{'XOR um2':>12} {'XOR polygons':>12} {'texts differ':>12}  result"
    groups = [("Base layers", [row for row in rows if is_base(row[1])]),
              ("Metal and via layers", [row for row in rows if not is_base(row[1])])]
    for title, group in groups:
        lines += [title, "", header, "-" * len(header)]
        for pair, name, before, after, area, polygons, texts, state in group:
            lines.append(f"{f'{pair[0]}/{pair[1]}':<8} {name or 'unnamed':<22} "
                         f"{sum(before):>12} {sum(after):>14} {area:>12.4g} {polygons:>12} {texts:>12}  {state}")
        lines.append("")
    differing = {}
    for title, group in groups:
        listed = [f"{pair[0]}/{pair[1]} {name or 'unnamed'}" for pair, name, *_, state in group if state == "changed"]
        differing[title] = listed
        lines.append(f"{title} changed: " + (", ".join(listed) if listed else "none"))
    base_changed = differing["Base layers"]
    metal_changed = differing["Metal and via layers"]
    if arguments.metal_only:
        if base_changed:
            verdict = f"FAIL {differ(len(base_changed), 'base')}, the change is not metal-only: " \
                      + ", ".join(base_changed)
        else:
            verdict = f"PASS the base layers are the same, {differ(len(metal_changed), 'metal and via')}"
    elif base_changed or metal_changed:
        verdict = f"{layers(len(base_changed), 'base')} and {layers(len(metal_changed), 'metal and via')} differ"
    else:
        verdict = f"the two files are the same on all {len(pairs)} layers"
    lines.append(f"gds-layers: {verdict}")
    report = "\n".join(lines) + "\n"
    if arguments.out:
        os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
        with open(arguments.out, "w") as handle:
            handle.write(report)
    print(report, end="", flush=True)
    return 1 if arguments.metal_only and base_changed else 0


if __name__ == "__main__":
    # A missing input or an error of the reader is never taken for a result
    try:
        sys.exit(main())
    except InputError as error:
        say(f"FAIL {error}")
        sys.exit(2)
    except Exception as error:
        say(f"FAIL {type(error).__name__}: {error}")
        sys.exit(2)

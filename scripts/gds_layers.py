#!/usr/bin/env python3
import argparse
import collections
import glob
import multiprocessing
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
KIT_LAYERS = os.path.join(FLOW_HOME, "platforms", "asap7", "*", "*.lyp")
LAYER_NAME = re.compile(r"^\s*(\d+)\s*/\s*(\d+)\s*:?\s*(.*?)\s*$")
SHOWN = 8


class CompareError(Exception):
    pass


# LAYER NAMES
def clean_name(text):
    name = LAYER_NAME.sub(r"\3", text).strip()
    return re.sub(r"\s+drawing$", "", name)


def read_layer_names(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise CompareError(f"cannot read the layer names {path}: {error.strerror}")

    names = {}
    if text.lstrip().startswith("<"):
        try:
            root = ElementTree.fromstring(text)
        except ElementTree.ParseError as error:
            raise CompareError(f"cannot parse the layer properties {path}: {error}")
        for node in root.iter():
            source = node.findtext("source") or ""
            numbers = re.search(r"(\d+)/(\d+)", source)
            name = clean_name(node.findtext("name") or "")
            if numbers and name:
                names.setdefault((int(numbers.group(1)), int(numbers.group(2))), name)
    else:
        for line in text.splitlines():
            found = LAYER_NAME.match(line.split("#")[0])
            if found and found.group(3):
                names[(int(found.group(1)), int(found.group(2)))] = clean_name(found.group(3))

    if not names:
        raise CompareError(f"{path} names no layer")
    return names


def kit_layer_names():
    found = sorted(glob.glob(KIT_LAYERS))
    return read_layer_names(found[0]) if found else {}


# LAYOUTS
def read_layout(path, top_name):
    if not os.path.isfile(path):
        raise CompareError(f"{path} does not exist")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CompareError(f"cannot read {path}: {error}")

    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CompareError(f"{path} has no cell {top_name}")
        return layout, top
    tops = layout.top_cells()
    if not tops:
        raise CompareError(f"{path} has no top cell")
    if len(tops) > 1:
        listed = ", ".join(cell.name for cell in tops[:SHOWN])
        raise CompareError(f"{path} has {len(tops)} top cells ({listed}), choose one with --top")
    return layout, tops[0]


# Every instance below the top, keyed by parent, child and placement, and how often each cell occurs flat.
def walk_instances(layout, top):
    names = {cell.cell_index(): cell.name for cell in layout.each_cell()}
    below = set(top.called_cells()) | {top.cell_index()}
    occurrences = collections.Counter({top.cell_index(): 1})
    instances = collections.Counter()
    for index in layout.each_cell_top_down():
        if index not in below:
            continue
        for instance in layout.cell(index).each_inst():
            array = instance.cell_inst
            placement = str(array.cplx_trans) if array.is_complex() else str(array.trans)
            if array.is_regular_array():
                placement += f" {array.a} {array.na} {array.b} {array.nb}"
            instances[(names[index], names[array.cell_index], placement)] += 1
            occurrences[array.cell_index] += occurrences[index] * array.size()
    return instances, occurrences


def flat_shape_count(layout, occurrences, layer):
    return sum(count * layout.cell(index).shapes(layer).size() for index, count in occurrences.items())


def instance_line(before, after):
    total_before = sum(before.values())
    total_after = sum(after.values())
    if before == after:
        return f"cell instances: equal, {total_before}"

    removed = before - after
    added = after - before
    by_cell = collections.defaultdict(lambda: [0, 0])
    for (_, child, _), count in removed.items():
        by_cell[child][0] += count
    for (_, child, _), count in added.items():
        by_cell[child][1] += count
    ranked = sorted(by_cell.items(), key=lambda item: (-sum(item[1]), item[0]))
    cells = ", ".join(f"{name} -{gone} +{new}" for name, (gone, new) in ranked[:SHOWN])
    if len(ranked) > SHOWN:
        cells += f", {len(ranked) - SHOWN} more cells"
    return (f"cell instances: differ, {total_before} before, {total_after} after, "
            f"{sum(removed.values())} removed, {sum(added.values())} added ({cells})")


# LAYER COMPARISON
# Set before the workers are forked, so that each shares the two layouts read once.
LAYOUTS = {}


def flat_texts(top, layer):
    texts = collections.Counter()
    shapes = top.begin_shapes_rec(layer)
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        texts[str(shapes.shape().text.transformed(shapes.trans()))] += 1
        shapes.next()
    return texts


def compare_layer(key):
    store = LAYOUTS.setdefault("store", db.DeepShapeStore())
    regions = []
    texts = []
    for side in ("before", "after"):
        layout, top = LAYOUTS[side]
        layer = layout.find_layer(*key)
        regions.append(db.Region(top.begin_shapes_rec(layer), store))
        texts.append(flat_texts(top, layer))

    difference = regions[0] ^ regions[1]
    return key, not difference.is_empty(), difference.area(), texts[0] != texts[1]


# The deep XOR divides its work by cell, and the top cell holds every routed wire, so four threads
# in one shape store ran no faster than one on this block. The layers are spread over processes instead.
def compare_layers(keys, processes):
    if processes == 1:
        return [compare_layer(key) for key in keys]
    with multiprocessing.get_context("fork").Pool(processes) as pool:
        return list(pool.imap_unordered(compare_layer, keys))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True, help="GDS of the released layout")
    parser.add_argument("--after", required=True, help="GDS of the changed layout")
    parser.add_argument("--top", help="top cell, where a file has several")
    parser.add_argument("--layer-names", help="KLayout layer properties (.lyp) or lines of LAYER/DATATYPE NAME")
    parser.add_argument("--threads", type=int, default=4, help="processes, one layer each")
    parser.add_argument("--allowed", nargs="+", default=[],
                        help="layer names that may differ; any other that differs fails the run")
    args = parser.parse_args()

    try:
        names = read_layer_names(args.layer_names) if args.layer_names else kit_layer_names()
        before, before_top = read_layout(args.before, args.top)
        after, after_top = read_layout(args.after, args.top)
    except CompareError as error:
        print(f"gds_layers: {error}", file=sys.stderr)
        return 1
    if args.threads < 1:
        print("gds_layers: --threads must be at least 1", file=sys.stderr)
        return 1

    # Same top and grid
    if before_top.name != after_top.name:
        print(f"gds_layers: the top cells differ: {before_top.name} in {args.before}, "
              f"{after_top.name} in {args.after}", file=sys.stderr)
        return 1
    if abs(before.dbu - after.dbu) > 1e-9 * before.dbu:
        print(f"gds_layers: the database units differ: {before.dbu} um in {args.before}, "
              f"{after.dbu} um in {args.after}", file=sys.stderr)
        return 1

    # Instances and flat counts
    before_instances, before_occurrences = walk_instances(before, before_top)
    after_instances, after_occurrences = walk_instances(after, after_top)

    # Both layouts get every layer, an empty one where it is missing
    keys = sorted({(info.layer, info.datatype) for layout in (before, after)
                   for info in (layout.get_info(index) for index in layout.layer_indexes())})
    for layout in (before, after):
        for key in keys:
            layout.layer(*key)

    counts = {key: (flat_shape_count(before, before_occurrences, before.find_layer(*key)),
                    flat_shape_count(after, after_occurrences, after.find_layer(*key))) for key in keys}

    # Largest layers first, to keep the processes busy to the end
    LAYOUTS["before"] = (before, before_top)
    LAYOUTS["after"] = (after, after_top)
    order = sorted(keys, key=lambda key: -sum(counts[key]))
    results = {key: rest for key, *rest in compare_layers(order, args.threads)}

    # Report
    print(f"{'layer':<9} {'name':<14} {'before':>9} {'after':>9} {'XOR um2':>12}  result")
    differing = []
    outside = []
    for key in keys:
        shapes_differ, area, texts_differ = results[key]
        number = f"{key[0]}/{key[1]}"
        name = names.get(key, "")
        count_before, count_after = counts[key]
        result = "same"
        if shapes_differ or texts_differ:
            result = "differs" if shapes_differ else "differs (labels)"
            differing.append(f"{name} ({number})" if name else number)
            if args.allowed and name not in args.allowed:
                outside.append(f"{name} ({number})" if name else number)
        print(f"{number:<9} {name:<14} {count_before:>9} {count_after:>9} "
              f"{area * before.dbu ** 2:>12.6g}  {result}")

    print(instance_line(before_instances, after_instances))
    summary = f"GDS layers: {len(differing)} of {len(keys)} differ"
    if differing:
        summary += ": " + ", ".join(differing)
    print(summary)
    if outside:
        print(f"GDS layers: FAIL, {', '.join(outside)} differ outside {' '.join(args.allowed)}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())

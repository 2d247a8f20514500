#!/usr/bin/env python3
"""XOR of two revisions' GDS, layer by layer, against a metal-only change."""
import argparse
import hashlib
import os
import re
import resource
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "KLayout")


def fail(message):
    print(f"FAIL  {message}")
    sys.exit(1)


def read_layout(path, top_name):
    if not os.path.isfile(path):
        fail(f"{path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"{path}: unreadable: {error}")
    top = layout.cell(top_name)
    if top is None:
        fail(f"{path}: no cell {top_name}")
    return layout, top


def placements(layout, top):
    counts = defaultdict(int, {top.cell_index(): 1})
    for cell_index in layout.each_cell_top_down():
        count = counts.get(cell_index)
        if not count:
            continue
        for inst in layout.cell(cell_index).each_inst():
            counts[inst.cell_index] += count * (inst.na * inst.nb if inst.is_regular_array() else 1)
    return counts


def flat_counts(layout, counts, layers):
    shapes = Counter()
    texts = Counter()
    for cell_index, count in counts.items():
        cell = layout.cell(cell_index)
        for key, layer_index in layers.items():
            stored = cell.shapes(layer_index)
            labels = sum(1 for _ in stored.each(db.Shapes.STexts))
            shapes[key] += count * (stored.size() - labels)
            texts[key] += count * labels
    return shapes, texts


def cell_texts(shapes):
    return Counter((shape.text_string, shape.text.x, shape.text.y) for shape in shapes.each(db.Shapes.STexts))


def same_content(cell_a, cell_b, pairs):
    for index_a, index_b in pairs:
        region_a = db.Region(cell_a.shapes(index_a))
        region_b = db.Region(cell_b.shapes(index_b))
        region_a.merged_semantics = False
        region_b.merged_semantics = False
        if region_a.count() != region_b.count() or not region_a.not_in(region_b).is_empty() \
                or not region_b.not_in(region_a).is_empty():
            return False
        if cell_texts(cell_a.shapes(index_a)) != cell_texts(cell_b.shapes(index_b)):
            return False
    return True


# A stamp's marker is an L with arms of k + 3 and 2 database units, k being
# the stamp's number: no orientation maps it onto itself or onto another
# stamp's marker, so equal markers mean the same cell placed the same way.
def marker(number):
    return db.Polygon([db.Point(0, 0), db.Point(number + 3, 0), db.Point(number + 3, 1),
                       db.Point(1, 1), db.Point(1, 2), db.Point(0, 2)])


def windows(markers, radii):
    boxes = db.Region()
    for polygon in markers.each():
        box = polygon.bbox()
        scale = min(box.width(), box.height()) / 2
        number = round(max(box.width(), box.height()) / scale) - 3 if scale > 0 else None
        if number not in radii:
            fail(f"unreadable stamp marker {polygon}")
        boxes.insert(box.enlarged(int(radii[number] * scale) + 1))
    return boxes.merged()


def free_layers(layout, counts, layers, stamps):
    polygons = set()
    texts = set()
    for cell_index in counts:
        if cell_index in stamps:
            continue
        for key, layer_index in layers.items():
            stored = layout.cell(cell_index).shapes(layer_index)
            labels = sum(1 for _ in stored.each(db.Shapes.STexts))
            if stored.size() > labels:
                polygons.add(key)
            if labels:
                texts.add(key)
    return polygons, texts


def selected_shapes(layout, top, layer_index, stamps, region=None, stamps_only=False):
    shapes = db.RecursiveShapeIterator(layout, top, layer_index, region) if region is not None \
        else top.begin_shapes_rec(layer_index)
    if stamps_only:
        shapes.unselect_all_cells()
        shapes.select_cells(stamps)
    else:
        shapes.unselect_cells(stamps)
    return shapes


def flat_texts(shapes):
    found = Counter()
    shapes.shape_flags = db.Shapes.STexts
    while not shapes.at_end():
        text = shapes.shape().text.transformed(shapes.trans())
        found[(text.string, text.x, text.y)] += 1
        shapes.next()
    return found


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()


parser = argparse.ArgumentParser(description="Compare the GDS of revision A and revision B layer by layer; "
                                 "fail where a layer below M1 differs.")
parser.add_argument("revision_a", help="revision A GDS")
parser.add_argument("revision_b", help="revision B GDS")
parser.add_argument("top", help="top cell name")
parser.add_argument("table", help="output table (reStructuredText)")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile", type=float, default=50.0, help="tile edge in um")
parser.add_argument("--identical", action="store_true", help="fail where any layer differs, metal too")
args = parser.parse_args()
started = time.time()
if os.path.exists(args.table):
    os.remove(args.table)

# ASAP7 layer map
technology_file = os.path.join(PLATFORM, "asap7.lyt")
technology = ElementTree.parse(technology_file).getroot()
properties = ElementTree.parse(os.path.join(PLATFORM, technology.findtext("layer-properties_file"))).getroot()
names = {}
for entry in properties.iter("properties"):
    source = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (entry.findtext("source") or "").strip())
    if source:
        names[(int(source[1]), int(source[2]))] = re.sub(r"^\s*\d+\s*/\s*\d+\s*", "", entry.findtext("name") or "")
for name, layer, datatype in re.findall(r"'([\w.]+) : (\d+)/(\d+)'", technology.findtext("reader-options/lefdef/layer-map") or ""):
    if not names.get((int(layer), int(datatype))):
        names[(int(layer), int(datatype))] = name
if not names:
    fail(f"no layers in the layer map of {technology_file}")

# metal stack from M1 up
symbols = {}
for symbol in technology.iter("symbols"):
    name, _, value = symbol.text.partition("=")
    symbols[name.strip()] = value.strip().strip("'")
connections = [[part.strip() for part in connection.text.split(",")] for connection in technology.iter("connection")]
stack = {"M1"}
grown = True
while grown:
    grown = False
    for lower, via, upper in connections:
        if lower in stack and not {via, upper} <= stack:
            stack |= {via, upper}
            grown = True
metal_numbers = set()
for name in stack:
    source = re.fullmatch(r"(\d+)/\d+", symbols.get(name, ""))
    if source:
        metal_numbers.add(int(source[1]))
if not {"M1", "V1", "M2"} <= stack or len(metal_numbers) < 3:
    fail(f"no metal stack from M1 up in the connectivity of {technology_file}")

# both layouts
layout_a, top_a = read_layout(args.revision_a, args.top)
layout_b, top_b = read_layout(args.revision_b, args.top)
if abs(layout_a.dbu - layout_b.dbu) > 1e-9:
    fail(f"database units differ: {layout_a.dbu} and {layout_b.dbu} um")
if top_a.bbox() != top_b.bbox():
    fail(f"{args.top} bounding boxes differ: A {top_a.dbbox()}, B {top_b.dbbox()} um")

# flat counts
keys = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
               for layout in (layout_a, layout_b) for index in layout.layer_indexes()})
layers_a = {key: layout_a.layer(*key) for key in keys}
layers_b = {key: layout_b.layer(*key) for key in keys}
counts_a = placements(layout_a, top_a)
counts_b = placements(layout_b, top_b)
shapes_a, texts_a = flat_counts(layout_a, counts_a, layers_a)
shapes_b, texts_b = flat_counts(layout_b, counts_b, layers_b)

# stamps
# Leaf cells with the same name and content in both revisions are stamps,
# compared by placement through a marker. The XOR runs flat only around a
# placement that differs and over all other cells (prefixed partition cells,
# routing, renamed vias): a flat XOR of the whole top takes many minutes.
layer_pairs = [(layers_a[key], layers_b[key]) for key in keys]
stamp_names = sorted(cell.name for cell in layout_a.each_cell()
                     if cell.is_leaf() and layout_b.has_cell(cell.name) and layout_b.cell(cell.name).is_leaf()
                     and same_content(cell, layout_b.cell(cell.name), layer_pairs))
radii = {}
for number, name in enumerate(stamp_names):
    box = layout_a.cell(name).bbox()
    radii[number] = max(abs(box.left), abs(box.right), abs(box.bottom), abs(box.top), number + 3)

# Each marker inserted makes the next bounding box query update the whole
# layout, so the radii and the top's outline are taken before any marker.
outline = top_a.dbbox()
marker_a = layout_a.insert_layer(db.LayerInfo())
marker_b = layout_b.insert_layer(db.LayerInfo())
for number, name in enumerate(stamp_names):
    layout_a.cell(name).shapes(marker_a).insert(marker(number))
    layout_b.cell(name).shapes(marker_b).insert(marker(number))
stamps_a = [layout_a.cell(name).cell_index() for name in stamp_names]
stamps_b = [layout_b.cell(name).cell_index() for name in stamp_names]
free_polygons_a, free_texts_a = free_layers(layout_a, counts_a, layers_a, set(stamps_a))
free_polygons_b, free_texts_b = free_layers(layout_b, counts_b, layers_b, set(stamps_b))

# XOR in tiles
# Markers and free shapes are compared as exact polygon sets first, and only
# a tile whose sets differ pays for the boolean.
processor = db.TilingProcessor()
processor.dbu = layout_a.dbu
processor.threads = args.threads
processor.tile_size(args.tile, args.tile)
processor.frame = outline
moved_a = db.Region()
moved_b = db.Region()
processor.input("ma", top_a.begin_shapes_rec(marker_a))
processor.input("mb", top_b.begin_shapes_rec(marker_b))
processor.output("moved_a", moved_a)
processor.output("moved_b", moved_b)
processor.queue("ma.merged_semantics = false; mb.merged_semantics = false; "
                "_output(moved_a, ma.not_in(mb), false); _output(moved_b, mb.not_in(ma), false)")
free = {key: db.Region() for key in keys}
for number, key in enumerate(sorted(free_polygons_a | free_polygons_b)):
    processor.input(f"a{number}", selected_shapes(layout_a, top_a, layers_a[key], stamps_a))
    processor.input(f"b{number}", selected_shapes(layout_b, top_b, layers_b[key], stamps_b))
    processor.output(f"x{number}", free[key])
    processor.queue(f"a{number}.merged_semantics = false; b{number}.merged_semantics = false; "
                    f"var same = a{number}.not_in(b{number}).is_empty && b{number}.not_in(a{number}).is_empty; "
                    f"a{number}.merged_semantics = true; b{number}.merged_semantics = true; "
                    f"same ? nil : _output(x{number}, a{number} ^ b{number})")
processor.execute("layer XOR")

# flat XOR where anything differs
around_moved = windows(moved_a, radii) + windows(moved_b, radii)
around_moved.merge()
xor_shapes = Counter()
xor_area = Counter()
text_differences = Counter()
for key in keys:
    area = (around_moved + free[key]).merged()
    if not area.is_empty():
        region_a = db.Region(db.RecursiveShapeIterator(layout_a, top_a, layers_a[key], area))
        region_b = db.Region(db.RecursiveShapeIterator(layout_b, top_b, layers_b[key], area))
        result = (region_a ^ region_b) & area
        xor_shapes[key] = result.count()
        xor_area[key] = result.area() * layout_a.dbu ** 2

    # labels by place and string
    found_a = Counter()
    found_b = Counter()
    if key in free_texts_a | free_texts_b:
        found_a += flat_texts(selected_shapes(layout_a, top_a, layers_a[key], stamps_a))
        found_b += flat_texts(selected_shapes(layout_b, top_b, layers_b[key], stamps_b))
    if (texts_a[key] or texts_b[key]) and not around_moved.is_empty():
        found_a += flat_texts(selected_shapes(layout_a, top_a, layers_a[key], stamps_a, around_moved, stamps_only=True))
        found_b += flat_texts(selected_shapes(layout_b, top_b, layers_b[key], stamps_b, around_moved, stamps_only=True))
    text_differences[key] = sum(((found_a - found_b) + (found_b - found_a)).values())

# verdict per layer
rows = []
changed = []
below = []
unknown = []
for key in keys:
    gds = f"{key[0]}/{key[1]}"
    name = (names[key] or "(unnamed)") if key in names else "(not in map)"
    kind = "unknown" if key not in names else "metal" if key[0] in metal_numbers else "base"
    differs = bool(xor_shapes[key] or text_differences[key] or shapes_a[key] != shapes_b[key]
                   or texts_a[key] != texts_b[key])
    if kind == "unknown":
        unknown.append(gds)
        verdict = "FAIL"
    elif differs and kind == "base":
        below.append(f"{gds} {name}")
        verdict = "FAIL"
    elif differs:
        changed.append(f"{gds} {name}")
        verdict = "FAIL" if args.identical else "changed"
    else:
        verdict = "same"
    rows.append([name, gds, kind, str(shapes_a[key]), str(shapes_b[key]), str(texts_a[key]), str(texts_b[key]),
                 str(xor_shapes[key]), f"{xor_area[key]:.6f}", str(text_differences[key]), verdict])

problems = []
if below:
    problems.append("layers below M1 differ: " + ", ".join(below))
if unknown:
    problems.append("layers not in the ASAP7 layer map: " + ", ".join(unknown))
if args.identical and changed:
    problems.append("layers differ where nothing may change: " + ", ".join(changed))
if problems:
    summary = "FAIL, " + "; ".join(problems)
elif changed:
    summary = f"PASS, nothing differs below M1; {len(changed)} layers from M1 up differ"
else:
    summary = "PASS, no layer differs"

# table
header = ["Layer", "GDS", "Kind", "Shapes A", "Shapes B", "Texts A", "Texts B",
          "XOR shapes", "XOR um2", "Text diffs", "Result"]
widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
rule = "  ".join("=" * width for width in widths)
title = f"Layers of {args.top}, revision A against revision B"
script = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(__file__))), os.path.basename(__file__))
with open(args.table, "w") as table:
    table.write(f".. Generated by {script}: run it again rather than edit this file.\n\n")
    table.write(f"{title}\n{'=' * len(title)}\n\n")
    table.write(f":Revision A: {args.revision_a} (sha256 {digest(args.revision_a)[:16]})\n")
    table.write(f":Revision B: {args.revision_b} (sha256 {digest(args.revision_b)[:16]})\n")
    table.write(f":Top cell: {args.top}, ({outline.left:g}, {outline.bottom:g}) to ({outline.right:g}, {outline.top:g}) um in both\n")
    table.write(f":May differ: {'nothing' if args.identical else 'layers from M1 up, with their pins and labels'}\n")
    table.write(f":Result: {summary}\n\n")
    table.write("Counts are flat. XOR shapes are merged polygons; a text differs by place or string.\n\n")
    table.write(rule + "\n")
    table.write("  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip() + "\n")
    table.write(rule + "\n")
    for row in rows:
        table.write("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() + "\n")
    table.write(rule + "\n")

for row in rows:
    if row[-1] != "same":
        print(f"{row[1]:>7}  {row[0]:<16} {row[-1]:<8} XOR {row[7]} shapes, {row[8]} um2, {row[9]} texts")
print(f"{len(keys)} layers, {len(stamp_names)} stamp cells, {time.time() - started:.1f} s, "
      f"peak {resource.getrusage(resource.RUSAGE_SELF).ru_maxrss // 1024} MB, {args.threads} threads; table {args.table}")
if problems:
    fail("; ".join(problems))
print(summary)

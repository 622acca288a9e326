#!/usr/bin/env python3
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# DENSITY RULES
# The kit's density deck steps 800 um windows by 400 um from the lower left corner of the boundary,
# and adds a row and a column that end on the top and right edges.
window_size = 800.0
window_step = 400.0
window_rules = re.compile(r"^(AFil\.g[23]|M\dFil\.[hk])$")
boundary_layer = (189, 0)
die_layer = (189, 4)
measured_layers = [
    ("Activ", [(1, 0), (1, 20), (1, 22)], [], 25.0, 65.0),
    ("GatPoly", [(5, 0), (5, 22)], [], None, None),
    ("Metal1", [(8, 0), (8, 22)], [(8, 24)], 25.0, 75.0),
    ("Metal2", [(10, 0), (10, 22)], [(10, 24)], 25.0, 75.0),
    ("Metal3", [(30, 0), (30, 22)], [(30, 24)], 25.0, 75.0),
    ("Metal4", [(50, 0), (50, 22)], [(50, 24)], 25.0, 75.0),
    ("Metal5", [(67, 0), (67, 22)], [(67, 24)], 25.0, 75.0),
    ("TopMetal1", [(126, 0), (126, 22)], [(126, 24)], None, None),
]


def block_outline(layout, top, notch_x, notch_y):
    index = layout.find_layer(*die_layer)
    die = db.Region(top.shapes(index)) if index is not None else db.Region()
    if die.is_empty():
        sys.exit(f"density_copy: {top.name} has no die area on {die_layer[0]}/{die_layer[1]}")
    box = die.bbox()
    notch = db.Box(round(notch_x / layout.dbu), round(notch_y / layout.dbu), box.right, box.top)
    return db.Region(box) - db.Region(notch)


def windows(box, dbu):
    width = box.width()
    height = box.height()
    size = round(window_size / dbu)
    step = round(window_step / dbu)
    count_x = max(1 + (width - size) // step, 1)
    count_y = max(1 + (height - size) // step, 1)
    origins = {(box.left + i * step, box.bottom + j * step) for i in range(count_x) for j in range(count_y)}
    top_y = box.bottom + max(height - size, 0)
    right_x = box.left + max(width - size, 0)
    if height > size + (count_y - 1) * step:
        origins |= {(box.left + i * step, top_y) for i in range(max(2, count_x))}
    if width > size + (count_x - 1) * step:
        origins |= {(right_x, box.bottom + j * step) for j in range(max(2, count_y))}
    origins.add((right_x, top_y))
    result = [db.Box(x, y, x + size, y + size) for x, y in sorted(origins, key=lambda item: (item[1], item[0]))]
    return [window for window in result if box.contains(window.p1) and box.contains(window.p2)]


# COPY
def copy(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"density_copy: no cell {arguments.top} in {arguments.gds}")
    index = layout.find_layer(*boundary_layer)
    if index is not None and not db.Region(top.begin_shapes_rec(index)).is_empty():
        sys.exit(f"density_copy: {arguments.gds} already has shapes on {boundary_layer[0]}/{boundary_layer[1]}")
    outline = block_outline(layout, top, arguments.notch_x, arguments.notch_y)
    top.shapes(layout.layer(*boundary_layer)).insert(outline)
    layout.write(arguments.copy)
    print(f"density_copy: wrote {arguments.copy} with the L ({outline.area() * layout.dbu ** 2:.0f} um2) "
          f"on {boundary_layer[0]}/{boundary_layer[1]}")


# CLASSIFY
# A window that lies mostly inside the L is the block's. One that lies mostly in the notch is the
# chip's, because the notch's own layout will fill it. Global markers are the block's, except those
# of TopMetal2, which is the chip's layer.
# The deck selects its windows with KLayout's with_density, which divides by the whole window and
# counts any part outside the boundary as empty (its tile boundary only widens the bounding box).
# It then prints each selected window's density over the window's part inside the boundary, and the
# gap to the limit. A window of the block that crosses the notch's edge can therefore be selected
# while its own density over the L meets the limit: such a marker, with a gap of zero, is listed as
# "passes over the L" and fails nothing. Any other marker of the block fails the run, as does a
# marker whose gap cannot be read.
def field(text):
    return text.rsplit(":", 1)[1].strip(" '").split()[0]


def classify(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    outline = block_outline(layout, top, arguments.notch_x, arguments.notch_y)
    dbu = layout.dbu
    root = ElementTree.parse(arguments.report).getroot()
    items = root.find("items")
    if root.tag != "report-database" or items is None:
        sys.exit(f"density_copy: {arguments.report} is not a finished report database")
    block_markers = 0
    passing_markers = 0
    chip_markers = 0
    print(f"{'rule':10s} {'window (um)':32s} {'in L':>6s} {'ratio %':>8s} {'limit %':>8s}  owner")
    for item in items.findall("item"):
        rule = (item.findtext("category") or "").strip("'")
        texts = [value.text or "" for value in item.iter("value")]
        polygon = next((text for text in texts if text.startswith("polygon:")), None)
        ratio = next((field(text) for text in texts if "ratio_percent" in text), "?")
        limit = next((field(text) for text in texts if "limit_percent" in text), "?")
        gap = next((field(text) for text in texts if "gap_percent" in text and "area" not in text), None)
        if gap is None:
            sys.exit(f"density_copy: marker of {rule} has no gap to its limit")
        if polygon is None:
            sys.exit(f"density_copy: marker of {rule} has no polygon")
        box = db.DPolygon.from_s(polygon.split(":", 1)[1].strip().replace("'", "")).bbox()
        share = (outline & db.Region(box.to_itype(dbu))).area() * dbu * dbu / box.area()
        window = window_rules.match(rule) is not None
        owner = "chip" if (window and share < 0.5) or rule.startswith("TM2") else "block"
        if owner == "chip":
            chip_markers += 1
        elif window and share < 1.0 and float(gap) == 0.0:
            owner = "block, passes over the L"
            passing_markers += 1
        else:
            block_markers += 1
        print(f"{rule:10s} {str(box):32s} {100 * share:5.1f}% {ratio:>8s} {limit:>8s}  {owner}")
    print(f"density_copy: {block_markers} markers of the block, {passing_markers} of the block that pass over"
          f" the L, {chip_markers} of the chip")
    if block_markers:
        sys.exit(1)


# WINDOWS
# Each layer's density in every window of the deck, over the window's part inside the L, with the
# same layers as the deck counts. The deck reports only the windows that break a rule.
def measure(arguments):
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.cell(arguments.top)
    outline = block_outline(layout, top, arguments.notch_x, arguments.notch_y)
    dbu = layout.dbu
    boxes = windows(outline.bbox(), dbu)
    extent = outline.bbox()
    xs = sorted({box.left for box in boxes} | {box.right for box in boxes} | {extent.left, extent.right})
    ys = sorted({box.bottom for box in boxes} | {box.top for box in boxes} | {extent.bottom, extent.top})
    pieces = [db.Box(x0, y0, x1, y1) for y0, y1 in zip(ys, ys[1:]) for x0, x1 in zip(xs, xs[1:])]
    header = f"{'window (um)':34s} {'in L':>6s}" + "".join(f" {name:>9s}" for name, *_ in measured_layers)
    areas = {}
    for name, drawn, slits, _, _ in measured_layers:
        areas[name] = {}
        for piece in pieces:
            material = db.Region()
            for layer, datatype in drawn:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    material += db.Region(top.begin_shapes_rec_touching(index, piece))
            for layer, datatype in slits:
                index = layout.find_layer(layer, datatype)
                if index is not None:
                    material -= db.Region(top.begin_shapes_rec_touching(index, piece))
            areas[name][piece] = (material & outline & db.Region(piece)).area()
    print(header)
    block_windows = {name: [] for name, *_ in measured_layers}
    for box in boxes:
        clip_area = (outline & db.Region(box)).area()
        share = clip_area / box.area()
        row = f"{str(box.to_dtype(dbu)):34s} {100 * share:5.1f}%"
        for name, *_ in measured_layers:
            inside = sum(area for piece, area in areas[name].items() if box.contains(piece.p1) and box.contains(piece.p2))
            density = 100.0 * inside / clip_area
            row += f" {density:8.2f}%"
            if share >= 0.5:
                block_windows[name].append(density)
        print(row + ("" if share >= 0.5 else "  chip"))
    print()
    print(f"{'layer':10s} {'over L':>8s} {'block windows':>20s}")
    total = outline.area()
    for name, *_ in measured_layers:
        density = 100.0 * sum(areas[name].values()) / total
        spread = block_windows[name]
        window_text = f"{min(spread):8.2f} to {max(spread):6.2f}%" if spread else "no window"
        print(f"{name:10s} {density:7.2f}% {window_text:>20s}")


parser = argparse.ArgumentParser(prog="density_copy.py")
commands = parser.add_subparsers(dest="command", required=True)
for command, function in (("copy", copy), ("classify", classify), ("windows", measure)):
    sub = commands.add_parser(command)
    sub.add_argument("gds")
    if command == "copy":
        sub.add_argument("copy")
    if command == "classify":
        sub.add_argument("report")
    sub.add_argument("--top", default="lambro_ce")
    sub.add_argument("--notch-x", type=float, required=True)
    sub.add_argument("--notch-y", type=float, required=True)
    sub.set_defaults(function=function)
arguments = parser.parse_args()
arguments.function(arguments)

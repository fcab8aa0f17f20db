#!/usr/bin/env python3
"""Picture (SVG) of the region that a metal-only ECO changed.

Cells are grey outlines, the spares that the ECO used are filled, and every wire segment that the ECO
added is drawn in its layer's colour; segments it removed are dashed grey."""

import argparse
import collections
import re
import sys

COLOURS = {"Metal1": "#3060ff", "Metal2": "#e03030", "Metal3": "#20a020", "Metal4": "#d08000",
           "Metal5": "#a020c0"}


def sizes(lef_paths):
    found = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if size:
                found[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return found


def read_def(path):
    """Components (master, x, y, orientation) and each net's wire segments by layer."""
    components = {}
    segments = collections.defaultdict(collections.Counter)
    units = 1000.0
    section = None
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            section = None
        if section == "components":
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", line)
            if match:
                components[match.group(1).replace("\\", "")] = (
                    match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                net = match.group(1).replace("\\", "")
            match = re.search(r"(?:ROUTED|NEW)\s+(Metal\d)\s+\(\s*(\S+)\s+(\S+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)[^)]*\)", line)
            if match:
                layer, x1, y1, x2, y2 = match.groups()
                x1, y1 = int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                segments[net][(layer, x1 / units, y1 / units, x2 / units, y2 / units)] += 1
    return components, segments


def render_png(shapes, area, path, width):
    """The same picture as a PNG, drawn by KLayout."""
    import os
    import tempfile
    import klayout.db as db
    import klayout.lay as lay
    styles = [("cell", 0xc0c0c0, False, 1), ("spare", 0xff4040, True, 2), ("removed", 0x909090, False, 1)]
    styles += [(layer, int(colour[1:], 16), True, 2) for layer, colour in COLOURS.items()]
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    for number, (name, _, _, _) in enumerate(styles):
        layer = layout.layer(number + 1, 0)
        for x_a, y_a, x_b, y_b in shapes.get(name, []):
            if name in ("cell", "spare"):
                top.shapes(layer).insert(db.DBox(x_a, y_a, x_b, y_b))
            else:
                top.shapes(layer).insert(db.DPath([db.DPoint(x_a, y_a), db.DPoint(x_b, y_b)],
                                                  0.2 if name == "removed" else 0.6))
    handle, gds = tempfile.mkstemp(suffix=".gds")
    os.close(handle)
    layout.write(gds)
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.load_layout(gds, True)
    view.max_hier()
    for node in view.each_layer():
        number = node.source_layer - 1
        if 0 <= number < len(styles):
            name, colour, filled, width_px = styles[number]
            node.frame_color = colour
            node.fill_color = colour
            node.dither_pattern = 0 if filled else 1
            node.width = width_px
    view.zoom_box(db.DBox(*area))
    view.save_image(path, width, int(width * (area[3] - area[1]) / (area[2] - area[0])))
    os.remove(gds)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--log", required=True, help="the ECO stage's log, which names the used spares")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=40.0, help="um around the used spares")
    parser.add_argument("--scale", type=float, default=3.0, help="pixels a micron")
    parser.add_argument("--out", required=True)
    parser.add_argument("--png", help="also a PNG, drawn by KLayout")
    arguments = parser.parse_args()

    used = []
    for line in open(arguments.log):
        match = re.match(r"ECO: gate (\S+) \((\w+)\) on spare (\S+) ", line)
        if match:
            used.append((match.group(3), match.group(2)))
    if not used:
        print("FAIL no used spare in %s" % arguments.log)
        return 1
    cell_sizes = sizes(arguments.lef)
    components, after = read_def(arguments.after)
    _, before = read_def(arguments.before)
    boxes = []
    for name, _ in used:
        master, x, y, _ = components[name]
        width, height = cell_sizes[master]
        boxes.append((x, y, x + width, y + height))
    x0 = min(box[0] for box in boxes) - arguments.margin
    y0 = min(box[1] for box in boxes) - arguments.margin
    x1 = max(box[2] for box in boxes) + arguments.margin
    y1 = max(box[3] for box in boxes) + arguments.margin
    scale = arguments.scale

    def sx(x):
        return (x - x0) * scale

    def sy(y):
        return (y1 - y) * scale

    out = ['<svg xmlns="http://www.w3.org/2000/svg" width="%d" height="%d" viewBox="0 0 %d %d">' % (
        sx(x1), sy(y0), sx(x1), sy(y0)), '<rect width="100%" height="100%" fill="white"/>',
        "<!-- Generated by scripts/eco_picture.py from %s against %s -->" % (arguments.after, arguments.before)]
    spare_names = {name for name, _ in used}
    shapes = {"cell": [], "spare": [], "removed": []}
    for name, (master, x, y, _) in components.items():
        if master not in cell_sizes or master.startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        width, height = cell_sizes[master]
        if x + width < x0 or x > x1 or y + height < y0 or y > y1:
            continue
        shapes["spare" if name in spare_names else "cell"].append((x, y, x + width, y + height))
        fill = "#ffb0b0" if name in spare_names else "none"
        stroke = "#c00000" if name in spare_names else "#d0d0d0"
        out.append('<rect x="%.1f" y="%.1f" width="%.1f" height="%.1f" fill="%s" stroke="%s" stroke-width="%s"/>' % (
            sx(x), sy(y + height), width * scale, height * scale, fill, stroke, "1.5" if name in spare_names else "0.5"))
    added = removed = 0
    for net in set(before) | set(after):
        old = before.get(net, collections.Counter())
        new = after.get(net, collections.Counter())
        if old == new:
            continue
        for (layer, ax, ay, bx, by), _ in (new - old).items():
            added += 1
            shapes.setdefault(layer, []).append((ax, ay, bx, by))
            out.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="%s" stroke-width="2"/>' % (
                sx(ax), sy(ay), sx(bx), sy(by), COLOURS.get(layer, "black")))
        for (layer, ax, ay, bx, by), _ in (old - new).items():
            removed += 1
            shapes["removed"].append((ax, ay, bx, by))
            out.append('<line x1="%.1f" y1="%.1f" x2="%.1f" y2="%.1f" stroke="#909090" stroke-width="1" '
                       'stroke-dasharray="4,3"/>' % (sx(ax), sy(ay), sx(bx), sy(by)))
    for (name, kind), box in zip(used, boxes):
        out.append('<text x="%.1f" y="%.1f" font-size="11" font-family="sans-serif">%s %s</text>' % (
            sx(box[2]) + 2, sy(box[3]) + 10, kind, name))
    legend_y = 14
    for layer, colour in COLOURS.items():
        out.append('<text x="6" y="%d" font-size="12" font-family="sans-serif" fill="%s">%s</text>' % (
            legend_y, colour, layer))
        legend_y += 14
    out.append('<text x="6" y="%d" font-size="12" font-family="sans-serif" fill="#909090">removed</text>' % legend_y)
    out.append("</svg>")
    open(arguments.out, "w").write("\n".join(out) + "\n")
    if arguments.png:
        render_png(shapes, (x0, y0, x1, y1), arguments.png, int((x1 - x0) * scale))
    print("wrote %s: %d spares, %d segments added, %d removed, %.0f x %.0f um from (%.1f, %.1f)" % (
        arguments.out, len(used), added, removed, x1 - x0, y1 - y0, x0, y0))
    return 0


if __name__ == "__main__":
    sys.exit(main())

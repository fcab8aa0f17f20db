#!/usr/bin/env python3
# TopMetal2 spacing of wide lines

import argparse
import os
import sys

import klayout.db as db


TOP_METAL2 = (134, 0)
INDUCTOR = (27, 0)


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text):
        print(text)
        self.lines.append(text)

    def fail(self, text):
        self.failures += 1
        self.say("FAIL " + text)

    def close(self):
        verdict = "FAIL" if self.failures else "PASS"
        self.say("TopMetal2 spacing: %s (%d failures)" % (verdict, self.failures))
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def read_layout(args, report):
    layout = db.Layout()
    if args.gds:
        if not os.path.exists(args.gds):
            report.fail("missing input: GDS %s" % args.gds)
            return None
        report.say("reading %s" % args.gds)
        layout.read(args.gds)
        return layout

    # A DEF serves only while no GDS exists; it holds the wires but no cell or block layout.
    if not os.path.exists(args.def_file):
        report.fail("missing input: DEF %s" % args.def_file)
        return None
    options = db.LoadLayoutOptions()
    options.lefdef_config.lef_files = args.lef
    options.lefdef_config.map_file = args.map
    options.lefdef_config.read_lef_with_def = False
    report.say("reading %s with %d LEF files (no GDS yet: wires of the DEF only)" % (args.def_file, len(args.lef)))
    layout.read(args.def_file, options)
    return layout


def main():
    parser = argparse.ArgumentParser(description="Check the spacing of wide TopMetal2 lines")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="layout to check")
    source.add_argument("--def", dest="def_file", help="DEF to check where no GDS exists yet")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files for --def")
    parser.add_argument("--map", default="", help="layer map for --def")
    parser.add_argument("--top", help="top cell; default the layout's only top cell")
    parser.add_argument("--width", type=float, default=5.0, help="lines wider than this, um")
    parser.add_argument("--space", type=float, default=5.0, help="least space, um")
    parser.add_argument("--run", type=float, default=50.0, help="side by side for longer than this, um")
    parser.add_argument("--search", type=float, default=100.0, help="distance up to which pairs are listed, um")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()
    report = Report(args.report)

    layout = read_layout(args, report)
    if layout is None:
        return report.close()
    if args.top:
        if not layout.has_cell(args.top):
            report.fail("no cell %s" % args.top)
            return report.close()
        top = layout.cell(args.top)
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            report.fail("%d top cells, name one with --top" % len(tops))
            return report.close()
        top = tops[0]
    dbu = layout.dbu

    # Collect TopMetal2 outside inductors
    def region_of(pair):
        index = layout.find_layer(pair[0], pair[1])
        if index is None:
            return db.Region()
        return db.Region(top.begin_shapes_rec(index))

    metal = region_of(TOP_METAL2).merged()
    inductors = region_of(INDUCTOR)
    if not inductors.is_empty():
        metal = metal - inductors
    report.say("top cell %s: %d TopMetal2 polygons, %.0f um2" % (top.name, metal.count(), metal.area() * dbu * dbu))
    if metal.is_empty():
        report.fail("no TopMetal2 in %s, which must carry the die's straps" % top.name)
        return report.close()

    # Keep the parts wider than the width: an opening by half of it removes narrower ones
    half = int(round(args.width / 2.0 / dbu))
    wide = metal.sized(-half).sized(half) & metal
    report.say("wide parts (over %.1f um): %d polygons" % (args.width, wide.merged().count()))

    # Find the facing edges that run side by side for longer than the run
    # A pair counts where at least one of its edges lies on a wide part.
    search = int(round(args.search / dbu))
    run = int(round(args.run / dbu)) + 1
    pairs = metal.space_check(search, False, db.Metrics.Projection, None, run, None)
    wide_edges = wide.edges()
    counted = []
    for pair in pairs.each():
        first = db.Edges([pair.first])
        second = db.Edges([pair.second])
        if first.inside_part(wide.sized(1)).is_empty() and second.inside_part(wide.sized(1)).is_empty():
            continue
        run_length = min(pair.first.length(), pair.second.length())
        counted.append((pair.distance() * dbu, run_length * dbu, pair))
    counted.sort(key=lambda item: item[0])
    report.say("pairs with a wide line side by side for over %.0f um within %.0f um: %d" % (
        args.run, args.search, len(counted)))

    if counted:
        distance, run_length, pair = counted[0]
        box = pair.bbox()
        report.say("closest pair: %.3f um apart over %.1f um, at (%.2f, %.2f) to (%.2f, %.2f)" % (
            distance, run_length, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    else:
        report.say("closest pair: none within %.0f um" % args.search)
    for distance, run_length, pair in counted:
        if distance < args.space - 1e-9:
            box = pair.bbox()
            report.fail("%.3f um apart over %.1f um, under %.1f, at (%.2f, %.2f) to (%.2f, %.2f)" % (
                distance, run_length, args.space, box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
    return report.close()


if __name__ == "__main__":
    sys.exit(main())

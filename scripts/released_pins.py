#!/usr/bin/env python3
# Released pin positions from a final layout

import argparse
import re
import sys


def fail(text):
    print("released pins: FAIL " + text, file=sys.stderr)
    sys.exit(1)


# Read the signal pins of a DEF: name, layer, centre and size in microns
def read_pins(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail("cannot read %s: %s" % (path, error))
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    section = re.search(r"^PINS (\d+) ;\n(.*?)^END PINS", text, re.M | re.S)
    if not units or not section:
        fail("%s has no UNITS or PINS section" % path)
    scale = float(units.group(1))
    pins = []
    body = section.group(2)
    if not body.startswith("    - "):
        fail("%s: the PINS section does not start with a pin" % path)
    for entry in body[len("    - "):].split("\n    - "):
        head = entry.split("\n", 1)[0]
        name = head.split()[0]
        if "+ SPECIAL" in head or "USE SIGNAL" not in entry:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", entry)
        if not layer or not placed:
            fail("%s: pin %s has no single layer shape and place" % (path, name))
        x0, y0, x1, y1 = (int(value) for value in layer.groups()[1:])
        if placed.group(3) != "N" or x0 != -x1 or y0 != -y1:
            fail("%s: pin %s is not a centred shape in orientation N" % (path, name))
        pins.append((name, layer.group(1), int(placed.group(1)) / scale, int(placed.group(2)) / scale,
                     (x1 - x0) / scale, (y1 - y0) / scale))
    count = int(section.group(1))
    if not pins:
        fail("%s: no signal pin read of %d" % (path, count))
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the released layout")
    parser.add_argument("--run", required=True, help="name of the released run, for the file's title")
    parser.add_argument("--out", required=True, help="Tcl file to write")
    args = parser.parse_args()

    pins = read_pins(args.layout)
    with open(args.out, "w") as stream:
        stream.write("# Released pin positions of %s\n" % args.run)
        stream.write("# Written by scripts/released_pins.py from that run's final layout; do not edit by hand.\n")
        for name, layer, x, y, width, height in sorted(pins):
            stream.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}\n"
                         % (name, layer, x, y, width, height))
    print("released pins: wrote %d signal pins of %s to %s" % (len(pins), args.layout, args.out))


if __name__ == "__main__":
    main()

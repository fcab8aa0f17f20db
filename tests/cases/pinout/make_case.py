#!/usr/bin/env python3
# Bad case of the pin order

import argparse
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
from check_floorplan import Design  # noqa: E402


def section(text, name):
    statements = Design.section(text, name)
    if not statements:
        sys.exit("no %s section" % name)
    return [statement + " ;" for statement in statements]


def write(path, header, components, pins):
    with open(path, "w") as handle:
        handle.write(header)
        handle.write("COMPONENTS %d ;\n" % len(components))
        handle.writelines("    %s\n" % line for line in components)
        handle.write("END COMPONENTS\n")
        handle.write("PINS %d ;\n" % len(pins))
        handle.writelines("    %s\n" % line for line in pins)
        handle.write("END PINS\nEND DESIGN\n")
    print("wrote %s with %d components and %d pins" % (path, len(components), len(pins)), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Write a trimmed copy of the top DEF, and one with pins moved.")
    parser.add_argument("--def", dest="design", required=True, help="the top's final DEF")
    parser.add_argument("--pins", required=True, help="PINS fragment whose pins replace those of the same name")
    parser.add_argument("--partition", default="dls_ring", help="master of the partition instances to keep")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Keep the header, the partition instances and the pins
    with open(args.design) as handle:
        text = handle.read()
    header = "".join(line + "\n" for line in text.splitlines()
                     if re.match(r"(VERSION|DIVIDERCHAR|BUSBITCHARS|DESIGN|UNITS|DIEAREA) ", line))
    components = [line for line in section(text, "COMPONENTS") if line.split()[2] == args.partition]
    pins = section(text, "PINS")

    # Replace the moved pins
    with open(args.pins) as handle:
        moved = {line.split()[1]: line for line in section(handle.read(), "PINS")}
    names = [line.split()[1] for line in pins]
    missing = sorted(set(moved) - set(names))
    if missing:
        sys.exit("pins %s are not in %s" % (" ".join(missing), args.design))
    os.makedirs(args.out, exist_ok=True)
    write(os.path.join(args.out, "trimmed.def"), header, components, pins)
    write(os.path.join(args.out, "moved.def"), header, components,
          [moved.get(name, line) for name, line in zip(names, pins)])
    print("moved %s" % " ".join(sorted(moved)), flush=True)


if __name__ == "__main__":
    main()

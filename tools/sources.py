#!/usr/bin/env python3
# Synthesis source list
import argparse
import glob
import json
import os
import sys


def description(level, top, design=None):
    """Return the design description that names this level, or None."""
    candidates = [f"designs/{level}.json"]
    if level == top:
        candidates.insert(0, design or "design.json")
    for path in candidates:
        if os.path.isfile(path):
            with open(path) as stream:
                return path, json.load(stream)
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("--top", default="acamar_dls")
    parser.add_argument("--files", action="store_true")
    parser.add_argument("--flags", action="store_true")
    parser.add_argument("--design", help="description of the top in place of design.json")
    arguments = parser.parse_args()

    path, design = description(arguments.level, arguments.top, arguments.design)
    if design is None:
        # Packages first, since later files import them
        files = sorted(glob.glob("rtl/*.sv"), key=lambda name: (not name.endswith("_pkg.sv"), name))
        includes = []
        defines = []
    else:
        files = list(design.get("files") or [])
        includes = list(design.get("inc") or [])
        defines = design.get("defines") or []
        if isinstance(defines, dict):
            defines = [f"{name}={value}" for name, value in defines.items()]
    if not files:
        sys.exit(f"sources.py: no RTL for {arguments.level} ({path or 'rtl/*.sv'})")
    missing = [name for name in files if not os.path.isfile(name)]
    if missing:
        sys.exit(f"sources.py: missing in {path}: {' '.join(missing)}")

    if arguments.files:
        print("\n".join(files))
        return
    if arguments.flags:
        for name in includes:
            print(f"-I {name}")
        for name in defines:
            print(f"-D {name}")
        print("\n".join(files))
        return
    for name in includes:
        print(f"include {name}")
    for name in defines:
        print(f"define {name}")
    for name in files:
        print(f"file {name}")


if __name__ == "__main__":
    main()

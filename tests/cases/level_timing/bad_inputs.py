#!/usr/bin/env python3
# Bad inputs for the level timing summary

import argparse
import copy
import hashlib
import json
import os
import sys


def read(path):
    with open(path) as handle:
        return json.load(handle)


def write(path, data):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        json.dump(data, handle, indent=2, sort_keys=True)
        handle.write("\n")
    print("wrote %s" % path)


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Write a sign-off report that agrees with the run's own worst slacks
def signoff_report(level, items, layout, case):
    figures = {}
    for item in items.values():
        for side in ("setup", "hold"):
            figures["%s_slack_%s_%s_ns" % (side, item["mode"], item["corner_name"])] = item["%s_ns" % side]
    return {"case": case, "name": level, "figures": figures, "inputs": {"flow/%s/final.def" % level: digest(layout)}}


def main():
    parser = argparse.ArgumentParser(description="Write bad inputs for the level timing summary from a finished run")
    parser.add_argument("--folder", required=True, help="figures of a finished level timing run")
    parser.add_argument("--level", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read the run's figures
    modes = args.modes.split()
    corners = args.corners.split()
    items = {}
    for mode in modes:
        for corner in corners:
            path = os.path.join(args.folder, args.level, "%s_%s.json" % (mode, corner))
            if not os.path.exists(path):
                print("FAIL no figures %s; run the level timing first" % path)
                return 1
            items[(mode, corner)] = read(path)
    if "func" not in modes or len(corners) < 2:
        print("FAIL the cases need the func mode and two corners")
        return 1
    layouts = {item["layout"] for item in items.values()}
    if len(layouts) != 1:
        print("FAIL the figures of %s name %d layouts" % (args.level, len(layouts)))
        return 1
    layout = layouts.pop()
    if any("functional_hold_ns" not in item for item in items.values()):
        print("FAIL the figures in %s have no functional section; run the level timing again" % args.folder)
        return 1

    # Write a sign-off report that agrees, and one whose func hold is 0.003 ns above the run's
    agreeing = signoff_report(args.level, items, layout, "the run's own worst slacks")
    write(os.path.join(args.out, "signoff.json"), agreeing)
    mismatch = signoff_report(args.level, items, layout, "the run's own worst slacks, one hold raised by 0.003 ns")
    key = "hold_slack_func_%s_ns" % items[("func", corners[0])]["corner_name"]
    mismatch["figures"][key] = round(mismatch["figures"][key] + 0.003, 6)
    write(os.path.join(args.out, "signoff_mismatch.json"), mismatch)

    # Drop the functional section of func at the first corner
    broken = copy.deepcopy(items)
    item = broken[("func", corners[0])]
    for key in [key for key in item if key.startswith("functional_")]:
        del item[key]
    for (mode, corner), item in broken.items():
        write(os.path.join(args.out, "functional_missing", args.level, "%s_%s.json" % (mode, corner)), item)

    # Give the functional hold slack of func at the second corner as text
    broken = copy.deepcopy(items)
    item = broken[("func", corners[1])]
    item["functional_hold_ns"] = "%s ns" % item["functional_hold_ns"]
    for (mode, corner), item in broken.items():
        write(os.path.join(args.out, "functional_unparsable", args.level, "%s_%s.json" % (mode, corner)), item)
    return 0


if __name__ == "__main__":
    sys.exit(main())

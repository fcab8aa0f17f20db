#!/usr/bin/env python3
"""Give a partition design description the bench of another top: that top's other sources, its
defines and its bench files, so that the partition's power runs on that top's workload."""

import argparse
import json
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="partition design description, changed in place")
    parser.add_argument("--top", required=True, help="design description of the top whose bench to take")
    args = parser.parse_args()
    with open(args.design) as stream:
        design = json.load(stream)
    with open(args.top) as stream:
        top = json.load(stream)
    own = set(design["files"])
    if not own <= set(top["files"]):
        sys.exit("partition_bench.py: %s does not hold every source of %s" % (args.top, args.design))
    bench = design["bench"]
    bench["files"] = [name for name in top["files"] if name not in own] + list(top["bench"]["files"])
    defines = list(top.get("defines") or []) + list(top["bench"].get("defines") or [])
    if defines:
        bench["defines"] = sorted(set(defines), key=defines.index)
    with open(args.design, "w") as stream:
        json.dump(design, stream, indent=2)
        stream.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Workload power of each partition copy
import argparse
import json
import os
import sys


def figure(path, name):
    with open(path) as handle:
        report = json.load(handle)
    value = report.get("figures", {}).get(name)
    if not isinstance(value, (int, float)):
        raise ValueError("%s has no figure %s" % (path, name))
    return float(value), report.get("verdict", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--copies", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--partition", default=None)
    parser.add_argument("--suffix", default="", help="suffix of the copies' run folders, such as _150")
    args = parser.parse_args()

    copies = args.copies.split()
    partition = args.partition or os.path.join(args.signoff, "dls_ring", "report.json")
    failed = False
    powers = {}

    # Read each copy's run
    for copy in copies:
        path = os.path.join(args.signoff, "power_u_ring_%s%s" % (copy, args.suffix), "report.json")
        try:
            powers[copy], verdict = figure(path, "power_mw")
        except (OSError, ValueError) as error:
            print("FAIL u_ring_%s: %s" % (copy, error))
            failed = True
            continue
        print("u_ring_%s: %.3f mW (%s)" % (copy, powers[copy], verdict))

    # Take the top's own share from its run and the partition figure that it counted
    try:
        top, _ = figure(args.top, "power_mw")
        counted, _ = figure(partition, "power_mw")
    except (OSError, ValueError) as error:
        print("FAIL top: %s" % error)
        return 1
    if failed or len(powers) != 4:
        print("FAIL: %d of 4 copies measured" % len(powers))
        return 1
    own = top - 4 * counted
    busiest = max(powers, key=powers.get)
    print("top: %.3f mW with each copy at %.3f mW, its own cells and memories %.3f mW" % (top, counted, own))
    print("block as the top plus the four copies: %.3f mW" % (own + sum(powers.values())))
    print("busiest copy: u_ring_%s at %.3f mW; block with every copy at that figure: %.3f mW"
          % (busiest, powers[busiest], own + 4 * powers[busiest]))
    return 0


if __name__ == "__main__":
    sys.exit(main())

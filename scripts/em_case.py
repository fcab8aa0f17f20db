#!/usr/bin/env python3
# Partition DEF with narrowed Metal1 rails
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="source", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--width", type=int, default=100, help="rail width in DEF units")
    args = parser.parse_args()

    with open(args.source) as handle:
        text = handle.read()
    start = text.find("\nSPECIALNETS ")
    end = text.find("\nEND SPECIALNETS", start)
    if start < 0 or end < 0:
        print("FAIL bad case: no SPECIALNETS section in %s" % args.source)
        return 1

    # Narrow every followpin rail of both supply nets
    pattern = re.compile(r"((?:ROUTED|NEW) Metal1 )(\d+)( \+ SHAPE FOLLOWPIN)")
    section, count = pattern.subn(lambda match: match.group(1) + str(args.width) + match.group(3), text[start:end])
    if count == 0:
        print("FAIL bad case: no Metal1 followpin rail in %s" % args.source)
        return 1
    with open(args.out, "w") as handle:
        handle.write(text[:start] + section + text[end:])
    print("bad case: %d Metal1 rails of %s narrowed to %.3f um in %s" % (count, args.source, args.width / 1000.0, args.out))
    return 0


if __name__ == "__main__":
    sys.exit(main())

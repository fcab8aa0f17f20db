#!/usr/bin/env python3
"""Table of a hand-off's files with their SHA-256, and whether each equals an earlier release's."""

import argparse
import re
import sys


def earlier(path):
    """File names and SHA-256 from an earlier release record's hand-off table."""
    found = {}
    lines = open(path).read().split("\n")
    for index, line in enumerate(lines[:-1]):
        name = re.match(r"\s+\* - ``(.+?)``$", line)
        digest = re.match(r"\s+- ``([0-9a-f]{64})``", lines[index + 1])
        if name and digest:
            found[name.group(1)] = digest.group(1)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--manifest", required=True, help="MANIFEST of the new hand-off")
    parser.add_argument("--earlier", required=True, help="record of the earlier release, with its hand-off table")
    parser.add_argument("--release", default="1.3", help="the earlier release's number, for the heading")
    arguments = parser.parse_args()
    before = earlier(arguments.earlier)
    if not before:
        print("FAIL no hand-off table in %s" % arguments.earlier)
        return 1
    rows = []
    for line in open(arguments.manifest):
        if line.startswith("#") or not line.strip():
            continue
        digest, name = line.split()[:2]
        # An earlier hand-off without product folders names each file alone
        key = name if name in before else name.rsplit("/", 1)[-1]
        same = "yes" if before.get(key) == digest else "no" if key in before else "new"
        rows.append((name, digest, same))
    print(".. list-table::\n   :header-rows: 1\n")
    print("   * - File\n     - SHA-256\n     - Equal to release %s's" % arguments.release)
    for name, digest, same in rows:
        print("   * - ``%s``\n     - ``%s``\n     - %s" % (name, digest, same))
    print("\n%d files, %d equal to release %s's" % (len(rows), sum(1 for row in rows if row[2] == "yes"),
                                                  arguments.release))
    return 0


if __name__ == "__main__":
    sys.exit(main())

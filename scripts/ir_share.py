#!/usr/bin/env python3
# Static drop of each level against its share

import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check_level(name, report_path, layout, limit, say, fail):
    if not os.path.exists(report_path):
        fail("%s: no sign-off report %s" % (name, report_path))
        return
    try:
        with open(report_path) as handle:
            signoff = json.load(handle)
    except (OSError, ValueError) as error:
        fail("%s: sign-off report %s unreadable: %s" % (name, report_path, error))
        return

    # Check that the report measured the current layout
    inputs = {os.path.normpath(key): value for key, value in signoff.get("inputs", {}).items()}
    layout = os.path.normpath(layout)
    if not os.path.exists(layout):
        fail("%s: no layout %s to compare the report with" % (name, layout))
        return
    if layout not in inputs:
        fail("%s: %s does not name the layout %s among its inputs" % (name, report_path, layout))
        return
    if inputs[layout] != sha256(layout):
        fail("%s: %s measured another version of %s" % (name, report_path, layout))
        return

    # Read the drop
    drop = signoff.get("figures", {}).get("ir_drop_pct")
    if not isinstance(drop, (int, float)) or isinstance(drop, bool):
        fail("%s: %s has no figure ir_drop_pct (verdict %s)" % (name, report_path, signoff.get("verdict", "none")))
        return
    text = "%s: static drop %.3f %% of the supply, share %.2f %% (from %s)" % (name, drop, limit, report_path)
    if drop > limit:
        fail(text)
    else:
        say("PASS " + text)


def main():
    parser = argparse.ArgumentParser(description="Compare each level's static drop with its share")
    parser.add_argument("--level", action="append", required=True, metavar="NAME=REPORT=LAYOUT",
                        help="level, its sign-off report.json and the DEF that the report must have read")
    parser.add_argument("--limit", type=float, required=True, help="share of each level in percent")
    parser.add_argument("--report", help="report file")
    args = parser.parse_args()

    lines = []
    failures = []

    def say(text):
        print(text)
        lines.append(text)

    def fail(text):
        failures.append(text)
        say("FAIL " + text)

    for item in args.level:
        parts = item.split("=")
        if len(parts) != 3:
            fail("--level wants NAME=REPORT=LAYOUT, not %s" % item)
            continue
        check_level(parts[0], parts[1], parts[2], args.limit, say, fail)
    say("static drop share: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    if args.report:
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

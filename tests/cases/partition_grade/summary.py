#!/usr/bin/env python3
# Partition run and record of a top sign-off run
import json
import re
import sys


def main():
    label, path = sys.argv[1:3]
    try:
        with open(path) as handle:
            report = json.load(handle)
        checks = report["checks"]
        levels = checks["levels"]["items"]
        record = checks["record"]["status"]
    except (OSError, ValueError, KeyError) as error:
        print("%s: no levels and record in %s (%s)" % (label, path, error))
        return 1

    # Name the partition run that the top counted, then the figures and the record
    for item in levels:
        match = re.match(r"(\S+) says", item["text"])
        print("%s: %s counted from %s" % (label, item["name"], match.group(1) if match else item["text"]))
    print("%s: power %.3f mW" % (label, report.get("figures", {}).get("power_mw", float("nan"))))
    print("%s: record %s" % (label, record))
    return 0


if __name__ == "__main__":
    sys.exit(main())

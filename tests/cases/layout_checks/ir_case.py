#!/usr/bin/env python3
# Static drop share case

import hashlib
import json
import os
import sys


def main():
    folder = sys.argv[1]

    # One level a report: over its share, of another layout, without the figure, within its share
    levels = {
        "over": (True, {"ir_drop_pct": 1.8}),
        "stale": (False, {"ir_drop_pct": 1.2}),
        "unmeasured": (True, {}),
        "within": (True, {"ir_drop_pct": 1.2}),
    }
    for name, (current, figures) in levels.items():
        layout = os.path.join(folder, "layout", name, "final.def")
        os.makedirs(os.path.dirname(layout), exist_ok=True)
        with open(layout, "w") as handle:
            handle.write("VERSION 5.8 ;\nDESIGN %s ;\nEND DESIGN\n" % name)
        with open(layout, "rb") as handle:
            digest = hashlib.sha256(handle.read()).hexdigest()
        report = os.path.join(folder, "signoff", name, "report.json")
        os.makedirs(os.path.dirname(report), exist_ok=True)
        with open(report, "w") as handle:
            json.dump({"verdict": "FAIL", "inputs": {layout: digest if current else "0" * 64},
                       "figures": figures}, handle)
    print("wrote the layouts and reports of %s" % ", ".join(sorted(levels)))


if __name__ == "__main__":
    main()

#!/usr/bin/env python3
# Level timing tables

import argparse
import hashlib
import json
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_summary import Report  # noqa: E402


def number(value, digits=3):
    return "-" if value is None else "%.*f" % (digits, value)


def is_number(value):
    return isinstance(value, (int, float)) and not isinstance(value, bool)


def load_json(report, path, what):
    if not os.path.exists(path):
        report.fail("%s: missing (%s)" % (what, path))
        return None
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        report.fail("%s: unreadable: %s" % (what, error))
        return None


def digest(path):
    with open(path, "rb") as handle:
        return hashlib.sha256(handle.read()).hexdigest()


# Compare the worst slacks with those of the sign-off run
def compare(level, item, signoff, tolerance):
    figures = signoff.get("figures", {})
    rows = []
    faults = []
    for side in ("setup", "hold"):
        key = "%s_slack_%s_%s_ns" % (side, item["mode"], item["corner_name"])
        here = item["%s_ns" % side]
        theirs = figures.get(key)
        label = "%s %s %s: %s slack" % (level, item["mode"], item["corner"], side)
        if theirs is None:
            faults.append("%s: sign-off's report has no %s" % (label, key))
            rows.append((here, None, None))
            continue
        if here is None:
            faults.append("%s: not timed here, %.6f ns in sign-off's report" % (label, theirs))
            rows.append((here, theirs, None))
            continue
        difference = here - theirs
        rows.append((here, theirs, difference))
        if abs(difference) > tolerance:
            faults.append("%s %.6f ns here, %.6f ns in sign-off's report, %.6f ns apart (at most %.3f)"
                          % (label, here, theirs, abs(difference), tolerance))
    return rows, faults


# Check that the layout timed here is the one that sign-off extracted
def check_layout(report, level, item, signoff, checked):
    layout = item.get("layout", "")
    if layout in checked:
        return
    checked.add(layout)
    known = [value for key, value in signoff.get("inputs", {}).items() if key.endswith(".def")]
    if not os.path.exists(layout):
        report.fail("%s: layout %s is gone" % (level, layout))
    elif not known:
        report.fail("%s: sign-off's report names no final.def among its inputs" % level)
    elif digest(layout) not in known:
        report.fail("%s: %s is not the layout that sign-off extracted" % (level, layout))


# Check the functional section of one session's figures
FUNCTIONAL_KEYS = ("functional_endpoints", "functional_setup_ns", "functional_setup_start", "functional_setup_end",
                   "functional_hold_ns", "functional_hold_start", "functional_hold_end")


def check_functional(label, item):
    missing = [key for key in FUNCTIONAL_KEYS if key not in item]
    if missing:
        return ["%s: no functional figures (%s missing)" % (label, ", ".join(missing))]
    faults = []
    count = item["functional_endpoints"]
    if not isinstance(count, int) or isinstance(count, bool) or count <= 0:
        faults.append("%s: functional endpoints counted as %r" % (label, count))
    for side in ("setup", "hold"):
        value = item["functional_%s_ns" % side]
        if value is None:
            faults.append("%s: no functional endpoint timed for %s" % (label, side))
        elif not is_number(value):
            faults.append("%s: functional %s slack %r is not a number" % (label, side, value))
        for end in ("start", "end"):
            name = item["functional_%s_%s" % (side, end)]
            if not isinstance(name, str) or not name:
                faults.append("%s: functional %s path has no %spoint" % (label, side, end))
    return faults


def judge(report, label, value, what):
    if value is None:
        report.fail("%s: no %s" % (label, what))
    elif value < 0:
        report.fail("%s: %s %.3f ns" % (label, what, value))


def summary(args):
    report = Report("level timing", args.report)
    signoff_reports = dict(entry.split("=", 1) for entry in args.signoff)
    modes = args.modes.split()
    corners = args.corners.split()
    for level in args.levels.split():
        report.say("")
        report.say("%s: slacks in ns; borrow is the most that a lockup latch borrows" % level)
        if level in args.loop:
            report.say("The accumulate loop is measured in %s only." % ", ".join(args.loop_modes.split()))
        signoff = None
        if level not in signoff_reports:
            report.fail("%s: no sign-off report given" % level)
        else:
            signoff = load_json(report, signoff_reports[level], "%s sign-off report" % level)
        items = []
        for mode in modes:
            for corner in corners:
                path = os.path.join(args.folder, level, "%s_%s.json" % (mode, corner))
                item = load_json(report, path, "%s %s %s figures" % (level, mode, corner))
                if item is not None:
                    items.append(item)
        if not items:
            continue

        report.say("%-6s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" % (
            "mode", "corner", "setup", "past", "hold", "borrow", "after", "after", "loop", "loop"))
        report.say("%-6s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" % (
            "", "", "all", "latches", "all", "max", "setup", "hold", "data", "selects"))
        for item in items:
            report.say("%-6s %-6s %9s %9s %9s %9s %9s %9s %9s %9s" % (
                item["mode"], item["corner"], number(item["setup_ns"]), number(item["setup_past_latches_ns"]),
                number(item["hold_ns"]), number(item["borrow_max_ns"]), number(item["after_latch_setup_ns"]),
                number(item["after_latch_hold_ns"]), number(item["loop_setup_ns"]),
                number(item["loop_others_setup_ns"])))

        report.say("")
        report.say("Functional endpoints: neither scan data, scan enable nor latch pins, and no path from a latch")
        report.say("%-6s %-6s %-5s %9s %10s %9s  %s" % (
            "mode", "corner", "check", "all", "functional", "endpoints", "worst functional path"))
        functional_faults = [check_functional("%s %s %s" % (level, item["mode"], item["corner"]), item)
                             for item in items]
        for item in items:
            for side, every in (("setup", item["setup_ns"]), ("hold", item["hold_ns"])):
                value = item.get("functional_%s_ns" % side)
                start = item.get("functional_%s_start" % side)
                end = item.get("functional_%s_end" % side)
                shown = number(value) if value is None or is_number(value) else "?"
                report.say("%-6s %-6s %-5s %9s %10s %9s  %s" % (
                    item["mode"], item["corner"], side, number(every), shown, item.get("functional_endpoints", "?"),
                    "%s -> %s" % (start, end) if start and end else "?"))
        libraries = sorted({str(item.get("cell_library") or "not recorded") for item in items})
        report.say("Cell library: %s" % ", ".join(libraries))

        report.say("")
        report.say("Worst slacks against sign-off's report (at most %.3f ns apart)" % args.tolerance)
        report.say("%-6s %-6s %10s %10s %10s %10s %10s %10s" % (
            "mode", "corner", "setup", "sign-off", "apart", "hold", "sign-off", "apart"))
        checked = set()
        for item in items:
            if signoff is None:
                continue
            rows, faults = compare(level, item, signoff, args.tolerance)
            cells = []
            for here, theirs, difference in rows:
                cells += [number(here, 4), number(theirs, 4), number(difference, 4)]
            report.say("%-6s %-6s %10s %10s %10s %10s %10s %10s" % (item["mode"], item["corner"], *cells))
            for fault in faults:
                report.fail(fault)
            check_layout(report, level, item, signoff, checked)

        shifts = [item for item in items if item["mode"] == "shift"]
        if shifts:
            report.say("")
            report.say("Shift: paths into and out of the lockup latches, and every scan path")
            report.say("%-6s %-6s %9s %9s %9s %9s %9s %9s %9s" % (
                "mode", "corner", "into", "into", "borrow", "out", "out", "scan", "scan"))
            report.say("%-6s %-6s %9s %9s %9s %9s %9s %9s %9s" % (
                "", "", "setup", "hold", "left", "setup", "hold", "setup", "hold"))
            for item in shifts:
                report.say("%-6s %-6s %9s %9s %9s %9s %9s %9s %9s" % (
                    item["mode"], item["corner"], number(item["into_latch_setup_ns"]),
                    number(item["into_latch_hold_ns"]), number(item["borrow_headroom_ns"]),
                    number(item["after_latch_setup_ns"]), number(item["after_latch_hold_ns"]),
                    number(item["scan_setup_ns"]), number(item["scan_hold_ns"])))

        report.say("")
        report.say("Worst paths")
        for item, faults in zip(items, functional_faults):
            label = "%s %s %s" % (level, item["mode"], item["corner"])
            report.say("%-6s %-6s past the latches: %s -> %s" % (
                item["mode"], item["corner"], item["setup_past_latches_start"], item["setup_past_latches_end"]))
            report.say("%13s after a latch: setup at %s, hold at %s; %s borrows most" % (
                "", item["after_latch_setup_end"], item["after_latch_hold_end"], item["borrow_max_latch"] or "no latch"))
            if item["loop_measured"]:
                report.say("%13s loop data: %s -> %s" % ("", item["loop_start"], item["loop_end"]))
                report.say("%13s loop selects: %s -> %s" % ("", item["loop_others_start"], item["loop_others_end"]))
            if item["mode"] == "shift":
                report.say("%13s scan: setup at %s, hold at %s" % ("", item["scan_setup_end"], item["scan_hold_end"]))

            # Judge the margins that sign-off's worst slacks hide
            for fault in faults:
                report.fail(fault)
            if not faults:
                judge(report, label, item["functional_setup_ns"], "functional setup slack")
                judge(report, label, item["functional_hold_ns"], "functional hold slack")
            judge(report, label, item["setup_past_latches_ns"], "setup slack past the latches")
            judge(report, label, item["after_latch_setup_ns"], "setup slack after the lockup latches")
            judge(report, label, item["after_latch_hold_ns"], "hold slack after the lockup latches")
            if item["borrow_max_ns"] is None:
                report.fail("%s: no lockup latch borrowing measured" % label)
            if item["parasitic_gaps"]:
                report.fail("%s: %d loaded nets had no parasitics" % (label, item["parasitic_gaps"]))
            if level in args.loop and item["mode"] in args.loop_modes.split():
                if not item["loop_measured"]:
                    report.fail("%s: the accumulate loop was not measured" % label)
                else:
                    judge(report, label, item["loop_setup_ns"], "setup slack of the accumulate loop")
                    judge(report, label, item["loop_others_setup_ns"], "setup slack of the accumulate loop's selects")
            if item["mode"] == "shift":
                judge(report, label, item["scan_setup_ns"], "setup slack of the scan paths")
                judge(report, label, item["scan_hold_ns"], "hold slack of the scan paths")
    return report.close()


def main():
    parser = argparse.ArgumentParser(description="Tabulate and judge the timing of each level alone")
    parser.add_argument("--folder", required=True)
    parser.add_argument("--levels", required=True)
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--signoff", action="append", default=[], help="LEVEL=sign-off report.json")
    parser.add_argument("--loop", action="append", default=[], help="level whose accumulate loop is measured")
    parser.add_argument("--loop-modes", default="func", help="modes in which the loop is measured")
    parser.add_argument("--tolerance", type=float, default=0.002)
    parser.add_argument("--report")
    return summary(parser.parse_args())


if __name__ == "__main__":
    sys.exit(main())

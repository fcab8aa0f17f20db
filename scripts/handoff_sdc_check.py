#!/usr/bin/env python3
# Hand-off constraints against the sign-off timing

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# Sign-off corner of each session corner, as the extraction and the figures name it
SIGNOFF_CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}


class Report:
    def __init__(self, path):
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text=""):
        print(text, flush=True)
        self.lines.append(text)

    def fail(self, text):
        self.failures += 1
        self.say("FAIL " + text)

    def close(self):
        verdict = "FAIL" if self.failures else "PASS"
        self.say("hand-off constraints: %s (%d failures)" % (verdict, self.failures))
        if self.path:
            os.makedirs(os.path.dirname(os.path.abspath(self.path)), exist_ok=True)
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def run_session(args, level, mode, corner, sdc, name):
    """Time one level, mode and corner under one constraints file; return (figures, problem)."""
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    figures = os.path.join(folder, "%s_%s_%s.json" % (name, mode, corner))
    log = figures[:-5] + ".log"
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_LEVEL": level, "HANDOFF_MODE": mode, "HANDOFF_CORNER": corner, "HANDOFF_SDC": sdc,
        "HANDOFF_FLOW": args.flow, "HANDOFF_PARASITICS": os.path.join(args.signoff, level, "parasitics"),
        "HANDOFF_BLOCK": args.blocks.get(level, ""), "HANDOFF_FIGURES": figures,
    })
    command = [args.openroad, "-no_splash", "-no_init", "-threads", str(args.threads), "-exit",
               "scripts/handoff_sdc_check.tcl"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, env=environment, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except subprocess.TimeoutExpired:
        return None, "timed out after %d s (see %s)" % (args.timeout, log)
    if status != 0 or not os.path.exists(figures):
        with open(log) as handle:
            reasons = [line.strip() for line in handle if re.match(r"(FAIL|Error|\[ERROR|constraint fault)", line)]
        return None, "session stopped with status %d: %s (see %s)" % (status, "; ".join(reasons[:3]) or "no message", log)
    try:
        with open(figures) as handle:
            values = json.load(handle)
        for key in ("setup_ns", "hold_ns", "setup_past_latches_ns"):
            values[key] = float(values[key])
    except (OSError, ValueError, KeyError, TypeError) as error:
        return None, "figures unreadable in %s: %s" % (figures, error)
    return values, None


def signoff_figures(report, args, level):
    path = os.path.join(args.signoff, level, "report.json")
    if not os.path.exists(path):
        report.fail("%s: no sign-off report %s" % (level, path))
        return None
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        report.fail("%s: sign-off report %s unreadable: %s" % (level, path, error))
        return None


def signoff_value(report, figures, level, side, mode, corner):
    key = "%s_slack_%s_%s_ns" % (side, mode, SIGNOFF_CORNERS[corner])
    if figures is None:
        return None
    if key not in figures or not isinstance(figures[key], (int, float)):
        report.fail("%s: sign-off report has no figure %s" % (level, key))
        return None
    return float(figures[key])


def reference_pins(path):
    with open(path) as handle:
        found = re.findall(r"-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+))\]", handle.read())
    return sorted({braced or plain for braced, plain in found})


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def number(value):
    return "missing" if value is None else "%.6f" % value


def main():
    parser = argparse.ArgumentParser(description="Time each hand-off SDC on the final layout and compare it with sign-off.")
    parser.add_argument("--handoff", required=True, help="folder of LEVEL_MODE_CORNER.sdc")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one per level")
    parser.add_argument("--flow", required=True, help="folder of the final layouts, one per level")
    parser.add_argument("--levels", default="dls_ring acamar_dls")
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--block", action="append", default=[], help="LEVEL=BLOCK, a hardened block in LEVEL")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL_MODE=FILE, read in place of the hand-off file")
    parser.add_argument("--source", action="store_true", help="also time the source constraints in the same sessions")
    parser.add_argument("--limit", type=float, default=0.002, help="largest difference in ns")
    parser.add_argument("--out", required=True, help="folder of the session logs and figures")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--report")
    args = parser.parse_args()
    args.flow = os.path.abspath(args.flow)
    args.signoff = os.path.abspath(args.signoff)
    args.out = os.path.abspath(args.out)
    args.blocks = dict(item.split("=", 1) for item in args.block)
    replaced = dict(item.split("=", 1) for item in args.sdc)
    levels, modes, corners = args.levels.split(), args.modes.split(), args.corners.split()

    report = Report(args.report)
    unknown = [corner for corner in corners if corner not in SIGNOFF_CORNERS]
    if unknown or not (levels and modes and corners):
        report.fail("nothing to compare, or unknown corners %s" % unknown)
        return report.close()
    unused = sorted(set(replaced) - {"%s_%s" % (level, mode) for level in levels for mode in modes})
    if unused:
        report.fail("replacement files for %s match no level and mode timed here" % ", ".join(unused))
        return report.close()
    if shutil.which(args.openroad) is None:
        report.fail("no %s on the path" % args.openroad)
        return report.close()

    # Find the files and start the sessions
    sessions = {}
    files = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for level in levels:
            for mode in modes:
                for corner in corners:
                    handoff = os.path.abspath(replaced.get("%s_%s" % (level, mode), os.path.join(
                        args.handoff, "%s_%s_%s.sdc" % (level, mode, corner))))
                    files[level, mode, corner] = handoff
                    if not os.path.exists(handoff):
                        report.fail("%s %s %s: no hand-off constraints %s" % (level, mode, corner, handoff))
                        continue
                    report.say("timing %s %s %s under %s" % (level, mode, corner, shown(handoff)))
                    key = (level, mode, corner, "handoff")
                    sessions[pool.submit(run_session, args, level, mode, corner, handoff, "handoff")] = key
                    if args.source:
                        key = (level, mode, corner, "source")
                        sessions[pool.submit(run_session, args, level, mode, corner, "constraints/%s.sdc" % level,
                                             "source")] = key
        results = {}
        for future in concurrent.futures.as_completed(sessions):
            level, mode, corner, kind = key = sessions[future]
            values, problem = future.result()
            label = "hand-off" if kind == "handoff" else "source"
            if problem:
                report.fail("%s %s %s, %s constraints: %s" % (level, mode, corner, label, problem))
            else:
                report.say("timed %s %s %s under the %s constraints" % (level, mode, corner, label))
            results[key] = values

    # Compare with the sign-off figures
    report.say()
    report.say("Worst slack in ns, sign-off run against the hand-off SDC on the same extraction (limit %.3f ns)"
               % args.limit)
    header = "%-10s %-5s %-6s %14s %14s %14s %14s %11s" % (
        "level", "mode", "corner", "setup sign-off", "setup hand-off", "hold sign-off", "hold hand-off", "difference")
    report.say(header)
    report.say("-" * len(header))
    for level in levels:
        figures = signoff_figures(report, args, level)
        for mode in modes:
            for corner in corners:
                setup_signoff = signoff_value(report, figures, level, "setup", mode, corner)
                hold_signoff = signoff_value(report, figures, level, "hold", mode, corner)
                handoff = results.get((level, mode, corner, "handoff"))
                setup = handoff["setup_ns"] if handoff else None
                hold = handoff["hold_ns"] if handoff else None
                difference = None
                if None not in (setup_signoff, hold_signoff, setup, hold):
                    difference = max(abs(setup - setup_signoff), abs(hold - hold_signoff))
                report.say("%-10s %-5s %-6s %14s %14s %14s %14s %11s" % (
                    level, mode, corner, number(setup_signoff), number(setup), number(hold_signoff), number(hold),
                    number(difference)))
                if difference is None:
                    report.fail("%s %s %s: no comparison, a figure is missing" % (level, mode, corner))
                elif difference > args.limit:
                    report.fail("%s %s %s: the hand-off SDC differs from sign-off by %.6f ns, more than %.3f ns"
                                % (level, mode, corner, difference, args.limit))
                source = results.get((level, mode, corner, "source"))
                if source and None not in (setup_signoff, hold_signoff):
                    drift = max(abs(source["setup_ns"] - setup_signoff), abs(source["hold_ns"] - hold_signoff))
                    if drift > args.limit:
                        report.fail("%s %s %s: the source constraints time %.6f ns away from sign-off here, so the "
                                    "session does not reproduce sign-off" % (level, mode, corner, drift))

    # Show the worst setup past the lockup latches
    report.say()
    report.say("Worst setup slack in ns past the latches (sg13g2_dl*), which borrow and show 0")
    if args.source:
        report.say("This is not held to the limit. The source constraints and each corner's hand-off file take the")
        report.say("register nearest the mean clock arrival at that corner.")
    header = "%-10s %-5s %-6s %14s %14s %11s  %s" % (
        "level", "mode", "corner", "hand-off SDC", "source SDC", "difference", "endpoint under the hand-off SDC")
    report.say(header)
    report.say("-" * len(header))
    for level in levels:
        for mode in modes:
            for corner in corners:
                handoff = results.get((level, mode, corner, "handoff"))
                source = results.get((level, mode, corner, "source"))
                past = handoff["setup_past_latches_ns"] if handoff else None
                past_source = source["setup_past_latches_ns"] if source else None
                difference = None if None in (past, past_source) else past - past_source
                report.say("%-10s %-5s %-6s %14s %14s %11s  %s" % (
                    level, mode, corner, number(past), number(past_source) if args.source else "not timed",
                    number(difference) if args.source else "", handoff["setup_past_latches_endpoint"] if handoff else ""))

    # Name the reference pins
    report.say()
    report.say("Reference pins of the port budgets")
    for level in levels:
        for mode in modes:
            for corner in corners:
                if os.path.exists(files.get((level, mode, corner), "")):
                    pins = reference_pins(files[level, mode, corner])
                    report.say("%-10s %-5s hand-off SDC at %s: %s" % (level, mode, corner, ", ".join(pins) or "none"))
                source = results.get((level, mode, corner, "source"))
                if source:
                    report.say("%-10s %-5s source SDC at %s: %s" % (
                        level, mode, corner, ", ".join(source["source_reference_pins"]) or "none"))
    return report.close()


if __name__ == "__main__":
    sys.exit(main())

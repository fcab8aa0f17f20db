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

# Sign-off run of each speed grade, as signoff/LEVEL_150.toml and signoff/LEVEL.toml name them
SIGNOFF_RUNS = {"150": "%s_150", "140": "%s"}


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


def signoff_run(args, level, grade):
    return os.path.join(args.signoff, SIGNOFF_RUNS[grade] % level)


def run_session(args, level, grade, mode, corner, sdc, name):
    """Time one level, grade, mode and corner under one constraints file; return (figures, problem)."""
    folder = os.path.join(args.out, level)
    os.makedirs(folder, exist_ok=True)
    figures = os.path.join(folder, "%s_%s_%s_%s.json" % (name, grade, mode, corner))
    log = figures[:-5] + ".log"
    if os.path.exists(figures):
        os.remove(figures)
    environment = dict(os.environ)
    environment.update({
        "HANDOFF_LEVEL": level, "HANDOFF_GRADE": grade, "SPEED_GRADE": grade, "HANDOFF_MODE": mode,
        "HANDOFF_CORNER": corner, "HANDOFF_SDC": sdc, "HANDOFF_FLOW": args.flow,
        "HANDOFF_PARASITICS": os.path.join(signoff_run(args, level, grade), "parasitics"),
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
        values["clock_periods_ns"] = {name: float(period) for name, period in values["clock_periods_ns"].items()}
    except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
        return None, "figures unreadable in %s: %s" % (figures, error)
    return values, None


def signoff_figures(report, args, level, grade):
    path = os.path.join(signoff_run(args, level, grade), "report.json")
    if not os.path.exists(path):
        report.fail("%s %s: no sign-off report %s" % (level, grade, path))
        return None
    try:
        with open(path) as handle:
            return json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        report.fail("%s %s: sign-off report %s unreadable: %s" % (level, grade, path, error))
        return None


def signoff_value(report, figures, level, grade, side, mode, corner):
    key = "%s_slack_%s_%s_ns" % (side, mode, SIGNOFF_CORNERS[corner])
    if figures is None:
        return None
    if key not in figures or not isinstance(figures[key], (int, float)):
        report.fail("%s %s: sign-off report has no figure %s" % (level, grade, key))
        return None
    return float(figures[key])


def signoff_periods(report, args, level, grade, mode, corner):
    """Clock periods in ns of the sign-off run's timing session of the mode and corner."""
    path = os.path.join(signoff_run(args, level, grade), "timing", mode, SIGNOFF_CORNERS[corner], "effective.sdc")
    if not os.path.exists(path):
        report.fail("%s %s: no sign-off constraints %s" % (level, grade, path))
        return None
    with open(path) as handle:
        found = re.findall(r"^create_clock -name (\S+) -period ([0-9.]+)", handle.read(), re.MULTILINE)
    if not found:
        report.fail("%s %s: no create_clock in %s" % (level, grade, path))
        return None
    return {name: float(period) for name, period in found}


def reference_pins(path):
    with open(path) as handle:
        found = re.findall(r"-reference_pin \[get_pins (?:\{([^}]+)\}|(\S+))\]", handle.read())
    return sorted({braced or plain for braced, plain in found})


def shown(path):
    inside = os.path.relpath(path, ROOT)
    return path if inside.startswith("..") else inside


def number(value):
    return "missing" if value is None else "%.6f" % value


def clock_text(periods):
    return ", ".join("%s %.3f" % item for item in sorted(periods.items())) if periods else "missing"


def main():
    parser = argparse.ArgumentParser(description="Time each hand-off SDC on the final layout and compare it with sign-off.")
    parser.add_argument("--handoff", required=True, help="folder of LEVEL/LEVEL_GRADE_MODE_CORNER.sdc")
    parser.add_argument("--signoff", required=True, help="folder of the sign-off runs, one per level and grade")
    parser.add_argument("--flow", required=True, help="folder of the final layouts, one per level")
    parser.add_argument("--levels", default="dls_ring acamar_dls")
    parser.add_argument("--grades", default="150 140")
    parser.add_argument("--modes", default="func shift bist")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--block", action="append", default=[], help="LEVEL=BLOCK, a hardened block in LEVEL")
    parser.add_argument("--sdc", action="append", default=[], help="LEVEL_GRADE_MODE=FILE, read in place of the hand-off file")
    parser.add_argument("--source", action="store_true", help="also time the source constraints in the same sessions")
    parser.add_argument("--source-sdc", action="append", default=[],
                        help="LEVEL=FILE, source constraints of a level other than constraints/LEVEL.sdc")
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
    args.sources = dict(item.split("=", 1) for item in args.source_sdc)
    replaced = dict(item.split("=", 1) for item in args.sdc)
    levels, grades = args.levels.split(), args.grades.split()
    modes, corners = args.modes.split(), args.corners.split()

    report = Report(args.report)
    unknown = [corner for corner in corners if corner not in SIGNOFF_CORNERS]
    unknown += [grade for grade in grades if grade not in SIGNOFF_RUNS]
    if unknown or not (levels and grades and modes and corners):
        report.fail("nothing to compare, or unknown corners or grades %s" % unknown)
        return report.close()
    cases = [(level, grade, mode, corner) for level in levels for grade in grades for mode in modes
             for corner in corners]
    unused = sorted(set(replaced) - {"%s_%s_%s" % (level, grade, mode) for level, grade, mode, _ in cases})
    if unused:
        report.fail("replacement files for %s match no level, grade and mode timed here" % ", ".join(unused))
        return report.close()
    if shutil.which(args.openroad) is None:
        report.fail("no %s on the path" % args.openroad)
        return report.close()

    # Find the files and start the sessions
    sessions = {}
    files = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        for case in cases:
            level, grade, mode, corner = case
            named = " ".join(case)
            handoff = os.path.abspath(replaced.get("%s_%s_%s" % (level, grade, mode), os.path.join(
                args.handoff, level, "%s.sdc" % "_".join(case))))
            files[case] = handoff
            if not os.path.exists(handoff):
                report.fail("%s: no hand-off constraints %s" % (named, handoff))
                continue
            report.say("timing %s under %s" % (named, shown(handoff)))
            sessions[pool.submit(run_session, args, *case, handoff, "handoff")] = case + ("handoff",)
            if args.source:
                source = args.sources.get(level, "constraints/%s.sdc" % level)
                sessions[pool.submit(run_session, args, *case, source, "source")] = \
                    case + ("source",)
        results = {}
        for future in concurrent.futures.as_completed(sessions):
            key = sessions[future]
            named = " ".join(key[:4])
            values, problem = future.result()
            label = "hand-off" if key[4] == "handoff" else "source"
            if problem:
                report.fail("%s, %s constraints: %s" % (named, label, problem))
            else:
                report.say("timed %s under the %s constraints" % (named, label))
            results[key] = values

    # Compare with the sign-off figures of each grade
    report.say()
    report.say("Worst slack in ns, sign-off run of the grade against the hand-off SDC on the same extraction "
               "(limit %.3f ns)" % args.limit)
    header = "%-13s %-5s %-5s %-6s %14s %14s %14s %14s %11s" % (
        "level", "grade", "mode", "corner", "setup sign-off", "setup hand-off", "hold sign-off", "hold hand-off",
        "difference")
    report.say(header)
    report.say("-" * len(header))
    figures = {}
    for level in levels:
        for grade in grades:
            figures[level, grade] = signoff_figures(report, args, level, grade)
    for case in cases:
        level, grade, mode, corner = case
        named = " ".join(case)
        setup_signoff = signoff_value(report, figures[level, grade], level, grade, "setup", mode, corner)
        hold_signoff = signoff_value(report, figures[level, grade], level, grade, "hold", mode, corner)
        handoff = results.get(case + ("handoff",))
        setup = handoff["setup_ns"] if handoff else None
        hold = handoff["hold_ns"] if handoff else None
        difference = None
        if None not in (setup_signoff, hold_signoff, setup, hold):
            difference = max(abs(setup - setup_signoff), abs(hold - hold_signoff))
        report.say("%-13s %-5s %-5s %-6s %14s %14s %14s %14s %11s" % (
            level, grade, mode, corner, number(setup_signoff), number(setup), number(hold_signoff), number(hold),
            number(difference)))
        if difference is None:
            report.fail("%s: no comparison, a figure is missing" % named)
        elif difference > args.limit:
            report.fail("%s: the hand-off SDC differs from sign-off by %.6f ns, more than %.3f ns"
                        % (named, difference, args.limit))
        source = results.get(case + ("source",))
        if source and None not in (setup_signoff, hold_signoff):
            drift = max(abs(source["setup_ns"] - setup_signoff), abs(source["hold_ns"] - hold_signoff))
            if drift > args.limit:
                report.fail("%s: the source constraints time %.6f ns away from sign-off here, so the "
                            "session does not reproduce sign-off" % (named, drift))

    # Match the clock periods with the sign-off run of the grade
    # The worst setup slack is that of a borrowing latch in every grade, so the slacks alone can't tell
    # a file of the wrong grade.
    report.say()
    report.say("Clock periods in ns, sign-off run of the grade against the hand-off SDC")
    for case in cases:
        named = " ".join(case)
        expected = signoff_periods(report, args, *case)
        handoff = results.get(case + ("handoff",))
        periods = handoff["clock_periods_ns"] if handoff else None
        report.say("%-13s %-5s %-5s %-6s sign-off %s, hand-off %s" % (*case, clock_text(expected),
                                                                       clock_text(periods)))
        if expected is None or periods is None:
            report.fail("%s: no comparison of the clock periods, a figure is missing" % named)
        elif set(expected) != set(periods) or any(abs(expected[name] - periods[name]) > 1e-4 for name in expected):
            report.fail("%s: the hand-off SDC's clock periods differ from sign-off" % named)

    # Show the worst setup past the lockup latches
    report.say()
    report.say("Worst setup slack in ns past the latches (sg13g2_dl*), which borrow and show 0")
    if args.source:
        report.say("This is not held to the limit. The source constraints and each corner's hand-off file take the")
        report.say("register nearest the mean clock arrival at that corner.")
    header = "%-13s %-5s %-5s %-6s %14s %14s %11s  %s" % (
        "level", "grade", "mode", "corner", "hand-off SDC", "source SDC", "difference",
        "endpoint under the hand-off SDC")
    report.say(header)
    report.say("-" * len(header))
    for case in cases:
        handoff = results.get(case + ("handoff",))
        source = results.get(case + ("source",))
        past = handoff["setup_past_latches_ns"] if handoff else None
        past_source = source["setup_past_latches_ns"] if source else None
        difference = None if None in (past, past_source) else past - past_source
        report.say("%-13s %-5s %-5s %-6s %14s %14s %11s  %s" % (
            *case, number(past), number(past_source) if args.source else "not timed",
            number(difference) if args.source else "", handoff["setup_past_latches_endpoint"] if handoff else ""))

    # Name the reference pins
    report.say()
    report.say("Reference pins of the port budgets")
    for case in cases:
        level, grade, mode, corner = case
        if os.path.exists(files.get(case, "")):
            pins = reference_pins(files[case])
            report.say("%-13s %-5s %-5s hand-off SDC at %s: %s" % (
                level, grade, mode, corner, ", ".join(pins) or "none"))
        source = results.get(case + ("source",))
        if source:
            report.say("%-13s %-5s %-5s source SDC at %s: %s" % (
                level, grade, mode, corner, ", ".join(source["source_reference_pins"]) or "none"))
    return report.close()


if __name__ == "__main__":
    sys.exit(main())

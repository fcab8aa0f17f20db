#!/usr/bin/env python3
# Layout check verdicts

import argparse
import fnmatch
import json
import os
import re
import sys
import tomllib


class Report:
    def __init__(self, title, path):
        self.title = title
        self.path = path
        self.lines = []
        self.failures = 0

    def say(self, text=""):
        print(text)
        self.lines.append(text)

    def fail(self, text, count=1):
        self.failures += count
        self.say("FAIL " + text)

    def note(self, text):
        self.say("NOTE " + text)

    def close(self):
        verdict = "FAIL" if self.failures else "PASS"
        self.say("%s: %s (%d failures)" % (self.title, verdict, self.failures))
        if self.path:
            with open(self.path, "w") as handle:
                handle.write("\n".join(self.lines) + "\n")
        return 1 if self.failures else 0


def load(report, folder, mode, corner):
    path = os.path.join(folder, "%s_%s.json" % (mode, corner))
    if not os.path.exists(path):
        report.fail("mode %s, corner %s: no figures, the session stopped (see %s)"
                    % (mode, corner, path.replace(".json", ".log")))
        return None
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        report.fail("mode %s, corner %s: figures unreadable: %s" % (mode, corner, error))
        return None


def number(value):
    return "-" if value is None else "%.3f" % value


def note_sources(report, figures):
    parasitics = {item.get("parasitics") for item in figures}
    clocks = {item.get("clocks") for item in figures}
    gaps = max([item.get("parasitic_gaps", 0) for item in figures] or [0])
    if parasitics - {"spef"}:
        report.note("parasitics: %s, not the back end's extracted SPEF; figures are for development only"
                    % ", ".join(sorted(str(item) for item in parasitics)))
    if clocks - {"propagated"}:
        report.note("clocks: %s, no built tree; hold and skew are not judged for real" % ", ".join(sorted(clocks)))
    if gaps:
        report.note("up to %d loaded nets had no parasitics in a session" % gaps)


# Flat timing

def timing(args):
    report = Report("flat timing", args.report)
    figures = []
    report.say("Slacks in ns. A latch that borrows counts 0, so the worst other endpoint is shown beside WNS.")
    report.say("%-6s %-6s %9s %9s %10s %6s %9s %10s %6s  %s" % (
        "mode", "corner", "setup WNS", "past latch", "setup TNS", "fails", "hold WNS", "hold TNS", "fails",
        "worst setup | hold endpoint"))
    for mode in args.modes.split():
        for corner in args.corners.split():
            item = load(report, args.folder, mode, corner)
            if item is None:
                continue
            figures.append(item)
            report.say("%-6s %-6s %9s %9s %10s %6s %9s %10s %6s  %s | %s" % (
                mode, corner, number(item["setup_wns_ns"]), number(item["setup_worst_register_slack_ns"]),
                number(item["setup_tns_ns"]),
                item["setup_failing_endpoints"], number(item["hold_wns_ns"]), number(item["hold_tns_ns"]),
                item["hold_failing_endpoints"], item["setup_worst_endpoint"] or "-", item["hold_worst_endpoint"] or "-"))
            for side in ("setup", "hold"):
                wns = item["%s_wns_ns" % side]
                if wns is None:
                    report.fail("mode %s, corner %s: no %s path is timed" % (mode, corner, side))
                elif wns < 0:
                    report.fail("mode %s, corner %s: %s slack %.3f ns, TNS %.3f ns over %d endpoints" % (
                        mode, corner, side, wns, item["%s_tns_ns" % side], item["%s_failing_endpoints" % side]))
    note_sources(report, figures)
    return report.close()


# Capture in scan test

CAPTURE_ACTIONS = ("mask", "slower clock")
CAPTURE_SIDES = ("setup", "hold")


def capture_listing(report, path):
    try:
        with open(path, "rb") as handle:
            entries = tomllib.load(handle).get("path", [])
    except (OSError, ValueError) as error:
        report.fail("listed paths %s unreadable: %s" % (path, error))
        return []
    listed = []
    for number, entry in enumerate(entries, 1):
        where = "%s, path %d" % (path, number)
        missing = [key for key in ("side", "endpoint", "class", "action", "reason") if not entry.get(key)]
        if missing:
            report.fail("%s: no %s" % (where, ", ".join(missing)))
            continue
        if entry["side"] not in CAPTURE_SIDES:
            report.fail("%s: side %s is neither setup nor hold" % (where, entry["side"]))
            continue
        if entry["action"] not in CAPTURE_ACTIONS:
            report.fail("%s: action %s is neither %s" % (where, entry["action"], " nor ".join(CAPTURE_ACTIONS)))
            continue
        if entry["action"] == "slower clock" and not isinstance(entry.get("period_ns"), (int, float)):
            report.fail("%s: a slower clock needs its period_ns" % where)
            continue
        entry.setdefault("startpoint", "*")
        entry.setdefault("corner", "*")
        entry["hits"] = 0
        listed.append(entry)
    return listed


def pin_level(name):
    parts = name.split("/")
    if len(parts) == 1:
        return "port"
    return "top" if len(parts) == 2 else parts[0]


def pin_kind(name, latch):
    if "/" not in name:
        return "port"
    if latch:
        return "latch"
    pin = name.rsplit("/", 1)[1]
    kinds = {"D": "register data", "SCD": "scan data", "SCE": "scan enable", "RESET_B": "reset", "GATE": "clock gate enable"}
    if pin in kinds:
        return kinds[pin]
    if re.match(r"^[AB]_", pin):
        return "memory pin"
    return "pin " + pin


def name_match(name, pattern):
    # Only * and ? are wildcards, since bus and generate names hold brackets
    expression = re.escape(pattern).replace(r"\*", ".*").replace(r"\?", ".")
    return re.fullmatch(expression, name) is not None


def capture_class(item):
    start, end = item["startpoint"], item["endpoint"]
    return "%s to %s, %s" % (pin_level(start), pin_level(end), pin_kind(end, item.get("endpoint_latch")))


def capture(args):
    report = Report("capture timing", args.report)
    listed = capture_listing(report, args.paths)
    report.say("Mode capture: test_mode 1, scan_en 0, rst_n 1, launch on capture. Slacks in ns.")
    report.say("%-6s %7s %9s %9s %10s %6s %9s %10s %6s  %s" % (
        "corner", "period", "setup WNS", "past latch", "setup TNS", "fails", "hold WNS", "hold TNS", "fails",
        "worst setup | hold endpoint"))
    figures = []
    failures = []
    for corner in args.corners.split():
        item = load(report, args.folder, "capture", corner)
        if item is None:
            continue
        figures.append(item)
        report.say("%-6s %7.3f %9s %9s %10s %6s %9s %10s %6s  %s | %s" % (
            corner, item["period_ns"], number(item["setup_wns_ns"]), number(item["setup_worst_register_slack_ns"]),
            number(item["setup_tns_ns"]), item["setup_failing_endpoints"], number(item["hold_wns_ns"]),
            number(item["hold_tns_ns"]), item["hold_failing_endpoints"], item["setup_worst_endpoint"] or "-",
            item["hold_worst_endpoint"] or "-"))
        for side in CAPTURE_SIDES:
            wns = item["%s_wns_ns" % side]
            paths = item["%s_failing" % side]
            if wns is None:
                report.fail("corner %s: no %s path is timed" % (corner, side))
            elif wns < 0 and not paths:
                report.fail("corner %s: %s slack %.3f ns with no failing endpoint listed by the session"
                            % (corner, side, wns))
            for path in paths:
                failures.append((corner, side, path))
    for corner, side, path in failures:
        text = "corner %s, %s slack %.3f ns at %s from %s (%s)" % (
            corner, side, path["slack_ns"], path["endpoint"], path["startpoint"], capture_class(path))
        match = None
        for entry in listed:
            if entry["side"] == side and name_match(corner, entry["corner"]) \
                    and name_match(path["endpoint"], entry["endpoint"]) \
                    and name_match(path["startpoint"], entry["startpoint"]):
                match = entry
                break
        if match is None:
            report.fail("%s, not listed in %s" % (text, args.paths))
            continue
        match["hits"] += 1
        action = match["action"]
        if action == "slower clock":
            action = "capture at %.3f ns" % match["period_ns"]
        report.say("LISTED %s: %s, %s" % (text, match["class"], action))
    for entry in listed:
        if not entry["hits"]:
            report.note("listed %s path to %s failed nowhere" % (entry["side"], entry["endpoint"]))
    note_sources(report, figures)
    return report.close()


# Memory paths

CONSTANT_STATES = ("held", "fenced")


def constant_rules(report, modes, texts):
    rules = {}
    for text in texts or []:
        mode, _, words = text.partition("=")
        entries = []
        for word in words.split():
            if word == "none":
                continue
            match = re.match(r"^(\S+)/(\w+)=(held|fenced)$", word)
            if not match:
                report.fail("mode %s: unparsed constant pin rule '%s'" % (mode, word))
                continue
            entries.append({"memory": match.group(1), "port": match.group(2), "state": match.group(3), "hits": 0})
        rules[mode] = entries
    for mode in modes:
        if mode not in rules:
            report.fail("mode %s: no rule names the memory pins that it holds constant" % mode)
            rules[mode] = []
    return rules


def expected_state(rules, pin):
    memory, _, name = pin.rpartition("/")
    port = re.sub(r"\[\d+\]$", "", name)
    for rule in rules:
        if rule["port"] == port and fnmatch.fnmatchcase(memory, rule["memory"]):
            rule["hits"] += 1
            return rule["state"]
    return None


def level_pins(item):
    pins = {}
    for memory in item["memories"]:
        for name, role, state, setup, hold in memory["pins"]:
            pins[name] = (state, setup, hold)
    return pins


def keep_least(worst, key, value, pin, run):
    if value is not None and (worst.get(key) is None or value < worst[key][0]):
        worst[key] = (value, pin, run)


def macros(args):
    report = Report("memory paths", args.report)
    modes = args.modes.split()
    corners = args.corners.split()
    rules = constant_rules(report, modes, args.constant)
    margin = None
    figures = []
    memories = {}
    runs = []
    pin_lines = []
    for mode in modes:
        for corner in corners:
            item = load(report, args.folder, mode, corner)
            if item is None:
                continue
            figures.append(item)
            margin = item["margin_ns"]
            level = {}
            if args.level_folder:
                level_item = load(report, args.level_folder, mode, corner)
                if level_item is None:
                    report.fail("mode %s, corner %s: the session of %s alone stopped" % (mode, corner, args.level))
                else:
                    level = level_pins(level_item)
                    flat_names = {memory["name"] for memory in item["memories"]}
                    level_names = {memory["name"] for memory in level_item["memories"]}
                    for name in sorted(level_names - flat_names):
                        report.fail("mode %s, corner %s: %s is in the session of %s alone, not in the flat one"
                                    % (mode, corner, name, args.level))
                    for name in sorted(name for name in flat_names - level_names if "/" not in name):
                        report.fail("mode %s, corner %s: %s of the top is missing from the session of %s alone"
                                    % (mode, corner, name, args.level))
            counts = dict.fromkeys(("live", "flat", "level", "held", "fenced", "untimed"), 0)
            worst = {}
            for memory in item["memories"]:
                entry = memories.setdefault(memory["name"], {"master": memory["master"], "faults": [], "worst": {},
                                                              "counts": memory})
                faults = entry["faults"]
                run = "%s, %s" % (mode, corner)

                def fault(text):
                    if text not in faults:
                        faults.append(text)

                for text in memory["faults"]:
                    fault(text)
                inputs_timed = 0
                untimed = 0
                for name, role, state, setup, hold in memory["pins"]:
                    session = "flat"
                    other = level.get(name)
                    if other is not None:
                        if (state in CONSTANT_STATES) != (other[0] in CONSTANT_STATES):
                            fault("%s: %s in the flat session but %s in the session of %s alone, in %s at %s"
                                  % (name, state, other[0], args.level, mode, corner))
                        elif state in ("untimed", "unchecked") and other[0] == "timed":
                            state, setup, hold = other
                            session = "level"
                    expected = expected_state(rules[mode], name)
                    if state in CONSTANT_STATES:
                        counts[state] += 1
                        pin_lines.append((mode, corner, name, role, state, "flat", None, None))
                        if expected is None:
                            fault("%s: %s in %s at %s, which no rule of %s expects" % (name, state, mode, corner, mode))
                        elif expected != state:
                            fault("%s: %s in %s at %s, where the rule of %s expects it %s"
                                  % (name, state, mode, corner, mode, expected))
                        continue
                    counts["live"] += 1
                    if expected is not None:
                        fault("%s: live in %s at %s, where the rule of %s expects it %s"
                              % (name, mode, corner, mode, expected))
                    if state != "timed":
                        counts["untimed"] += 1
                        untimed += 1
                        pin_lines.append((mode, corner, name, role, "untimed", "-", None, None))
                        sessions = "the flat session" + (" and the session of %s alone" % args.level
                                                          if other is not None else "")
                        if state == "unchecked":
                            fault("%s: no setup slack, and the library gives it no check, in %s at %s"
                                  % (name, mode, corner))
                        else:
                            fault("%s: live but has no setup slack in %s at %s (%s)" % (name, mode, corner, sessions))
                        continue
                    counts[session] += 1
                    pin_lines.append((mode, corner, name, role, "timed", session, setup, hold))
                    if setup < margin:
                        fault("%s: setup slack %.4f ns, under %.3f in %s at %s" % (name, setup, margin, mode, corner))
                    if role == "read_data":
                        keep_least(worst, "read", setup, name, run)
                        keep_least(entry["worst"], ("read", corner), setup, name, run)
                        continue
                    inputs_timed += 1
                    keep_least(worst, "input", setup, name, run)
                    keep_least(entry["worst"], ("input", corner), setup, name, run)
                    if hold is None:
                        fault("%s: live but has no hold slack in %s at %s" % (name, mode, corner))
                        continue
                    keep_least(worst, "hold", hold, name, run)
                    keep_least(entry["worst"], ("hold", corner), hold, name, run)
                    if hold < 0.0:
                        fault("%s: hold slack %.4f ns in %s at %s" % (name, hold, mode, corner))
                if inputs_timed == 0 and untimed == 0:
                    fault("no input is live and timed in %s at %s" % (mode, corner))
            runs.append((mode, corner, counts, worst))
    for mode in modes:
        for rule in rules[mode]:
            if rule["hits"] == 0 and figures:
                report.fail("mode %s: the rule %s/%s=%s names no memory pin" % (
                    mode, rule["memory"], rule["port"], rule["state"]))
    if figures and not memories:
        report.fail("no memory found")

    # Show every mode and corner, with the session that timed each pin
    report.say("Slacks in ns; live pins are timed in the flat session, or else in the session of %s alone."
               % (args.level or "the top"))
    report.say("%-6s %-6s %5s %6s %6s %5s %6s %7s  %-50s %-50s %s" % (
        "mode", "corner", "live", "flat", "level", "held", "fenced", "untimed", "worst input setup", "worst read setup",
        "worst input hold"))

    def shown(worst, key):
        if worst.get(key) is None:
            return "-"
        return "%.3f %s" % worst[key][:2]

    for mode, corner, counts, worst in runs:
        report.say("%-6s %-6s %5d %6d %6d %5d %6d %7d  %-50s %-50s %s" % (
            mode, corner, counts["live"], counts["flat"], counts["level"], counts["held"], counts["fenced"],
            counts["untimed"], shown(worst, "input"), shown(worst, "read"), shown(worst, "hold")))
    if not args.level_folder:
        report.note("no session of the top alone; a pin that the flat session leaves untimed stays untimed")

    # Show every memory, setup at the first corner and hold at the last
    report.say()
    report.say("%-45s %-32s %6s %5s %5s  %-24s %-24s %-24s" % (
        "memory", "macro", "inputs", "tied", "read", "worst input setup", "worst read setup", "worst input hold"))

    def memory_worst(entry, key, corner):
        value = entry["worst"].get((key, corner))
        if value is None:
            return "-"
        return "%.3f ns (%s)" % (value[0], value[2])

    for name in sorted(memories):
        entry = memories[name]
        first = entry["counts"]
        report.say("%-45s %-32s %6d %5d %5d  %-24s %-24s %-24s" % (
            name, entry["master"], first["inputs"], first["tied"], first["read_pins"],
            memory_worst(entry, "input", corners[0]), memory_worst(entry, "read", corners[0]),
            memory_worst(entry, "hold", corners[-1])))
        for fault in entry["faults"][:args.shown]:
            report.fail("%s: %s" % (name, fault))
        if len(entry["faults"]) > args.shown:
            hidden = len(entry["faults"]) - args.shown
            report.fail("%s: %d more faults like these (see %s)" % (name, hidden, args.report or args.folder), hidden)
            for fault in entry["faults"][args.shown:]:
                report.lines.append("  %s: %s" % (name, fault))
    if figures:
        report.say("setup margin: %.3f ns in %s at %s; hold not negative" % (margin, ", ".join(modes), ", ".join(corners)))

    # Write the state and session of each pin
    with open(os.path.join(args.folder, "pins.tsv"), "w") as handle:
        handle.write("# generated by scripts/layout_summary.py macros\n")
        handle.write("mode\tcorner\tpin\trole\tstate\tsession\tsetup_ns\thold_ns\n")
        for mode, corner, name, role, state, session, setup, hold in pin_lines:
            handle.write("%s\t%s\t%s\t%s\t%s\t%s\t%s\t%s\n" % (
                mode, corner, name, role, state, session, number(setup), number(hold)))
    note_sources(report, figures)
    return report.close()


# Clock path slew

def sdc_text(path):
    with open(path) as handle:
        text = handle.read()
    text = text.replace("\\\n", " ")
    return "\n".join(line.split("#", 1)[0] if line.lstrip().startswith("#") else line for line in text.splitlines())


def clock_limits(path):
    return [line.strip() for line in sdc_text(path).splitlines()
            if re.search(r"\bset_max_transition\b", line) and "-clock_path" in line]


def clock_limit(args):
    if not os.path.exists(args.sdc):
        print("FAIL missing input: constraints %s" % args.sdc)
        return 2
    lines = clock_limits(args.sdc)
    for line in lines:
        print("clock path slew limit: %s" % line)
    return 0 if lines else 1


def clock_slew(args):
    report = Report("clock path slew", args.report)
    if not os.path.exists(args.sdc):
        report.fail("missing input: constraints %s" % args.sdc)
        return report.close()
    lines = clock_limits(args.sdc)
    if not lines:
        report.say("N/A: %s sets no set_max_transition -clock_path, so no limit applies to clock paths"
                   % args.sdc)
        return report.close()
    figures = []
    report.say("%-6s %-5s %9s %7s %6s  %s" % ("mode", "corner", "limit", "pins", "over", "worst pin"))
    for mode in args.modes.split():
        for corner in args.corners.split():
            item = load(report, args.folder, mode, corner)
            if item is None:
                continue
            figures.append(item)
            if item["limit_ns"] is None:
                report.say("%-6s %-5s N/A: no clock path limit in this mode" % (mode, corner))
                continue
            report.say("%-6s %-5s %9.3f %7d %6d  %s %s ns" % (
                mode, corner, item["limit_ns"], item["pins"], item["over"], item["worst_pin"], number(item["worst_slew_ns"])))
            if item["pins"] == 0:
                report.fail("mode %s, corner %s: no clock pin found" % (mode, corner))
            for pin, slew in item["over_pins"]:
                report.fail("mode %s, corner %s: %s slew %.3f ns over %.3f" % (mode, corner, pin, slew, item["limit_ns"]))
            if item["over"] > len(item["over_pins"]):
                report.fail("mode %s, corner %s: %d more pins over the limit" % (
                    mode, corner, item["over"] - len(item["over_pins"])))
    note_sources(report, figures)
    return report.close()


# Utilization, channels and clock tree

def utilization(args):
    report = Report("utilization and clock tree", args.report)
    for level in args.levels.split():
        path = os.path.join(args.folder, "%s.json" % level)
        if not os.path.exists(path):
            report.fail("%s: no figures, the session stopped (see %s)" % (level, path.replace(".json", ".log")))
            continue
        with open(path) as handle:
            item = json.load(handle)
        report.say("%s at %s" % (level, item["database"]))
        report.say("  die %.2f x %.2f um, core %.0f um2, blocks and halos %.0f um2, free %.0f um2" % (
            item["die_width_um"], item["die_height_um"], item["core_area_um2"], item["blocked_area_um2"],
            item["free_area_um2"]))
        report.say("  cells %d, area %.0f um2 (fill left out), utilization %.2f %% of the free core" % (
            item["cells"], item["cell_area_um2"], item["utilization_pct"]))
        if item["free_area_um2"] <= 0:
            report.fail("%s: no free core area" % level)
        if level == args.top:
            channels = item["channels"]
            if not channels:
                report.fail("%s: no channel between partitions found" % level)
            for channel in channels:
                text = "%s: channel between %s and %s %.2f um" % (level, channel["below"], channel["above"], channel["width_um"])
                if channel["width_um"] < 0 or channel["width_um"] > args.channel_max:
                    report.fail("%s, allowed 0 to %.1f" % (text, args.channel_max))
                else:
                    report.say("  " + text.split(": ", 1)[1])
            if item.get("east_margin_um") is not None:
                report.say("  east margin %.2f um" % item["east_margin_um"])
    figures = []
    for corner in args.corners.split():
        item = load(report, args.folder, "func", corner)
        if item is None:
            continue
        figures.append(item)
        if not item["measured"]:
            report.say("clock tree at %s (func): not measured, clocks are %s at this stage" % (corner, item["clocks"]))
            continue
        report.say("clock tree at %s (func): skew %s ns setup, %s ns hold; latency %s to %s ns" % (
            corner, number(item["setup_skew_ns"]), number(item["hold_skew_ns"]),
            number(item["latency_min_ns"]), number(item["latency_max_ns"])))
        report.say("  %-12s %-9s %6s %9s %9s %9s %9s" % ("level", "sinks", "count", "min", "mean", "max", "spread"))
        for group in item["groups"]:
            report.say("  %-12s %-9s %6d %9s %9s %9s %9s" % (
                group["level"], group["kind"], group["count"], number(group["min_ns"]), number(group["mean_ns"]),
                number(group["max_ns"]), number(group["spread_ns"])))
        if not item["groups"]:
            report.fail("clock tree at %s: no clock pin found" % corner)
    note_sources(report, figures)
    return report.close()


def main():
    parser = argparse.ArgumentParser(description="Judge the figures of the layout checks")
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("timing", "macros", "clock-slew"):
        command = commands.add_parser(name)
        command.add_argument("--folder", required=True)
        command.add_argument("--modes", required=True)
        command.add_argument("--corners", required=True)
        command.add_argument("--report")
        if name == "clock-slew":
            command.add_argument("--sdc", required=True)
        if name == "macros":
            command.add_argument("--shown", type=int, default=6, help="faults listed for each memory")
            command.add_argument("--level-folder", help="figures of the top's own session")
            command.add_argument("--level", help="the level of that session")
            command.add_argument("--constant", action="append",
                                 help="MODE=RULES, the memory pins that a mode holds or fences, or none")
    command = commands.add_parser("capture")
    command.add_argument("--folder", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--paths", required=True, help="paths that may fail, with class and action")
    command.add_argument("--report")
    command = commands.add_parser("clock-limit")
    command.add_argument("--sdc", required=True)
    command = commands.add_parser("utilization")
    command.add_argument("--folder", required=True)
    command.add_argument("--levels", required=True)
    command.add_argument("--top", required=True)
    command.add_argument("--corners", required=True)
    command.add_argument("--channel-max", type=float, required=True)
    command.add_argument("--report")
    args = parser.parse_args()
    action = {"timing": timing, "macros": macros, "clock-limit": clock_limit, "clock-slew": clock_slew,
              "utilization": utilization, "capture": capture}[args.command]
    return action(args)


if __name__ == "__main__":
    sys.exit(main())

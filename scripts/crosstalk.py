#!/usr/bin/env python3
"""Crosstalk delay: coupling checks, switching windows and the summary"""

import argparse
import json
import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spef_coupling  # noqa: E402


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Coupled and grounded totals of each net
def spef_check(arguments):
    status = 0
    lines = []
    for path in arguments.spef:
        if not Path(path).is_file():
            print(f"FAIL missing input: parasitics {path}")
            status = 1
            continue
        spef = spef_coupling.read(path)
        mismatched, unpaired = spef_coupling.check(spef)
        total = sum(net.total for net in spef.nets.values())
        coupled = sum(value for net in spef.nets.values() for *_, value in net.coupling)
        entries = sum(len(net.coupling) for net in spef.nets.values())
        values = [value for net in spef.nets.values() for *_, value in net.coupling if value > 0]
        line = (f"{path}: {len(spef.nets)} nets, {entries} coupling entries ({len(values)} above zero, "
                f"least {min(values) * spef.unit_pf * 1e3:.6f} fF), coupling {100 * coupled / total:.2f}% of "
                f"{total * spef.unit_pf:.3f} pF, {len(mismatched)} nets whose total differs from ground plus "
                f"coupling, {len(unpaired)} coupling entries without their twin")
        print(line)
        lines.append(line)
        for key, net_total, ground, coupling in mismatched[:10]:
            print(f"  FAIL net {spef_coupling.name(spef, key)}: total {net_total:.6g}, ground {ground:.6g} "
                  f"+ coupling {coupling:.6g}")
        for own, other, value, twin in unpaired[:10]:
            print(f"  FAIL coupling {own} to {other}: {value:.6g}, twin {twin}")
        if mismatched or unpaired:
            status = 1
    if arguments.report:
        Path(arguments.report).write_text("\n".join(lines) + "\n")
    sys.exit(status)


# Switching windows of the nets, from a timing session's pin dump
def read_dump(path):
    clocks = {}
    pins = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("# clocks"):
                words = line.split()[2:]
                clocks = {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 10:
                raise ValueError(f"{path}:{number}: unparsed pin line")
            name, net, direction = fields[:3]
            times = [None if value == "-" else float(value) for value in fields[3:8]]
            pins.append((name, net, direction, times, fields[8], fields[9] == "1"))
    return clocks, pins


class Windows:
    """Rise and fall windows of each net, widened by its slew, and its constant value"""

    def __init__(self, path):
        self.clocks, self.pins = read_dump(path)
        periods = set(self.clocks.values())
        self.period = periods.pop() if len(periods) == 1 else None
        self.windows = {}
        self.constant = {}
        self.timed = set()
        for name, net, direction, times, value, clock in self.pins:
            early_rise, late_rise, early_fall, late_fall, slew = times
            slew = slew or 0.0
            spans = self.windows.setdefault(net, [None, None])
            for index, (early, late) in enumerate(((early_rise, late_rise), (early_fall, late_fall))):
                if early is None or late is None:
                    continue
                self.timed.add(net)
                low, high = early - slew, late + slew
                if spans[index] is None:
                    spans[index] = [low, high]
                else:
                    spans[index] = [min(spans[index][0], low), max(spans[index][1], high)]
            held = value in ("0", "1")
            self.constant[net] = self.constant.get(net, True) and held

    def quiet(self, net):
        return self.constant.get(net, False)

    def spans(self, net):
        """Give the windows of a net, or None where it is untimed and so may switch at any time"""
        if net not in self.timed:
            return None
        return [span for span in self.windows[net] if span is not None]

    def overlap(self, victim, aggressor):
        first, second = self.spans(victim), self.spans(aggressor)
        if first is None or second is None or self.period is None:
            return True
        period = self.period
        for low, high in first:
            for other_low, other_high in second:
                if high - low >= period or other_high - other_low >= period:
                    return True
                start = math.floor((low - other_high) / period)
                end = math.ceil((high - other_low) / period)
                for shift in range(start, end + 1):
                    if other_low + shift * period <= high and other_high + shift * period >= low:
                        return True
        return False


def refine(arguments):
    windows = Windows(arguments.windows)
    if windows.period is None:
        print(f"clocks {windows.clocks}: more than one period, so every aggressor counts")
    spef = spef_coupling.read(arguments.spef)
    prefix = arguments.prefix
    counts = {"quiet": 0, "apart": 0, "overlapping": 0, "outside": 0}

    def grounded(key, other_key):
        if other_key is None:
            counts["outside"] += 1
            return False
        victim = prefix + spef_coupling.name(spef, key)
        aggressor = prefix + spef_coupling.name(spef, other_key)
        if windows.quiet(aggressor):
            counts["quiet"] += 1
            return True
        if not windows.overlap(victim, aggressor):
            counts["apart"] += 1
            return True
        counts["overlapping"] += 1
        return False

    moved, kept = spef_coupling.write(spef, arguments.out, grounded)
    print(f"{arguments.spef} as {prefix or 'the level'}: {moved} coupling entries grounded "
          f"({counts['quiet']} quiet aggressors, {counts['apart']} windows apart), {kept} kept "
          f"({counts['overlapping']} overlapping, {counts['outside']} aggressors outside the file), "
          f"period {windows.period} ns")


# Delay change of each net between two sessions
# A net's stage runs from its driver's input that sets the output's arrival to its worst load. That
# input is the clock pin of a register or memory, else the input that arrives last (first on the
# early side) of those that arrive before the output, which leaves out a clock gate's enable.
def stage_delays(path, side):
    _, pins = read_dump(path)
    columns = (1, 3) if side == "max" else (0, 2)
    pick = max if side == "max" else min
    arrival, inputs, clocks, loads, drivers = {}, {}, {}, {}, {}
    for name, net, direction, times, value, clock in pins:
        values = [times[index] for index in columns if times[index] is not None]
        if values:
            arrival[name] = pick(values)
        instance = name.rsplit("/", 1)[0] if "/" in name else None
        if direction == "input" and instance:
            inputs.setdefault(instance, []).append(name)
            if clock:
                clocks.setdefault(instance, []).append(name)
        if direction in ("input", "port_output"):
            loads.setdefault(net, []).append(name)
        if direction in ("output", "port_input", "bidirect", "tristate"):
            drivers[net] = name
    stages = {}
    for net, driver in drivers.items():
        ends = [(arrival[pin], pin) for pin in loads.get(net, []) if pin in arrival]
        if not ends or driver not in arrival:
            continue
        instance = driver.rsplit("/", 1)[0] if "/" in driver else None
        sources = clocks.get(instance) or inputs.get(instance) or []
        starts = [arrival[pin] for pin in sources if pin in arrival]
        if side == "max":
            starts = [time for time in starts if time <= arrival[driver]]
        else:
            starts = [time for time in starts if time <= arrival[driver]]
        start = pick(starts) if starts else arrival[driver]
        stages[net] = (pick(ends)[0] - start, driver)
    return stages


def delay_changes(coupled_dump, grounded_dump, side):
    coupled = stage_delays(coupled_dump, side)
    grounded = stage_delays(grounded_dump, side)
    changes = [(delay - grounded[net][0], net, driver) for net, (delay, driver) in coupled.items()
               if net in grounded]
    changes.sort(key=lambda item: -abs(item[0]))
    return changes


def read_figures(path):
    if not Path(path).is_file():
        return None
    return json.loads(Path(path).read_text())


def summary(arguments):
    folder = Path(arguments.folder)
    status = 0
    rows = []
    report = []
    figures = {}
    for design in arguments.designs.split():
        for mode in arguments.modes.split():
            for corner in arguments.corners.split():
                side = {"slow": "max", "fast": "min"}[corner]
                stem = folder / design / f"{mode}_{corner}"
                bound = read_figures(f"{stem}.json")
                refined = read_figures(folder / design / f"refined_{mode}_{corner}.json")
                grounded = read_figures(folder / design / f"grounded_{mode}_{corner}.json")
                if bound is None:
                    print(f"FAIL {design} {mode} {corner}: no figures of the bound ({stem}.json)")
                    status = 1
                    continue
                final = bound
                method = "bound"
                if bound["failing_endpoints"] > 0 or bound["wns_ns"] is None:
                    if refined is None:
                        print(f"FAIL {design} {mode} {corner}: the bound fails and no refined session ran")
                        status = 1
                        continue
                    final, method = refined, "windows"
                if final.get("parasitic_gaps", 0):
                    print(f"FAIL {design} {mode} {corner}: {final['parasitic_gaps']} nets without parasitics")
                    status = 1
                if final["wns_ns"] is None:
                    print(f"FAIL {design} {mode} {corner}: nothing timed")
                    status = 1
                    continue
                verdict = "PASS" if final["failing_endpoints"] == 0 and final["wns_ns"] >= 0 else "FAIL"
                if verdict == "FAIL":
                    status = 1
                # Show the worst slack past the latches, since a borrowing latch shows 0
                past = "worst_register_slack_ns"
                row = [design, mode, corner, bound["check"], grounded[past] if grounded else None,
                       bound[past], bound["failing_endpoints"],
                       refined[past] if refined else None, refined["failing_endpoints"] if refined else None,
                       method, verdict]
                rows.append(row)
                figures[f"{design}:{mode}:{corner}"] = {
                    "check": bound["check"], "grounded_slack_ns": row[4], "bound_slack_ns": row[5],
                    "bound_wns_ns": bound["wns_ns"], "bound_tns_ns": bound["tns_ns"],
                    "bound_failing": bound["failing_endpoints"], "refined_slack_ns": row[7],
                    "refined_wns_ns": refined["wns_ns"] if refined else None,
                    "refined_tns_ns": refined["tns_ns"] if refined else None,
                    "refined_failing": row[8], "method": method, "verdict": verdict,
                    "worst_endpoint": final["worst_endpoint"]}
                for name, values in (("bound", bound), ("refined", refined)):
                    if values and values["failing_endpoints"] > 0:
                        shown = values["failing_list"][:arguments.shown]
                        report.append(f"{design} {mode} {corner} {name}: {values['failing_endpoints']} failing "
                                      f"endpoints, TNS {values['tns_ns']} ns")
                        report.extend(f"  {slack:8.4f} ns  {end}" for end, slack in shown)

    # Show the nets whose delay changed most, before and after the windows
    changes = []
    for design in arguments.designs.split():
        for corner in arguments.corners.split():
            side = {"slow": "max", "fast": "min"}[corner]
            mode = arguments.change_mode
            grounded = folder / design / f"grounded_{mode}_{corner}.tsv"
            if not grounded.is_file():
                continue
            for name in ("", "refined_"):
                coupled = folder / design / f"{name}{mode}_{corner}.tsv"
                if not coupled.is_file():
                    continue
                found = delay_changes(coupled, grounded, side)[:arguments.nets]
                label = "windows" if name else "bound"
                changes.append(f"{design} {mode} {corner}, {label} against grounded "
                               f"({'late' if side == 'max' else 'early'} arrivals, ns):")
                changes.extend(f"  {change:+8.4f}  {net}  (driver {driver})" for change, net, driver in found)
                figures.setdefault("delay_changes", {})[f"{design}:{mode}:{corner}:{label}"] = [
                    {"net": net, "driver": driver, "change_ns": round(change, 4)} for change, net, driver in found]

    header = ("design", "mode", "corner", "check", "grounded", "bound", "failing", "windows", "failing",
              "judged", "verdict")
    print("Slacks in ns past the latches: coupling counted once (grounded, functional mode only), the bound,"
          " and the bound with the windows where it fails")
    table = [header] + [tuple("-" if value is None else str(value) for value in row) for row in rows]
    widths = [max(len(row[index]) for row in table) for index in range(len(header))]
    text = ["  ".join(value.ljust(width) for value, width in zip(row, widths)) for row in table]
    print("\n".join(text))
    if report:
        print("\n".join(report))
    output = text + [""] + report + [""] + changes
    if arguments.report:
        Path(arguments.report).write_text("\n".join(output) + "\n")
        Path(arguments.report).with_suffix(".json").write_text(json.dumps(figures, indent=1) + "\n")
    print("crosstalk timing:", "PASS" if status == 0 else "FAIL")
    sys.exit(status)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    command = commands.add_parser("spef-check")
    command.add_argument("--spef", nargs="+", required=True)
    command.add_argument("--report")
    command.set_defaults(run=spef_check)
    command = commands.add_parser("refine")
    command.add_argument("--spef", required=True)
    command.add_argument("--windows", required=True)
    command.add_argument("--prefix", default="")
    command.add_argument("--out", required=True)
    command.set_defaults(run=refine)
    command = commands.add_parser("summary")
    command.add_argument("--folder", required=True)
    command.add_argument("--designs", required=True)
    command.add_argument("--modes", default="func shift bist")
    command.add_argument("--corners", default="slow fast")
    command.add_argument("--change-mode", default="func")
    command.add_argument("--nets", type=int, default=20)
    command.add_argument("--shown", type=int, default=10)
    command.add_argument("--report")
    command.set_defaults(run=summary)
    arguments = parser.parse_args()
    arguments.run(arguments)


if __name__ == "__main__":
    main()

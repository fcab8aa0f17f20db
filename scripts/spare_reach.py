#!/usr/bin/env python3
# Spare cell reach

import argparse
import math
import os
import re
import sys

SPARE = re.compile(r"spare_(\d+)_(\w+?)_(\d+)$")
TIES = ("sg13g2_tielo", "sg13g2_tiehi")
SCAN_PINS = ("SCD", "SCE")
SCAN_PORTS = ("scan_in", "scan_out", "scan_en")


class Failure(Exception):
    pass


def progress(text):
    print("spare reach: " + text, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure("missing input: %s" % path)


# Read the spare settings of a level: mix, reach, tie fanout and share of the placed cells
def settings_text(path):
    """The text of a settings file, with each file that it sources put in its place."""
    lines = []
    need(path)
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match:
                lines.append(settings_text(match.group(1)))
            else:
                lines.append(line)
    return "".join(lines)


def read_settings(path):
    need(path)
    text = settings_text(path)
    values = {}
    for name in ("spare_cluster", "spare_reach", "spare_tie_fanout", "spare_share"):
        # The last setting wins, as in Tcl, where a level's settings source another's first
        matches = list(re.finditer(r"^set\s+%s\s+(\{[^}]*\}|\S+)" % name, text, re.M))
        match = matches[-1] if matches else None
        if not match:
            raise Failure("%s: no setting %s" % (path, name))
        values[name] = match.group(1).strip("{}").split()
    words = values["spare_cluster"]
    if len(words) % 2 or not words:
        raise Failure("%s: spare_cluster is no list of masters and counts" % path)
    mix = {words[k]: int(words[k + 1]) for k in range(0, len(words), 2)}
    share = [float(value) for value in values["spare_share"]]
    if len(share) != 2 or share[0] > share[1]:
        raise Failure("%s: spare_share is no least and most percentage" % path)
    return mix, float(values["spare_reach"][0]), int(values["spare_tie_fanout"][0]), share


# Read pin directions and sequential cells from a Liberty file
def read_liberty(path):
    need(path)
    progress("reading %s" % path)
    text = open(path).read()
    cells = {}
    for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
        name = re.match(r'\s*"?([\w$]+)"?\s*\)', chunk)
        if not name:
            raise Failure("%s: unparsed cell at %s" % (path, chunk[:40]))
        pins = dict(re.findall(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{[^{}]*?direction\s*:\s*"?(\w+)"?', chunk))
        sequential = bool(re.search(r"\n\s*(ff|latch|ff_bank|latch_bank)\s*\(", chunk)) \
            or "clock_gating_integrated_cell" in chunk
        cells[name.group(1)] = {"pins": pins, "sequential": sequential}
    if not cells:
        raise Failure("%s: no cells" % path)
    return cells


# Read cell sizes from LEF files
def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        need(path)
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def plain(name):
    return name.replace("\\", "")


# Read the units, components, ports and net connections of a DEF file
def read_def(path):
    need(path)
    progress("reading %s" % path)
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        raise Failure("%s: no UNITS" % path)
    units = float(units.group(1))

    def section(name):
        match = re.search(r"^%s (\d+) ;\s*$(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            raise Failure("%s: no %s section" % (path, name))
        records = [record.strip() for record in match.group(2).split(";") if record.strip()]
        if len(records) != int(match.group(1)):
            raise Failure("%s: %d records in %s, the section declares %s" % (path, len(records), name, match.group(1)))
        return records

    components = {}
    for record in section("COMPONENTS"):
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", record, re.S)
        if not match:
            raise Failure("%s: unparsed component: %s" % (path, record[:80]))
        place = re.search(r"\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", match.group(3))
        components[plain(match.group(1))] = {
            "master": match.group(2),
            "place": (int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)) if place else None}
    nets = {}
    for record in section("NETS"):
        match = re.match(r"-\s+(\S+)(.*)$", record, re.S)
        if not match:
            raise Failure("%s: unparsed net: %s" % (path, record[:80]))
        head = match.group(2).split("+", 1)[0]
        nets[plain(match.group(1))] = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
    return components, nets


def centre(component, sizes):
    x, y, orient = component["place"]
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return x + width / 2.0, y + height / 2.0


def main():
    parser = argparse.ArgumentParser(description="Check a level's spare cells and their reach to its registers")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--settings", required=True, help="the level's flow settings")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEF files with the cells' sizes")
    parser.add_argument("--eco", action="store_true",
                        help="after a metal-only ECO: list the spares it wired and check the free ones")
    args = parser.parse_args()

    failures = []

    def check(name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            failures.append(name)

    try:
        mix, reach, tie_fanout, share = read_settings(args.settings)
        cells = read_liberty(args.liberty)
        sizes = read_lef_sizes(args.lef)
        components, nets = read_def(args.def_file)
    except (Failure, OSError) as error:
        print("FAIL input: %s" % error)
        return 1

    # Sort the spares into clusters
    pin_net = {}
    for net, pins in nets.items():
        for pin in pins:
            pin_net[pin] = net
    clusters = {}
    for name, component in components.items():
        match = SPARE.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(name)
    masters = set(mix) | set(TIES)
    unknown = sorted(master for master in {c["master"] for c in components.values()} if master not in cells
                     and master.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)_", master))
    if unknown:
        print("FAIL input: masters without Liberty: %s" % ", ".join(unknown[:5]))
        return 1
    progress("%d clusters, %d spares and ties" % (len(clusters), sum(map(len, clusters.values()))))

    # Every cluster holds the whole mix, placed
    missing = []
    unplaced = []
    strange = []
    for index, names in sorted(clusters.items()):
        counts = {}
        for name in names:
            master = components[name]["master"]
            counts[master] = counts.get(master, 0) + 1
            if components[name]["place"] is None:
                unplaced.append(name)
            if master not in masters:
                strange.append("%s (%s)" % (name, master))
        for master, count in mix.items():
            if counts.get(master, 0) < count:
                missing.append("cluster %d has %d of %d %s" % (index, counts.get(master, 0), count, master))
    check("spares present", clusters and not missing and not strange,
          "%d clusters of %s%s%s" % (len(clusters), " ".join("%s x%d" % (m, n) for m, n in mix.items()),
                                     "; " + "; ".join(missing[:4]) if missing else "",
                                     "; not a spare master: " + ", ".join(strange[:4]) if strange else ""))
    check("spares placed", not unplaced, "%d unplaced%s" % (len(unplaced), ": " + ", ".join(unplaced[:4]) if unplaced else ""))

    # Spares stay out of the scan chains, their outputs open and their inputs tied
    spares = [name for names in clusters.values() for name in names if components[name]["master"] not in TIES]
    ties = [name for names in clusters.values() for name in names if components[name]["master"] in TIES]

    # After an ECO, a spare with a loaded output or an input off the spare ties is used
    used = []
    if args.eco:
        for name in spares:
            master = components[name]["master"]
            for pin, direction in cells[master]["pins"].items():
                net = pin_net.get((name, pin))
                others = [other for other in nets.get(net, []) if other != (name, pin)]
                tied = any(inst in components and components[inst]["master"] in TIES and SPARE.match(inst)
                           for inst, _ in others)
                if (direction == "output" and others) or (direction == "input" and not tied):
                    used.append(name)
                    break
        by_cluster = {}
        for name in used:
            by_cluster.setdefault(int(SPARE.match(name).group(1)), []).append(components[name]["master"])
        for index, masters_used in sorted(by_cluster.items()):
            progress("cluster %d: used %s" % (index, ", ".join(sorted(masters_used))))
        counts = {}
        for name in used:
            counts[components[name]["master"]] = counts.get(components[name]["master"], 0) + 1
        progress("used %d spares: %s" % (len(used), ", ".join("%s %d" % item for item in sorted(counts.items()))))
        check("spares used", bool(used), "%d spares in %d clusters" % (len(used), len(by_cluster)))
        spares = [name for name in spares if name not in used]
    scanned = []
    driving = []
    untied = []
    for name in spares:
        master = components[name]["master"]
        if any(pin in SCAN_PINS for pin in cells[master]["pins"]):
            scanned.append("%s is a scan cell" % name)
        for pin, direction in cells[master]["pins"].items():
            net = pin_net.get((name, pin))
            others = [other for other in nets.get(net, []) if other != (name, pin)]
            for inst, other_pin in others:
                if other_pin in SCAN_PINS or (inst == "PIN" and other_pin.startswith(SCAN_PORTS)):
                    scanned.append("%s/%s on %s" % (name, pin, net))
                    break
            if direction == "output" and others:
                driving.append("%s/%s drives %d pins on %s" % (name, pin, len(others), net))
            if direction == "input":
                drivers = [inst for inst, _ in others if inst in components and components[inst]["master"] in TIES
                           and SPARE.match(inst)]
                if not drivers:
                    untied.append("%s/%s on %s" % (name, pin, net))
    check("outside scan", not scanned, "%d spare pins on scan nets or scan cells%s" % (
        len(scanned), ": " + ", ".join(scanned[:4]) if scanned else ""))
    check("outputs open", not driving, "%d spare outputs with a load%s" % (
        len(driving), ": " + ", ".join(driving[:4]) if driving else ""))
    check("inputs tied", not untied, "%d spare inputs not on a spare tie%s" % (
        len(untied), ": " + ", ".join(untied[:4]) if untied else ""))
    widest = 0
    wide = []
    for name in ties:
        pins = [pin for pin, direction in cells[components[name]["master"]]["pins"].items() if direction == "output"]
        for pin in pins:
            loads = len([other for other in nets.get(pin_net.get((name, pin)), []) if other != (name, pin)])
            widest = max(widest, loads)
            if loads > tie_fanout:
                wide.append("%s drives %d" % (name, loads))
    check("tie fanout", not wide, "%d ties, widest %d, limit %d%s" % (len(ties), widest, tie_fanout,
                                                                       ": " + ", ".join(wide[:4]) if wide else ""))

    # Every register lies within the reach of a cluster centre
    centres = {}
    for index, names in clusters.items():
        places = [centre(components[name], sizes) for name in names if components[name]["place"]]
        if places:
            centres[index] = (sum(p[0] for p in places) / len(places), sum(p[1] for p in places) / len(places))
    registers = [name for name, component in components.items()
                 if not SPARE.match(name) and cells.get(component["master"], {}).get("sequential")]
    worst = (0.0, None, None)
    far = []
    for name in registers:
        if components[name]["place"] is None:
            far.append("%s unplaced" % name)
            continue
        x, y = centre(components[name], sizes)
        distance, index = min(((math.hypot(x - cx, y - cy), k) for k, (cx, cy) in centres.items()),
                              default=(math.inf, None))
        if distance > worst[0]:
            worst = (distance, name, index)
        if distance > reach:
            far.append("%s %.1f um" % (name, distance))
    check("register reach", registers and centres and not far,
          "%d registers, worst %.1f um (%s, cluster %s), reach %.1f um%s" % (
              len(registers), worst[0], worst[1], worst[2], reach,
              "; %d farther: %s" % (len(far), ", ".join(far[:4])) if far else ""))

    # Every register reaches a spare of each function; after an ECO, a free one
    for master in sorted(mix):
        places = [centre(components[name], sizes) for name in spares
                  if components[name]["master"] == master and components[name]["place"]]
        farthest = (0.0, None)
        for name in registers:
            if components[name]["place"] is None:
                continue
            x, y = centre(components[name], sizes)
            distance = min((math.hypot(x - px, y - py) for px, py in places), default=math.inf)
            if distance > farthest[0]:
                farthest = (distance, name)
        detail = "%d %s, worst register distance %.1f um (%s), reach %.1f um" % (
            len(places), "left" if args.eco else "placed", farthest[0], farthest[1], reach)
        if args.eco:
            progress("free %s: %s" % (master, detail))
        else:
            check("function reach %s" % master, places and farthest[0] <= reach, detail)

    # Spares, ties aside, against the level's other placed cells, fill and macros aside
    others = [name for name, component in components.items()
              if not SPARE.match(name) and component["master"] in cells
              and not re.match(r"sg13g2_(fill|decap)_", component["master"])]
    percent = 100.0 * len(spares) / len(others) if others else math.inf
    check("spare share", share[0] <= percent <= share[1], "%d spares, %.2f %% of %d placed cells, %.1f %% to %.1f %%" % (
        len(spares), percent, len(others), share[0], share[1]))

    by_master = {}
    for name in spares + ties:
        by_master[components[name]["master"]] = by_master.get(components[name]["master"], 0) + 1
    progress("spares by type: %s" % ", ".join("%s %d" % item for item in sorted(by_master.items())))
    print("spare reach: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

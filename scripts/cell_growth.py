#!/usr/bin/env python3
# Cell growth from synthesis to the final layout

import argparse
import os
import re
import sys

STAGES = ["1_floorplan", "2_power", "3_scan_swap", "4_global_place", "5_scan_stitch", "6_detail_place",
          "7_cts", "8_route", "9_eco", "final"]
LEVELS = ["dls_ring", "acamar_dls"]
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}

CAUSES = ["scan", "port buffers", "slew, load and fanout repair", "tie cells", "clock tree", "setup repair",
          "hold repair", "antenna diodes", "ECO pin buffers", "spare cells"]
SPARE = re.compile(r"spare_\d+_\w+_\d+$")
SPARE_TIES = ("sg13g2_tiehi", "sg13g2_tielo")


class Failure(Exception):
    pass


def progress(text):
    print("cell growth: " + text, flush=True)


def stage_index(stage):
    return -1 if stage == "synthesis" else STAGES.index(stage)


def after(stage, first, last="final"):
    return stage_index(first) <= stage_index(stage) <= stage_index(last)


# Inserted cells, by master, name and the stage in which they first appear
# The first rule that matches a cell names its cause. Masters come first, so that a tie cell that
# repair names after its load is still a tie cell.
RULES = [
    ("spare cells", "spare gates and flip-flops (spare_*)",
     lambda name, master, born: SPARE.match(name) and master not in SPARE_TIES and born == "6_detail_place"),
    ("spare cells", "ties of the spare inputs (spare_*_tie_*)",
     lambda name, master, born: SPARE.match(name) and master in SPARE_TIES and born == "6_detail_place"),
    ("antenna diodes", "diodes at partition pins (block_diode_*)",
     lambda name, master, born: master == "sg13g2_antennanp" and re.match(r"block_diode_\d+$", name)),
    ("antenna diodes", "diodes of antenna repair (ANTENNA_*)",
     lambda name, master, born: master == "sg13g2_antennanp" and re.match(r"ANTENNA_\d+$", name)),
    ("tie cells", "a tie cell for each tied pin (sg13g2_tiehi, sg13g2_tielo)",
     lambda name, master, born: master in ("sg13g2_tiehi", "sg13g2_tielo") and after(born, "6_detail_place")),
    ("scan", "lockup latches (scan_lockup_*)",
     lambda name, master, born: re.match(r"scan_lockup_\d+$", name) and born == "5_scan_stitch"),
    ("scan", "scan enable tree (scan_en_tree_*)",
     lambda name, master, born: re.match(r"scan_en_tree_(\d+_\d+|root)$", name) and born == "5_scan_stitch"),
    ("scan", "scan input buffers (scan_in_buffer_*)",
     lambda name, master, born: re.match(r"scan_in_buffer_\d+$", name) and born == "5_scan_stitch"),
    ("port buffers", "input buffers (input*)",
     lambda name, master, born: re.match(r"input\d+$", name) and born == "4_global_place"),
    ("port buffers", "output buffers (output*)",
     lambda name, master, born: re.match(r"output\d+$", name) and born == "4_global_place"),
    ("clock tree", "tree buffers (clkbuf_*, clkload*)",
     lambda name, master, born: re.match(r"clk(buf|load)_?\w*$", name) and after(born, "7_cts")),
    ("clock tree", "offset and restoring drivers (clock_offset_*, clock_restore_*)",
     lambda name, master, born: re.match(r"clock_(offset|restore)_\d+$", name) and after(born, "7_cts")),
    ("clock tree", "tap buffers of the ECO's clock alignment (clock_tap_*)",
     lambda name, master, born: re.match(r"clock_tap_\d+$", name) and after(born, "9_eco")),
    ("clock tree", "drivers of bare clock nets (clock_mend*)",
     lambda name, master, born: re.match(r"clock_mend\d*$", name) and after(born, "7_cts")),
    ("slew, load and fanout repair", "rebuffering in placement (rebuffer*, up to detailed placement)",
     lambda name, master, born: re.match(r"rebuffer\d+$", name) and after(born, "4_global_place", "6_detail_place")),
    ("slew, load and fanout repair", "repair buffers (fanout*, load_slew*, max_cap*, max_length*, wire*)",
     lambda name, master, born: re.match(r"(fanout|load_slew|max_cap|max_length|wire)\d+$", name)
     and after(born, "4_global_place")),
    ("setup repair", "rebuffering (rebuffer*, from the clock tree on)",
     lambda name, master, born: re.match(r"rebuffer\d+$", name) and after(born, "7_cts")),
    ("setup repair", "buffers for inverter pairs on memory read data (read_buffer_*)",
     lambda name, master, born: re.match(r"read_buffer_\d+$", name) and after(born, "7_cts")),
    ("setup repair", "rebuilt logic (remap*)",
     lambda name, master, born: re.match(r"remap\d+$", name) and after(born, "7_cts")),
    ("hold repair", "hold buffers and delay cells (hold*)",
     lambda name, master, born: re.match(r"hold\d+$", name) and after(born, "7_cts")),
    ("ECO pin buffers", "buffers at far memory pins (pin_buffer*)",
     lambda name, master, born: re.match(r"pin_buffer\d*$", name) and born == "9_eco"),
]

# Synthesis cells that the flow removed, by the stage in which they go
REMOVALS = [
    ("scan", "synthesis cells replaced at the swap",
     lambda name, master, gone: gone == "3_scan_swap"),
    ("slew, load and fanout repair", "synthesis buffers and inverters removed in placement",
     lambda name, master, gone: gone == "4_global_place"),
    ("scan", "synthesis cells left without loads by the stitch",
     lambda name, master, gone: gone == "5_scan_stitch"),
    ("tie cells", "synthesis tie cells, replaced by one for each pin",
     lambda name, master, gone: gone == "6_detail_place" and master in ("sg13g2_tiehi", "sg13g2_tielo")),
    ("slew, load and fanout repair", "synthesis cells removed in detailed placement",
     lambda name, master, gone: gone == "6_detail_place"),
    ("setup repair", "synthesis logic rebuilt or buffers removed",
     lambda name, master, gone: gone in ("7_cts", "9_eco")),
]


# Kind of a master: counted cell, fill, memory macro or partition
def kind(master, levels):
    if re.match(r"sg13g2_(fill|decap)_", master):
        return "fill"
    if master.startswith("sg13g2_"):
        return "cell"
    if master.startswith("RM_IHPSG13_"):
        return "macro"
    if master in levels:
        return "partition"
    return None


def need(path):
    if not os.path.isfile(path):
        raise Failure("missing input: %s" % path)


# Read the instances of a level's module from a flat Verilog netlist
def read_netlist(path, level):
    need(path)
    progress("reading %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)

    # Split statements at semicolons outside escaped names
    statements = []
    start = 0
    index = 0
    while index < len(text):
        char = text[index]
        if char == "\\":
            while index < len(text) and not text[index].isspace():
                index += 1
            continue
        if char == ";":
            statements.append(text[start:index])
            start = index + 1
        index += 1

    instances = []
    module = None
    for statement in statements:
        statement = statement.strip()
        while statement.startswith("endmodule"):
            module = None
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] == "module":
            module = re.match(r"module\s+(\S+?)\s*[(#]", statement + " (").group(1)
            continue
        if words[0] in KEYWORDS:
            continue
        match = re.match(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement)
        if not match:
            raise Failure("%s: unparsed statement: %s" % (path, statement[:80]))
        if module == level:
            name = match.group(2)
            instances.append((name[1:] if name.startswith("\\") else name, match.group(1)))
    if not instances:
        raise Failure("%s: no instance of module %s" % (path, level))
    return instances


# Read the components of a DEF file
def read_def(path):
    need(path)
    progress("reading %s" % path)
    declared = None
    body = []
    with open(path) as handle:
        for line in handle:
            if declared is None:
                match = re.match(r"\s*COMPONENTS\s+(\d+)\s*;", line)
                if match:
                    declared = int(match.group(1))
                continue
            if re.match(r"\s*END\s+COMPONENTS", line):
                break
            body.append(line)
        else:
            raise Failure("%s: no COMPONENTS section" % path)
    instances = []
    for record in " ".join(body).split(";"):
        record = record.strip()
        if not record:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)", record)
        if not match:
            raise Failure("%s: unparsed component: %s" % (path, record[:80]))
        instances.append((re.sub(r"\\(.)", r"\1", match.group(1)), match.group(2)))
    if len(instances) != declared:
        raise Failure("%s: %d components read, the section declares %d" % (path, len(instances), declared))
    return instances


# Sort the instances of a stage: cells by name, a count of their records, and the rest by kind
def counted(instances, levels, path):
    cells = {}
    records = 0
    other = {"fill": 0, "macro": 0, "partition": {}}
    for name, master in instances:
        sort = kind(master, levels)
        if sort is None:
            raise Failure("%s: %s is of master %s, neither a kit cell, a memory nor a partition" % (path, name, master))
        if sort == "cell":
            cells[name] = master
            records += 1
        elif sort == "partition":
            other["partition"][master] = other["partition"].get(master, 0) + 1
        else:
            other[sort] += 1
    return cells, records, other


# Count the spares of a stage: gates and flip-flops, and their ties
def spare_count(cells):
    spares = [master for name, master in cells.items() if SPARE.match(name)]
    ties = sum(1 for master in spares if master in SPARE_TIES)
    return len(spares) - ties, ties


def number(value, sign=False):
    return ("{:+,}" if sign else "{:,}").format(value)


# Follow one level from its synthesis netlist through every stage
def level_growth(level, synth, flow, levels):
    stages = []
    netlist = os.path.join(synth, level, "synth.v")
    stages.append(("synthesis",) + counted(read_netlist(netlist, level), levels, netlist))
    for stage in STAGES:
        path = os.path.join(flow, level, stage + ".def")
        stages.append((stage,) + counted(read_def(path), levels, path))

    failures = []
    names = [stage for stage, _, _, _ in stages]
    final = stages[-1][1]

    # The final count takes every record, so that a name given twice shows as a mismatch
    final_count = stages[-1][2]

    # Date each final cell by the stage from which it stays to the end
    items = {}
    survivors = 0
    for name, master in final.items():
        index = len(stages) - 1
        while index > 0 and name in stages[index - 1][1]:
            index -= 1
        born = names[index]
        if born == "synthesis":
            survivors += 1
            continue
        for cause, item, test in RULES:
            if test(name, master, born):
                entry = items.setdefault((cause, item), [0, 0])
                entry[0] += 1
                break
        else:
            failures.append("%s: cannot classify %s (%s), first in %s" % (level, name, master, born))

    # Date each synthesis cell that is gone by the stage that lost it
    for name, master in stages[0][1].items():
        index = 1
        while index < len(stages) and name in stages[index][1]:
            index += 1
        if index == len(stages):
            continue
        gone = names[index]
        for cause, item, test in REMOVALS:
            if test(name, master, gone):
                entry = items.setdefault((cause, item), [0, 0])
                entry[1] += 1
                break
        else:
            failures.append("%s: cannot classify the removal of %s (%s) in %s" % (level, name, master, gone))

    # Count the flip-flops that the swap turns into scan cells in place
    before = stages[names.index("3_scan_swap") - 1][1]
    swapped = sum(1 for name, master in stages[names.index("3_scan_swap")][1].items()
                  if name in before and before[name] != master)
    return {"level": level, "stages": stages, "items": items, "survivors": survivors, "swapped": swapped,
            "final_count": final_count, "failures": failures}


def cause_totals(growth):
    totals = {cause: [0, 0] for cause in CAUSES}
    for (cause, item), (added, removed) in growth["items"].items():
        totals[cause][0] += added
        totals[cause][1] += removed
    return totals


def report_level(say, growth):
    level = growth["level"]
    stages = growth["stages"]
    say("%s" % level)
    say("  %-16s %8s %8s %10s %8s %7s %6s" % ("stage", "cells", "change", "antenna", "spares", "fill", "blocks"))
    previous = None
    for stage, cells, records, other in stages:
        antenna = sum(1 for master in cells.values() if master == "sg13g2_antennanp")
        change = "" if previous is None else number(records - previous, True)
        blocks = other["macro"] + sum(other["partition"].values())
        say("  %-16s %8s %8s %10s %8s %7s %6s" % (stage, number(records), change, number(antenna),
                                                   number(sum(spare_count(cells))), number(other["fill"]), blocks))
        previous = records
    say("  scan swap: %s flip-flops take their scan twin in place, no cells added" % number(growth["swapped"]))
    say("")
    say("  %-72s %7s %8s %8s" % ("cause", "added", "removed", "net"))
    totals = cause_totals(growth)
    for cause in CAUSES:
        added, removed = totals[cause]
        say("  %-72s %7s %8s %8s" % (cause, number(added), number(removed), number(added - removed, True)))
        for item_cause, item, _ in RULES + REMOVALS:
            if item_cause == cause and (cause, item) in growth["items"]:
                item_added, item_removed = growth["items"][(cause, item)]
                say("    %-70s %7s %8s" % (item, number(item_added), number(item_removed)))
    added = sum(value[0] for value in totals.values())
    removed = sum(value[1] for value in totals.values())
    say("  %-72s %7s %8s %8s" % ("all causes", number(added), number(removed), number(added - removed, True)))
    synthesis = stages[0][2]
    say("  synthesis %s, of which %s reach the final layout, %s net growth: final %s" % (
        number(synthesis), number(growth["survivors"]), number(added - removed, True), number(growth["final_count"])))
    spares, ties = spare_count(stages[-1][1])
    say("  final %s placed cells without spares, and %s spares with %s ties (%.2f %% of the cells without them)" % (
        number(growth["final_count"] - spares - ties), number(spares), number(ties),
        100.0 * spares / max(1, growth["final_count"] - spares - ties)))
    if synthesis + added - removed != growth["final_count"]:
        growth["failures"].append("%s: the causes add up to %s cells, the final layout has %s" % (
            level, number(synthesis + added - removed), number(growth["final_count"])))
    say("")


def report_against(say, growth, base):
    """Print a level's placed cells and growth by cause beside those of the level that it derives from."""
    level = growth["level"]
    other = base["level"]
    width = max(len(level), len(other), 10)
    say("%s against %s" % (level, other))
    say("  %-16s %*s %*s %10s" % ("stage", width, level, width, other, "difference"))
    for (stage, _, records, _), (_, _, base_records, _) in zip(growth["stages"], base["stages"]):
        say("  %-16s %*s %*s %10s" % (stage, width, number(records), width, number(base_records),
                                      number(records - base_records, True)))
    say("")
    say("  %-40s %*s %*s %10s" % ("net growth by cause", width, level, width, other, "difference"))
    totals = cause_totals(growth)
    base_totals = cause_totals(base)
    for cause in CAUSES + ["all causes"]:
        if cause == "all causes":
            net = sum(added - removed for added, removed in totals.values())
            base_net = sum(added - removed for added, removed in base_totals.values())
        else:
            net = totals[cause][0] - totals[cause][1]
            base_net = base_totals[cause][0] - base_totals[cause][1]
        say("  %-40s %*s %*s %10s" % (cause, width, number(net, True), width, number(base_net, True),
                                      number(net - base_net, True)))
    spares = sum(spare_count(growth["stages"][-1][1]))
    base_spares = sum(spare_count(base["stages"][-1][1]))
    say("  %-40s %*s %*s %10s" % ("final without spares", width, number(growth["final_count"] - spares), width,
                                  number(base["final_count"] - base_spares),
                                  number(growth["final_count"] - spares - base["final_count"] + base_spares, True)))
    say("")


def main():
    parser = argparse.ArgumentParser(description="Count the cells of each level from synthesis to the final layout")
    parser.add_argument("--build", default="build")
    parser.add_argument("--synth", help="synthesis folder, BUILD/synth by default")
    parser.add_argument("--flow", help="layout folder, BUILD/flow by default")
    parser.add_argument("--levels", default=" ".join(LEVELS))
    parser.add_argument("--report", help="write the tables to this file too")
    parser.add_argument("--against", action="append", default=[], metavar="LEVEL=BASE",
                        help="compare a derivative level with the level that it derives from, from the same folders")
    args = parser.parse_args()
    synth = args.synth or os.path.join(args.build, "synth")
    flow = args.flow or os.path.join(args.build, "flow")
    levels = args.levels.split()
    pairs = [pair.partition("=")[::2] for pair in args.against]
    masters = set(levels) | set(LEVELS) | {base for _, base in pairs}

    lines = []

    def say(text=""):
        print(text)
        lines.append(text)

    # Read every level
    results = []
    bases = {}
    try:
        for level, base in pairs:
            if level not in levels or not base:
                raise Failure("--against %s=%s names no level that is counted and a base" % (level, base))
        for level in levels:
            progress("level %s" % level)
            results.append(level_growth(level, synth, flow, masters))
        for base in sorted({base for _, base in pairs}):
            progress("base level %s" % base)
            bases[base] = level_growth(base, synth, flow, masters)
    except Failure as error:
        print("FAIL %s" % error)
        return 1
    except OSError as error:
        print("FAIL unreadable input: %s" % error)
        return 1

    # Print the tables
    say("Placed cells by stage and growth by cause, from %s and %s" % (synth, flow))
    say("Placed cells are the standard cells of a level's own layout, antenna diodes included. Fill cells,")
    say("memories and partitions are left out. Spares and their ties are counted among them and apart.")
    say("")
    for growth in results:
        report_level(say, growth)

    # Add the partitions into the chip
    failures_chip = []
    by_level = {growth["level"]: growth for growth in results}
    for growth in results:
        blocks = growth["stages"][-1][3]["partition"]
        missing = [master for master in blocks if master not in by_level]
        if not blocks:
            continue
        if missing:
            say("chip: not added up, as %s was not read" % ", ".join(sorted(missing)))
            continue
        total = growth["final_count"]
        text = ["%s own %s" % (growth["level"], number(growth["final_count"]))]
        synthesis = growth["stages"][0][2]
        totals = cause_totals(growth)
        for master, count in sorted(blocks.items()):
            total += count * by_level[master]["final_count"]
            synthesis += count * by_level[master]["stages"][0][2]
            text.append("%d x %s %s" % (count, master, number(by_level[master]["final_count"])))
            for cause, (added, removed) in cause_totals(by_level[master]).items():
                totals[cause][0] += count * added
                totals[cause][1] += count * removed
        say("chip %s: %s" % (number(total), ", ".join(text)))
        say("  %-40s %8s" % ("synthesis", number(synthesis)))
        for cause in CAUSES:
            say("  %-40s %8s" % (cause, number(totals[cause][0] - totals[cause][1], True)))
        say("  %-40s %8s" % ("final", number(total)))
        spares = [sum(part) for part in zip(spare_count(growth["stages"][-1][1]),
                                            *[[count * value for value in spare_count(by_level[master]["stages"][-1][1])]
                                              for master, count in sorted(blocks.items())])]
        say("  %-40s %8s" % ("final without spares", number(total - sum(spares))))
        say("  %-40s %8s" % ("spares", number(spares[0])))
        say("  %-40s %8s" % ("ties of the spares", number(spares[1])))
        if synthesis + sum(added - removed for added, removed in totals.values()) != total:
            failures_chip.append("chip: the causes add up to %s cells, the final layouts have %s" % (
                number(synthesis + sum(added - removed for added, removed in totals.values())), number(total)))
        say("")

    # Compare each derivative with its base
    for level, base in pairs:
        report_against(say, by_level[level], bases[base])

    failures = [failure for growth in results for failure in growth["failures"]] + failures_chip
    failures += ["%s (base of %s)" % (failure, level) for level, base in pairs for failure in bases[base]["failures"]]
    for failure in failures:
        say("FAIL " + failure)
    say("cell growth: %s (%d failures)" % ("FAIL" if failures else "PASS", len(failures)))
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        progress("wrote %s" % args.report)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

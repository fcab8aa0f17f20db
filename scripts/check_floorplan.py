#!/usr/bin/env python3
# Floorplan and scan check

import argparse
import os
import re
import sys
import tomllib
from collections import defaultdict


# Flow settings and outline

def settings_text(path):
    """The text of a settings file, with each file that it sources put in its place."""
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match:
                lines.append(settings_text(match.group(1)))
            else:
                lines.append(line)
    return "".join(lines)


def read_tcl_settings(path):
    values = {}
    for line in settings_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if not match:
            continue
        name, value = match.groups()
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1]
        values[name] = value
    return values


def number(values, name):
    return float(values[name])


def listed(values, name):
    return values[name].split()


# LEF views

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.pins = {}
        self.pin_boxes = []


def read_lef(path, masters):
    master = None
    pin = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = Master(words[1])
                masters[master.name] = master
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                master.kind = " ".join(w for w in words[1:] if w != ";")
            elif words[0] == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif words[0] == "PIN":
                pin = {"name": words[1], "direction": "", "use": "SIGNAL"}
            elif pin is not None and words[0] == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and words[0] == "USE":
                pin["use"] = words[1]
            elif pin is not None and words[0] == "RECT" and pin["use"] in ("SIGNAL", "CLOCK"):
                master.pin_boxes.append(tuple(float(w) for w in words[1:5]))
            elif words[0] == "END" and pin is not None and len(words) > 1 and words[1] == pin["name"]:
                master.pins[pin["name"]] = pin
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == master.name:
                master = None


def pin_edge(master):
    counts = defaultdict(int)
    for x0, y0, x1, y1 in master.pin_boxes:
        distances = {"bottom": y0, "top": master.height - y1, "left": x0, "right": master.width - x1}
        counts[min(distances, key=distances.get)] += 1
    return max(counts, key=counts.get)


TURNS = {
    "R0": {},
    "MX": {"bottom": "top", "top": "bottom"},
    "MY": {"left": "right", "right": "left"},
    "R180": {"bottom": "top", "top": "bottom", "left": "right", "right": "left"},
    "R90": {"bottom": "right", "right": "top", "top": "left", "left": "bottom"},
    "R270": {"bottom": "left", "left": "top", "top": "right", "right": "bottom"},
}
DEF_ORIENTS = {"N": ["R0"], "S": ["R180"], "W": ["R90"], "E": ["R270"], "FN": ["MY"], "FS": ["MX"],
               "FW": ["MX", "R90"], "FE": ["MY", "R90"]}


def facing(edge, orient):
    for step in DEF_ORIENTS[orient]:
        edge = TURNS[step].get(edge, edge)
    return edge


# DEF of a placed design

class Design:
    def __init__(self, path):
        self.units = 1000.0
        self.die = None
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.pin_net = {}
        self.supply_layers = set()
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
        self.units = float(units.group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(self.um(v) for v in die.groups())
        for statement in self.section(text, "COMPONENTS"):
            words = statement.split()
            placed = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            self.components[words[1]] = {
                "master": words[2],
                "x": self.um(placed.group(2)) if placed else None,
                "y": self.um(placed.group(3)) if placed else None,
                "orient": placed.group(4) if placed else None,
                "raw": (int(placed.group(2)), int(placed.group(3))) if placed else None,
            }
        for statement in self.section(text, "PINS"):
            words = statement.split()
            layer = re.search(r"\+ LAYER (\S+)", statement)
            placed = re.search(r"\+ (PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", statement)
            use = re.search(r"\+ USE (\S+)", statement)
            self.pins[words[1]] = {
                "layer": layer.group(1) if layer else None,
                "x": self.um(placed.group(2)) if placed else None,
                "y": self.um(placed.group(3)) if placed else None,
                "use": use.group(1) if use else "SIGNAL",
            }
        for statement in self.section(text, "BLOCKAGES"):
            if not statement.lstrip("- ").startswith("PLACEMENT"):
                continue
            if "+ SOFT" in statement or "+ PARTIAL" in statement:
                continue
            component = re.search(r"\+ COMPONENT (\S+)", statement)
            for rect in re.finditer(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                box = tuple(self.um(v) for v in rect.groups())
                self.blockages.append((box, component.group(1) if component else None))
        for statement in self.section(text, "NETS"):
            name = statement.split()[1]
            terms = re.findall(r"\( (\S+) (\S+) \)", statement)
            self.nets[name] = terms
            for inst, pin in terms:
                self.pin_net[(inst, pin)] = name
        for statement in self.section(text, "SPECIALNETS"):
            # Patches that land a via stack are part of the stack, not wires
            for wire in re.finditer(r"(?:ROUTED|NEW) (\S+) (\d+) (?:\+ SHAPE (\S+) )?\( [^)]*\) (\(|\S+)", statement):
                if wire.group(4) == "(" and wire.group(3) != "DRCFILL":
                    self.supply_layers.add(wire.group(1))

    def um(self, value):
        return int(value) / self.units

    @staticmethod
    def section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.M | re.S)
        if not match:
            return []
        return [s.strip() for s in match.group(1).split(";") if s.strip().startswith("-")]

    def box(self, name, masters):
        component = self.components[name]
        master = masters[component["master"]]
        width, height = master.width, master.height
        if component["orient"] in ("W", "E", "FW", "FE"):
            width, height = height, width
        return (component["x"], component["y"], component["x"] + width, component["y"] + height)


# Geometry

def union_area(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    ys = sorted({b[1] for b in boxes} | {b[3] for b in boxes})
    area = 0.0
    for xa, xb in zip(xs, xs[1:]):
        for ya, yb in zip(ys, ys[1:]):
            if any(b[0] <= xa and xb <= b[2] and b[1] <= ya and yb <= b[3] for b in boxes):
                area += (xb - xa) * (yb - ya)
    return area


def clip(box, frame):
    clipped = (max(box[0], frame[0]), max(box[1], frame[1]), min(box[2], frame[2]), min(box[3], frame[3]))
    if clipped[0] >= clipped[2] or clipped[1] >= clipped[3]:
        return None
    return clipped


def overlaps(a, b, slack=1e-6):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def nearest_edge(x, y, die):
    distances = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distances, key=distances.get)


def index_of(pattern, name):
    match = re.search(pattern, name.replace("\\", ""))
    return int(match.group(1)) if match else None


# Report

class Report:
    def __init__(self):
        self.failed = 0

    def check(self, name, passed, detail):
        print("%s %s: %s" % ("PASS" if passed else "FAIL", name, detail), flush=True)
        if not passed:
            self.failed += 1


# Checks

def check_utilization(report, settings, outline, start, masters, level):
    core = tuple(float(v) for v in listed(outline, "core_area"))
    cells = 0.0
    kept = []
    for name, component in start.components.items():
        master = masters.get(component["master"])
        if master is None:
            report.check("utilization", False, "no view of %s" % component["master"])
            return
        if master.kind.startswith("BLOCK"):
            kept.append(start.box(name, masters))
        elif master.kind.startswith("CORE"):
            cells += master.width * master.height
    kept += [box for box, _ in start.blockages]
    kept = [c for c in (clip(box, core) for box in kept) if c]
    free = (core[2] - core[0]) * (core[3] - core[1]) - union_area(kept)
    utilization = 100.0 * cells / free
    detail = "%.2f %% (cells %.0f um2 over %.0f um2)" % (utilization, cells, free)
    if "utilization" in settings:
        target = number(settings, "utilization")
        tolerance = number(settings, "utilization_tolerance")
        report.check("utilization", abs(utilization - target) <= tolerance,
                     "%s, target %.1f +- %.1f %%" % (detail, target, tolerance))
    else:
        limit = number(settings, "utilization_max")
        report.check("utilization", utilization <= limit, "%s, at most %.1f %%" % (detail, limit))


def check_macros(report, settings, outline, placed, masters, expected):
    core = tuple(float(v) for v in listed(outline, "core_area"))
    halo = number(settings, "macro_halo")
    cells = [placed.box(n, masters) for n, c in placed.components.items()
             if masters[c["master"]].kind.startswith("CORE")]
    blockages = [box for box, _ in placed.blockages]
    for name, want in expected:
        component = placed.components[name]
        master = masters[component["master"]]
        box = placed.box(name, masters)
        edge = facing(pin_edge(master), component["orient"])
        report.check("orientation %s" % name, edge == want,
                     "%s, pins face %s, want %s" % (component["orient"], edge, want))
        on_grid = all(v % 5 == 0 for v in component["raw"])
        report.check("grid %s" % name, on_grid, "origin %.3f %.3f" % (component["x"], component["y"]))
        bands = {
            "left": (box[0] - halo, box[1], box[0], box[3]),
            "right": (box[2], box[1], box[2] + halo, box[3]),
            "bottom": (box[0], box[1] - halo, box[2], box[1]),
            "top": (box[0], box[3], box[2], box[3] + halo),
        }
        pin_halo = number(settings, "pin_halo")
        for side, band in bands.items():
            if side == edge:
                if pin_halo <= 0:
                    continue
                band = {"left": (box[0] - pin_halo, box[1], box[0], box[3]),
                        "right": (box[2], box[1], box[2] + pin_halo, box[3]),
                        "bottom": (box[0], box[1] - pin_halo, box[2], box[1]),
                        "top": (box[0], box[3], box[2], box[3] + pin_halo)}[side]
            band = clip(band, core)
            if band is None:
                continue
            covered = union_area([c for c in (clip(b, band) for b in blockages) if c])
            area = (band[2] - band[0]) * (band[3] - band[1])
            intruders = sum(1 for cell in cells if overlaps(cell, band))
            report.check("halo %s %s" % (name, side), covered >= area - 1e-3 and intruders == 0,
                         "%.0f of %.0f um2 kept out, %d cells inside" % (covered, area, intruders))


def check_partition_floorplan(report, settings, outline, placed, masters):
    banks = sorted((n for n, c in placed.components.items() if c["master"] == settings["bank_master"]),
                   key=lambda n: index_of(settings["bank_index"], n))
    report.check("banks", len(banks) == 4, "%d of %s" % (len(banks), settings["bank_master"]))
    if len(banks) != 4:
        return
    check_macros(report, settings, outline, placed, masters, list(zip(banks, listed(settings, "bank_facing"))))
    boxes = [placed.box(n, masters) for n in banks]
    channel = number(settings, "bank_channel")
    halo = number(settings, "macro_halo")
    for lower, upper, facing_pair in zip(boxes, boxes[1:], [True, False, True]):
        gap = upper[1] - lower[3]
        if facing_pair:
            report.check("bank channel", abs(gap - channel) <= 1.0, "%.2f um, plan %.1f" % (gap, channel))
        else:
            report.check("bank backs", gap >= 2 * halo - 1e-6, "%.2f um, at least %.1f" % (gap, 2 * halo))


def check_top_floorplan(report, settings, outline, placed, masters):
    partitions = sorted((n for n, c in placed.components.items() if c["master"] == settings["partition_master"]),
                        key=lambda n: index_of(settings["partition_index"], n))
    count = int(settings["partition_count"])
    report.check("partitions", len(partitions) == count, "%d of %s" % (len(partitions), settings["partition_master"]))
    boxes = [placed.box(n, masters) for n in partitions]
    for lower, upper, name in zip(boxes, boxes[1:], partitions[1:]):
        gap = upper[1] - lower[3]
        report.check("channel below %s" % name, 0 < gap <= 40.0 and upper[0] == lower[0],
                     "%.2f um, at most 40" % gap)
    die = placed.die
    if boxes:
        margin = die[2] - boxes[0][2]
        report.check("east margin", abs(margin - number(settings, "east_margin")) <= 1.0, "%.2f um" % margin)
    memories = [n for n, c in placed.components.items()
                if c["master"] in (settings["key_table_master"], settings["synapse_master"])]
    check_macros(report, settings, outline, placed, masters, [(n, settings["macro_facing"]) for n in memories])
    if memories:
        low = min(placed.box(n, masters)[1] for n in memories)
        high = max(placed.box(n, masters)[3] for n in memories)
        offset = (low + high) / 2 - (die[1] + die[3]) / 2
        report.check("memories centred", abs(offset) <= 5.0, "stack %.1f to %.1f um, %.2f um off the middle" % (low, high, offset))
    return partitions, boxes, memories


def matches(name, patterns):
    base = name.split("[")[0]
    return any(re.fullmatch(p.replace("*", ".*"), name) or re.fullmatch(p.replace("*", ".*"), base) for p in patterns)


def check_pins(report, settings, placed, masters, top):
    die = placed.die
    wrong = []
    unplaced = []
    signal = {n: p for n, p in placed.pins.items() if p["use"] not in ("POWER", "GROUND")}
    for name, pin in signal.items():
        if pin["x"] is None:
            unplaced.append(name)
            continue
        edge = nearest_edge(pin["x"], pin["y"], die)
        if top:
            want = "left" if matches(name, listed(settings, "pins_west_link") + listed(settings, "pins_west_test")) else "right"
        else:
            want = "left" if matches(name, listed(settings, "pins_west")) else "right" if matches(name, listed(settings, "pins_east")) else None
        if edge != want:
            wrong.append("%s on %s" % (name, edge))
    report.check("pin placement", not unplaced, "%d of %d placed" % (len(signal) - len(unplaced), len(signal)))
    report.check("pin sides", not wrong, "%d off their side%s" % (len(wrong), (": " + ", ".join(wrong[:5])) if wrong else ""))
    if not top:
        middle = (die[1] + die[3]) / 2
        span = number(settings, "west_pin_span")
        west = [p["y"] for n, p in signal.items() if p["y"] is not None and matches(n, listed(settings, "pins_west"))]
        inside = all(abs(y - middle) <= span / 2 + 1e-6 for y in west)
        report.check("west pins at the middle", inside and west,
                     "%.1f to %.1f um, middle %.1f" % (min(west, default=0), max(west, default=0), middle))


def check_top_pins(report, settings, placed, masters, partitions, boxes, memories):
    signal = {n: p for n, p in placed.pins.items() if p["use"] not in ("POWER", "GROUND") and p["y"] is not None}
    count = len(boxes)
    key = [n for n in memories if placed.components[n]["master"] == settings["key_table_master"]]
    if key:
        box = placed.box(key[0], masters)
        link = [n for n in signal if matches(n, listed(settings, "pins_west_link"))]
        outside = [n for n in link if not box[1] - 0.01 <= signal[n]["y"] <= box[3] + 0.01]
        report.check("link pins beside the key table", not outside, "%d of %d outside" % (len(outside), len(link)))
    if count >= 2:
        low = boxes[count // 2 - 1][3]
        high = boxes[count // 2][1]
        middle = [n for n in signal if matches(n, listed(settings, "pins_east_middle"))]
        outside = [n for n in middle if not low - 0.01 <= signal[n]["y"] <= high + 0.01]
        report.check("tick and feedback in the middle channel", not outside,
                     "%d of %d outside %.1f to %.1f um" % (len(outside), len(middle), low, high))
    for bus in listed(settings, "pins_east_lane"):
        bits = {n: p for n, p in signal.items() if n.split("[")[0] == bus}
        width = max(1, len(bits) // max(count, 1))
        outside = []
        for name, pin in bits.items():
            lane = int(re.search(r"\[(\d+)\]", name).group(1)) // width
            box = boxes[lane]
            if not box[1] - 0.01 <= pin["y"] <= box[3] + 0.01:
                outside.append(name)
        report.check("%s beside its partition" % bus, not outside, "%d of %d outside" % (len(outside), len(bits)))


def check_layers(report, settings, placed, guides, layer_order):
    low, high = settings["signal_layers"].split("-")
    allowed = set(layer_order[layer_order.index(low):layer_order.index(high) + 1])
    pins = [n for n, p in placed.pins.items() if p["use"] not in ("POWER", "GROUND") and p["layer"] not in allowed]
    report.check("signal pin layers", not pins, "%d pins outside %s-%s%s" % (len(pins), low, high, (": " + ", ".join(pins[:5])) if pins else ""))
    supply = set(listed(settings, "supply_layers"))
    extra = placed.supply_layers - supply
    report.check("supply layers", placed.supply_layers and not extra,
                 "%s, allowed %s" % (" ".join(sorted(placed.supply_layers)) or "no supply wires", " ".join(sorted(supply))))
    if guides is None:
        return
    if not guides:
        report.check("route guide layers", False, "no guide file")
        return
    used = defaultdict(int)
    with open(guides) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 5:
                used[words[4]] += 1
    outside = {layer: n for layer, n in used.items() if layer not in allowed}
    report.check("route guide layers", bool(used) and not outside,
                 "%s%s" % (" ".join("%s:%d" % item for item in sorted(used.items())), (" outside: %s" % outside) if outside else ""))


# Scan chains

def pass_through(master):
    signal = [p for p in master.pins.values() if p["use"] in ("SIGNAL", "CLOCK")]
    inputs = [p["name"] for p in signal if p["direction"] == "INPUT"]
    outputs = [p["name"] for p in signal if p["direction"] == "OUTPUT"]
    if master.kind.startswith("CORE") and len(inputs) == 1 and len(outputs) == 1:
        return inputs[0], outputs[0]
    return None


def chain_sinks(design, masters, net, seen):
    sinks = []
    for inst, pin in design.nets.get(net, []):
        if inst == "PIN":
            if pin.startswith("scan_out["):
                sinks.append(("port", pin))
            continue
        master = masters[design.components[inst]["master"]]
        path = pass_through(master)
        if path and pin == path[0]:
            after = design.pin_net.get((inst, path[1]))
            if after and after not in seen:
                seen.add(after)
                sinks += chain_sinks(design, masters, after, seen)
        elif pin in ("SCD",) or (pin == "D" and master.name == design.lockup) or pin.startswith("scan_in["):
            sinks.append((inst, pin))
    return sinks


def trace_chains(design, masters, count, lockup, partition_lengths=None):
    design.lockup = lockup
    chains = []
    problems = []
    for k in range(count):
        port = "scan_in[%d]" % k
        net = design.pin_net.get(("PIN", port))
        length, partitions, elements = 0, [], []
        visited = set()
        while True:
            if net is None:
                problems.append("chain %d has no net after %d cells" % (k, length))
                break
            sinks = chain_sinks(design, masters, net, {net})
            if len(sinks) != 1:
                problems.append("chain %d forks or breaks after %d cells on %s (%d sinks)" % (k, length, net, len(sinks)))
                break
            inst, pin = sinks[0]
            if inst == "port":
                if pin != "scan_out[%d]" % k:
                    problems.append("chain %d ends at %s" % (k, pin))
                break
            if inst in visited:
                problems.append("chain %d loops at %s" % (k, inst))
                break
            visited.add(inst)
            if pin == "SCD":
                length += 1
                elements.append(("flop", inst))
                net = design.pin_net.get((inst, "Q"))
            elif pin == "D":
                elements.append(("lockup", inst))
                net = design.pin_net.get((inst, "Q"))
            else:
                partitions.append(inst)
                elements.append(("partition", inst))
                if partition_lengths is None or len(partition_lengths) <= k:
                    problems.append("chain %d enters %s with no partition chain known" % (k, inst))
                    break
                length += partition_lengths[k]
                net = design.pin_net.get((inst, "scan_out[%d]" % k))
        lockups = [inst for kind, inst in elements if kind == "lockup"]
        chains.append({"length": length, "lockups": lockups, "partitions": partitions, "cells": visited,
                       "elements": elements})
    return chains, problems


def entry_latched(chain):
    """A chain opens with its one lockup latch, and a flip-flop drives its scan_out."""
    elements = chain["elements"]
    return (len(chain["lockups"]) == 1 and len(elements) >= 2 and elements[0][0] == "lockup"
            and elements[-1][0] == "flop")


def check_lockups(report, placed, masters, chains, partition_chains):
    if partition_chains is None:
        wrong = [i for i, c in enumerate(chains) if not entry_latched(c)]
        report.check("lockup latches", not wrong, "one at the entry of each chain, scan_out from a flip-flop%s" %
                     ("; chains %s differ" % wrong if wrong else ""))
        clocks = []
        for i, chain in enumerate(chains):
            if not entry_latched(chain):
                continue
            latch = chain["lockups"][0]
            kind, first = chain["elements"][1]
            gate = placed.pin_net.get((latch, "GATE"))
            if "GATE" not in masters[placed.components[latch]["master"]].pins or gate is None or \
                    kind != "flop" or gate != placed.pin_net.get((first, "CLK")):
                clocks.append(i)
        report.check("lockup clocks", not clocks, "each entry latch open while its first flip-flop's clock is high%s" %
                     ("; chains %s differ" % clocks if clocks else ""))
        return
    # At the top the partitions come first, then the latch that opens the top segment
    wrong = []
    for i, chain in enumerate(chains):
        kinds = [kind for kind, inst in chain["elements"]]
        partition_count = kinds.count("partition")
        if len(chain["lockups"]) != 1 or kinds[:partition_count] != ["partition"] * partition_count \
                or kinds[partition_count:partition_count + 2] != ["lockup", "flop"] or kinds[-1] != "flop":
            wrong.append(i)
    bare = [i for i, c in enumerate(partition_chains) if not entry_latched(c)]
    report.check("lockup latches", not wrong and not bare,
                 "one after the partitions at the entry of each top segment, one at the entry of each partition chain%s%s" %
                 ("; chains %s differ" % wrong if wrong else "", "; partition chains %s lack theirs" % bare if bare else ""))


def check_scan(report, settings, placed, masters, lockup, partition_chains, partitions):
    count = int(settings["scan_chains"])
    inside = [c["length"] for c in partition_chains] if partition_chains is not None else None
    chains, problems = trace_chains(placed, masters, count, lockup, inside)
    report.check("scan chains traced", not problems, "; ".join(problems[:4]) if problems else "%d chains" % len(chains))
    lengths = [c["length"] for c in chains]
    report.check("scan chain count", len(chains) == count and all(lengths), "%d chains, plan %d" % (len(chains), count))
    if lengths and all(lengths):
        average = sum(lengths) / len(lengths)
        worst = max(abs(n - average) for n in lengths) / average * 100
        limit = number(settings, "scan_balance")
        report.check("scan balance", worst <= limit,
                     "lengths %s, average %.1f, worst %.2f %% off, limit %.0f %%" % (lengths, average, worst, limit))
    check_lockups(report, placed, masters, chains, partition_chains)
    if partitions:
        order = [i for i, c in enumerate(chains) if c["partitions"] != partitions]
        report.check("partition order", not order, "each chain passes %s%s" % (" ".join(partitions), "; chains %s differ" % order if order else ""))
    scan_cells = {n for n, c in placed.components.items() if "SCD" in masters[c["master"]].pins}
    chained = set().union(*(c["cells"] for c in chains)) if chains else set()
    loose = scan_cells - chained
    report.check("scan cells in chains", not loose, "%d of %d in a chain%s" % (len(scan_cells & chained), len(scan_cells),
                 (": " + ", ".join(sorted(loose)[:3])) if loose else ""))
    check_scan_enable(report, settings, placed, masters, scan_cells)
    return lengths


def check_scan_enable(report, settings, placed, masters, scan_cells):
    limit = int(settings["scan_enable_fanout"])
    net = placed.pin_net.get(("PIN", "scan_en"))
    reached = set()
    buffers = 0
    widest = 0
    front = [net] if net else []
    seen = set(front)
    while front:
        following = []
        for current in front:
            loads = [(i, p) for i, p in placed.nets.get(current, []) if i != "PIN"]
            loads = [(i, p) for i, p in loads if masters[placed.components[i]["master"]].pins.get(p, {}).get("direction") == "INPUT"]
            widest = max(widest, len(loads))
            for inst, pin in loads:
                path = pass_through(masters[placed.components[inst]["master"]])
                if path and pin == path[0]:
                    buffers += 1
                    after = placed.pin_net.get((inst, path[1]))
                    if after and after not in seen:
                        seen.add(after)
                        following.append(after)
                elif pin == "SCE":
                    reached.add(inst)
        front = following
    missing = scan_cells - reached
    report.check("scan_en tree", not missing and widest <= limit,
                 "%d of %d scan cells through %d buffers, widest fanout %d, limit %d" %
                 (len(scan_cells & reached), len(scan_cells), buffers, widest, limit))


# Main

def main():
    parser = argparse.ArgumentParser(description="Hold a placed level to its floorplan and scan targets.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--flow", default="build/flow", help="folder of the flow's results")
    parser.add_argument("--settings", help="default flow/LEVEL/settings.tcl")
    parser.add_argument("--die", required=True, help="outline that the floorplan used")
    parser.add_argument("--start", help="design at the start of placement; default 3_scan_swap.def")
    parser.add_argument("--placed", help="placed design; default 6_detail_place.def")
    parser.add_argument("--guides", help="route guides; default 7_global_route.guide")
    parser.add_argument("--stage", choices=("place", "route"), default="route",
                        help="place leaves out the route guides, which global routing writes")
    parser.add_argument("--partition", help="placed partition for the top's chains; default dls_ring/6_detail_place.def")
    parser.add_argument("--partition-settings", default="flow/dls_ring/settings.tcl")
    parser.add_argument("--lef", action="append", default=[], help="further LEF views")
    parser.add_argument("--limits", help="the specification's limits; default signoff/LEVEL.limits.toml")
    args = parser.parse_args()

    folder = os.path.join(args.flow, args.level)
    settings = read_tcl_settings(args.settings or "flow/%s/settings.tcl" % args.level)
    outline = read_tcl_settings(args.die)
    top = "partition_master" in settings

    partition_settings = read_tcl_settings(args.partition_settings) if top else None
    lockup = (partition_settings if top else settings)["scan_lockup"]
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2", "lef")
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
    technology = os.path.join(platform, "sg13g2_tech.lef")
    lefs = [technology, os.path.join(platform, "sg13g2_stdcell.lef")]
    lefs += [os.path.join(sram, m + ".lef") for m in listed(settings, "kit_macros")]
    if top:
        lefs += [os.path.join(sram, m + ".lef") for m in listed(partition_settings, "kit_macros")]
        lefs.append(os.path.join(args.flow, "dls_ring", "dls_ring.lef"))
    lefs += args.lef
    masters = {}
    for path in lefs:
        print("reading %s" % path, flush=True)
        read_lef(path, masters)
    with open(technology) as handle:
        layer_order = re.findall(r"^LAYER (\S+)", handle.read(), re.M)
    report = Report()

    print("reading the start of placement", flush=True)
    start = Design(args.start or os.path.join(folder, "3_scan_swap.def"))
    check_utilization(report, settings, outline, start, masters, args.level)

    print("reading the placed design", flush=True)
    placed = Design(args.placed or os.path.join(folder, "6_detail_place.def"))
    die = tuple(float(v) for v in listed(outline, "die_area"))
    report.check("outline", all(abs(a - b) < 1e-3 for a, b in zip(die, placed.die)),
                 "die %.2f x %.2f um" % (placed.die[2] - placed.die[0], placed.die[3] - placed.die[1]))

    partitions = []
    partition_chains = None
    if top:
        partitions, boxes, memories = check_top_floorplan(report, settings, outline, placed, masters)
        check_pins(report, settings, placed, masters, True)
        check_top_pins(report, settings, placed, masters, partitions, boxes, memories)
        print("tracing the partition's chains", flush=True)
        partition = Design(args.partition or os.path.join(args.flow, "dls_ring", "6_detail_place.def"))
        partition_chains, problems = trace_chains(partition, masters, int(partition_settings["scan_chains"]), lockup)
        report.check("partition chains traced", not problems, "; ".join(problems[:3]) if problems else
                     "lengths %s" % [c["length"] for c in partition_chains])
    else:
        check_partition_floorplan(report, settings, outline, placed, masters)
        check_pins(report, settings, placed, masters, False)

    print("tracing the chains", flush=True)
    check_scan(report, settings, placed, masters, lockup, partition_chains, partitions)

    limits_path = args.limits or "signoff/%s.limits.toml" % args.level
    with open(limits_path, "rb") as handle:
        routing = tomllib.load(handle).get("routing")
    if routing:
        top_signal = settings["signal_layers"].split("-")[-1]
        top_supply = max(listed(settings, "supply_layers"), key=layer_order.index)
        report.check("routing limits", top_signal == routing.get("top_layer", top_signal) and
                     top_supply == routing.get("top_supply_layer", top_supply),
                     "flow %s and %s, specification %s and %s" % (top_signal, top_supply,
                     routing.get("top_layer"), routing.get("top_supply_layer")))
    else:
        print("SKIP routing limits: %s has no [routing] table" % limits_path, flush=True)

    guides = args.guides or os.path.join(folder, "7_global_route.guide")
    if args.stage == "place":
        print("SKIP route guide layers: checked after placement, before global routing", flush=True)
        guides = None
    elif not os.path.exists(guides):
        guides = ""
    check_layers(report, settings, placed, guides, layer_order)

    print("floorplan check of %s: %d failed" % (args.level, report.failed), flush=True)
    return 1 if report.failed else 0


if __name__ == "__main__":
    sys.exit(main())

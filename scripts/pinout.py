#!/usr/bin/env python3
# Pin order of both levels

import argparse
import difflib
import fnmatch
import os
import re
import sys
import textwrap
from collections import Counter

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from check_floorplan import Design, nearest_edge, read_tcl_settings  # noqa: E402

TOP = "acamar_dls"
RING = "dls_ring"
CORNER = "slow_1p08V_125C"
DOCUMENT = "doc/pinout.rst"

# Product of each top, with its document and its opening sentence
PRODUCTS = {
    "acamar_dls": ("Acamar-DLS", "doc/pinout.rst",
                   "Acamar-DLS is the axonal delay-line scheduler of the node chip."),
    "acamar_dls_2k": ("Acamar-DLS-2K", "doc/pinout_2k.rst",
                      "Acamar-DLS-2K is the axonal delay-line scheduler of the node chip with 512-word synapse "
                      "memories, in the outline of Acamar-DLS and with its partitions."),
}

# Speed grades of the one layout, in MHz, with the suffix of each grade's sign-off runs
GRADES = [("150", "_150"), ("140", "")]

# Interface of each port, by name pattern
# A lane bus is cut into one lane per partition, in bit order.
INTERFACES = {
    TOP: [
        ("clk", "Clock and reset", False),
        ("rst_n", "Clock and reset", False),
        ("rtin_*", "Router link in", False),
        ("rtout_*", "Return link", False),
        ("tick", "Tick and feedback", False),
        ("fb_*", "Tick and feedback", False),
        ("dr_valid", "Drain lane", True),
        ("dr_word", "Drain lane", True),
        ("dr_data", "Drain lane", True),
        ("scan_*", "Test", False),
        ("test_mode", "Test", False),
    ],
    RING: [
        ("clk", "Clock and reset", False),
        ("rst_n", "Clock and reset", False),
        ("ev_*", "Event bus and credits", False),
        ("bist_*", "BIST start and result", False),
        ("dr_*", "Drain lane", False),
        ("scan_*", "Test", False),
        ("test_mode", "Test", False),
    ],
}

INTERFACES["acamar_dls_2k"] = INTERFACES[TOP]

EDGES = {"left": "west", "right": "east", "bottom": "south", "top": "north"}
EDGE_ORDER = ["west", "south", "east", "north"]

# Pin shape in the pin's own frame, turned by its orientation
SHAPE_TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}

# Point of a placed block, from its own frame of width w and height h
BLOCK_TURNS = {
    "N": lambda x, y, w, h: (x, y), "S": lambda x, y, w, h: (w - x, h - y),
    "FN": lambda x, y, w, h: (w - x, y), "FS": lambda x, y, w, h: (x, h - y),
    "W": lambda x, y, w, h: (h - y, x), "E": lambda x, y, w, h: (y, w - x),
    "FW": lambda x, y, w, h: (y, x), "FE": lambda x, y, w, h: (h - y, w - x),
}

# Commands of a resolved constraints file that do not bear on port budgets
ENVIRONMENT = {"current_design", "set_clock_uncertainty", "set_propagated_clock", "set_driving_cell", "set_load",
               "set_timing_derate", "set_max_fanout", "set_max_transition", "set_max_capacitance"}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


# Numbers

def um(value):
    text = "%.3f" % value
    return text[:-1] if text.endswith("0") else text


def prose(value):
    whole, _, part = um(value).partition(".")
    return "{:,}".format(int(whole)) + ("." + part if part else "")


def ns(value):
    text = "%.3f" % value
    while text.endswith("0") and not text.endswith(".0"):
        text = text[:-1]
    return text


# Speed grades

def either(values):
    """One value where the grades agree, else each grade's in the order of GRADES."""
    return " or ".join(dict.fromkeys(values))


def grade_note(differs):
    first, second = (grade for grade, _ in GRADES)
    text = "The layout serves two speed grades, with the core clock at %s or %s MHz in the ``func`` and ``bist`` " \
           "modes, and each grade has its own sign-off run. Where the two runs' constraints differ, a cell " \
           "gives the %s MHz part's value first and the %s MHz part's after \"or\"." % (first, second, first, second)
    if differs == {"period"}:
        text += " The constraints differ only in the clock period, so every budget holds for both parts."
    return text


def resolved(signoff, level, suffix, mode):
    return os.path.join(signoff, level + suffix, "timing", mode, CORNER, "effective.sdc")


def run_names(top=None):
    names = ["%s%s" % (level, suffix) for level in (top or TOP, RING) for _, suffix in GRADES]
    return "%s and %s" % (", ".join(names[:-1]), names[-1])


# Resolved constraints

def tcl_words(command):
    words, word, depth = [], "", 0
    for char in command:
        if char in "{[":
            depth += 1
        elif char in "}]":
            depth -= 1
        if char.isspace() and depth == 0:
            if word:
                words.append(word)
            word = ""
        else:
            word += char
    if depth != 0:
        fail("unbalanced braces in: %s" % command[:80])
    if word:
        words.append(word)
    return words


def objects(word, kind):
    found = []
    for braced, bare in re.findall(r"%s\s+(?:\{([^}]*)\}|([^\s\]]+))" % kind, word):
        found += (braced or bare).split()
    return found


class Constraints:
    def __init__(self, path):
        self.path = path
        self.clocks = {}
        self.delays = {}
        self.references = set()
        self.held_ports = {}
        self.held_pins = {}
        self.false_paths = []
        if not os.path.isfile(path):
            fail("resolved constraints %s not found" % path)
        print("reading %s" % path, flush=True)
        with open(path) as handle:
            text = handle.read().replace("\\\n", " ")
        for number, line in enumerate(text.splitlines(), 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            words = tcl_words(line)
            command = words[0]
            if command in ("set_input_delay", "set_output_delay"):
                self.delay(words, "input" if command == "set_input_delay" else "output", number)
            elif command == "create_clock":
                self.clock(words, number)
            elif command == "set_case_analysis":
                self.case(words, number)
            elif command == "set_false_path":
                self.false_path(words, number)
            elif command not in ENVIRONMENT:
                fail("%s:%d: command %s not understood" % (path, number, command))
        if not self.clocks:
            fail("%s defines no clock" % path)

    def delay(self, words, kind, number):
        value = clock = reference = None
        sides = set()
        ports = []
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("-clock", "-reference_pin"):
                if position + 1 >= len(words):
                    fail("%s:%d: %s without a value" % (self.path, number, word))
                if word == "-clock":
                    clock = objects(words[position + 1], "get_clocks") or [words[position + 1]]
                    clock = clock[0]
                else:
                    reference = " ".join(objects(words[position + 1], "get_pins"))
                position += 2
                continue
            if word in ("-min", "-max"):
                sides.add(word[1:])
            elif word == "-clock_fall":
                fail("%s:%d: a budget from the falling edge is not supported" % (self.path, number))
            elif word in ("-rise", "-fall", "-add_delay", "-network_latency_included", "-source_latency_included"):
                pass
            elif re.fullmatch(r"-?\d+(\.\d*)?(e-?\d+)?", word):
                value = float(word)
            elif word.startswith("[get_ports"):
                ports = objects(word, "get_ports")
            else:
                fail("%s:%d: %s not understood" % (self.path, number, word))
            position += 1
        if value is None or not ports or clock is None:
            fail("%s:%d: delay without value, clock or port" % (self.path, number))
        if reference:
            self.references.add(reference)
        for side in sides or {"min", "max"}:
            for port in ports:
                entry = self.delays.setdefault((port, kind, side), set())
                entry.add((value, clock))
                if len(entry) > 1:
                    fail("%s: %s has %d %s %s delays" % (self.path, port, len(entry), side, kind))

    def clock(self, words, number):
        name = period = None
        ports = []
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("-name", "-period", "-waveform"):
                if word == "-name":
                    name = words[position + 1]
                elif word == "-period":
                    period = float(words[position + 1])
                position += 2
                continue
            if word.startswith("[get_ports"):
                ports = objects(word, "get_ports")
            elif word != "-add":
                fail("%s:%d: %s not understood" % (self.path, number, word))
            position += 1
        if name is None or period is None:
            fail("%s:%d: clock without name or period" % (self.path, number))
        self.clocks[name] = (period, ports)

    def case(self, words, number):
        if len(words) != 3:
            fail("%s:%d: case analysis not understood" % (self.path, number))
        value = words[1]
        ports = objects(words[2], "get_ports")
        pins = objects(words[2], "get_pins")
        if not ports and not pins:
            fail("%s:%d: case analysis on no port or pin" % (self.path, number))
        for port in ports:
            self.held_ports[port] = value
        for pin in pins:
            self.held_pins[pin] = value

    def false_path(self, words, number):
        entry = {"setup": False, "hold": False, "from": [], "to": [], "through": []}
        position = 1
        while position < len(words):
            word = words[position]
            if word in ("-setup", "-hold"):
                entry[word[1:]] = True
            elif word in ("-from", "-to", "-through"):
                target = words[position + 1]
                entry[word[1:]] += objects(target, "get_ports") + objects(target, "get_pins") + \
                    objects(target, "get_cells") + objects(target, "get_clocks")
                position += 1
            else:
                fail("%s:%d: %s not understood" % (self.path, number, word))
            position += 1
        self.false_paths.append(entry)

    def clock_ports(self):
        return {port: name for name, (_, ports) in self.clocks.items() for port in ports}

    def untimed(self, port):
        """Setup, hold or both when a false path starts or ends at the port alone."""
        for entry in self.false_paths:
            if entry["through"] or port not in entry["from"] + entry["to"]:
                continue
            if entry["setup"] and not entry["hold"]:
                return "setup"
            if entry["hold"] and not entry["setup"]:
                return "hold"
            return "both"
        return None


# Pins of a DEF

class Pin:
    def __init__(self, name, direction, layer, box, orient):
        self.name = name
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        self.base = match.group(1) if match else name
        self.index = int(match.group(2)) if match else None
        self.direction = direction
        self.layer = layer
        self.box = box
        self.orient = orient
        self.interface = None
        self.lane = None
        self.budget = None
        self.clock = None


class Layout:
    def __init__(self, path, partition_master=None):
        if not os.path.isfile(path):
            fail("DEF %s not found" % path)
        print("reading %s" % path, flush=True)
        with open(path) as handle:
            text = handle.read()
        design = re.search(r"^DESIGN (\S+) ;", text, re.M)
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not (design and units and die):
            fail("%s: no DESIGN, UNITS or rectangular DIEAREA" % path)
        self.design = design.group(1)
        self.units = float(units.group(1))
        self.die = tuple(int(v) / self.units for v in die.groups())
        if not re.search(r"^PINS \d+ ;", text, re.M):
            fail("%s has no PINS section" % path)
        self.pins = {}
        self.supply = []
        for statement in Design.section(text, "PINS"):
            self.read_pin(path, statement)
        self.blocks = {}
        if partition_master:
            for statement in Design.section(text, "COMPONENTS"):
                words = statement.split()
                if words[2] != partition_master:
                    continue
                placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
                if not placed:
                    fail("%s: %s is not placed" % (path, words[1]))
                self.blocks[words[1]] = (int(placed.group(1)) / self.units, int(placed.group(2)) / self.units,
                                         placed.group(3))

    def read_pin(self, path, statement):
        words = statement.split()
        name = words[1].replace("\\", "")
        use = re.search(r"\+ USE (\S+)", statement)
        if use and use.group(1) in ("POWER", "GROUND"):
            self.supply.append(name)
            return
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+)(?: \+ \S+ \S+)* \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if not direction:
            fail("%s: pin %s has no direction" % (path, name))
        if statement.count("+ PORT") > 1 or len(shapes) != 1 or len(places) != 1:
            fail("%s: pin %s has %d shapes and %d placements; one of each is expected" %
                 (path, name, len(shapes), len(places)))
        layer, *corners = shapes[0]
        x, y, orient = places[0]
        if orient not in SHAPE_TURNS:
            fail("%s: pin %s has orientation %s" % (path, name, orient))
        turn = SHAPE_TURNS[orient]
        a = turn(int(corners[0]), int(corners[1]))
        b = turn(int(corners[2]), int(corners[3]))
        box = tuple(v / self.units for v in (min(a[0], b[0]) + int(x), min(a[1], b[1]) + int(y),
                                             max(a[0], b[0]) + int(x), max(a[1], b[1]) + int(y)))
        kind = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}.get(direction.group(1))
        if kind is None:
            fail("%s: pin %s has direction %s" % (path, name, direction.group(1)))
        self.pins[name] = Pin(name, kind, layer, box, orient)

    def place(self, pin):
        """Edge, position along it from its lower or left end, width along it and depth into the die."""
        x0, y0, x1, y1 = pin.box
        edge = EDGES[nearest_edge((x0 + x1) / 2, (y0 + y1) / 2, self.die)]
        touching = {"west": abs(x0 - self.die[0]), "east": abs(x1 - self.die[2]),
                    "south": abs(y0 - self.die[1]), "north": abs(y1 - self.die[3])}[edge]
        if touching > 1e-6:
            fail("%s: pin %s lies %.3f um inside the %s edge" % (self.design, pin.name, touching, edge))
        if edge in ("west", "east"):
            return edge, (y0 + y1) / 2 - self.die[1], y1 - y0, x1 - x0
        return edge, (x0 + x1) / 2 - self.die[0], x1 - x0, y1 - y0


# Interfaces and budgets

def assign_interfaces(layout, level, lanes):
    """Name the interface of every pin; a lane bus is cut into one lane per partition."""
    widths = Counter(pin.base for pin in layout.pins.values())
    for pin in layout.pins.values():
        found = [(name, lane) for pattern, name, lane in INTERFACES[level] if fnmatch.fnmatchcase(pin.base, pattern)]
        if len(found) != 1:
            fail("%s: port %s matches %d interface patterns" % (level, pin.name, len(found)))
        name, lane = found[0]
        if lane:
            if widths[pin.base] % lanes:
                fail("%s: %s has %d bits, not a multiple of %d lanes" % (level, pin.base, widths[pin.base], lanes))
            width = widths[pin.base] // lanes
            index = pin.index if pin.index is not None else 0
            pin.lane = index // width
            name = "%s %d" % (name, pin.lane)
        pin.interface = name


def grade_budgets(layout, constraints, level, found):
    """Append each pin's budget, clock and period at one grade to found; return the common minimum delay."""
    clocks = constraints.clock_ports()
    periods = {name: period for name, (period, _) in constraints.clocks.items()}
    minimums = Counter()
    smallest_of = {}
    budgets = {}
    for pin in layout.pins.values():
        if pin.name in clocks:
            budgets[pin.name] = ["clock", clocks[pin.name], periods[clocks[pin.name]]]
            continue
        kind = "input" if pin.direction == "in" else "output"
        largest = constraints.delays.get((pin.name, kind, "max"))
        smallest = constraints.delays.get((pin.name, kind, "min"))
        held = constraints.held_ports.get(pin.name)
        untimed = constraints.untimed(pin.name)
        if largest is None:
            if held is None and untimed is None:
                fail("%s: port %s has no %s delay in %s" % (level, pin.name, kind, constraints.path))
            budget, clock = "none", ""
        else:
            value, clock = next(iter(largest))
            budget = "%s %s" % (kind, ns(value))
            smallest_of[pin.name] = next(iter(smallest))[0] if smallest else None
            minimums[smallest_of[pin.name]] += 1
        if held is not None:
            budget += ", held at %s" % held
        if untimed == "setup":
            budget += ", setup not timed"
        elif untimed == "hold":
            budget += ", hold not timed"
        elif untimed == "both":
            budget += ", not timed"
        budgets[pin.name] = [budget, clock, None]
    common = minimums.most_common(1)[0][0] if minimums else None
    for name, minimum in smallest_of.items():
        if minimum != common:
            budgets[name][0] += ", min %s" % ("none" if minimum is None else ns(minimum))
    for name, entry in budgets.items():
        found[name].append(entry)
    return common


def assign_budgets(layout, grades, level):
    """Give every pin its budget and clock at all grades; return the common minimums and what differs."""
    found = {name: [] for name in layout.pins}
    minimums = [grade_budgets(layout, constraints, level, found) for constraints in grades]
    differs = set()
    for pin in layout.pins.values():
        budgets, clocks, periods = zip(*found[pin.name])
        pin.budget = either(budgets)
        pin.clock = either(clocks)
        if pin.budget == "clock":
            pin.clock += ", %s ns" % either(ns(period) for period in periods)
        if len(set(budgets)) > 1 or len(set(clocks)) > 1:
            differs.add("budget")
        if len(set(periods)) > 1:
            differs.add("period")
    return minimums, differs


# Rows of the tables

class Run:
    def __init__(self, pin, place):
        self.pins = [pin]
        self.places = [place]

    def key(self, pin, place):
        return (pin.interface, pin.base, pin.direction, place[0], pin.layer, round(place[2], 4), pin.budget, pin.clock)

    def extend(self, pin, place):
        first = self.pins[0]
        if pin.index is None or first.index is None:
            return False
        if self.key(pin, place) != self.key(first, self.places[0]):
            return False
        step = pin.index - self.pins[-1].index
        if abs(step) != 1 or (len(self.pins) > 1 and step != self.pins[1].index - first.index):
            return False
        self.pins.append(pin)
        self.places.append(place)
        return True

    def pitches(self):
        positions = [place[1] for place in self.places]
        return [b - a for a, b in zip(positions, positions[1:])]

    def even(self):
        pitches = self.pitches()
        return not pitches or max(pitches) - min(pitches) < 1e-6

    def label(self):
        first, last = self.pins[0], self.pins[-1]
        if len(self.pins) == 1:
            return first.name
        return "%s[%d:%d]" % (first.base, max(first.index, last.index), min(first.index, last.index))

    def order(self):
        if len(self.pins) == 1:
            return ""
        return "%d to %d" % (self.pins[0].index, self.pins[-1].index)


def build_runs(layout):
    placed = [(pin, layout.place(pin)) for pin in layout.pins.values()]
    placed.sort(key=lambda item: (EDGE_ORDER.index(item[1][0]), item[1][1], item[0].name))
    runs = []
    for pin, place in placed:
        if runs and runs[-1].extend(pin, place):
            continue
        runs.append(Run(pin, place))
    for a, b in zip(placed, placed[1:]):
        if a[1][0] == b[1][0] and b[1][1] - a[1][1] < 1e-6:
            fail("%s: pins %s and %s share a position on the %s edge" % (layout.design, a[0].name, b[0].name, a[1][0]))
    return runs


INLINE_BITS = 8


def row(run):
    pin = run.pins[0]
    edge, start, width, _ = run.places[0]
    end = run.places[-1][1]
    if len(run.pins) == 1:
        position, pitch = um(start), ""
    elif run.even():
        position, pitch = "%s to %s" % (um(start), um(end)), um(run.pitches()[0])
    else:
        pitches = run.pitches()
        pitch = "%s to %s" % (um(min(pitches)), um(max(pitches)))
        if len(run.pins) <= INLINE_BITS:
            position = ", ".join(um(place[1]) for place in run.places)
        else:
            position = "%s to %s, each bit in the last section" % (um(start), um(end))
    return ["``%s``" % run.label(), pin.direction, edge, pin.layer, position, pitch, run.order(), um(width),
            pin.budget, pin.clock]


HEADER = ["Port", "Direction", "Edge", "Layer", "Position (um)", "Pitch (um)", "Bit order", "Width (um)",
          "Budget (ns)", "Clock"]


def simple_table(header, rows):
    widths = [max(len(cells[column]) for cells in [header] + rows) for column in range(len(header))]
    border = "  ".join("=" * width for width in widths)
    lines = [border, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), border]
    for cells in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip())
    return lines + [border, ""]


def paragraph(text):
    return textwrap.wrap(text, 100, break_on_hyphens=False, break_long_words=False) + [""]


def count_words(number):
    words = ["no", "one", "two", "three", "four", "five", "six", "seven", "eight", "nine", "ten"]
    return words[number] if number < len(words) else str(number)


def interface_order(level, runs):
    order = []
    for _, name, _ in INTERFACES[level]:
        lanes = sorted({run.pins[0].interface for run in runs if run.pins[0].interface.startswith(name + " ")},
                       key=lambda text: int(text.split()[-1]))
        for entry in [name] + lanes:
            if entry not in order and any(run.pins[0].interface == entry for run in runs):
                order.append(entry)
    return order


def heading(text, mark):
    return [text, mark * len(text), ""]


# Where a group of pins lies beside the partitions

def spans(top, ring):
    height = ring.die[3] - ring.die[1]
    width = ring.die[2] - ring.die[0]
    result = []
    for name, (x, y, orient) in sorted(top.blocks.items()):
        tall = width if orient in ("W", "E", "FW", "FE") else height
        result.append((name, y, y + tall))
    result.sort(key=lambda item: item[1])
    return result


def beside(top, ring, low, high):
    blocks = spans(top, ring)
    for name, bottom, roof in blocks:
        if bottom - 1e-6 <= low and high <= roof + 1e-6:
            return "beside ``%s`` (%s to %s um)" % (name, prose(bottom), prose(roof))
    for (below, _, roof), (above, bottom, _) in zip(blocks, blocks[1:]):
        if roof - 1e-6 <= low and high <= bottom + 1e-6:
            return "in the channel between ``%s`` and ``%s`` (%s to %s um)" % (below, above, prose(roof), prose(bottom))
    return "across %s" % ", ".join("``%s``" % name for name, bottom, roof in blocks if low <= roof and high >= bottom)


def lane_offsets(top, ring, lane, lanes):
    """Largest distance along the edge between a top lane pin and the matching pin of its partition."""
    name = top.lane_blocks[lane]
    _, y, orient = top.blocks[name]
    width, height = ring.die[2] - ring.die[0], ring.die[3] - ring.die[1]
    bits = Counter(pin.base for pin in top.pins.values())
    ring_bits = Counter(pin.base for pin in ring.pins.values())
    largest = 0.0
    compared = 0
    for pin in top.pins.values():
        if pin.lane != lane:
            continue
        per_lane = bits[pin.base] // lanes
        if ring_bits.get(pin.base) != per_lane:
            fail("%s has %d bits a lane at the top and %s in the partition" % (
                pin.base, per_lane, ring_bits.get(pin.base)))
        if per_lane == 1 and pin.base in ring.pins:
            inner = pin.base
        else:
            inner = "%s[%d]" % (pin.base, (pin.index or 0) - lane * per_lane)
        if inner not in ring.pins:
            fail("partition pin %s for %s not found" % (inner, pin.name))
        box = ring.pins[inner].box
        _, inner_y = BLOCK_TURNS[orient]((box[0] + box[2]) / 2, (box[1] + box[3]) / 2, width, height)
        largest = max(largest, abs((pin.box[1] + pin.box[3]) / 2 - (y + inner_y)))
        compared += 1
    return name, largest, compared


# Document

def group_note(level, interface, runs, top, ring):
    chosen = [run for run in runs if run.pins[0].interface == interface]
    count = sum(len(run.pins) for run in chosen)
    spread = {}
    for run in chosen:
        for edge, position, _, _ in run.places:
            low, high = spread.get(edge, (position, position))
            spread[edge] = (min(low, position), max(high, position))
    parts = []
    for edge in sorted(spread, key=EDGE_ORDER.index):
        low, high = spread[edge]
        text = "on the %s edge %s" % (edge, "from %s to %s um" % (prose(low), prose(high)) if high > low
                                       else "at %s um" % prose(low))
        if level == TOP and edge == "east" and top.blocks:
            text += ", %s" % beside(top, ring, low, high)
        parts.append(text)
    subject = "These %s pins are" % count_words(count) if count > 1 else "This pin is"
    return "%s %s." % (subject, " and ".join(parts))


def level_section(level, runs, title, intro, notes):
    lines = heading(title, "-") + intro
    for interface in interface_order(level, runs):
        lines += heading(interface, "~")
        lines += paragraph(notes[interface])
        lines += simple_table(HEADER, [row(run) for run in runs if run.pins[0].interface == interface])
    return lines


def unbudgeted(top, ring):
    clocks = sorted({"``%s``" % pin.name for layout in (top, ring) for pin in layout.pins.values()
                     if pin.budget == "clock"})
    left = ["``%s`` of ``%s``" % (pin.name, layout.design) for layout in (top, ring)
            for pin in sorted(layout.pins.values(), key=lambda pin: pin.name) if pin.budget.startswith("none")]
    text = "The clock port %s has no budget" % " and ".join(clocks)
    if not left:
        return text + ", and every other port has one."
    return text + ", and the constraints leave out %s." % ", ".join(left)


def reference(grades):
    pins = []
    for constraints in grades:
        if len(constraints.references) != 1:
            fail("%s names %d reference pins" % (constraints.path, len(constraints.references)))
        pins.append("``%s``" % next(iter(constraints.references)).rsplit("/", 1)[0])
    return either(pins)


def render(top, ring, top_runs, ring_runs, top_sdc, ring_sdc, minimums, differs, lanes, build="build",
           signoff="build/signoff"):
    lines = [
        ".. Generated by scripts/pinout.py from %s/flow/%s/final.def, %s/flow/dls_ring/final.def" % (build, TOP, build),
        "   and the resolved func constraints at the slow corner of both speed grades' sign-off runs,",
        "   %s/RUN/timing/func/%s/effective.sdc for the runs" % (signoff, CORNER),
        "   %s." % run_names(),
        "   Do not edit it by hand. 'make handoff-docs BUILD=%s' (scripts/handoff_docs.mk) writes it again." % build,
        "",
    ]
    product, _, opening = PRODUCTS[TOP]
    lines += heading("%s pin order" % product, "=")

    # Design
    def edges_of(prefix):
        found = {place[0] for run in top_runs if run.pins[0].interface.startswith(prefix) for place in run.places}
        return " and ".join(sorted(found, key=EDGE_ORDER.index))

    names = [top.lane_blocks[lane] for lane in sorted(top.lane_blocks)]
    lines += paragraph(
        "%s It takes spike packets from the "
        "chip router on its %s edge and drains %s lanes of accumulators to the neuron core on its %s edge, "
        "and the neuron core's tick and feedback signals enter on its %s edge. The top level ``%s`` is %s by "
        "%s um and holds %s hardened partitions ``%s`` (``%s`` to ``%s``) of %s by %s um each. This document "
        "gives every signal pin of both levels as the routed layout places it, with the budget that sign-off "
        "timed at the port, so that you can place the router's and the neuron core's pins to match and wire "
        "the partitions at the top." % (
            opening, edges_of("Router link"), count_words(lanes), edges_of("Drain lane"), edges_of("Tick and feedback"),
            TOP, prose(top.die[2] - top.die[0]), prose(top.die[3] - top.die[1]), count_words(len(names)), RING,
            names[0], names[-1], prose(ring.die[2] - ring.die[0]), prose(ring.die[3] - ring.die[1])))

    # Reading the tables
    depths = sorted({round(layout.place(pin)[3], 4) for layout in (top, ring) for pin in layout.pins.values()})
    layers = sorted({pin.layer for layout in (top, ring) for pin in layout.pins.values()})
    lines += paragraph(
        "A position is the centre of the pin shape in um, measured along its edge from the edge's lower end "
        "(west and east edges) or left end (north and south edges). The width is the pin's extent along the "
        "edge. Every signal pin is on %s and %s um deep. A bus whose bits are in order and evenly spaced is "
        "given as one row, and its bit order lists the bits from the lower or left end. Where the pitch "
        "varies, a row of up to %s bits lists each position, and a longer row is listed bit by bit in the "
        "last section." % (" or ".join(layers), " or ".join(um(depth) for depth in depths),
                           count_words(INLINE_BITS)))
    top_minimum, ring_minimum = (either(ns(value) for value in level) for level in minimums)
    if top_minimum == ring_minimum:
        minimum = "%s ns" % top_minimum
    else:
        minimum = "%s ns at the top and %s ns in the partition" % (top_minimum, ring_minimum)
    lines += paragraph(
        "A budget is the largest input or output delay that the sign-off runs applied in the ``func`` mode at "
        "the slow corner (1.08 V, 125 C), as their resolved constraints give it, and is the share of the clock "
        "period left to the outside of the block. The delays count from the clock's arrival at a reference "
        "pin that the constraints name, the clock pin of %s at the top and of %s in the partition. "
        "Every minimum delay is %s unless a row gives another. \"Held at\" marks a port that the mode holds "
        "by case analysis, and \"setup not timed\" a port whose setup the mode leaves to ``shift``. %s" % (
            reference(top_sdc), reference(ring_sdc), minimum, unbudgeted(top, ring)))
    lines += paragraph(grade_note(differs))

    # Top level
    notes = {}
    for interface in interface_order(TOP, top_runs):
        notes[interface] = group_note(TOP, interface, top_runs, top, ring)
        if interface.startswith("Drain lane"):
            block, offset, compared = lane_offsets(top, ring, int(interface.split()[-1]), lanes)
            if offset < 1e-6:
                notes[interface] += " Each of them is level with the matching drain pin of ``%s``." % block
            else:
                notes[interface] += " They lie up to %s um along the edge from the matching drain pins of " \
                                    "``%s``." % (um(offset), block)
    lines += level_section(TOP, top_runs, "Top level ``%s``" % TOP,
                           paragraph("The top has %d signal pins, in the groups below." % len(top.pins)), notes)

    # Partition
    placement = [["``%s``" % name, "%s, %s" % (um(top.blocks[name][0]), um(top.blocks[name][1])), top.blocks[name][2]]
                 for name in names]
    intro = paragraph("The partition has %d signal pins. Their positions are given in the partition's own "
                      "frame, from its lower left corner, and their budgets are the shares of the period that "
                      "the document Partition budgets derives from the top's timing. The top places the %s "
                      "instances as below." % (len(ring.pins), count_words(len(names))))
    intro += simple_table(["Instance", "Origin x, y (um)", "Orientation"], placement)
    if all(top.blocks[name][2] == "N" for name in names):
        intro += paragraph("Every instance is placed unturned, so a pin on the partition's west or east edge "
                           "lies at its position plus the instance's origin y on the die.")
    notes = {interface: group_note(RING, interface, ring_runs, top, ring)
             for interface in interface_order(RING, ring_runs)}
    lines += level_section(RING, ring_runs, "Partition ``%s``" % RING, intro, notes)

    # Positions bit by bit
    long_runs = [(level, run) for level, runs in ((TOP, top_runs), (RING, ring_runs)) for run in runs
                 if len(run.pins) > INLINE_BITS and not run.even()]
    if long_runs:
        lines += heading("Unevenly spaced buses", "-")
        lines += paragraph("Each row gives %s bits in their order along the edge." % count_words(INLINE_BITS))
        for level, run in long_runs:
            lines += heading("``%s`` of ``%s``" % (run.label(), level), "~")
            rows = []
            for start in range(0, len(run.pins), INLINE_BITS):
                chunk = list(zip(run.pins, run.places))[start:start + INLINE_BITS]
                rows.append(["%d to %d" % (chunk[0][0].index, chunk[-1][0].index),
                             ", ".join(um(place[1]) for _, place in chunk)])
            lines += simple_table(["Bits", "Positions (um)"], rows)
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


# Main

def generate(args):
    settings = read_tcl_settings(args.top_settings)
    top = Layout(args.top_def or os.path.join(args.build, "flow", TOP, "final.def"), settings["partition_master"])
    ring = Layout(args.ring_def or os.path.join(args.build, "flow", RING, "final.def"))
    lanes = len(top.blocks)
    if lanes != int(settings["partition_count"]):
        fail("%s places %d partitions, the settings give %s" % (TOP, lanes, settings["partition_count"]))
    numbers = {name: re.search(settings["partition_index"], name) for name in top.blocks}
    top.lane_blocks = {int(match.group(1)): name for name, match in numbers.items() if match}
    if sorted(top.lane_blocks) != list(range(lanes)):
        fail("the partitions %s are not numbered 0 to %d" % (" ".join(sorted(top.blocks)), lanes - 1))
    build = str(args.build).rstrip("/")
    signoff = (args.signoff or os.path.join(build, "signoff")).rstrip("/")
    top_sdc = [Constraints(resolved(signoff, TOP, suffix, "func")) for _, suffix in GRADES]
    ring_sdc = [Constraints(resolved(signoff, RING, suffix, "func")) for _, suffix in GRADES]
    assign_interfaces(top, TOP, lanes)
    assign_interfaces(ring, RING, lanes)
    top_minimums, top_differs = assign_budgets(top, top_sdc, TOP)
    ring_minimums, ring_differs = assign_budgets(ring, ring_sdc, RING)
    for constraints, layout in [(grade, top) for grade in top_sdc] + [(grade, ring) for grade in ring_sdc]:
        stray = sorted({port for port, _, _ in constraints.delays} - set(layout.pins))
        if stray:
            fail("%s gives budgets to ports not in the DEF: %s" % (constraints.path, " ".join(stray[:5])))
    print("%d top pins and %d partition pins with budgets at %s MHz" % (
        len(top.pins), len(ring.pins), " and ".join(grade for grade, _ in GRADES)), flush=True)
    return render(top, ring, build_runs(top), build_runs(ring), top_sdc, ring_sdc, (top_minimums, ring_minimums),
                  top_differs | ring_differs, lanes, build, signoff)


def main():
    global TOP
    parser = argparse.ArgumentParser(description="Write the pin order of both levels from the final DEF.")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--top", default=TOP, choices=sorted(PRODUCTS), help="top level of the product")
    parser.add_argument("--top-def", help="default BUILD/flow/TOP/final.def")
    parser.add_argument("--ring-def", help="default BUILD/flow/dls_ring/final.def")
    parser.add_argument("--signoff", help="folder of both grades' sign-off runs; default BUILD/signoff")
    parser.add_argument("--top-settings", help="default flow/TOP/settings.tcl")
    parser.add_argument("--out", help="default the product's document in doc/")
    parser.add_argument("--check", action="store_true", help="compare with the committed document and write nothing")
    args = parser.parse_args()
    TOP = args.top
    args.top_settings = args.top_settings or "flow/%s/settings.tcl" % TOP
    args.out = args.out or PRODUCTS[TOP][1]

    try:
        text = generate(args)
    except (InputError, OSError, KeyError, ValueError) as error:
        print("FAIL pin order could not be written: %s" % error, flush=True)
        return 1
    return finish(text, args.out, args.check, "the layout")


def finish(text, path, check, source):
    """Write the document, or with check compare it with the committed one and show the difference."""
    if not check:
        with open(path, "w") as handle:
            handle.write(text)
        print("wrote %s" % path)
        return 0
    try:
        with open(path) as handle:
            committed = handle.read()
    except OSError as error:
        print("FAIL %s cannot be read: %s" % (path, error))
        return 1
    if committed == text:
        print("PASS %s matches %s" % (path, source))
        return 0
    sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True), path,
                                               "regenerated"))
    print("FAIL %s differs from %s" % (path, source))
    return 1

if __name__ == "__main__":
    sys.exit(main())

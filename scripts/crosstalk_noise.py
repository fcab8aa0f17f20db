#!/usr/bin/env python3
# Crosstalk noise of one level

import argparse
import heapq
import json
import math
import os
import re
import sys
import time
from collections import defaultdict

CLASSES = ("clock", "reset", "enable", "memory_control", "data")
DIRECTIONS = ("rise", "fall")
RESET_PINS = {"RESET_B", "SET_B", "RESET", "SET"}
MEMORY_CONTROL = re.compile(r"^[AB]_(BIST_)?(CLK|MEN|WEN|REN|EN)$|^[AB]_DLY$")
RESIDUE = 10.0


class Failure(Exception):
    pass


# Liberty
TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.\-+!$/*]+(?:\[[0-9:]*\])?|[{}();:,]')


def read_liberty(path):
    with open(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    position = 0

    def group(kind, arguments):
        nonlocal position
        node = {"kind": kind, "args": arguments, "attrs": {}, "groups": []}
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                node["attrs"][name] = value.strip('"')
            elif tokens[position] == "(":
                position += 1
                values = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        values.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node["groups"].append(group(name, values))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    node["attrs"][name] = values
            else:
                raise Failure(f"unparsed Liberty near token {position} of {path}: {token} {tokens[position]}")
        return node

    if tokens[:1] != ["library"]:
        raise Failure(f"{path} is not a Liberty library")
    position = 1
    while tokens[position] != "{":
        position += 1
    position += 1
    return group("library", [])


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def expand_pin(name):
    match = re.match(r"^(.*)\[(\d+):(\d+)\]$", name)
    if not match:
        return [name]
    base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
    step = 1 if last >= first else -1
    return [f"{base}[{index}]" for index in range(first, last + step, step)]


class Library:
    def __init__(self, path):
        self.path = path
        root = read_liberty(path)
        attrs = root["attrs"]
        lower = float(attrs.get("slew_lower_threshold_pct_rise", 20))
        upper = float(attrs.get("slew_upper_threshold_pct_rise", 80))
        self.slew_span = (upper - lower) / 100.0 / float(attrs.get("slew_derate_from_library", 1))
        templates = {}
        for group in root["groups"]:
            if group["kind"] == "lu_table_template":
                templates[group["args"][0]] = group["attrs"]
        self.cells = {}
        for group in root["groups"]:
            if group["kind"] == "cell":
                self.cells[group["args"][0]] = self.read_cell(group, templates)

    def read_cell(self, group, templates):
        cell = {"pins": {}, "sequential": False, "latch": False}
        for child in group["groups"]:
            if child["kind"] in ("ff", "latch", "ff_bank", "latch_bank", "memory", "statetable"):
                cell["sequential"] = True
            if child["kind"] in ("latch", "latch_bank"):
                cell["latch"] = True
        for child in group["groups"]:
            if child["kind"] == "pin":
                for name in child["args"]:
                    for bit in expand_pin(name):
                        cell["pins"][bit] = self.read_pin(child, [], templates)
            elif child["kind"] == "bus":
                shared = [timing for timing in child["groups"] if timing["kind"] == "timing"]
                bits = [pin for pin in child["groups"] if pin["kind"] == "pin"]
                for pin in bits:
                    for name in pin["args"]:
                        for bit in expand_pin(name):
                            merged = dict(pin, attrs={**child["attrs"], **pin["attrs"]})
                            cell["pins"][bit] = self.read_pin(merged, shared, templates)
        return cell

    def read_pin(self, group, shared, templates):
        attrs = group["attrs"]
        capacitance = float(attrs.get("capacitance", 0) or 0)
        for key in ("rise_capacitance", "fall_capacitance"):
            if key in attrs:
                capacitance = min(capacitance, float(attrs[key])) if capacitance else float(attrs[key])
        arcs = []
        checks = {}
        for timing in [item for item in group["groups"] if item["kind"] == "timing"] + shared:
            kind = timing["attrs"].get("timing_type", "combinational")
            if kind in ("setup_rising", "hold_rising", "setup_falling", "hold_falling"):
                values = [value for table in timing["groups"] if table["kind"] in ("rise_constraint", "fall_constraint")
                          for value in numbers(table["attrs"].get("values", []))]
                edge = kind.split("_")[1]
                when = timing["attrs"].get("when", "")
                for related in timing["attrs"].get("related_pin", "").split():
                    entry = checks.setdefault((related, edge, when), {"setup": 0.0, "hold": 0.0})
                    if values:
                        side = kind.split("_")[0]
                        entry[side] = max(entry[side], max(values))
                continue
            if kind in ("setup_rising", "setup_falling", "hold_rising", "hold_falling", "recovery_rising",
                        "recovery_falling", "removal_rising", "removal_falling", "min_pulse_width",
                        "minimum_period", "skew_rising", "skew_falling", "non_seq_setup_rising",
                        "non_seq_hold_rising", "three_state_disable", "three_state_enable"):
                continue
            arc = {"related": timing["attrs"].get("related_pin", "").split()}
            for table in timing["groups"]:
                if table["kind"] in ("cell_rise", "cell_fall"):
                    arc[table["kind"]] = self.read_table(table, templates)
            if "cell_rise" in arc or "cell_fall" in arc:
                arcs.append(arc)
        return {"direction": attrs.get("direction", ""), "capacitance": capacitance, "arcs": arcs, "checks": checks}

    @staticmethod
    def read_table(table, templates):
        template = templates.get(table["args"][0] if table["args"] else "", {})
        variables = [template.get("variable_1", "input_net_transition"), template.get("variable_2", "")]
        first = numbers(table["attrs"].get("index_1", template.get("index_1", [])))
        second = numbers(table["attrs"].get("index_2", template.get("index_2", [])))
        values = numbers(table["attrs"]["values"])
        if not second:
            if variables[0] == "total_output_net_capacitance":
                return {"slews": [0.0], "loads": first, "values": [values]}
            return {"slews": first, "loads": [0.0], "values": [[value] for value in values]}
        rows = [values[index * len(second):(index + 1) * len(second)] for index in range(len(first))]
        if variables[0] == "total_output_net_capacitance":
            rows = [[rows[load][slew] for load in range(len(first))] for slew in range(len(second))]
            return {"slews": second, "loads": first, "values": rows}
        return {"slews": first, "loads": second, "values": rows}


# Give the delay over load of a table at an input slew and a load, in ns/pF or kOhm
def load_slope(table, slew, load):
    slews, loads, rows = table["slews"], table["loads"], table["values"]
    if len(loads) < 2:
        return 0.0
    if len(slews) == 1:
        row = rows[0]
    else:
        slew = min(max(slew, slews[0]), slews[-1])
        index = min(max([i for i in range(len(slews) - 1) if slews[i] <= slew] or [0]), len(slews) - 2)
        share = (slew - slews[index]) / (slews[index + 1] - slews[index])
        row = [rows[index][k] + share * (rows[index + 1][k] - rows[index][k]) for k in range(len(loads))]
    segment = min(max([k for k in range(len(loads) - 1) if loads[k] <= load] or [0]), len(loads) - 2)
    return (row[segment + 1] - row[segment]) / (loads[segment + 1] - loads[segment])


# Scale table slopes up to the inverter's holding resistance at the margin
# The slope of a table is close to the resistance of a holding transistor pulled to the margin,
# though not always above it. The least slope of the kit's inverter is compared with the
# resistance that the margin generator measured on it, and every slope takes the larger ratio.
def hold_scale(cells, held):
    arcs = cells["sg13g2_inv_1"]["pins"]["Y"]["arcs"]
    scale = {}
    for direction, table, state in (("rise", "cell_fall", "low"), ("fall", "cell_rise", "high")):
        rows = arcs[0][table]
        loads = rows["loads"]
        least = min((rows["values"][0][k + 1] - rows["values"][0][k]) / (loads[k + 1] - loads[k])
                    for k in range(len(loads) - 1))
        scale[direction] = max(1.0, held[state] / least)
    return scale


# SPEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_spef(path):
    nets = {}
    names = {}
    c_unit = r_unit = None
    section = None
    net = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            head = words[0]
            if head.startswith("*"):
                if head == "*C_UNIT":
                    c_unit = float(words[1]) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[words[2].upper()]
                elif head == "*R_UNIT":
                    r_unit = float(words[1]) * {"OHM": 1e-3, "KOHM": 1.0}[words[2].upper()]
                elif head == "*NAME_MAP":
                    section = "map"
                elif head == "*D_NET":
                    net = {"id": words[1], "total": float(words[2]), "pins": [], "ground": defaultdict(float),
                           "coupling": [], "resistors": []}
                    nets[words[1]] = net
                    section = None
                elif head == "*CONN":
                    section = "conn"
                elif head == "*CAP":
                    section = "cap"
                elif head == "*RES":
                    section = "res"
                elif head == "*END":
                    section = None
                    net = None
                elif head in ("*P", "*I") and section == "conn":
                    net["pins"].append((words[1], words[2]))
                elif section == "map" and len(words) == 2:
                    names[head] = words[1]
                elif head in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
                    section = None
                continue
            if section == "cap" and net is not None:
                if len(words) == 3:
                    net["ground"][words[1]] += float(words[2])
                elif len(words) == 4:
                    net["coupling"].append((words[1], words[2], float(words[3])))
                else:
                    raise Failure(f"unparsed capacitance in {path}: {line.strip()}")
            elif section == "res" and net is not None:
                if len(words) != 4:
                    raise Failure(f"unparsed resistance in {path}: {line.strip()}")
                net["resistors"].append((words[1], words[2], float(words[3])))
            elif section not in ("map", None):
                raise Failure(f"unparsed line in {path}: {line.strip()}")
    if c_unit is None or r_unit is None:
        raise Failure(f"{path} gives no *C_UNIT or *R_UNIT")
    if not nets:
        raise Failure(f"{path} holds no net")

    def full(name):
        if ":" in name:
            prefix, _, suffix = name.rpartition(":")
            prefix = names.get(prefix, prefix)
            return unescape(prefix), suffix
        return unescape(names.get(name, name)), None

    # Name every node by its net, in the pins' and the timer's terms
    result = {}
    node_net = {}
    for identifier, net in nets.items():
        name = unescape(names.get(identifier, identifier))
        net["name"] = name
        for pin, _ in net["pins"]:
            node_net[pin] = name
    for identifier, net in nets.items():
        node_net[identifier] = net["name"]

    def net_of(node):
        if node in node_net:
            return node_net[node]
        prefix = node.rpartition(":")[0]
        if prefix in nets:
            return nets[prefix]["name"]
        raise Failure(f"{path}: node {node} belongs to no net")

    def pin_name(node):
        base, suffix = full(node)
        return base if suffix is None else f"{base}/{suffix}"

    # Take each coupling once, as both of its nets may list it
    couplings = {}
    for net in nets.values():
        own = defaultdict(float)
        for first, second, value in net["coupling"]:
            own[(first, second) if first <= second else (second, first)] += value
        for key, value in own.items():
            couplings[key] = max(couplings.get(key, 0.0), value)
    coupled = defaultdict(lambda: defaultdict(float))
    for (first, second), value in couplings.items():
        if value <= 0.0:
            continue
        one, other = net_of(first), net_of(second)
        if one == other:
            continue
        coupled[one][other] += value * c_unit
        coupled[other][one] += value * c_unit
    for net in nets.values():
        result[net["name"]] = {
            "total": net["total"] * c_unit,
            "pins": {pin_name(pin): (pin, direction) for pin, direction in net["pins"]},
            "resistors": [(first, second, value * r_unit) for first, second, value in net["resistors"]],
            "coupled": dict(coupled.get(net["name"], {})),
        }
    return result


# Give the largest wire resistance from the driver's node to a load's, in kOhm
def wire_resistance(net, driver_node, load_nodes):
    if not net["resistors"] or not load_nodes:
        return 0.0
    graph = defaultdict(list)
    for first, second, value in net["resistors"]:
        graph[first].append((second, value))
        graph[second].append((first, value))
    distance = {driver_node: 0.0}
    queue = [(0.0, driver_node)]
    while queue:
        length, node = heapq.heappop(queue)
        if length > distance.get(node, math.inf):
            continue
        for neighbour, value in graph[node]:
            if length + value < distance.get(neighbour, math.inf):
                distance[neighbour] = length + value
                heapq.heappush(queue, (length + value, neighbour))
    reached = [distance[node] for node in load_nodes if node in distance]
    if len(reached) < len(load_nodes) and driver_node in graph:
        raise Failure(f"wire of {load_nodes[0]} not connected to its driver {driver_node}")
    return max(reached) if reached else 0.0


# Timing session figures
FIELDS = ("slew_min_rise", "slew_min_fall", "slew_max_rise", "slew_max_fall", "arrival_min_rise",
          "arrival_min_fall", "arrival_max_rise", "arrival_max_fall", "slack_max", "slack_min")


def read_pins(path):
    pins = {}
    nets = defaultdict(list)
    clocks = {}
    header = None
    if not os.path.exists(path):
        raise Failure(f"missing input: pin timing {path}")
    with open(path) as file:
        for number, line in enumerate(file, start=1):
            line = line.rstrip("\n")
            if line.startswith("# clock "):
                _, _, name, period = line.split()
                clocks[name] = float(period)
                continue
            if line.startswith("#"):
                header = line
                continue
            words = line.split("\t")
            if len(words) != 17:
                raise Failure(f"unparsed line {number} of {path}: {line[:120]}")
            name, net, direction, cell, port = words[:5]
            values = {}
            for field, value in zip(FIELDS, words[5:15]):
                values[field] = None if value == "-" else float(value)
            pin = {"name": name, "net": net, "direction": direction, "cell": None if cell == "-" else cell,
                   "port": port, "constant": words[15] in ("0", "1"), "value": words[15], "clocks": words[16] != "-",
                   **values}
            pins[name] = pin
            nets[net].append(pin)
    expected = "# mode {} corner {} ".format(*os.path.basename(path)[:-4].split("_", 1))
    if header is None or not header.startswith(expected):
        raise Failure(f"{path} does not begin with '{expected.strip()}'")
    return pins, nets, clocks


# Give the margins of a receiving input, its own where the kit's netlist gave one
def receiver_margin(pin, margins, corner):
    figures = margins["corners"][corner]
    if pin["cell"] and pin["cell"].startswith("RM_IHPSG13"):
        return figures["macro_low"], figures["macro_high"]
    own = figures["inputs"].get(f"{pin['cell']}/{pin['port']}")
    if own:
        return own["low"], own["high"]
    return figures["cell_low"], figures["cell_high"]


class Level:
    def __init__(self, arguments):
        self.arguments = arguments
        if not os.path.exists(arguments.margins):
            raise Failure(f"missing input: noise margins {arguments.margins}")
        with open(arguments.margins) as file:
            self.margins = json.load(file)
        self.control_pins = {}
        for item in arguments.control_pin:
            key, _, kind = item.partition("=")
            if kind not in CLASSES:
                raise Failure(f"unknown class {kind} for {key}")
            self.control_pins[key] = kind

    # Read the libraries of a corner
    def libraries(self, paths):
        cells = {}
        spans = {}
        for path in paths:
            if not os.path.exists(path):
                raise Failure(f"missing input: library {path}")
            library = Library(path)
            for name, cell in library.cells.items():
                cells[name] = cell
                spans[name] = library.slew_span
        return cells, spans


def is_driver(pin):
    if pin["cell"] is None:
        return pin["direction"] == "input"
    return pin["direction"] in ("output", "bidirect")


# Classify a victim by the pins it reaches
def classify(net_name, loads, cells, control_pins, enable_nets):
    kinds = set()
    for pin in loads:
        if pin["clocks"]:
            kinds.add("clock")
    for pin in loads:
        cell = pin["cell"]
        if cell is None:
            continue
        key = f"{cell}/{pin['port']}"
        if key in control_pins:
            kinds.add(control_pins[key])
        elif cell.startswith("RM_IHPSG13") and MEMORY_CONTROL.match(pin["port"]):
            kinds.add("memory_control")
        elif cells.get(cell, {}).get("sequential") and pin["port"] in RESET_PINS:
            kinds.add("reset")
        elif pin["port"] in ("GATE", "SCE") and cells.get(cell, {}).get("sequential"):
            kinds.add("enable")
    if net_name in enable_nets:
        kinds.add("enable")
    for kind in CLASSES:
        if kind in kinds:
            return kind, sorted(kinds)
    return "data", ["data"]


# Follow scan enable and test mode through buffers and inverters
def enable_tree(start_nets, nets, instance_pins):
    found = set()
    work = [net for net in start_nets if net in nets]
    while work:
        net = work.pop()
        if net in found:
            continue
        found.add(net)
        for pin in nets[net]:
            if pin["direction"] != "input" or not pin["cell"]:
                continue
            if re.match(r"^sg13g2_(buf|inv|dlygate)", pin["cell"]):
                instance = pin["name"].rpartition("/")[0]
                for other in instance_pins[instance]:
                    if other["direction"] == "output":
                        work.append(other["net"])
    return found


# Find the registers and memory pins that a net reaches through logic
def reached_endpoints(net, nets, instance_pins, cells, limit=4000):
    endpoints = []
    seen = {net}
    work = [net]
    while work and len(seen) < limit:
        current = work.pop(0)
        for pin in nets[current]:
            if is_driver(pin):
                continue
            cell = pin["cell"]
            if cell and "antenna" in cell:
                continue
            if cell is None or not cell.startswith("sg13g2_") or cells.get(cell, {}).get("sequential"):
                endpoints.append(pin["name"])
                continue
            instance = pin["name"].rpartition("/")[0]
            outputs = [other for other in instance_pins[instance] if other["direction"] == "output"]
            if not outputs:
                endpoints.append(pin["name"])
            for other in outputs:
                if other["net"] not in seen:
                    seen.add(other["net"])
                    work.append(other["net"])
    return sorted(set(endpoints))


# Tell an input that the mode's constants block
# The timer disables a gate's arc when a constant side input fixes the output, so the input keeps
# its arrival but gets no required time while the output is still timed. A set_false_path through
# such an input would look the same, and the constraints hold none. An output held constant while
# the input itself is free is blocked too.
def blocked(pin, instance_pins):
    instance = pin["name"].rpartition("/")[0]
    outputs = [other for other in instance_pins[instance] if other["direction"] == "output"]
    if not outputs:
        return False
    if all(other["slack_max"] is not None for other in outputs):
        return True
    return not pin["constant"] and all(other["constant"] for other in outputs)


# Give the span in which an untimed receiver may change, "unsampled", or None where unknown
# A gate's input follows the gate's fanout until a register or memory pin, which is judged by its
# clock edge. A partition's pin that the mode leaves untimed has no check behind it in the
# partition's timing view, so no register inside samples it in that mode. An antenna diode samples
# nothing.
def untimed_span(pin, pins, nets, instance_pins, cells, period, depth=0):
    cell_name = pin["cell"]
    if cell_name is None or depth > 12:
        return None
    if "antenna" in cell_name:
        return "unsampled"
    if not cell_name.startswith(("sg13g2_", "RM_IHPSG13")):
        return "unsampled"
    cell = cells.get(cell_name)
    if cell is None:
        return None
    if cell["sequential"]:
        return sampling_edge(pin, pins, cells, period)
    if blocked(pin, instance_pins):
        return "unsampled"
    instance = pin["name"].rpartition("/")[0]
    for output in [other for other in instance_pins[instance] if other["direction"] == "output"]:
        for load in nets.get(output["net"], []):
            if is_driver(load):
                continue
            if load["slack_max"] is not None or untimed_span(load, pins, nets, instance_pins, cells, period,
                                                             depth + 1) != "unsampled":
                return None
    return "unsampled"


# Tell whether a check's condition can hold under the mode's constants
def condition_possible(when, instance, pins):
    if not when:
        return True
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_\[\]]*", when)))
    expression = when.replace("!", " not ").replace("&", " and ").replace("*", " and ")
    expression = expression.replace("|", " or ").replace("+", " or ").replace("^", " != ")
    known = {}
    free = []
    for index, name in enumerate(names):
        pin = pins.get(f"{instance}/{name}")
        value = pin["value"] if pin else "X"
        if value in ("0", "1"):
            known[name] = value == "1"
        else:
            free.append(name)
    symbols = {name: f"v{index}" for index, name in enumerate(names)}
    expression = re.sub(r"[A-Za-z_][A-Za-z0-9_\[\]]*", lambda match: symbols.get(match.group(0), match.group(0)),
                        expression)
    for values in range(2 ** len(free)):
        scope = {symbols[name]: value for name, value in known.items()}
        for bit, name in enumerate(free):
            scope[symbols[name]] = bool(values >> bit & 1)
        if eval(expression, {"__builtins__": {}}, scope):
            return True
    return False


# Give the span in which a register's untimed data pin may change, from its clock edge
# A data pin that the mode leaves without a timed path is still sampled at its clock edge. The span
# runs from the latest clock arrival plus the largest hold to the earliest arrival of the next
# edge less the largest setup, both from the cell's own constraint tables. A check whose condition
# the mode's constants make false, such as a memory's data setup with its enable held off, samples
# nothing.
def sampling_edge(pin, pins, cells, period):
    cell = cells.get(pin["cell"] or "")
    if cell is None or not cell["sequential"] or cell["latch"]:
        return None
    checks = cell["pins"].get(pin["port"], {}).get("checks", {})
    if not checks:
        return None
    instance = pin["name"].rpartition("/")[0]
    spans = []
    for (related, edge, when), check in checks.items():
        if not condition_possible(when, instance, pins):
            continue
        clock = pins.get(f"{instance}/{related}")
        if clock is None:
            return None
        edge = {"rising": "rise", "falling": "fall"}[edge]
        early, late = clock[f"arrival_min_{edge}"], clock[f"arrival_max_{edge}"]
        if early is None or late is None:
            return None
        spans.append((late + check["hold"], early + period - check["setup"]))
    if not spans:
        return "unsampled"
    return max(span[0] for span in spans), min(span[1] for span in spans)


def glitch(resistance, total, couplings, vdd):
    peak = 0.0
    for capacitance, ramp in couplings:
        if ramp <= 0.0 or resistance <= 0.0:
            peak += vdd * capacitance / total
        else:
            tau = resistance * total
            peak += resistance * capacitance * vdd / ramp * (1.0 - math.exp(-ramp / tau))
    return peak


def timed(values):
    return [value for value in values if value is not None]


# Test whether a glitch interval misses the span around the sampling edge
def outside_sampling(start, end, low, high, period):
    if high < low or end - start >= period:
        return False
    shifted = start - math.floor((start - high) / period) * period
    return shifted >= low + period and shifted + (end - start) <= high + period


def evaluate(level, arguments):
    started = time.time()
    corners = arguments.corners.split()
    modes = arguments.modes.split()
    results = {}
    failing = defaultdict(list)
    notes = defaultdict(int)
    sessions = {}
    for corner in corners:
        if corner not in level.margins["corners"]:
            raise Failure(f"no noise margin for corner {corner} in {arguments.margins}")
        vdd = level.margins["corners"][corner]["vdd"]
        spef_path = getattr(arguments, f"spef_{corner}")
        if not spef_path or not os.path.exists(spef_path):
            raise Failure(f"missing input: parasitics at {corner} ({spef_path})")
        parasitics = read_spef(spef_path)
        if arguments.coupling_scale != 1.0:
            for net in parasitics.values():
                extra = sum(net["coupled"].values()) * (arguments.coupling_scale - 1.0)
                net["total"] += extra
                net["coupled"] = {name: value * arguments.coupling_scale for name, value in net["coupled"].items()}
        cells, spans = level.libraries(getattr(arguments, f"liberty_{corner}").split())
        ties = level.margins["corners"][corner]["tie_kohm"]
        print(f"{corner}: {len(parasitics)} nets in {spef_path}, {len(cells)} cells, VDD {vdd} V")
        for mode in modes:
            path = os.path.join(arguments.pins, f"{mode}_{corner}.tsv")
            pins, nets, clocks = read_pins(path)
            if len(clocks) != 1:
                raise Failure(f"{path}: {len(clocks)} clocks, the window test takes exactly one")
            period = list(clocks.values())[0]
            instance_pins = defaultdict(list)
            for pin in pins.values():
                if pin["cell"]:
                    instance_pins[pin["name"].rpartition("/")[0]].append(pin)
            unknown = [name for name in nets if name not in parasitics and len(nets[name]) > 1]
            if unknown:
                raise Failure(f"{len(unknown)} nets of the timing session have no parasitics, as {unknown[:3]}")
            enable_nets = enable_tree(arguments.enable_port, nets, instance_pins)
            if not sessions:
                sessions[(mode, corner)] = (pins, nets, instance_pins, cells)
            figures = evaluate_session(mode, corner, vdd, period, pins, nets, instance_pins, parasitics, cells,
                                       spans, ties, level, enable_nets, notes)
            for name, figure in figures.items():
                kept = results.get(name)
                if kept is None or figure["ratio"] > kept["ratio"]:
                    results[name] = figure
                if not figure["harmless"]:
                    failing[name].append(f"{mode} {corner} {figure['direction']} {figure['ratio']:.3f}:"
                                         f" {figure.get('reason') or 'over its margin'}")
            print(f"{corner} {mode}: {len(figures)} victims, period {period} ns")
    for name, figure in results.items():
        figure["failing_in"] = failing.get(name, [])
        figure["harmless_everywhere"] = not figure["failing_in"]
    return results, notes, sessions, time.time() - started


def evaluate_session(mode, corner, vdd, period, pins, nets, instance_pins, parasitics, cells, spans, ties, level,
                     enable_nets, notes):
    arguments = level.arguments
    margins = level.margins
    figures = {}

    scale = hold_scale(cells, margins["corners"][corner]["inverter_hold_kohm"])
    notes[f"slope scale at {corner}, rise {scale['rise']:.3f}, fall {scale['fall']:.3f}"] = mode

    # Describe each net once as an aggressor
    aggressors = {}
    for name, members in nets.items():
        drivers = [pin for pin in members if is_driver(pin)]
        quiet = not drivers or all(pin["constant"] for pin in drivers) or all(pin["constant"] for pin in members)
        span = spans.get(drivers[0]["cell"], 0.6) if drivers and drivers[0]["cell"] else \
            spans.get(arguments.port_driver.split("/")[0], 0.6)
        entry = {"quiet": quiet}
        for direction in DIRECTIONS:
            fastest = timed([pin[f"slew_min_{direction}"] for pin in members])
            slowest = timed([pin[f"slew_max_{direction}"] for pin in members])
            early = timed([pin[f"arrival_min_{direction}"] for pin in members])
            late = timed([pin[f"arrival_max_{direction}"] for pin in members])
            entry[direction] = {
                "ramp": min(fastest) / span if fastest else 0.0,
                "window": (min(early) - max(slowest) / span, max(late) + max(slowest) / span)
                if early and late and slowest else None,
            }
        aggressors[name] = entry

    for name, members in nets.items():
        drivers = [pin for pin in members if is_driver(pin)]
        loads = [pin for pin in members if not is_driver(pin)]
        if not loads:
            continue
        if len(drivers) != 1:
            if not drivers:
                notes["undriven nets"] += 1
                continue
            raise Failure(f"net {name} has {len(drivers)} drivers")
        driver = drivers[0]
        parasitic = parasitics.get(name)
        if parasitic is None:
            raise Failure(f"net {name} has no parasitics")

        # Hold the victim by its driver
        holding = {}
        cell = driver["cell"]
        if cell is None:
            cell, port = arguments.port_driver.split("/")
            instance = None
        else:
            port = driver["port"]
            instance = driver["name"].rpartition("/")[0]
        if cell in ties:
            holding = {"rise": ties[cell], "fall": ties[cell]}
        else:
            if cell not in cells or port not in cells[cell]["pins"]:
                raise Failure(f"no Liberty view of {cell}/{port}, the driver of {name}")
            arcs = cells[cell]["pins"][port]["arcs"]
            if not arcs:
                raise Failure(f"{cell}/{port} has no delay tables to hold {name}")
            for held, table in (("rise", "cell_fall"), ("fall", "cell_rise")):
                slope = 0.0
                for arc in arcs:
                    if table not in arc:
                        continue
                    slews = []
                    for related in arc["related"]:
                        pin = pins.get(f"{instance}/{related}") if instance else None
                        if pin:
                            slews += [value for value in (pin["slew_max_rise"], pin["slew_max_fall"]) if value is not None]
                    slope = max(slope, load_slope(arc[table], max(slews) if slews else 0.0,
                                                  parasitic["total"]))
                holding[held] = slope * scale[held]

        # Add the wire to the farthest receiver and the receivers' pins
        pin_nodes = {timer: node for timer, (node, _) in parasitic["pins"].items()}
        driver_node = pin_nodes.get(driver["name"])
        load_nodes = [pin_nodes[pin["name"]] for pin in loads if pin["name"] in pin_nodes]
        wire = wire_resistance(parasitic, driver_node, load_nodes) if driver_node else 0.0
        pin_capacitance = 0.0
        for pin in loads:
            if pin["cell"] and pin["cell"] in cells:
                pin_capacitance += cells[pin["cell"]]["pins"].get(pin["port"], {}).get("capacitance", 0.0)
        total = parasitic["total"] + pin_capacitance
        if total <= 0.0:
            notes["nets without capacitance"] += 1
            continue

        # Margin of the least receiver
        receivers = [pin for pin in loads if "antenna" not in (pin["cell"] or "")] or loads
        low = min(receiver_margin(pin, margins, corner)[0] for pin in receivers)
        high = min(receiver_margin(pin, margins, corner)[1] for pin in receivers)
        kind, kinds = classify(name, loads, cells, level.control_pins, enable_nets)

        # Sum the aggressors of each glitch, rising ones onto a low victim, falling ones onto a high one
        worst = None
        harmless = True
        for direction, margin in (("rise", low), ("fall", high)):
            resistance = holding[direction] + wire
            couplings = []
            for other, capacitance in parasitic["coupled"].items():
                aggressor = aggressors.get(other)
                if aggressor is None:
                    if other in parasitics and not parasitics[other]["pins"]:
                        continue
                    notes["aggressors outside the timing session"] += 1
                    couplings.append((capacitance, 0.0, other, None))
                    continue
                if aggressor["quiet"]:
                    continue
                couplings.append((capacitance, aggressor[direction]["ramp"], other, aggressor[direction]["window"]))
            peak = glitch(resistance, total, [(c, r) for c, r, _, _ in couplings], vdd)
            ratio = peak / margin
            # Let the glitch of an aggressor outside the window decay to a tenth of the margin
            settle = resistance * total * math.log(max(1.0, RESIDUE * peak / margin))
            figure = {"net": name, "class": kind, "classes": kinds, "mode": mode, "corner": corner,
                      "direction": direction, "glitch": peak, "margin": margin, "ratio": ratio,
                      "resistance": resistance, "wire": wire, "total": total,
                      "coupling": sum(c for c, _, _, _ in couplings), "aggressors": len(couplings),
                      "driver": f"{driver['name']} ({cell})", "harmless": ratio <= 1.0, "window": None}

            # Window test of a data net over its margin
            if ratio > 1.0 and kind == "data":
                required = []
                for pin in loads:
                    late = [pin[f"arrival_max_{d}"] for d in DIRECTIONS if pin[f"arrival_max_{d}"] is not None]
                    early = [pin[f"arrival_min_{d}"] for d in DIRECTIONS if pin[f"arrival_min_{d}"] is not None]
                    if pin["slack_max"] is None or pin["slack_min"] is None or not late or not early:
                        sampled_by = untimed_span(pin, pins, nets, instance_pins, cells, period)
                        if sampled_by is None:
                            required = None
                            break
                        if sampled_by != "unsampled":
                            required.append(sampled_by)
                        continue
                    required.append((max(early) - pin["slack_min"], min(late) + pin["slack_max"]))
                reason = None
                if required is None:
                    reason = "a receiver without required times or clock edge"
                elif not required:
                    figure["window"] = {"allowed": None, "sampled_glitch": 0.0, "sampled_aggressors": 0}
                else:
                    allowed_low = max(item[0] for item in required)
                    allowed_high = min(item[1] for item in required)
                    inside = []
                    for capacitance, ramp, other, window in couplings:
                        if window is None or not outside_sampling(window[0], window[1] + settle, allowed_low,
                                                                  allowed_high, period):
                            inside.append((capacitance, ramp, other, window))
                    sampled = glitch(resistance, total, [(c, r) for c, r, _, _ in inside], vdd)
                    largest = sorted(inside, key=lambda item: -item[0])[:3]
                    figure["window"] = {"allowed": [round(allowed_low, 4), round(allowed_high, 4)],
                                        "sampled_glitch": sampled, "sampled_aggressors": len(inside),
                                        "largest": [[other, round(c * 1000, 2), [round(t, 3) for t in window]
                                                     if window else None] for c, _, other, window in largest]}
                    if sampled > margin * (1.0 - 1.0 / RESIDUE):
                        strongest, coupled, window = figure["window"]["largest"][0]
                        seen = f"{window[0]:.3f} to {window[1]:.3f} ns" if window else "untimed"
                        reason = (f"{len(inside)} aggressors switch while it is sampled, largest {strongest}"
                                  f" ({coupled:.1f} fF, {seen}) against {allowed_low:.3f} to"
                                  f" {allowed_high:.3f} ns")
                figure["harmless"] = reason is None
                figure["reason"] = reason
            if not figure["harmless"]:
                harmless = False
                failed = figure.get("reason") or f"over its margin ({direction})"
            if worst is None or figure["ratio"] > worst["ratio"]:
                worst = figure
        worst["harmless"] = harmless
        if not harmless and not worst.get("reason"):
            worst["reason"] = failed
        figures[name] = worst
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--pins", required=True, help="folder of the timing sessions' MODE_CORNER.tsv")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--corners", required=True)
    parser.add_argument("--spef-slow")
    parser.add_argument("--spef-fast")
    parser.add_argument("--spef-typ")
    parser.add_argument("--liberty-slow", default="")
    parser.add_argument("--liberty-fast", default="")
    parser.add_argument("--liberty-typ", default="")
    parser.add_argument("--margins", required=True)
    parser.add_argument("--port-driver", required=True, help="CELL/PIN that the constraints drive inputs with")
    parser.add_argument("--enable-port", action="append", default=[])
    parser.add_argument("--control-pin", action="append", default=[], help="CELL/PIN=CLASS")
    parser.add_argument("--coupling-scale", type=float, default=1.0)
    parser.add_argument("--shown", type=int, default=10)
    parser.add_argument("--report", required=True)
    parser.add_argument("--figures", required=True)
    arguments = parser.parse_args()

    try:
        level = Level(arguments)
        results, notes, sessions, elapsed = evaluate(level, arguments)
    except Failure as error:
        print(f"FAIL noise of {arguments.level}: {error}")
        return 1
    if not results:
        print(f"FAIL noise of {arguments.level}: no victim evaluated")
        return 1
    write_outputs(arguments, results, notes, sessions, elapsed)
    failures = [figure for figure in results.values() if not figure["harmless_everywhere"]]
    return 1 if failures else 0


def write_outputs(arguments, results, notes, sessions, elapsed):
    level, grade = arguments.level, arguments.grade
    summary = {}
    for kind in CLASSES:
        members = [figure for figure in results.values() if figure["class"] == kind]
        over = [figure for figure in members if figure["ratio"] > 1.0]
        failed = [figure for figure in members if not figure["harmless_everywhere"]]
        worst = max(members, key=lambda figure: figure["ratio"]) if members else None
        summary[kind] = {"nets": len(members), "over_margin": len(over), "harmless_by_window": len(over) - len(failed),
                         "failures": len(failed), "worst_ratio": round(worst["ratio"], 4) if worst else None,
                         "worst_net": worst["net"] if worst else None,
                         "worst_glitch_v": round(worst["glitch"], 4) if worst else None,
                         "worst_margin_v": round(worst["margin"], 4) if worst else None,
                         "worst_at": f"{worst['mode']} {worst['corner']} {worst['direction']}" if worst else None}

    # Name the registers behind each net over its margin
    first_session = next(iter(sessions.values()))
    pins, nets, instance_pins, cells = first_session
    over = sorted((figure for figure in results.values() if figure["ratio"] > 1.0), key=lambda f: -f["ratio"])
    for figure in over:
        if figure["net"] in nets:
            figure["reaches"] = reached_endpoints(figure["net"], nets, instance_pins, cells)
    top = sorted(results.values(), key=lambda f: -f["ratio"])[:arguments.shown]

    def describe(figure):
        return {key: (round(value, 5) if isinstance(value, float) else value) for key, value in figure.items()}

    failures = [figure for figure in over if not figure["harmless_everywhere"]]
    document = {"level": level, "grade": grade, "modes": arguments.modes.split(),
                "corners": arguments.corners.split(), "victims": len(results), "classes": summary,
                "failures": [describe(figure) for figure in failures],
                "over_margin": [describe(figure) for figure in over], "top": [describe(figure) for figure in top],
                "notes": dict(notes), "coupling_scale": arguments.coupling_scale, "seconds": round(elapsed, 1),
                "status": "fail" if failures else "pass"}
    with open(arguments.figures + ".tmp", "w") as file:
        json.dump(document, file, indent=1)
    os.replace(arguments.figures + ".tmp", arguments.figures)

    lines = [f"Crosstalk noise of {level} at grade {grade}",
             f"modes {arguments.modes}, corners {arguments.corners}, {len(results)} victims,"
             f" coupling scale {arguments.coupling_scale}", ""]
    lines.append(f"{'class':16} {'nets':>7} {'over':>6} {'harmless':>9} {'failures':>9} {'worst':>7}  worst net")
    for kind in CLASSES:
        item = summary[kind]
        worst = f"{item['worst_ratio']:.3f}" if item["worst_ratio"] is not None else "-"
        lines.append(f"{kind:16} {item['nets']:7d} {item['over_margin']:6d} {item['harmless_by_window']:9d}"
                     f" {item['failures']:9d} {worst:>7}  {item['worst_net'] or '-'}"
                     f"{' (' + item['worst_at'] + ')' if item['worst_at'] else ''}")
    lines += ["", "Worst nets (glitch / margin):"]
    for figure in top:
        lines.append(f"  {figure['ratio']:.3f} {figure['class']:15} {figure['net']}: {figure['glitch'] * 1000:.0f} mV"
                     f" of {figure['margin'] * 1000:.0f} mV, {figure['mode']} {figure['corner']} {figure['direction']},"
                     f" R {figure['resistance']:.2f} kOhm, Cc {figure['coupling'] * 1000:.1f} of"
                     f" {figure['total'] * 1000:.1f} fF, driver {figure['driver']}")
    if over:
        lines += ["", "Nets over their margin:"]
        for figure in over:
            verdict = "harmless by window" if figure["harmless_everywhere"] else \
                f"FAIL in {'; '.join(figure['failing_in'])}"
            reaches = figure.get("reaches", [])
            lines.append(f"  {figure['ratio']:.3f} {figure['class']:15} {figure['net']} -> "
                         f"{', '.join(reaches[:3])}{' +' + str(len(reaches) - 3) if len(reaches) > 3 else ''}: {verdict}")
    for note, count in sorted(notes.items()):
        lines.append(f"note: {note}" if isinstance(count, str) else f"note: {count} {note}")
    lines.append("")
    for figure in failures:
        lines.append(f"FAIL noise {level} {grade}: {figure['class']} net {figure['net']} at"
                     f" {figure['ratio']:.3f} of its margin ({figure['mode']} {figure['corner']} {figure['direction']}),"
                     f" failing in {figure['failing_in'][0]}")
    lines.append(f"noise {level} grade {grade}: {'FAIL' if failures else 'PASS'}, {len(failures)} failures,"
                 f" {len(over)} nets over margin, worst ratio {top[0]['ratio']:.3f} on {top[0]['net']}, {elapsed:.0f} s")
    text = "\n".join(lines) + "\n"
    with open(arguments.report + ".tmp", "w") as file:
        file.write(text)
    os.replace(arguments.report + ".tmp", arguments.report)
    print(text, end="")


if __name__ == "__main__":
    sys.exit(main())

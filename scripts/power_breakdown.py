#!/usr/bin/env python3
# Power breakdown by group and by unit

import argparse
import bisect
import json
import math
import os
import re
import shlex
import subprocess
import sys

GROUPS = ["clock tree", "clock gates", "clock pins", "registers", "combinational", "hold delay cells",
          "port buffers", "macros", "partitions", "physical"]
SHORT = {"clock tree": "tree", "clock gates": "gates", "clock pins": "clk pins", "registers": "regs",
         "combinational": "logic", "hold delay cells": "hold", "port buffers": "ports", "macros": "macros",
         "partitions": "parts", "physical": "phys"}
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CLOCK_COLUMNS = ["instance", "cell", "kind", "clock_pins", "internal_w", "total_w", "clock_internal_w"]
CLOCK_PORT = "clk"
SESSION_TOLERANCE = 0.005
SUM_TOLERANCE = 0.001
ARRAY_COUNT = 20
STA_TIME_LIMIT = 1800


class Failure(Exception):
    pass


def progress(text):
    print("power breakdown: " + text, flush=True)


def need(path):
    if not os.path.isfile(path):
        raise Failure("missing input: %s" % path)
    return path


def number(text, path, line):
    try:
        value = float(text)
    except ValueError:
        raise Failure("%s line %d: cannot read '%s' as a number" % (path, line, text))
    if not math.isfinite(value):
        raise Failure("%s line %d: '%s' is not a finite number" % (path, line, text))
    return value


# Kind of a master
def cell_kind(cell, signoff):
    if re.match(r"sg13g2_(fill|decap|antenna|tap)\w*$", cell):
        return "physical"
    if re.match(r"sg13g2_s?lgcp_\d+$", cell):
        return "gate"
    if re.match(r"sg13g2_s?df\w+$", cell):
        return "register"
    if re.match(r"sg13g2_dl[hl]\w*$", cell):
        return "latch"
    if re.match(r"sg13g2_dlygate\w+$", cell):
        return "delay"
    if re.match(r"sg13g2_buf_\d+$", cell):
        return "buffer"
    if re.match(r"sg13g2_inv_\d+$", cell):
        return "inverter"
    if cell.startswith("sg13g2_"):
        return "logic"
    if cell.startswith("RM_IHPSG13_"):
        return "macro"
    if os.path.isfile(os.path.join(signoff, cell, "report.json")):
        return "partition"
    return None


# Read the power tool's per-instance figures
def read_instances(path):
    need(path)
    progress("reading %s" % path)
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure("%s line 1: the header is not %s" % (path, " ".join(COLUMNS)))
        for line_number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                raise Failure("%s line %d: cannot parse the row '%s'" % (path, line_number, line.strip()))
            name = fields[0]
            if name in rows:
                raise Failure("%s line %d: instance %s is listed twice" % (path, line_number, name))
            figures = [number(field, path, line_number) for field in fields[2:]]
            rows[name] = {"cell": fields[1], "internal": figures[0], "switching": figures[1],
                          "leakage": figures[2], "total": figures[3], "line": line_number}
    if not rows:
        raise Failure("%s: no instances" % path)
    return rows


def read_report(path):
    need(path)
    with open(path) as handle:
        try:
            report = json.load(handle)
        except json.JSONDecodeError as error:
            raise Failure("%s line %d: cannot parse the JSON (%s)" % (path, error.lineno, error.msg))
    figures = report.get("figures") if isinstance(report, dict) else None
    if not isinstance(figures, dict) or not isinstance(figures.get("power_mw"), (int, float)):
        raise Failure("%s: no figure power_mw" % path)
    return figures


# Read the clock-pin power that OpenROAD gave each register, latch and macro
def read_clock_pins(path):
    need(path)
    progress("reading %s" % path)
    session = {}
    rows = {}
    header_seen = False
    with open(path) as handle:
        for line_number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if line.startswith("# "):
                words = line[2:].split(None, 1)
                if len(words) != 2:
                    raise Failure("%s line %d: cannot parse '%s'" % (path, line_number, line))
                session[words[0]] = words[1]
                continue
            fields = line.split("\t")
            if not header_seen:
                if fields != CLOCK_COLUMNS:
                    raise Failure("%s line %d: the header is not %s" % (path, line_number, " ".join(CLOCK_COLUMNS)))
                header_seen = True
                continue
            if len(fields) != len(CLOCK_COLUMNS) or fields[2] not in ("register", "latch", "macro") or not fields[3]:
                raise Failure("%s line %d: cannot parse the row '%s'" % (path, line_number, line))
            if fields[0] in rows:
                raise Failure("%s line %d: instance %s is listed twice" % (path, line_number, fields[0]))
            rows[fields[0]] = {"cell": fields[1], "kind": fields[2], "pins": fields[3].split(","),
                               "internal": number(fields[4], path, line_number),
                               "total": number(fields[5], path, line_number),
                               "clock": number(fields[6], path, line_number), "line": line_number}
    if not header_seen:
        raise Failure("%s: no header line" % path)
    for key in ("session_total_w", "session_internal_w"):
        if key not in session:
            raise Failure("%s: no line '# %s'" % (path, key))
        session[key] = number(session[key], path, 1)
    return session, rows


# Read a flat netlist with named port connections
TOKEN = re.compile(r"\s*(\\\S+(?=\s)|[A-Za-z_][\w$]*|\d+'[bBdhHoO][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[().,{}])")


def tokens_of(text, path, line_number):
    tokens = []
    index = 0
    while True:
        match = TOKEN.match(text, index)
        if not match:
            if text[index:].strip():
                raise Failure("%s line %d: cannot parse '%s'" % (path, line_number, text[index:].strip()[:60]))
            return tokens
        tokens.append(match.group(1))
        index = match.end()


def reference(tokens, position, path, line_number):
    token = tokens[position]
    if token.startswith("\\"):
        name = token[1:]
    elif re.match(r"[A-Za-z_]", token):
        name = token
    elif re.match(r"\d+'", token):
        return "'" + token, position + 1
    else:
        raise Failure("%s line %d: cannot parse a net at '%s'" % (path, line_number, token))
    position += 1
    if position < len(tokens) and tokens[position].startswith("["):
        name += re.sub(r"\s", "", tokens[position])
        position += 1
    return name, position


def read_netlist(path):
    need(path)
    progress("reading %s" % path)
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/|//[^\n]*", lambda match: re.sub(r"[^\n]", " ", match.group()), text, flags=re.S)
    newlines = [index for index, char in enumerate(text) if char == "\n"]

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
            statements.append((start, text[start:index]))
            start = index + 1
        index += 1
    if text[start:].strip() not in ("", "endmodule"):
        raise Failure("%s line %d: text after the last statement" % (path, bisect.bisect(newlines, start) + 1))

    ports = {}
    instances = {}
    modules = 0
    for offset, statement in statements:
        stripped = statement.lstrip()
        line_number = bisect.bisect(newlines, offset + len(statement) - len(stripped)) + 1
        while stripped.startswith("endmodule"):
            stripped = stripped[len("endmodule"):].lstrip()
        if not stripped:
            continue
        tokens = tokens_of(stripped, path, line_number)
        keyword = tokens[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise Failure("%s line %d: a second module; the netlist must be flat" % (path, line_number))
            continue
        if keyword in ("input", "output", "inout", "wire"):
            width = None
            names = tokens[1:]
            if names and names[0].startswith("["):
                bounds = re.findall(r"\d+", names[0])
                if len(bounds) != 2:
                    raise Failure("%s line %d: cannot parse the range %s" % (path, line_number, names[0]))
                low, high = sorted(int(bound) for bound in bounds)
                width = range(low, high + 1)
                names = names[1:]
            if not names or any(token == "," for token in names[::2]) or any(token != "," for token in names[1::2]):
                raise Failure("%s line %d: cannot parse the declaration" % (path, line_number))
            if keyword == "wire":
                continue
            for name in names[::2]:
                name = name.lstrip("\\")
                for bit in (["%s[%d]" % (name, bit) for bit in width] if width is not None else [name]):
                    ports[bit] = keyword
            continue
        if keyword == "assign" or len(tokens) < 4 or tokens[2] != "(" or tokens[-1] != ")":
            raise Failure("%s line %d: cannot parse '%s'" % (path, line_number, " ".join(tokens[:6])))

        # Instance: CELL NAME (.PIN(net), .PIN({net, net}), ...)
        cell = tokens[0]
        name = tokens[1].lstrip("\\")
        pins = {}
        position = 3
        while position < len(tokens) - 1:
            if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
                raise Failure("%s line %d: cannot parse the connections of %s at '%s'"
                              % (path, line_number, name, tokens[position]))
            pin = tokens[position + 1]
            position += 3
            nets = []
            if tokens[position] == "{":
                position += 1
                while True:
                    net, position = reference(tokens, position, path, line_number)
                    nets.append(net)
                    if tokens[position] == "}":
                        position += 1
                        break
                    if tokens[position] != ",":
                        raise Failure("%s line %d: cannot parse the concatenation on %s.%s" % (path, line_number, name, pin))
                    position += 1
            elif tokens[position] != ")":
                net, position = reference(tokens, position, path, line_number)
                nets.append(net)
            if tokens[position] != ")":
                raise Failure("%s line %d: cannot parse the connection %s.%s" % (path, line_number, name, pin))
            position += 1
            if tokens[position] == ",":
                position += 1
            pins[pin] = nets
        if name in instances:
            raise Failure("%s line %d: instance %s appears twice" % (path, line_number, name))
        instances[name] = {"cell": cell, "pins": pins}
    if modules != 1:
        raise Failure("%s: no module" % path)
    return ports, instances


# Trace the clock from its port through buffers, inverters and clock gates
def trace_clock(instances, kinds, clock_pins):
    loads = {}
    for name, instance in instances.items():
        for pin, nets in instance["pins"].items():
            for net in nets:
                loads.setdefault(net, []).append((name, pin))
    through = {"buffer": ("A", "X"), "inverter": ("A", "Y"), "gate": ("CLK", "GCLK")}
    reached = {}
    sinks = set()
    stops = []
    pending = [(CLOCK_PORT, None)]
    seen = set()
    while pending:
        net, driver = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name == driver:
                continue
            kind = kinds.get(name)
            if kind in through and pin == through[kind][0]:
                reached[name] = kind
                for output in instances[name]["pins"].get(through[kind][1], []):
                    pending.append((output, name))
            elif kind in ("register", "latch", "macro") and pin in clock_pins.get(name, ()):
                sinks.add(name)
            elif kind == "partition":
                sinks.add(name)
            else:
                stops.append("%s/%s (%s)" % (name, pin, instances[name]["cell"]))
    return reached, sinks, stops


def run_sessions(levels, signoff, work, command, liberty):
    os.makedirs(work, exist_ok=True)
    sessions = {}
    for level in levels:
        run = os.path.join(signoff, level)
        for part in ("layout/final.odb", "parasitics/typ_1p20V_25C.spef", "activity/activity.tcl", "power/ports.sdc"):
            need(os.path.join(run, part))
        table = os.path.join(work, level + ".tsv")
        log = os.path.join(work, level + ".log")
        if os.path.exists(table):
            os.remove(table)
        environment = dict(os.environ, POWER_RUN=run, POWER_CLOCK_PINS=table, POWER_LIBERTY=liberty)
        script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "power_clock_pins.tcl")
        progress("OpenROAD on %s, log %s" % (run, log))
        handle = open(log, "w")
        process = subprocess.Popen(shlex.split(command) + [script], stdout=handle, stderr=subprocess.STDOUT,
                                   env=environment)
        sessions[level] = (process, handle, table, log)
    for level, (process, handle, table, log) in sessions.items():
        try:
            status = process.wait(timeout=STA_TIME_LIMIT)
        except subprocess.TimeoutExpired:
            process.kill()
            process.wait()
            status = "timed out after %d s" % STA_TIME_LIMIT
        handle.close()
        with open(log) as text:
            lines = text.read().splitlines()
        for line in lines:
            if line.startswith("power clock pins:"):
                print("  " + line, flush=True)
        if status != 0 or not os.path.isfile(table):
            tail = "\n".join("  | " + line for line in lines[-10:])
            raise Failure("OpenROAD on %s/%s failed (%s), log %s\n%s" % (signoff, level, status, log, tail))
    return {level: os.path.join(work, level + ".tsv") for level in levels}


def unit_of(name, kinds):
    if "." in name:
        return name.split(".", 1)[0]
    return name if kinds.get(name) == "partition" else "level"


# Give unnamed logic the one unit that its fan-out reaches
# Synthesis names most logic cells without hierarchy (_01234_), so they would all fall under the
# level. A cell that feeds named cells of several units, a level register or a port stays there.
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


def fed_units(instances, kinds, names, ports):
    loads = {}
    for name, instance in instances.items():
        for pin, nets in instance["pins"].items():
            if not (pin in OUTPUTS and kinds.get(name) not in ("macro", "partition")):
                for net in nets:
                    loads.setdefault(net, []).append(name)
    found = {}

    def units_fed(name):
        if name in found:
            return found[name]
        found[name] = set()
        reached = set()
        for pin, nets in instances[name]["pins"].items():
            if pin not in OUTPUTS:
                continue
            for net in nets:
                if ports.get(net) == "output":
                    reached.add("level")
                for load in loads.get(net, []):
                    if load == name:
                        continue
                    if load in names:
                        reached |= units_fed(load)
                    else:
                        reached.add(unit_of(load, kinds))
        found[name] = reached
        return reached

    limit = sys.getrecursionlimit()
    sys.setrecursionlimit(max(limit, 100000))
    try:
        result = {}
        for name in names:
            units = units_fed(name)
            result[name] = next(iter(units)) if len(units) == 1 else "level"
    finally:
        sys.setrecursionlimit(limit)
    return result


def array_of(name):
    return re.sub(r"\[\d+\]", "", re.sub(r"\$.*$", "", name))


def relative(value, reference):
    return abs(value - reference) / abs(reference) if reference else abs(value)


def breakdown(level, signoff, clock_table, failures):
    folder = os.path.join(signoff, level)
    if not os.path.isdir(folder):
        raise Failure("missing run folder: %s" % folder)
    rows = read_instances(os.path.join(folder, "power", "instances.tsv"))
    figures = read_report(os.path.join(folder, "report.json"))
    ports, instances = read_netlist(os.path.join(folder, "layout", "final.v"))
    session, clock_rows = read_clock_pins(clock_table)

    def fail(text):
        failures.append("FAIL %s: %s" % (folder, text))
        print(failures[-1], flush=True)

    # Compare the OpenROAD session with the power tool's table
    table_total = sum(row["total"] for row in rows.values())
    session_total = session["session_total_w"]
    progress("%s: instances.tsv total %.6f mW, OpenROAD session total %.6f mW (%.4f%% apart)"
             % (folder, table_total * 1e3, session_total * 1e3, 100 * relative(session_total, table_total)))
    if relative(session_total, table_total) > SESSION_TOLERANCE:
        fail("the OpenROAD session's total %.6f mW is not within %.1f%% of instances.tsv's %.6f mW"
             % (session_total * 1e3, 100 * SESSION_TOLERANCE, table_total * 1e3))

    # Sort the cells by kind
    kinds = {}
    for name, row in rows.items():
        kind = cell_kind(row["cell"], signoff)
        if kind is None:
            fail("instances.tsv line %d: cannot classify %s (%s)" % (row["line"], name, row["cell"]))
            kind = "logic"
        kinds[name] = kind
        if kind != "physical" and name not in instances:
            fail("instances.tsv line %d: %s (%s) is not in final.v" % (row["line"], name, row["cell"]))
    for name, instance in instances.items():
        if name not in rows:
            fail("final.v holds %s (%s), which instances.tsv lacks" % (name, instance["cell"]))
        elif instance["cell"] != rows[name]["cell"]:
            fail("%s is %s in final.v and %s in instances.tsv" % (name, instance["cell"], rows[name]["cell"]))

    clock_pins = {name: row["pins"] for name, row in clock_rows.items()}
    reached, sinks, stops = trace_clock({name: value for name, value in instances.items() if name in kinds},
                                        kinds, clock_pins)
    progress("%s: the clock from port %s reaches %d buffers and inverters, %d clock gates, %d sinks"
             % (folder, CLOCK_PORT, sum(1 for kind in reached.values() if kind != "gate"),
                sum(1 for kind in reached.values() if kind == "gate"), len(sinks)))
    for stop in stops:
        progress("%s: the clock also reaches %s, counted by its own kind" % (folder, stop))
    if not reached and not sinks:
        fail("the clock port %s reaches no cell in final.v" % CLOCK_PORT)

    # Split each cell's power among the groups
    groups = {group: {"cells": 0, "w": 0.0} for group in GROUPS}
    units = {}
    sink_kinds = {"register": 0.0, "latch": 0.0, "macro": 0.0}
    arrays = {}
    partition_power = {}
    unreached = {"gate": 0, "register": 0, "latch": 0, "macro": 0}
    worst_session = (0.0, None)

    # Registers and macros count as cells of both of their groups, and once in their unit
    def add(name, group, watts, new_cell=True):
        groups[group]["cells"] += 1
        groups[group]["w"] += watts
        unit = units.setdefault(unit_of(name, kinds), {"cells": 0, "w": 0.0, "groups": {}})
        unit["cells"] += 1 if new_cell else 0
        unit["w"] += watts
        unit["groups"][group] = unit["groups"].get(group, 0.0) + watts

    for name, row in rows.items():
        kind = kinds[name]
        total = row["total"]
        if kind == "physical":
            add(name, "physical", total)
        elif kind == "partition":
            cell = row["cell"]
            if cell not in partition_power:
                partition_power[cell] = read_report(os.path.join(signoff, cell, "report.json"))["power_mw"] * 1e-3
            add(name, "partitions", total + partition_power[cell])
        elif kind in ("register", "latch", "macro"):
            clock = clock_rows.get(name)
            if clock is None:
                fail("no clock-pin power for %s (%s) in %s" % (name, row["cell"], clock_table))
                share = 0.0
            else:
                share = clock["clock"]
                deviation = relative(clock["internal"], row["internal"])
                if worst_session[1] is None or deviation > worst_session[0]:
                    worst_session = (deviation, name)
                if share > row["internal"] * (1 + SESSION_TOLERANCE) + 1e-12:
                    fail("%s: clock-pin power %.4f uW exceeds the internal power %.4f uW of instances.tsv line %d"
                         % (name, share * 1e6, row["internal"] * 1e6, row["line"]))
            if name not in sinks:
                unreached[kind] += 1
            sink_kinds[kind] += share
            add(name, "clock pins", share)
            add(name, "macros" if kind == "macro" else "registers", total - share, new_cell=False)
            if kind != "macro":
                array = arrays.setdefault(array_of(name), {"bits": 0, "w": 0.0})
                array["bits"] += 1
                array["w"] += total
        elif kind == "gate":
            if name not in reached:
                unreached["gate"] += 1
            add(name, "clock gates", total)
        elif kind in ("buffer", "inverter") and name in reached:
            add(name, "clock tree", total)
        elif kind == "delay":
            add(name, "hold delay cells", total)
        elif kind == "buffer" and (
                any(ports.get(net) == "input" for net in instances[name]["pins"].get("A", []))
                or any(ports.get(net) == "output" for net in instances[name]["pins"].get("X", []))):
            add(name, "port buffers", total)
        else:
            add(name, "combinational", total)

    # Attribute unnamed logic and hold cells by fan-out
    unnamed = {name for name in rows if "." not in name and kinds[name] in ("logic", "delay", "buffer", "inverter")
               and name not in reached and unit_of(name, kinds) == "level" and name in instances}
    fed = fed_units({name: value for name, value in instances.items() if name in kinds}, kinds, unnamed, ports)
    fed_power = {}
    for name, unit in fed.items():
        entry = fed_power.setdefault(unit, {"cells": 0, "w": 0.0})
        entry["cells"] += 1
        entry["w"] += rows[name]["total"]
    progress("%s: %d cells without hierarchy in their names attributed by fan-out, %d to units"
             % (folder, len(fed), sum(1 for unit in fed.values() if unit != "level")))

    for name in clock_rows:
        if name not in rows:
            fail("%s line %d: %s is not in instances.tsv" % (clock_table, clock_rows[name]["line"], name))
    for kind, count in unreached.items():
        if count:
            progress("%s: %d %s cells are not reached from port %s" % (folder, count, kind, CLOCK_PORT))
    if worst_session[1] is not None:
        progress("%s: largest difference of a sink's internal power from instances.tsv %.3f%% (%s)"
                 % (folder, 100 * worst_session[0], worst_session[1]))
        if worst_session[0] > SESSION_TOLERANCE and abs(clock_rows[worst_session[1]]["internal"]
                                                        - rows[worst_session[1]]["internal"]) > 1e-12:
            fail("the OpenROAD session's internal power of %s is %.3f%% from instances.tsv's"
                 % (worst_session[1], 100 * worst_session[0]))

    # Check the sums
    own = sum(value["w"] for group, value in groups.items() if group != "partitions")
    own_partitions = sum(rows[name]["total"] for name in rows if kinds[name] == "partition")
    if relative(own, table_total - own_partitions) > SUM_TOLERANCE:
        fail("the groups add up to %.6f mW, instances.tsv's total is %.6f mW"
             % (own * 1e3, (table_total - own_partitions) * 1e3))
    level_total = sum(value["w"] for value in groups.values())
    report_total = figures["power_mw"] * 1e-3
    progress("%s: groups %.6f mW, report.json power_mw %.6f mW" % (folder, level_total * 1e3, report_total * 1e3))
    if relative(level_total, report_total) > SUM_TOLERANCE:
        partitions = "".join(", with each %s at %.6f mW from %s" % (cell, watts * 1e3, os.path.join(signoff, cell, "report.json"))
                             for cell, watts in sorted(partition_power.items()))
        fail("the groups add up to %.6f mW%s, but report.json's power_mw is %.6f mW"
             % (level_total * 1e3, partitions, report_total * 1e3))

    return {"folder": folder, "cells": len(rows), "total_mw": level_total * 1e3, "instances_mw": table_total * 1e3,
            "report_power_mw": figures["power_mw"], "session_mw": session_total * 1e3,
            "groups": {group: {"cells": value["cells"], "mw": value["w"] * 1e3,
                               "percent": 100 * value["w"] / level_total if level_total else 0.0}
                       for group, value in groups.items()},
            "clock_pins_mw": {kind: watts * 1e3 for kind, watts in sink_kinds.items()},
            "partition_mw": {cell: watts * 1e3 for cell, watts in partition_power.items()},
            "units": {unit: {"cells": value["cells"], "mw": value["w"] * 1e3,
                             "percent": 100 * value["w"] / level_total if level_total else 0.0,
                             "groups_mw": {group: watts * 1e3 for group, watts in value["groups"].items()},
                             "fed_cells": fed_power.get(unit, {}).get("cells", 0),
                             "fed_mw": fed_power.get(unit, {}).get("w", 0.0) * 1e3,
                             "with_fed_mw": (value["w"] + fed_power.get(unit, {}).get("w", 0.0)
                                             - (sum(entry["w"] for entry in fed_power.values()) if unit == "level" else 0.0)) * 1e3}
                      for unit, value in units.items()},
            "arrays": [{"array": name, "bits": value["bits"], "mw": value["w"] * 1e3,
                        "uw_per_bit": value["w"] * 1e6 / value["bits"]}
                       for name, value in sorted(arrays.items(), key=lambda item: -item[1]["w"])[:ARRAY_COUNT]]}


def write_text(results, handle):
    for level, result in results.items():
        folder = result["folder"]
        handle.write("Power of %s by group (%.3f mW, of which instances.tsv %.3f mW)\n\n"
                     % (folder, result["total_mw"], result["instances_mw"]))
        handle.write("%-18s %8s %10s %7s\n" % ("group", "cells", "mW", "%"))
        for group in GROUPS:
            value = result["groups"][group]
            handle.write("%-18s %8d %10.3f %7.2f\n" % (group, value["cells"], value["mw"], value["percent"]))
        handle.write("%-18s %8d %10.3f %7.2f\n\n" % ("total", result["cells"], result["total_mw"], 100.0))
        handle.write("Clock pins of %s: registers %.3f mW, latches %.3f mW, macros %.3f mW\n"
                     % (folder, result["clock_pins_mw"]["register"], result["clock_pins_mw"]["latch"],
                        result["clock_pins_mw"]["macro"]))
        for cell, watts in sorted(result["partition_mw"].items()):
            handle.write("Partitions of %s: %s at %.3f mW each, from its own run\n" % (folder, cell, watts))
        handle.write("\nPower of %s by unit, mW\n\n" % folder)
        handle.write("%-16s %7s %9s %7s" % ("unit", "cells", "mW", "%")
                     + "".join(" %8s" % SHORT[group] for group in GROUPS) + "\n")
        for unit, value in sorted(result["units"].items(), key=lambda item: (item[0] == "level", -item[1]["mw"])):
            handle.write("%-16s %7d %9.3f %7.2f" % (unit, value["cells"], value["mw"], value["percent"])
                         + "".join(" %8.3f" % value["groups_mw"].get(group, 0.0) for group in GROUPS) + "\n")
        handle.write("\nPower of %s by unit, with the logic named without hierarchy given to the one unit it feeds\n\n"
                     % folder)
        handle.write("%-16s %9s %11s %9s %9s %7s\n" % ("unit", "by name", "fed cells", "fed mW", "mW", "%"))
        for unit, value in sorted(result["units"].items(), key=lambda item: (item[0] == "level", -item[1]["with_fed_mw"])):
            handle.write("%-16s %9.3f %11d %9.3f %9.3f %7.2f\n"
                         % (unit, value["mw"], value["fed_cells"], value["fed_mw"], value["with_fed_mw"],
                            100 * value["with_fed_mw"] / result["total_mw"]))
        handle.write("The level's row keeps the cells that feed several units, a level register or a port.\n")
        handle.write("\nLargest register arrays of %s\n\n" % folder)
        handle.write("%-44s %6s %9s %9s\n" % ("array", "bits", "mW", "uW/bit"))
        for array in result["arrays"]:
            handle.write("%-44s %6d %9.3f %9.3f\n" % (array["array"], array["bits"], array["mw"], array["uw_per_bit"]))
        handle.write("\n")


def main():
    parser = argparse.ArgumentParser(description="Split each level's workload power by group and by unit.")
    parser.add_argument("--signoff", required=True, help="sign-off folder holding one run folder per level")
    parser.add_argument("--levels", default="dls_ring acamar_dls")
    parser.add_argument("--report", required=True, help="text report; a .json goes beside it")
    parser.add_argument("--clock-pins", help="folder of clock-pin tables (LEVEL.tsv) to use instead of OpenROAD")
    parser.add_argument("--sta", default="openroad -no_splash -no_init -exit -threads 1")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                        "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
    args = parser.parse_args()
    levels = args.levels.split()
    base = os.path.splitext(args.report)[0]
    for path in (args.report, base + ".json"):
        if os.path.exists(path):
            os.remove(path)

    failures = []
    try:
        if args.clock_pins:
            tables = {level: os.path.join(args.clock_pins, level + ".tsv") for level in levels}
            progress("clock-pin power from %s, no OpenROAD session" % args.clock_pins)
        else:
            need(args.liberty)
            tables = run_sessions(levels, args.signoff, base, args.sta, args.liberty)
        results = {}
        for level in levels:
            results[level] = breakdown(level, args.signoff, tables[level], failures)
    except Failure as error:
        print("FAIL %s" % error, flush=True)
        print("power breakdown: FAIL", flush=True)
        return 1
    if failures:
        print("power breakdown: FAIL (%d %s)" % (len(failures), "failure" if len(failures) == 1 else "failures"), flush=True)
        return 1

    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        write_text(results, handle)
    with open(base + ".json", "w") as handle:
        json.dump(results, handle, indent=1)
        handle.write("\n")
    with open(args.report) as handle:
        sys.stdout.write(handle.read())
    progress("wrote %s and %s" % (args.report, base + ".json"))
    progress("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

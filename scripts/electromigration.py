#!/usr/bin/env python3
# Electromigration of the supply grids and signal nets
import argparse
import bisect
import concurrent.futures
import json
import math
import os
import re
import shlex
import subprocess
import sys
import time

LEVEL_BLOCK = "dls_ring"
COPIES = ["u_ring_0", "u_ring_1", "u_ring_2", "u_ring_3"]
SUPPLY_NETS = ["VDD", "VSS"]
CASES = ["workload", "bound"]
CORNERS = {
    "workload": ("typ_1p20V_25C", 1.20),
    "bound": ("fast_1p32V_m40C", 1.32),
}
MACRO_CORNER = {"typ_1p20V_25C": "typ_1p20V_25C", "fast_1p32V_m40C": "fast_1p32V_m55C"}
BUSIEST = 20


class CheckError(Exception):
    pass


# Technology limits and resistances
def read_technology(path):
    with open(path) as handle:
        text = handle.read()
    layers = []
    for name, body in re.findall(r"^LAYER\s+(\S+)\s*\n(.*?)^END\s+\1\b", text, re.M | re.S):
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        layer = {"name": name, "type": kind.group(1).lower()}
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.eE+-]+)\s*;", body, re.M)
        layer["limit"] = float(density.group(1)) if density else None
        if layer["type"] == "routing":
            sheet = re.search(r"^\s*RESISTANCE\s+RPERSQ\s+([0-9.eE+-]+)\s*;", body, re.M)
            width = re.search(r"^\s*WIDTH\s+([0-9.eE+-]+)\s*;", body, re.M)
            layer["sheet"] = float(sheet.group(1)) if sheet else None
            layer["width"] = float(width.group(1)) if width else None
        else:
            cut = re.search(r"^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;", body, re.M)
            layer["cut_resistance"] = float(cut.group(1)) if cut else None
        layers.append(layer)
    if not layers:
        raise CheckError("no routing or cut layer in %s" % path)

    # Name the cut layer between each pair of routing layers
    cuts = {}
    for index, layer in enumerate(layers):
        if layer["type"] != "cut" or index == 0 or index + 1 >= len(layers):
            continue
        below, above = layers[index - 1], layers[index + 1]
        if below["type"] == "routing" and above["type"] == "routing":
            cuts[(below["name"], above["name"])] = layer["name"]
    return {layer["name"]: layer for layer in layers}, cuts


def routing_order(layers):
    return [name for name, layer in layers.items() if layer["type"] == "routing"]


# Supply grid: segments, widths and cuts
def read_shapes(path):
    shapes = {}
    with open(path) as handle:
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != 6 or fields[0] not in ("wire", "via", "pin"):
                raise CheckError("unparsed shape line in %s: %s" % (path, line.strip()))
            x0, y0, x1, y1 = (int(value) for value in fields[2:])
            shapes.setdefault(fields[1], []).append((x0, y0, x1, y1, fields[0]))
    index = {}
    for layer, boxes in shapes.items():
        bins = {}
        for box in boxes:
            for bx in range(box[0] // 20000, box[2] // 20000 + 1):
                for by in range(box[1] // 20000, box[3] // 20000 + 1):
                    bins.setdefault((bx, by), []).append(box)
        index[layer] = bins
    return index


def widest(index, layer, x, y, horizontal, x1=None, y1=None):
    """Widest shape across a segment's direction that holds a point, or both ends, in dbu."""
    x1 = x if x1 is None else x1
    y1 = y if y1 is None else y1
    best = None
    for box in index.get(layer, {}).get((x // 20000, y // 20000), []):
        if box[0] <= min(x, x1) and max(x, x1) <= box[2] and box[1] <= min(y, y1) and max(y, y1) <= box[3]:
            across = (box[3] - box[1]) if horizontal else (box[2] - box[0])
            if best is None or across > best[0]:
                best = (across, box[4], box)
    return best


def shape_width(index, layer, x0, y0, x1, y1):
    """Width of a segment from the shapes that carry it: one shape that holds it whole, else the
    narrower of the shapes that hold its two ends, taken across its main direction."""
    horizontal = abs(x1 - x0) >= abs(y1 - y0)
    whole = widest(index, layer, x0, y0, horizontal, x1, y1)
    if whole:
        return whole
    first = widest(index, layer, x0, y0, horizontal)
    second = widest(index, layer, x1, y1, horizontal)
    if first and second:
        return min(first, second)
    return None


def parse_node(name):
    parts = name.split("_")
    if len(parts) < 4 or parts[0] != "Node":
        return None
    return ("_".join(parts[1:-2]), int(parts[-2]), int(parts[-1]))


def read_spice(path):
    resistances = {}
    sinks = []
    ties = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("I"):
                fields = line.split()
                parts = fields[1].split("_") if len(fields) == 5 else []
                if len(parts) < 4 or parts[0] != "ITermNode":
                    raise CheckError("unparsed sink in %s: %s" % (path, line.strip()))
                sinks.append((fields[1], int(parts[-2]), int(parts[-1]), abs(float(fields[4])) * 1e3))
                continue
            if not line.startswith("R"):
                continue
            fields = line.split()
            if len(fields) != 4 or not fields[3].startswith("R="):
                raise CheckError("unparsed resistor in %s: %s" % (path, line.strip()))
            first, second = parse_node(fields[1]), parse_node(fields[2])
            if first is None or second is None:
                # Note which layers each pin's node is tied to
                for node, other in ((fields[1], second), (fields[2], first)):
                    if node.startswith("ITermNode_") and other is not None:
                        ties.setdefault(node, set()).add(other[0])
                continue
            resistances[tuple(sorted((first, second)))] = float(fields[3][2:])
    if not resistances:
        raise CheckError("no resistor in %s" % path)
    return resistances, [(ties.get(node, set()), x, y, current) for node, x, y, current in sinks]


def grid_segments(folder, net, layers, cuts):
    """Each segment of the net's grid with its current, its limit and its ratio."""
    index = read_shapes(os.path.join(folder, net + ".shapes.csv"))
    resistances, sinks = read_spice(os.path.join(folder, net + ".sp"))
    em_path = os.path.join(folder, net + ".em.csv")
    order = routing_order(layers)
    bottom = order[0]
    segments = []
    cells = []
    stacks = {}
    with open(em_path) as handle:
        header = handle.readline()
        if not header.startswith("Node0 Layer"):
            raise CheckError("%s has no header line" % em_path)
        for line in handle:
            fields = line.strip().split(",")
            if len(fields) != 7:
                raise CheckError("unparsed line in %s: %s" % (em_path, line.strip()))
            first = (fields[0], round(float(fields[1]) * 1000), round(float(fields[2]) * 1000))
            second = (fields[3], round(float(fields[4]) * 1000), round(float(fields[5]) * 1000))
            current = abs(float(fields[6])) * 1e3
            resistance = resistances.get(tuple(sorted((first, second))))
            x = (first[1] + second[1]) / 2000.0
            y = (first[2] + second[2]) / 2000.0
            if first[0] != second[0]:
                # A via array is one resistor of the cut resistance over its cuts.
                pair = tuple(sorted((first[0], second[0]), key=order.index))
                cut = cuts.get(pair)
                if cut is None or resistance is None:
                    raise CheckError("via %s to %s at (%.3f, %.3f) has no cut layer or resistance" % (pair[0], pair[1], x, y))
                count = layers[cut]["cut_resistance"] / resistance
                if abs(count - round(count)) > 0.02 * count or round(count) < 1:
                    raise CheckError("via on %s at (%.3f, %.3f) has %.3f cuts" % (cut, x, y, count))
                count = round(count)
                if layers[cut]["limit"] is None:
                    raise CheckError("cut layer %s has no DCCURRENTDENSITY" % cut)
                limit = layers[cut]["limit"] * count
                segments.append((cut, current, limit, "%d cuts" % count, x, y))

                if pair[0] == bottom:
                    foot = first if first[0] == bottom else second
                    rail = nearest_rail(index, bottom, foot[1], foot[2])
                    if rail is None:
                        raise CheckError("via stack at (%.3f, %.3f) stands on no %s rail" % (x, y, bottom))
                    stacks.setdefault(rail, set()).add(foot[1])
                continue
            layer = layers.get(first[0])
            if layer is None or layer["limit"] is None or layer["sheet"] is None:
                raise CheckError("layer %s of %s has no limit or sheet resistance" % (first[0], em_path))
            found = shape_width(index, first[0], first[1], first[2], second[1], second[2])
            if found is None:
                # The segment lies in a standard cell's own pin shape, where the solver meshes the
                # cell's geometry. It is listed with the width of the solver's resistor and not judged.
                length = math.hypot(second[1] - first[1], second[2] - first[2]) / 1000.0
                width_um = layer["sheet"] * length / resistance if resistance and length else 0.0
                cells.append((first[0], current, width_um, x, y))
                continue
            width_um = found[0] / 1000.0
            limit = layer["limit"] * width_um
            segments.append((first[0], current, limit, "%.3f um %s" % (width_um, found[1]), x, y))
    if not segments:
        raise CheckError("%s lists no segment" % em_path)
    segments += rail_segments(index, bottom, stacks, sinks, layers[bottom]["limit"])
    return segments, cells


def nearest_rail(index, layer, x, y, reach=1890):
    """The net's horizontal wire on the layer over x whose centre line is nearest y, within reach."""
    best = None
    for by in {(y - reach) // 20000, y // 20000, (y + reach) // 20000}:
        for box in index.get(layer, {}).get((x // 20000, by), []):
            if box[4] != "wire" or box[2] - box[0] < box[3] - box[1] or not box[0] <= x <= box[2]:
                continue
            distance = abs((box[1] + box[3]) / 2.0 - y)
            if distance <= reach and (best is None or distance < best[0]):
                best = (distance, box)
    return best[1] if best else None


def rail_segments(index, bottom, stacks, sinks, limit):
    """Current of each rail beside each of its via stacks, from the cells that the rail feeds.

    The solver ties each cell's pin node to several rail nodes, so that part of a rail's current
    runs through those ties and not through its rail segments. Here each cell's current goes to
    the two stacks beside it in inverse proportion to its distance from each, as on a uniform rail
    between stacks at one voltage, and to the nearest stack beyond a rail's last one."""
    shares = {box: {} for box in stacks}
    for tied, x, y, current in sinks:
        if tied != {bottom}:
            continue
        rail = nearest_rail(index, bottom, x, y)
        if rail is None or rail not in stacks:
            raise CheckError("cell pin at (%.3f, %.3f) on %s lies on no rail with a via stack" % (x / 1000.0, y / 1000.0, bottom))
        columns = sorted(stacks[rail])
        if x <= columns[0]:
            shares[rail][(columns[0], "west")] = shares[rail].get((columns[0], "west"), 0.0) + current
            continue
        if x >= columns[-1]:
            shares[rail][(columns[-1], "east")] = shares[rail].get((columns[-1], "east"), 0.0) + current
            continue
        right = bisect.bisect_left(columns, x)
        west, east = columns[right - 1], columns[right]
        fraction = (east - x) / float(east - west) if east > west else 0.5
        shares[rail][(west, "east")] = shares[rail].get((west, "east"), 0.0) + current * fraction
        shares[rail][(east, "west")] = shares[rail].get((east, "west"), 0.0) + current * (1.0 - fraction)
    segments = []
    for rail, sides in shares.items():
        width = (rail[3] - rail[1]) / 1000.0
        for (column, side), current in sides.items():
            segments.append((bottom, current, limit * width, "%.3f um rail %s of stack" % (width, side),
                             column / 1000.0, (rail[1] + rail[3]) / 2000.0))
    return segments


def worst_by_layer(segments):
    worst = {}
    over = {}
    for layer, current, limit, size, x, y in segments:
        ratio = current / limit
        if ratio > 1.0:
            over[layer] = over.get(layer, 0) + 1
        if layer not in worst or ratio > worst[layer]["ratio"]:
            worst[layer] = {"ratio": ratio, "current_ma": current, "limit_ma": limit, "size": size,
                            "x_um": x, "y_um": y}
    for layer in worst:
        worst[layer]["over"] = over.get(layer, 0)
        worst[layer]["segments"] = sum(1 for segment in segments if segment[0] == layer)
    return worst


# Signal nets
def read_liberty_thresholds(path):
    with open(path) as handle:
        head = handle.read(20000)
    lower = re.search(r"slew_lower_threshold_pct_rise\s*:\s*([0-9.]+)", head)
    upper = re.search(r"slew_upper_threshold_pct_rise\s*:\s*([0-9.]+)", head)
    derate = re.search(r"slew_derate_from_library\s*:\s*([0-9.]+)", head)
    if not lower or not upper:
        raise CheckError("no slew thresholds in %s" % path)
    return (float(upper.group(1)) - float(lower.group(1))) / 100.0 / (float(derate.group(1)) if derate else 1.0)


def read_signal_table(path):
    nets = {}
    loads = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "net" and len(fields) == 6:
                nets[fields[1]] = {"clock": fields[2] == "1", "driver": fields[3], "density": float(fields[4]),
                                   "slew_ns": float(fields[5])}
            elif fields[0] == "load" and len(fields) == 4:
                loads[fields[2]] = float(fields[3])
                nets[fields[1]]["loads"] = nets[fields[1]].get("loads", 0) + 1
            else:
                raise CheckError("unparsed line in %s: %s" % (path, line.strip()))
    if not nets:
        raise CheckError("no net in %s" % path)
    return nets, loads


def spef_totals(path):
    names = {}
    totals = {}
    with open(path) as handle:
        section = None
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if section == "map":
                entry = re.match(r"^(\*\d+)\s+(\S+)\s*$", line)
                if entry:
                    names[entry.group(1)] = entry.group(2).replace("\\", "")
                    continue
                if line.strip():
                    section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                totals[names.get(fields[1], fields[1].replace("\\", ""))] = float(fields[2])
    return names, totals


def spef_trees(path, names, wanted):
    trees = {}
    with open(path) as handle:
        current = None
        section = None
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                name = names.get(fields[1], fields[1].replace("\\", ""))
                current = {"pins": [], "caps": {}, "edges": [], "coupling": []} if name in wanted else None
                if current is not None:
                    trees[name] = current
                section = None
                continue
            if current is None:
                continue
            stripped = line.strip()
            if stripped in ("*CONN", "*CAP", "*RES"):
                section = stripped
                continue
            if stripped == "*END":
                current = None
                continue
            fields = stripped.split()
            if not fields:
                continue
            if section == "*CONN" and fields[0] in ("*P", "*I"):
                current["pins"].append((fields[0], fields[1], fields[2]))
            elif section == "*CAP" and len(fields) == 3:
                current["caps"][fields[1]] = current["caps"].get(fields[1], 0.0) + float(fields[2])
            elif section == "*CAP" and len(fields) == 4:
                current["coupling"].append((fields[1], fields[2], float(fields[3])))
            elif section == "*RES" and len(fields) == 4:
                current["edges"].append((fields[1], fields[2], float(fields[3])))
    return trees


def expand(names, node):
    head, colon, tail = node.partition(":")
    return names.get(head, head).replace("\\", "") + colon + tail


def def_net_widths(path, wanted, layers):
    """Narrowest drawn width of each wanted net's routed wires, in um, from the DEF."""
    rules = {}
    widths = {}
    with open(path) as handle:
        text = handle.read()
    block = re.search(r"^NONDEFAULTRULES.*?^END NONDEFAULTRULES", text, re.M | re.S)
    if block:
        for rule, body in re.findall(r"-\s+(\S+)(.*?);", block.group(0), re.S):
            rules[rule] = {layer: int(width) / 1000.0 for layer, width in re.findall(r"LAYER\s+(\S+)\s+WIDTH\s+(\d+)", body)}
    nets = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        raise CheckError("no NETS section in %s" % path)
    for entry in re.split(r"\n\s*-\s+", nets.group(1)):
        name = entry.split(None, 1)[0].replace("\\", "") if entry.strip() else ""
        if name not in wanted:
            continue
        rule = re.search(r"\+\s*NONDEFAULTRULE\s+(\S+)", entry)
        rule_widths = rules.get(rule.group(1), {}) if rule else {}
        used = set(re.findall(r"(?:ROUTED|NEW)\s+(\w+)", entry))
        drawn = [rule_widths.get(layer, layers[layer]["width"]) for layer in used if layer in layers]
        if drawn:
            widths[name] = (min(drawn), sorted(used))
    return widths


def signal_figures(table_path, spef_path, def_path, liberty_path, layers, voltage, period):
    nets, loads = read_signal_table(table_path)
    names, totals = spef_totals(spef_path)
    fraction = read_liberty_thresholds(liberty_path)
    clocks = sorted(name for name, net in nets.items() if net["clock"])

    # Rank the data nets by the charge they move each second
    data = [name for name, net in nets.items() if not net["clock"] and name in totals]
    data.sort(key=lambda name: -nets[name]["density"] * totals[name])
    wanted = set(clocks) | set(data[:BUSIEST])
    trees = spef_trees(spef_path, names, wanted)
    widths = def_net_widths(def_path, wanted, layers)
    figures = []
    unloaded = []
    for name in sorted(wanted):
        net = nets[name]
        tree = trees.get(name)
        if tree is None and not net.get("loads") and name not in widths:
            # A driver with no load and no wire carries no current.
            unloaded.append(name)
            continue
        if tree is None:
            raise CheckError("net %s has no RC tree in %s" % (name, spef_path))
        if name not in widths:
            raise CheckError("net %s has no routed wire in %s" % (name, def_path))
        width, used = widths[name]
        caps = {expand(names, node): value for node, value in tree["caps"].items()}
        edges = [(expand(names, a), expand(names, b), r) for a, b, r in tree["edges"]]

        # Count a coupling capacitance as to ground, at whichever end is this net's node
        own = set(caps) | {a for a, b, r in edges} | {b for a, b, r in edges} | \
            {expand(names, pin) for kind, pin, direction in tree["pins"]}
        for a, b, value in tree["coupling"]:
            node = expand(names, a) if expand(names, a) in own else expand(names, b)
            caps[node] = caps.get(node, 0.0) + value
        drivers = [expand(names, pin) for kind, pin, direction in tree["pins"]
                   if (kind == "*I" and direction == "O") or (kind == "*P" and direction == "I")]
        for kind, pin, direction in tree["pins"]:
            pin = expand(names, pin)
            caps[pin] = caps.get(pin, 0.0) + loads.get(pin, 0.0)
        if len(drivers) != 1:
            raise CheckError("net %s has %d drivers in its RC tree" % (name, len(drivers)))

        # Sum the capacitance downstream of every resistor, walking out from the driver
        neighbours = {}
        for a, b, r in edges:
            neighbours.setdefault(a, []).append(b)
            neighbours.setdefault(b, []).append(a)
        order = [drivers[0]]
        parent = {drivers[0]: None}
        for node in order:
            for other in neighbours.get(node, []):
                if other not in parent:
                    parent[other] = node
                    order.append(other)
        downstream = {node: caps.get(node, 0.0) for node in order}
        for node in reversed(order[1:]):
            downstream[parent[node]] += downstream[node]
        # Hang any capacitance that the tree does not reach at the driver, where it loads every segment
        unreached = [node for node in caps if node not in parent and caps[node] > 0]
        downstream[drivers[0]] += sum(caps[node] for node in unreached)
        total = downstream[drivers[0]]
        segment = max([downstream[node] for node in order[1:]] + [sum(caps[node] for node in unreached)]) if len(order) > 1 else total

        # Triangular pulses of base t = slew / fraction, each carrying C V
        density = net["density"]
        pulse = net["slew_ns"] * 1e-9 / fraction
        if pulse <= 0:
            raise CheckError("net %s has no slew" % name)
        charge = segment * 1e-12 * voltage
        peak = 2.0 * charge / pulse
        rms = 2.0 * charge * math.sqrt(density / (3.0 * pulse))
        average = charge * density
        limit_layer = min((layer for layer in used if layer in layers), key=lambda layer: layers[layer]["limit"] * width)
        screen = rms * 1e3 / (layers[limit_layer]["limit"] * width)
        figures.append({
            "net": name, "clock": net["clock"], "driver": net["driver"],
            "transitions_per_cycle": density * period * 1e-9, "slew_ns": net["slew_ns"],
            "capacitance_pf": total, "segment_capacitance_pf": segment, "width_um": width, "layers": used,
            "peak_ma": peak * 1e3, "rms_ma": rms * 1e3, "average_ma": average * 1e3,
            "rms_density_ma_per_um": rms * 1e3 / width, "screen_ratio": screen, "screen_layer": limit_layer,
            "unreached_nodes": len(unreached),
        })
    return figures, unloaded


# Sessions
def run_session(tool, script, environment, log):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(shlex.split(tool) + [script], env={**os.environ, **environment},
                                stdout=handle, stderr=subprocess.STDOUT)
    with open(log) as handle:
        text = handle.read()
    if result.returncode != 0 or "power grid EM: done" not in text and script.endswith("power_grid_em.tcl"):
        errors = [line for line in text.splitlines() if line.startswith(("Error", "[ERROR"))]
        raise CheckError("%s stopped (%s): %s" % (script, log, "; ".join(errors[:3]) or "exit %d" % result.returncode))
    return time.time() - started


def report_figure(path, name):
    with open(path) as handle:
        figures = json.load(handle).get("figures", {})
    if not isinstance(figures.get(name), (int, float)):
        raise CheckError("%s has no figure %s" % (path, name))
    return float(figures[name])


def known_case(args, layers, cuts):
    """Run the small grid of known currents and check how the solver counts them."""
    folder = os.path.join(args.out, "known")
    os.makedirs(folder, exist_ok=True)
    environment = {"EM_KNOWN_OUT": folder, "EM_LEFS": " ".join([args.tech_lef, args.cell_lef])}
    run_session(args.tool, os.path.join(args.scripts, "power_grid_known.tcl"), environment, os.path.join(folder, "known.log"))
    segments, cells = grid_segments(folder, "VDD", layers, cuts)
    expected = [("Metal1", 1.0, "rail west of the via, 1 mA cell"), ("Metal1", 0.5, "rail east of the via, 0.5 mA cell"),
                ("Via1", 1.5, "two-cut array"), ("Metal2", 1.5, "strap"), ("Via2", 1.5, "four-cut array"),
                ("Metal3", 1.5, "wire to the feed")]
    lines = []
    failed = False
    for layer, current, what in expected:
        found = [segment for segment in segments if segment[0] == layer and abs(segment[1] - current) < 0.01 * current]
        state = "pass" if found else "FAIL"
        failed = failed or not found
        detail = found[0][3] if found else "no segment"
        lines.append("%s known case: %s carries %.2f mA on %s (%s)" % (state, what, current, layer, detail))
    cut_sizes = sorted({segment[3] for segment in segments if segment[0].startswith("Via")})
    if cut_sizes != ["2 cuts", "4 cuts"]:
        failed = True
        lines.append("FAIL known case: via arrays read as %s, not 2 and 4 cuts" % ", ".join(cut_sizes))
    return lines, failed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--grade", required=True)
    parser.add_argument("--flow", required=True)
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--tool", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--scripts", default="scripts")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--kit", required=True, help="the kit's libs.ref folder")
    parser.add_argument("--macros", required=True)
    parser.add_argument("--levels", default=None)
    parser.add_argument("--block-def", default=None, help="partition DEF in place of the flow's")
    parser.add_argument("--cases", default=" ".join(CASES))
    parser.add_argument("--copies", default=" ".join(COPIES))
    parser.add_argument("--no-signal", action="store_true")
    args = parser.parse_args()
    started = time.time()
    os.makedirs(args.out, exist_ok=True)

    suffix = "_150" if args.grade == "150" else ""
    levels = (args.levels or "%s %s" % (LEVEL_BLOCK, args.top)).split()
    cases = args.cases.split()
    copies = args.copies.split()
    layers, cuts = read_technology(args.tech_lef)
    lines = ["Electromigration of %s at %s MHz, limits from %s" % (" and ".join(levels), args.grade, args.tech_lef)]
    lines += ["limit %s: %g mA %s" % (name, layer["limit"], "per um of width" if layer["type"] == "routing" else "per cut")
              for name, layer in layers.items() if layer["limit"] is not None]
    print("\n".join(lines), flush=True)

    # Check the solver's counting on a grid of known currents
    known_lines, known_failed = known_case(args, layers, cuts)
    print("\n".join(known_lines), flush=True)
    lines += known_lines
    shown = len(lines)
    if known_failed:
        raise CheckError("the known case does not give the currents that the check assumes")

    platform_lefs = [args.tech_lef, args.cell_lef] + [os.path.join(args.kit, "sg13g2_sram", "lef", macro + ".lef")
                                                      for macro in args.macros.split()]
    block_lef = os.path.join(args.flow, LEVEL_BLOCK, LEVEL_BLOCK + ".lef")
    top_lefs = platform_lefs + [block_lef]
    top_def = os.path.join(args.flow, args.top, "final.def")

    def liberty(corner):
        macro_corner = MACRO_CORNER[corner]
        return [os.path.join(args.kit, "sg13g2_stdcell", "lib", "sg13g2_stdcell_%s.lib" % corner)] + \
            [os.path.join(args.kit, "sg13g2_sram", "lib", "%s_%s.lib" % (macro, macro_corner)) for macro in args.macros.split()]

    def session(level, run, case, folder, extra, note=""):
        corner, voltage = CORNERS[case]
        run_folder = os.path.join(args.signoff, run)
        # The copies' own runs measure power alone, so the period comes from the level's run at the grade
        period = report_figure(os.path.join(args.signoff, level + suffix, "report.json"), "period_ns")
        environment = {
            "EM_LEVEL": level, "EM_CASE": case, "EM_PERIOD": "%.4f" % period,
            "EM_VOLTAGE": "%.2f" % voltage, "EM_OUT": folder,
            "EM_LEFS": " ".join(platform_lefs + ([block_lef] if level != LEVEL_BLOCK else [])),
            "EM_LIBERTY": " ".join(liberty(corner)),
            "EM_DEF": args.block_def if level == LEVEL_BLOCK and args.block_def else os.path.join(args.flow, level, "final.def"),
            "EM_SPEF": os.path.join(run_folder, "parasitics", corner + ".spef"),
            "EM_PORTS_SDC": os.path.join(run_folder, "power", "ports.sdc"),
            "EM_ACTIVITY": os.path.join(run_folder, "activity", "activity.tcl"),
        }
        environment.update(extra)
        os.makedirs(folder, exist_ok=True)
        seconds = run_session(args.tool, os.path.join(args.scripts, "power_grid_em.tcl"), environment,
                              os.path.join(folder, "session.log"))
        print("  %s, %s%s: %.0f s" % (level, case, note, seconds), flush=True)
        return seconds

    results = {}
    failed = False
    executor = concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs)

    # Partition: fed where the top's TopVia2 arrays land on each copy's straps
    if LEVEL_BLOCK in levels:
        print("feed points of the partition copies in %s" % args.top, flush=True)
        feed_jobs = {}
        for copy in copies:
            feeds = os.path.join(args.out, LEVEL_BLOCK, "feeds_%s.csv" % copy)
            os.makedirs(os.path.dirname(feeds), exist_ok=True)
            environment = {"EM_INSTANCE": copy, "EM_FEEDS_OUT": feeds, "EM_LEFS": " ".join(top_lefs), "EM_DEF": top_def}
            feed_jobs[copy] = executor.submit(run_session, args.tool, os.path.join(args.scripts, "power_grid_feeds.tcl"),
                                              environment, feeds.replace(".csv", ".log"))
        for job in feed_jobs.values():
            job.result()

        # Each copy's own workload where its own run exists, the partition run's otherwise
        print("supply grid sessions of %s" % LEVEL_BLOCK, flush=True)
        jobs = []
        for copy in copies:
            copy_run = "power_%s_2k%s" % (copy, suffix) if args.top.endswith("_2k") else None
            own = copy_run if copy_run and os.path.isfile(os.path.join(args.signoff, copy_run, "report.json")) \
                else LEVEL_BLOCK + suffix
            for case in cases:
                run = own if case == "workload" else LEVEL_BLOCK + suffix
                folder = os.path.join(args.out, LEVEL_BLOCK, "%s_%s" % (case, copy))
                extra = {"EM_FEEDS": os.path.join(args.out, LEVEL_BLOCK, "feeds_%s.csv" % copy)}
                if case == "workload" and copy == copies[0] and not args.no_signal:
                    extra["EM_SIGNAL_OUT"] = os.path.join(folder, "signal.tsv")
                jobs.append((copy, case, run, folder, executor.submit(session, LEVEL_BLOCK, run, case, folder, extra, ", fed as " + copy)))
        for copy, case, run, folder, job in jobs:
            job.result()
        results[LEVEL_BLOCK] = {"runs": {}}
        for copy, case, run, folder, job in jobs:
            results[LEVEL_BLOCK]["runs"]["%s_%s" % (case, copy)] = {"case": case, "copy": copy, "run": run, "folder": folder}

    # Top: fed at the ends of its TopMetal2 straps, each copy drawing its power at its pins
    if args.top in levels:
        print("supply grid sessions of %s" % args.top, flush=True)
        run = args.top + suffix
        jobs = []
        for case in cases:
            powers = []
            for copy in copies:
                if case == "workload":
                    copy_report = os.path.join(args.signoff, "power_%s_2k%s" % (copy, suffix), "report.json")
                    source = copy_report if args.top.endswith("_2k") and os.path.isfile(copy_report) \
                        else os.path.join(args.signoff, LEVEL_BLOCK + suffix, "report.json")
                    watts = report_figure(source, "power_mw") * 1e-3
                else:
                    # The partition's bound, as its own sessions found it
                    bound = [entry for entry in results.get(LEVEL_BLOCK, {}).get("runs", {}).values() if entry["case"] == "bound"]
                    if not bound:
                        raise CheckError("the top's bound needs the partition's bound sessions")
                    watts = max(json.load(open(os.path.join(entry["folder"], "power.json")))["cell_power_w"] for entry in bound)
                powers.append("%s=%.6e" % (copy, watts))
            folder = os.path.join(args.out, args.top, case)
            extra = {"EM_FEEDS": "pins", "EM_BLOCK_POWER": " ".join(powers)}
            if case == "workload" and not args.no_signal:
                extra["EM_SIGNAL_OUT"] = os.path.join(folder, "signal.tsv")
            jobs.append((case, folder, executor.submit(session, args.top, run, case, folder, extra)))
        for case, folder, job in jobs:
            job.result()
        results[args.top] = {"runs": {case: {"case": case, "copy": None, "run": run, "folder": folder} for case, folder, job in jobs}}
    executor.shutdown()

    # Judge every segment against its limit
    for level in levels:
        level_result = results[level]
        level_result["supply"] = {}
        level_result["cells"] = {}
        level_result["over"] = 0
        for name, entry in sorted(level_result["runs"].items()):
            power = json.load(open(os.path.join(entry["folder"], "power.json")))
            for net in SUPPLY_NETS:
                segments, cells = grid_segments(entry["folder"], net, layers, cuts)
                worst = worst_by_layer(segments)
                level_result["over"] += sum(record["over"] for record in worst.values())
                if cells:
                    largest = max(cells, key=lambda cell: cell[1])
                    previous = level_result["cells"].get((entry["case"], net))
                    if previous is None or largest[1] > previous[1]:
                        level_result["cells"][(entry["case"], net)] = largest + (len(cells),)
                for layer, record in worst.items():
                    key = (entry["case"], net, layer)
                    best = level_result["supply"].get(key)
                    if best is None or record["ratio"] > best["ratio"]:
                        level_result["supply"][key] = dict(record, copy=entry["copy"], power_mw=power["total_power_w"] * 1e3)
        lines.append("")
        lines.append("%s supply grid (worst segment of each layer, over the copies' feed points)" % level)
        lines.append("%-8s %-4s %-9s %8s %9s %9s %-18s %-22s %s" % ("case", "net", "layer", "ratio", "I (mA)", "limit", "size",
                                                                  "location (um)", "segments over"))
        order = routing_order(layers) + [name for name, layer in layers.items() if layer["type"] == "cut"]
        for case in cases:
            for net in SUPPLY_NETS:
                for layer in order:
                    record = level_result["supply"].get((case, net, layer))
                    if record is None:
                        continue
                    state = "FAIL" if record["ratio"] > 1.0 else ""
                    failed = failed or record["ratio"] > 1.0
                    lines.append("%-8s %-4s %-9s %8.4f %9.4f %9.4f %-18s %-22s %d of %d %s" % (
                        case, net, layer, record["ratio"], record["current_ma"], record["limit_ma"], record["size"],
                        "(%.2f, %.2f)%s" % (record["x_um"], record["y_um"], " " + record["copy"] if record["copy"] else ""),
                        record["over"], record["segments"], state))
        for (case, net), (layer, current, width, x, y, count) in sorted(level_result["cells"].items()):
            lines.append("%s %s: %d segments in standard cells' pin shapes, not judged, the largest %.4f mA on %s at (%.2f, %.2f)"
                         % (case, net, count, current, layer, x, y))
        for name, entry in sorted(level_result["runs"].items()):
            power = json.load(open(os.path.join(entry["folder"], "power.json")))
            entry["power_mw"] = power["total_power_w"] * 1e3
            signed = report_figure(os.path.join(args.signoff, entry["run"], "report.json"), "power_mw") \
                if entry["case"] == "workload" else None
            lines.append("power of %s, %s%s: %.3f mW, %.3f mW of it in partitions%s" % (
                level, entry["case"], ", fed as " + entry["copy"] if entry["copy"] else "", entry["power_mw"],
                power["partition_power_w"] * 1e3, ", sign-off run %s %.3f mW" % (entry["run"], signed) if signed else ""))

        # Signal nets at the workload
        if not args.no_signal:
            signal_entry = [entry for entry in level_result["runs"].values() if entry["case"] == "workload"][0]
            run_folder = os.path.join(args.signoff, signal_entry["run"])
            corner, voltage = CORNERS["workload"]
            figures, unloaded = signal_figures(os.path.join(signal_entry["folder"], "signal.tsv"),
                                     os.path.join(run_folder, "parasitics", corner + ".spef"),
                                     args.block_def if level == LEVEL_BLOCK and args.block_def else os.path.join(args.flow, level, "final.def"),
                                     liberty(corner)[0], layers, voltage,
                                     report_figure(os.path.join(args.signoff, level + suffix, "report.json"), "period_ns"))
            level_result["signal"] = figures
            lines.append("")
            lines.append("%s signal nets at the workload, no kit limit applied (screen: RMS against the DC limit)" % level)
            lines.append("%-48s %5s %7s %8s %8s %8s %8s %8s %7s %s" % ("net", "kind", "tr/cyc", "C (pF)", "slew ns",
                                                                        "Ipk mA", "Irms mA", "W um", "screen", "layer"))
            clocks = sorted((figure for figure in figures if figure["clock"]), key=lambda figure: -figure["rms_ma"])
            data = sorted((figure for figure in figures if not figure["clock"]), key=lambda figure: -figure["rms_ma"])
            for figure in clocks[:BUSIEST] + data:
                lines.append("%-48s %5s %7.3f %8.4f %8.4f %8.4f %8.4f %8.3f %7.4f %s" % (
                    figure["net"][:48], "clock" if figure["clock"] else "data", figure["transitions_per_cycle"],
                    figure["segment_capacitance_pf"], figure["slew_ns"], figure["peak_ma"], figure["rms_ma"],
                    figure["width_um"], figure["screen_ratio"], figure["screen_layer"]))
            lines.append("clock nets: %d, of which the %d of highest RMS current are listed, and the %d data nets that move the most charge"
                         % (len(clocks), min(BUSIEST, len(clocks)), len(data)))
            if unloaded:
                lines.append("nets with a driver and neither load nor wire, left out: %s" % " ".join(unloaded))

    # Write the report and the figures
    summary = {}
    for level in levels:
        supply = {}
        for (case, net, layer), record in results[level]["supply"].items():
            supply.setdefault(case, {}).setdefault(net, {})[layer] = record
        signal = results[level].get("signal", [])
        clocks = [figure for figure in signal if figure["clock"]]
        cells = {}
        for (case, net), (layer, current, width, x, y, count) in results[level]["cells"].items():
            cells.setdefault(case, {})[net] = {"segments": count, "largest_ma": current, "layer": layer, "x_um": x, "y_um": y}
        summary[level] = {
            "power_mw": {name: entry["power_mw"] for name, entry in results[level]["runs"].items()},
            "supply": supply,
            "cell_pin_segments": cells,
            "worst_ratio": {case: max(record["ratio"] for key, record in results[level]["supply"].items() if key[0] == case)
                            for case in cases},
            "signal": signal,
            "clock_rms_ma_max": max((figure["rms_ma"] for figure in clocks), default=None),
            "clock_screen_max": max((figure["screen_ratio"] for figure in clocks), default=None),
        }
    verdict = "FAIL" if failed else "PASS"
    over = sum(results[level]["over"] for level in levels)
    lines.append("")
    if failed:
        lines.append("FAIL: %d supply segments over their limit, counted over every session (%.0f s)" % (over, time.time() - started))
    else:
        lines.append("PASS: every supply segment within its limit (%.0f s)" % (time.time() - started))
    with open(os.path.join(args.out, "electromigration.rpt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for level in levels:
        with open(os.path.join(args.out, "%s.json" % level), "w") as handle:
            json.dump({"level": level, "grade": args.grade, "top": args.top, "verdict": verdict,
                       **summary[level]}, handle, indent=1, default=str)
    print("\n".join(lines[shown:]))
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (CheckError, OSError, ValueError, KeyError) as error:
        print("FAIL electromigration: %s" % error)
        sys.exit(1)

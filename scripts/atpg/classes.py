# Fault sites, structural pre-classes and equivalence collapsing

import collections
import heapq
import os

import cells as library
import gate_netlist as gate
from model import X, HOLDS, fail, evaluate


# Sites

def sites(builder):
    """(instance index, pin, node) of every pin of every cell instance, in instance order."""
    result = []
    for index, instance in enumerate(builder.instances):
        cell = builder.cell_of(index)
        if isinstance(cell, library.Cell):
            lockup = builder.lockup_nodes
            for pin in cell.inputs:
                result.append((index, pin, builder.pin_node.get((index, pin), lockup.get((index, pin), -1))))
            for pin in cell.clocks:
                result.append((index, pin, lockup.get((index, pin), -1)))
            for pin in cell.outputs:
                result.append((index, pin, builder.stem.get((index, pin), lockup.get((index, pin), -1))))
            continue
        for pin, (kind, bounds) in builder.masters[instance.master].items():
            names = [pin] if bounds is None else ["%s[%d]" % (pin, b) for b in gate.range_bits(bounds)]
            for bit in names:
                result.append((index, bit, builder.stem.get((index, bit), -1) if kind == "output" else -1))
    return result


# Scan path and scan enable

def scan_path(builder):
    """Pins that the shift passes through: routes from scan_in and each chain element's Q to the next element."""
    marked = set()
    lockups = {path for elements in builder.chains for kind, path, _ in elements if kind == "lockup"}
    starts = []
    for k, elements in enumerate(builder.chains):
        starts.append("scan_in[%d]" % k)
        for kind, path, _ in elements:
            if kind in ("flop", "lockup"):
                index = builder.index_of[path]
                pin = builder.cell_of(index).outputs[0]
                marked.add((index, pin))
                net = builder.output_net(index, pin)
                if net:
                    starts.append(net)

    def walk(net, route, depth):
        if depth > 100:
            fail("scan path deeper than 100 buffers at %s" % net)
        found = False
        for index, pin in builder.net_loads.get(net, []):
            instance = builder.instances[index]
            cell = builder.cell_of(index)
            if not isinstance(cell, library.Cell):
                continue
            through = builder.pass_through(index)
            if through and pin == through[0]:
                after = builder.output_net(index, through[1])
                if after and walk(after, route + [(index, pin), (index, through[1])], depth + 1):
                    found = True
            elif (pin == "SCD" and instance.path in builder.chain_paths) or (pin == "D" and instance.path in lockups):
                marked.update(route)
                marked.add((index, pin))
                found = True
            elif pin == "A1" and cell.kind == "comb" and instance.master.startswith("sg13g2_mux2"):
                after = builder.output_net(index, cell.outputs[0])
                loads = builder.net_loads.get(after, [])
                scan_load = len(loads) == 1 and loads[0][1] == "D"
                if scan_load and builder.instances[loads[0][0]].path in builder.chain_paths:
                    marked.update(route)
                    marked.update({(index, pin), (index, cell.outputs[0]), loads[0]})
                    found = True
        if net.startswith("scan_out[") and builder.port_directions.get(net) == "output":
            marked.update(route)
            found = True
        return found

    for net in starts:
        walk(net, [], 0)
    return marked


def scan_enable_tree(builder):
    """Sinks (kind, inversion) below every site of the scan_en tree: chain SCE, gate SCE or other."""
    tree = {}

    def walk(net, depth):
        if depth > 100:
            fail("scan_en tree deeper than 100 levels at %s" % net)
        reached = set()
        for index, pin in builder.net_loads.get(net, []):
            instance = builder.instances[index]
            cell = builder.cell_of(index)
            through = builder.pass_through(index) if isinstance(cell, library.Cell) else None
            if through and pin == through[0]:
                after = builder.output_net(index, through[1])
                below = walk(after, depth + 1) if after else set()
                tree[(index, through[1])] = below
                sink = {(kind, parity ^ through[2]) for kind, parity in below}
            elif isinstance(cell, library.Cell) and pin == "SCE" and instance.path in builder.chain_paths:
                sink = {("chain_sce", 0)}
            elif isinstance(cell, library.Cell) and pin == "SCE" and cell.kind == "clock_gate":
                sink = {("gate_sce", 0)}
            elif isinstance(cell, library.Cell) and cell.kind == "passive":
                sink = set()
            elif instance.name.startswith("spare_"):
                sink = set()
            else:
                sink = {("other", 0)}
            tree[(index, pin)] = sink
            reached |= sink
        return reached

    walk("scan_en", 0)
    return tree


# Reset network

def reset_analysis(builder):
    """Reset value of every chain cell, and the sites whose stuck-at-0 (shift) or -1 (reset test) shows."""
    model = builder.model
    targets = {}
    for _, _, _, _, path, index in builder.cells_out:
        cell = builder.cell_of(index)
        clear = cell.liberty.get("clear")
        if not clear:
            fail("chain cell %s has no clear" % path)
        pins = sorted(library.variables(library.parse_function(clear)))
        if len(pins) != 1:
            fail("clear %s of %s is not one pin" % (clear, path))
        targets[builder.pin_node[(index, pins[0])]] = (index, library.parse_function(clear))

    # Cone of the reset pins
    cone = set()
    stack = list(targets)
    while stack:
        node = stack.pop()
        if node in cone:
            continue
        cone.add(node)
        stack.extend(model.fanins[node])
    ppis = [n for n in cone if model.types[n] == "PPI"]

    hold = {port: node for node, port, _ in builder.holds}
    for port in HOLDS:
        if port not in hold:
            fail("no %s port" % port)
    shift = {hold["test_mode"]: 1, hold["scan_en"]: 1, hold["rst_n"]: 1}
    pulse = {hold["test_mode"]: 1, hold["scan_en"]: 1, hold["rst_n"]: 0}
    pulse.update({ppi: 1 for _, _, ppi, _, _, _ in builder.cells_out})
    good_shift = builder.simulate(shift)
    good_pulse = builder.simulate(pulse)

    def asserted(node, values):
        tree = targets[node][1]
        value = values[node]
        if value == X:
            return X
        return tree_value(tree, value)

    resets = {}
    unknown = []
    for node, (index, _) in targets.items():
        state = asserted(node, good_pulse)
        if state == X:
            unknown.append(builder.instances[index].path)
        resets[index] = 0 if state == 1 else 1
        if asserted(node, good_shift) != 0:
            fail("the reset of %s is not released while shifting" % builder.instances[index].path)
    if unknown:
        fail("%d chain cells have an unknown reset in the reset test, such as %s" % (len(unknown), unknown[0]))

    def effect(site, value, good):
        """Reset pins whose assertion changes with the site stuck at value."""
        if good[site] == value:
            return []
        faulty = {site: value}
        heap = [site]
        queued = {site}
        changed = []
        while heap:
            node = heapq.heappop(heap)
            if node != site:
                result = evaluate(model.types[node], [faulty.get(f, good[f]) for f in model.fanins[node]])
                if result == good[node]:
                    continue
                faulty[node] = result
            if node in targets:
                changed.append(node)
            for after in builder.fanouts[node]:
                if after in cone and after not in queued:
                    queued.add(after)
                    heapq.heappush(heap, after)
        return [(n, faulty[n]) for n in changed]

    # Cells whose reset value the reset test's unload shows
    # The next load shifts once before its first strobe, so a cell's reset value is seen in the
    # cell after it. A cell ahead of a lockup latch or at the end of its chain is not seen, since
    # the latch holds the value from before the reset pulse.
    seen_after_reset = set()
    for elements in builder.chains:
        for place, (kind, path, _) in enumerate(elements[:-1]):
            if kind == "flop" and elements[place + 1][0] == "flop":
                seen_after_reset.add(builder.index_of[path])

    detected_shift = set()
    detected_pulse = set()
    for node in cone:
        for stuck in (0, 1):
            for target, value in effect(node, stuck, good_shift):
                if value != X and tree_value(targets[target][1], value) == 1:
                    detected_shift.add((node, stuck))
                    break
            for target, value in effect(node, stuck, good_pulse):
                if targets[target][0] not in seen_after_reset:
                    continue
                if value != X and tree_value(targets[target][1], value) == 0 and tree_value(
                        targets[target][1], good_pulse[target]) == 1:
                    detected_pulse.add((node, stuck))
                    break
    return resets, detected_shift, detected_pulse, cone, ppis


def tree_value(tree, value):
    """Value of a one-pin expression (such as !RESET_B) for that pin's value."""
    kind = tree[0]
    if kind == "var":
        return value
    if kind == "not":
        return 1 - tree_value(tree[1], value)
    fail("clear expression %s not supported" % (tree,))


# Classes

def classify(builder):
    model = builder.model
    count = len(model.types)
    all_sites = sites(builder)
    chain_lockups = {builder.index_of[path] for elements in builder.chains for kind, path, _ in elements
                     if kind == "lockup"}

    # Observation points and paths through black boxes and non-scan flops
    seeds = [node for node, _, _ in builder.pos] + [ppo for _, _, _, ppo, _, _ in builder.cells_out]
    virtual = collections.defaultdict(list)
    memory_seeds = set()
    for index, instance in enumerate(builder.instances):
        cell = builder.cell_of(index)
        if not isinstance(cell, library.Cell):
            for pin, net in instance.pins.items():
                if builder.masters[instance.master][pin.split("[")[0]][0] != "input" or net is None:
                    continue
                driver = None if isinstance(net, tuple) else builder.net_driver.get(net)
                if driver is None:
                    continue
                node = builder.port_node.get(driver[1]) if driver[0] == "port" else builder.stem.get(driver)
                if node is not None:
                    memory_seeds.add(node)
            continue
        if cell.kind == "flop" and instance.path not in builder.chain_paths:
            state = builder.state_node[index]
            for pin in cell.inputs:
                virtual[builder.pin_node[(index, pin)]].append(state)
            for gate_index in builder.clock_gates_of.get(index, ([], False))[0]:
                virtual[builder.cell_roots[gate_index]["enable"]].append(state)
    for (index, pin), below in builder.clock_sites.items():
        cell = builder.cell_of(index)
        if isinstance(cell, library.Cell) and cell.kind == "clock_gate" and pin == cell.outputs[0]:
            if any(kind == "macro" for kind, _ in below):
                memory_seeds.add(builder.cell_roots[index]["enable"])

    no_constants = [X] * count
    reach = builder.observable(no_constants, seeds, virtual)
    memory = builder.observable(no_constants, list(memory_seeds), virtual)
    print("structure: %d of %d nodes reach an output or scan cell, %d more only a macro" % (
        sum(reach), count, sum(1 for n in range(count) if memory[n] and not reach[n])), flush=True)

    hold_nodes = {node for node, _, _ in builder.holds}
    ties = builder.simulate({node: X for node in hold_nodes})
    tied_seen = builder.observable(ties, seeds, virtual)
    held = builder.simulate({})
    held_seen = builder.observable(held, seeds, virtual)

    marked = scan_path(builder)
    enable_tree = scan_enable_tree(builder)
    resets, reset_shift, reset_pulse, reset_cone, reset_ppis = reset_analysis(builder)
    if reset_ppis:
        print("note: %d chain cell outputs reach reset pins; the reset test sets them to 1" % len(reset_ppis))
    print("scan path: %d pins; scan_en tree: %d sites; reset cone: %d nodes, %d sites stuck-at-0 and %d "
          "stuck-at-1 seen" % (len(marked), len(enable_tree), len(reset_cone), len(reset_shift), len(reset_pulse)),
          flush=True)

    # Lockup latches whose cell ahead resets to 0: held open, the latch passes that 0 to the cell
    # behind it in the reset test, where the unload expects the 1 of a closed latch
    open_seen = set()
    for elements in builder.chains:
        for place, (kind, path, _) in enumerate(elements[1:-1], 1):
            ahead, behind = elements[place - 1], elements[place + 1]
            if kind == "lockup" and ahead[0] == "flop" and behind[0] == "flop" and \
                    resets[builder.index_of[ahead[1]]] == 0:
                open_seen.add(builder.index_of[path])
    open_sites = {}
    for latch in chain_lockups:
        for site in builder.lockup_sites(latch):
            open_sites.setdefault(site, set()).add(latch)

    def clock_class(index, pin, value):
        below = builder.clock_sites[(index, pin)]
        kinds = {kind for kind, _ in below}
        if "chain" in kinds or any(kind == "lockup" and value ^ parity == 0 for kind, parity in below):
            return "DI:clock"
        if open_sites.get((index, pin), set()) & open_seen:
            return "DR:reset"
        if (index, pin) in builder.lockup_nodes:
            return "--:lockup_open"
        if "lockup" in kinds:
            return "AU:lockup_timing_only"
        if "flop" in kinds:
            if index in builder.state_node and pin in builder.cell_of(index).clocks:
                return None if held_seen[builder.state_node[index]] else "AU:test_mode_constant"
            return None
        if "macro" in kinds:
            return "AU:memory_shadow"
        if kinds <= {"spare"}:
            return "UU:spare"
        return None

    # Value that tie cells alone give a macro input, or X
    def macro_tie(instance, pin):
        net = instance.pins.get(pin)
        if isinstance(net, tuple):
            return int(net[1]) if net[1] in ("0", "1") else X
        driver = builder.net_driver.get(net) if net is not None else None
        if driver is None or driver[0] == "port":
            return X
        node = builder.stem.get(driver)
        return X if node is None else ties[node]

    faults = []
    for index, pin, node in all_sites:
        instance = builder.instances[index]
        cell = builder.cell_of(index)
        is_cell = isinstance(cell, library.Cell)
        outputs = cell.outputs if is_cell else [p for p, (k, _) in builder.masters[instance.master].items()
                                                if k == "output"]
        is_output = pin.split("[")[0] in outputs
        for value in (0, 1):
            kind = None
            if instance.name.startswith("spare_"):
                kind = "UU:spare"
            elif is_cell and cell.kind == "passive":
                kind = "UU:antenna"
            elif node >= 0 and not reach[node] and not memory[node] and (index, pin) not in marked:
                kind = "UU:dangling"
            elif (index, pin) in marked:
                kind = "DI:scan_path"
            elif is_cell and pin == "SCE" and instance.path in builder.chain_paths and value == 0:
                kind = "DI:scan_enable"
            elif (index, pin) in enable_tree and any(
                    sink == "chain_sce" and value ^ parity == 0 for sink, parity in enable_tree[(index, pin)]):
                kind = "DI:scan_enable"
            elif (index, pin) in builder.clock_sites:
                kind = clock_class(index, pin, value)
                if kind is None and node >= 0:
                    kind = structural(node, value, reach, memory, ties, tied_seen, held, held_seen)
            elif is_cell and index in chain_lockups and pin in cell.clocks:
                kind = "DI:clock" if value == 0 else "AU:lockup_timing_only"
            elif (node, value) in reset_shift:
                kind = "DI:reset"
            elif (node, value) in reset_pulse:
                kind = "DR:reset"
            elif not is_cell and not is_output and macro_tie(instance, pin) == value:
                kind = "TI:tie"
            elif not is_cell:
                kind = "AU:memory_shadow"
            elif node >= 0 and ties[node] == value:
                kind = "TI:tie"
            elif node >= 0 and reach[node] and not tied_seen[node]:
                kind = "BL:tie"
            elif pin == "SCE" and cell.kind == "clock_gate" and value == 0:
                kind = "PD:clock_gate_sce"
            elif (index, pin) in enable_tree and value == 0 and enable_tree[(index, pin)] and all(
                    sink == "gate_sce" and value ^ parity == 0 for sink, parity in enable_tree[(index, pin)]):
                kind = "PD:clock_gate_sce"
            elif node >= 0:
                kind = structural(node, value, reach, memory, ties, tied_seen, held, held_seen)
            elif not is_output and pin in cell.clocks:
                kind = None
            faults.append([index, pin, value, node, kind or "--"])

    # Collapse equivalent faults
    parent = list(range(len(faults)))
    fault_id = {(f[0], f[1], f[2]): number for number, f in enumerate(faults)}

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    skipped = collections.Counter()
    examples = {}

    def join(a, b):
        if faults[a][4] != faults[b][4]:
            key = (faults[a][4], faults[b][4])
            skipped[key] += 1
            if skipped[key] == 1:
                examples[key] = "%s/%s %d, %s/%s %d" % (
                    builder.instances[faults[a][0]].path, faults[a][1], faults[a][2],
                    builder.instances[faults[b][0]].path, faults[b][1], faults[b][2])
            return
        ra, rb = find(a), find(b)
        if ra != rb:
            parent[max(ra, rb)] = min(ra, rb)

    simple = {"BUF": (None, 0), "NOT": (None, 1), "AND": (0, 0), "NAND": (0, 1), "OR": (1, 0), "NOR": (1, 1)}
    for index, instance in enumerate(builder.instances):
        cell = builder.cell_of(index)
        if not isinstance(cell, library.Cell) or cell.kind != "comb" or len(cell.outputs) != 1:
            continue
        if len(cell.network.gates) != 1:
            continue
        kind, inputs = cell.network.gates[0]
        if kind not in simple or not all(isinstance(i, str) for i in inputs):
            continue
        control, inversion = simple[kind]
        output = cell.outputs[0]
        for pin in inputs:
            for value in (0, 1):
                if control is not None and value != control:
                    continue
                join(fault_id[(index, pin, value)], fault_id[(index, output, value ^ inversion)])
    for net, driver in builder.net_driver.items():
        if driver[0] == "port" or net in builder.port_directions:
            continue
        loads = [(i, p) for i, p in builder.net_loads.get(net, [])
                 if not (isinstance(builder.cell_of(i), library.Cell) and builder.cell_of(i).kind == "passive")]
        if len(loads) != 1:
            continue
        index, pin = loads[0]
        for value in (0, 1):
            a = fault_id.get((driver[0], driver[1], value))
            b = fault_id.get((index, pin, value))
            if a is not None and b is not None:
                join(a, b)
    reps = [find(n) for n in range(len(faults))]

    kinds = collections.Counter()
    for index in range(len(builder.instances)):
        cell = builder.cell_of(index)
        kinds[cell.kind if isinstance(cell, library.Cell) else "macro"] += 1
    summary = {"cells": len(builder.instances), "kinds": kinds, "nodes": count, "faults": len(faults),
               "collapsed": sum(1 for n in range(len(faults)) if reps[n] == n),
               "classes": collections.Counter(f[4] for f in faults),
               "classes_collapsed": collections.Counter(f[4] for n, f in enumerate(faults) if reps[n] == n),
               "skipped": skipped, "examples": examples, "resets": resets,
               "reset_zero": sum(1 for v in resets.values() if v == 0)}
    for number, fault in enumerate(faults):
        fault.append(reps[number])
    return faults, summary


def structural(node, value, reach, memory, ties, tied_seen, held, held_seen):
    if not reach[node]:
        return "AU:memory_shadow" if memory[node] else "UU:dangling"
    if ties[node] == value:
        return "TI:tie"
    if not tied_seen[node]:
        return "BL:tie"
    if held[node] == value or not held_seen[node]:
        return "AU:test_mode_constant"
    return None


# Files

def write(builder, faults, summary, args, rules, elapsed):
    os.makedirs(args.out, exist_ok=True)
    model = builder.model
    source = " ".join(args.netlists)
    model_path = os.path.join(args.out, "model.txt")
    with open(model_path + ".new", "w") as handle:
        handle.write("# Generated by scripts/atpg/model.py from %s\n" % source)
        handle.write("top %s\n" % builder.top)
        for node, kind in enumerate(model.types):
            fanins = model.fanins[node]
            handle.write("n %d %s%s\n" % (node, kind, "".join(" %d" % f for f in fanins)))
        for node, port, kind in builder.pis:
            handle.write("pi %d %s %s\n" % (node, port, kind))
        for node, port, value in builder.holds:
            handle.write("hold %d %s %d\n" % (node, port, value))
        for node, port, kind in builder.pos:
            handle.write("po %d %s %s\n" % (node, port, kind))
        for k, elements in enumerate(builder.chains):
            length = sum(1 for kind, _, _ in elements if kind == "flop")
            handle.write("chain %d %d scan_in[%d] scan_out[%d]\n" % (k, length, k, k))
        for number, (k, position, ppi, ppo, path, index) in enumerate(builder.cells_out):
            handle.write("cell %d %d %d %d %d %d %s\n" % (number, k, position, ppi, ppo,
                                                           summary["resets"][index], path))
        for node in sorted(model.names):
            handle.write("name %d %s\n" % (node, model.names[node]))
    os.replace(model_path + ".new", model_path)

    faults_path = os.path.join(args.out, "faults.txt")
    with open(faults_path + ".new", "w") as handle:
        handle.write("# Generated by scripts/atpg/model.py from %s\n#\n" % source)
        handle.write("".join("# %s\n" % line if line else "#\n" for line in rules.splitlines()))
        for number, (index, pin, value, node, kind, rep) in enumerate(faults):
            handle.write("f %d %s/%s %d %d %d %s\n" % (number, builder.instances[index].path, pin, value, node,
                                                      rep, kind))
    os.replace(faults_path + ".new", faults_path)

    lines = ["ATPG model of %s" % builder.top,
             "netlists: %s" % source,
             "cells: %d leaf instances (%s)" % (summary["cells"], ", ".join(
                 "%d %s" % (number, kind) for kind, number in sorted(summary["kinds"].items()))),
             "nodes: %d" % summary["nodes"],
             "chains: %s" % " ".join(str(sum(1 for kind, _, _ in e if kind == "flop")) for e in builder.chains),
             "chain cells: %d, %d of them reset by rst_n, %d unloaded through a lockup latch behind a clock gate"
             % (len(builder.cells_out), summary["reset_zero"], builder.latched_unloads),
             "inputs: %d pi, %d hold; outputs: %d po" % (len(builder.pis), len(builder.holds), len(builder.pos)),
             "faults: %d uncollapsed, %d collapsed" % (summary["faults"], summary["collapsed"]),
             "",
             "%-28s %12s %10s" % ("class", "uncollapsed", "collapsed")]
    for kind in sorted(summary["classes"]):
        lines.append("%-28s %12d %10d" % (kind, summary["classes"][kind], summary["classes_collapsed"][kind]))
    if summary["skipped"]:
        lines.append("")
        lines.append("equivalences left apart because the pre-classes differ:")
        for (first, second), number in sorted(summary["skipped"].items()):
            lines.append("  %s / %s: %d, such as %s" % (first, second, number,
                                                        summary["examples"][(first, second)]))
    lines.append("")
    lines.append("run time: %.1f s" % elapsed)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines), flush=True)

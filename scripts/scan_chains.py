#!/usr/bin/env python3
# Scan chains of both levels

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gate  # noqa: E402
from pinout import (CORNER, GRADES, Constraints, InputError, count_words, either, fail, finish,  # noqa: E402
                    grade_note, heading, ns, paragraph, resolved, run_names, simple_table)

TOP = "acamar_dls"
RING = "dls_ring"
DOCUMENT = "doc/scan_chains.rst"

# Product of each top, with its document
PRODUCTS = {"acamar_dls": ("Acamar-DLS", "doc/scan_chains.rst"),
            "acamar_dls_2k": ("Acamar-DLS-2K", "doc/scan_chains_2k.rst")}
MODES = ["func", "shift", "bist"]
STANDARD_CELLS = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v")


# Chains

def trace(netlist, masters, lockup, chains):
    rules = gate.ChainRules(lockup, netlist, masters)
    connectivities = gate.connectivities_of(netlist, masters)
    top = netlist.top()
    traced = []
    for k in range(chains):
        elements, problem = gate.trace_chain(rules, connectivities, top, k)
        if problem:
            fail("%s: %s" % (top, problem))
        traced.append(elements)
    return traced, connectivities


def master_of(netlist, path):
    module = netlist.modules[netlist.top()]
    *scopes, name = path.split("/")
    for scope in scopes:
        module = netlist.modules[module.instances[scope].master]
    return module.instances[name].master


def segments(elements):
    """Cut a top chain into its partition segments and top segments, in order."""
    result = []
    for kind, path, _ in elements:
        if kind == "end":
            break
        if kind == "block":
            result.append({"scope": path, "elements": []})
            continue
        scope = path.split("/")[0] if "/" in path else TOP
        if not result or result[-1]["scope"] != scope:
            if scope != TOP:
                fail("%s appears outside the segment of its partition" % path)
            result.append({"scope": TOP, "elements": []})
        result[-1]["elements"].append((kind, path.split("/", 1)[1] if scope != TOP else path))
    return result


def partition_chain(segment, ring_chains):
    names = [(kind, path) for kind, path in segment["elements"]]
    for number, elements in enumerate(ring_chains):
        if names == [(kind, path) for kind, path, _ in elements if kind != "end"]:
            return number
    fail("the segment through %s matches no chain of the partition" % segment["scope"])


def flops(elements):
    return sum(1 for element in elements if element[0] == "flop")


def lockups(elements):
    return [element[1] for element in elements if element[0] == "lockup"]


# Registers outside the chains and clock gates

def sequential(masters, master):
    pins = masters.get(master, {})
    if "SCD" in pins:
        return "scan flip-flop"
    if "CLK" in pins and "Q" in pins:
        return "flip-flop"
    if "GATE" in pins and "D" in pins and "Q" in pins:
        return "latch"
    return None


def outside(netlist, masters, chained):
    module = netlist.modules[netlist.top()]
    found = []
    for name, instance in sorted(module.instances.items()):
        kind = sequential(masters, instance.master)
        if kind and name not in chained:
            found.append((name, instance.master, kind))
    return found


def enable_sources(netlist, masters, connectivity):
    """What drives the SCE pin of every scan flip-flop and clock gate, through buffers and inverters."""
    rules = gate.ChainRules("", netlist, masters)
    module = netlist.modules[netlist.top()]
    sources = {}
    for name, instance in module.instances.items():
        if "SCE" not in masters.get(instance.master, {}):
            continue
        net = connectivity.bits[name].get("SCE")
        inverted = False
        source = "no single driver"
        for _ in range(64):
            if isinstance(net, tuple):
                source = "constant %s" % net[1]
                break
            if net is None:
                break
            if module.directions.get(net.split("[")[0]) == "input":
                source = net
                break
            drivers = connectivity.drivers.get(net, [])
            if len(drivers) != 1 or drivers[0][0] == "assign":
                break
            driver, pin = drivers[0]
            path = rules.pass_through(module.instances[driver].master)
            if not path:
                source = "%s/%s" % (driver, pin)
                break
            inverted ^= path[2]
            net = connectivity.bits[driver].get(path[0])
        sources[name] = (source, inverted)
    return sources


# Modes

def mode_row(level, mode, constraints):
    if len(constraints.clocks) != 1:
        fail("%s names %d clocks" % (constraints.path, len(constraints.clocks)))
    name, (period, _) = next(iter(constraints.clocks.items()))
    held = constraints.held_ports
    budgets = []
    for kind in ("input", "output"):
        values = sorted({next(iter(value))[0] for (port, side, limit), value in constraints.delays.items()
                         if side == kind and limit == "max"})
        if values:
            budgets.append("%s %s" % (kind, ns(values[0]) if len(values) == 1 else "%s to %s" % (
                ns(values[0]), ns(values[-1]))))
    pins = ", ".join("``%s`` at %s" % (pin, value) for pin, value in sorted(constraints.held_pins.items()))
    return ["``%s``" % level, "``%s``" % mode, name, ns(period), "%.1f" % (1000.0 / period),
            held.get("scan_en", "not held"), held.get("test_mode", "not held"), held.get("rst_n", "not held"),
            pins or "none", ", ".join(budgets)]


def grade_rows(level, mode, grades, differs):
    """One row for a level and mode, each cell joined over the grades; the clock and its period share a cell."""
    columns = list(zip(*(mode_row(level, mode, constraints) for constraints in grades)))
    for number, column in enumerate(columns):
        if len(set(column)) > 1:
            differs.add("period" if number in (3, 4) else "other")
    cells = [either(column) for column in columns]
    return cells[:2] + ["%s, %s" % (cells[2], cells[3])] + cells[4:]


def shift_timing(constraints, chain_in, chain_out):
    period = next(iter(constraints.clocks.values()))[0]

    # Check the case analysis that the text below describes
    held = constraints.held_ports
    if "scan_en" in held:
        fail("%s holds scan_en at %s in shift, so capture cycles are not timed" % (constraints.path, held["scan_en"]))
    for port in ("test_mode", "rst_n"):
        if held.get(port) != "1":
            fail("%s does not hold %s high in shift" % (constraints.path, port))

    def budget(port, kind, side):
        value = constraints.delays.get((port, kind, side))
        if not value:
            fail("%s has no %s %s delay on %s" % (constraints.path, side, kind, port))
        return next(iter(value))[0]

    inputs = {budget(port, "input", "max") for port in chain_in}
    outputs = {budget(port, "output", "max") for port in chain_out}
    minimums = {budget(port, "input", "min") for port in chain_in} | \
        {budget(port, "output", "min") for port in chain_out}
    if len(inputs) != 1 or len(outputs) != 1 or len(minimums) != 1:
        fail("%s gives the chain ports more than one budget" % constraints.path)
    every = {(side, kind): {next(iter(value))[0] for (_, k, d), value in constraints.delays.items()
                            if k == kind and d == side} for side in ("max", "min") for kind in ("input", "output")}
    uniform = every == {("max", "input"): inputs, ("max", "output"): outputs,
                        ("min", "input"): minimums, ("min", "output"): minimums}
    return period, inputs.pop(), outputs.pop(), minimums.pop(), uniform


# Document

def render(data):
    top_chains, ring_chains = data["top_chains"], data["ring_chains"]
    lines = [
        ".. Generated by scripts/scan_chains.py from %s/flow/%s/final.v, %s/flow/dls_ring/final.v" % (
            data["build"], TOP, data["build"]),
        "   and the resolved constraints of the func, shift and bist modes at the slow corner of both speed",
        "   grades' sign-off runs, %s/RUN/timing/MODE/%s/effective.sdc for the runs" % (data["signoff"], CORNER),
        "   %s." % run_names(TOP),
        "   Do not edit it by hand. 'make handoff-docs BUILD=%s' (scripts/handoff_docs.mk) writes it again." % data["build"],
        "",
    ]
    product = PRODUCTS[TOP][0]
    lines += heading("%s scan chains" % product, "=")

    count = len(top_chains)
    lengths = [chain["length"] for chain in top_chains]
    ring_lengths = [chain["length"] for chain in ring_chains]
    partitions = data["partitions"]
    lines += paragraph(
        "%s has full scan at both levels. Its %s hardened partitions ``%s`` (``%s`` to ``%s``) have "
        "%s chains each, and the top level ``%s`` has %s chains. Top chain k runs from ``scan_in[k]`` through "
        "the partition chains and the top's own segments in the order that the tables below give, to "
        "``scan_out[k]``. The top's chains hold %s flip-flops, the %s of the top and %s in each partition. "
        "%sThis document gives the chains as the final netlists connect them and the setup that you need to "
        "shift them on a tester." % (
            product, count_words(len(partitions)), RING, partitions[0], partitions[-1], count_words(len(ring_chains)),
            TOP, count_words(count), "{:,}".format(sum(lengths)), "{:,}".format(data["top_flops"]),
            "{:,}".format(data["ring_flops"]),
            "Each crossing between levels has one lockup latch, which opens the chain segment behind it, so "
            "every ``scan_out`` leaves from a flip-flop. " if data["latched"] else
            "Not every segment opens with exactly one lockup latch, or not every chain ends at a flip-flop; "
            "the tables below show where the latches are. "))

    # Top chains
    lines += heading("Chains of the top level", "-")
    average = sum(lengths) / len(lengths)
    worst = max(abs(length - average) for length in lengths) / average * 100
    lines += paragraph(
        "The chains are %s to %s flip-flops long, at most %.2f%% from their average of %s, and the "
        "specification's limit is %g%%. A chain's length is the number of shift cycles that a bit takes "
        "from ``scan_in`` to ``scan_out``. %s" % (
            "{:,}".format(min(lengths)), "{:,}".format(max(lengths)), worst, "{:,.1f}".format(average),
            float(data["balance"]),
            "Chains marked in the table invert their data." if any(chain["inverted"] for chain in top_chains)
            else "No chain inverts its data."))
    rows = []
    for k, chain in enumerate(top_chains):
        rows.append(["%d" % k, "``scan_in[%d]``" % k, "``scan_out[%d]``" % k, "{:,}".format(chain["length"]),
                     "%d" % len(chain["lockups"]), "yes" if chain["inverted"] else "no"])
    lines += simple_table(["Chain", "Input", "Output", "Flip-flops", "Lockup latches", "Inverting"], rows)

    lines += heading("Segments of each top chain", "~")
    lines += paragraph(
        "The segments are listed in shift order, from ``scan_in`` to ``scan_out``. A partition segment is "
        "one whole chain of that partition instance, entered at its ``scan_in`` and left at its "
        "``scan_out`` of the same number.%s" % (
            " The lockup latch is the first element of its segment." if data["latched"] else ""))
    rows = []
    for k, chain in enumerate(top_chains):
        for number, segment in enumerate(chain["segments"], 1):
            latches = ", ".join("``%s``" % path for path in segment["lockups"]) or "none"
            cells = ", ".join(sorted(set(segment["cells"]))) or ""
            rows.append(["%d" % k, "%d" % number, segment["label"],
                         "{:,}".format(segment["length"]), latches, cells])
    lines += simple_table(["Chain", "Order", "Segment", "Flip-flops", "Lockup latch", "Cell"], rows)

    # Partition chains
    lines += heading("Chains of the partition", "-")
    average = sum(ring_lengths) / len(ring_lengths)
    worst = max(abs(length - average) for length in ring_lengths) / average * 100
    lines += paragraph(
        "Each chain of ``%s`` runs from its ``scan_in[k]`` to its ``scan_out[k]``%s. The chains are %s to "
        "%s flip-flops long, at most %.2f%% from their average of %s. At the "
        "top every instance has the same chains, so the latch of partition chain k in ``u_ring_p`` is "
        "``u_ring_p/`` followed by the name below." % (
            RING, " and opens with a lockup latch" if data["latched"] else "", "{:,}".format(min(ring_lengths)),
            "{:,}".format(max(ring_lengths)), worst, "{:,.1f}".format(average)))
    rows = []
    for k, chain in enumerate(ring_chains):
        rows.append(["%d" % k, "``scan_in[%d]``" % k, "``scan_out[%d]``" % k, "{:,}".format(chain["length"]),
                     ", ".join("``%s``" % path for path in chain["lockups"]), ", ".join(sorted(set(chain["cells"]))),
                     "yes" if chain["inverted"] else "no"])
    lines += simple_table(["Chain", "Input", "Output", "Flip-flops", "Lockup latch", "Cell", "Inverting"], rows)

    # Plain flip-flops behind a scan multiplexer
    if data["muxed"]:
        lines += heading("Flip-flops behind a scan multiplexer", "-")
        lines += paragraph(
            "These flip-flops have no scan input of their own. A 2:1 multiplexer in front of the D pin takes "
            "the scan data on input A1 while ``scan_en`` is high, and the functional next state on A0. Each "
            "counts as one element of its chain.")
        rows = [["``%s``" % level, "%d" % chain, "``%s``" % name, master, "``%s``" % mux]
                for level, chain, name, master, mux in data["muxed"]]
        lines += simple_table(["Level", "Chain", "Flip-flop", "Cell", "Multiplexer"], rows)

    # Registers outside
    lines += heading("Registers outside the chains", "-")
    lines += paragraph(
        "Every scan flip-flop of both levels is in a chain. The registers below are in no chain, so scan "
        "patterns can neither load nor observe them." if not data["loose_scan"] else
        "%d scan flip-flops are in no chain: %s. The registers below are in no chain either." % (
            len(data["loose_scan"]), ", ".join("``%s``" % name for name in data["loose_scan"][:8])))
    rows = [["``%s``" % level, "``%s``" % name, master, kind] for level, name, master, kind in data["outside"]]
    lines += simple_table(["Level", "Instance", "Cell", "Kind"], rows)

    # Test-mode setup
    lines += heading("Test-mode setup", "-")
    lines += paragraph(
        "The constraints have three modes, and the sign-off runs resolved each of them at both levels. The "
        "table gives the clock, the ports and pins that each mode holds by case analysis, and the range of "
        "port budgets (largest input and output delays in ns).")
    lines += paragraph(grade_note(data["differs"]))
    lines += simple_table(["Level", "Mode", "Clock, period (ns)", "MHz", "scan_en", "test_mode", "rst_n",
                           "Other held pins", "Port budgets (ns)"], data["modes"])
    period, input_budget, output_budget, minimum, uniform = data["shift"]
    lines += paragraph(
        "To shift, hold ``test_mode`` high and ``rst_n`` high, raise ``scan_en`` and clock ``clk`` at %g MHz "
        "(%s ns), as the ``shift`` mode times it. In test mode ``rst_n`` bypasses the two synchronizer stages "
        "at the top and each partition's own reset stage, and reaches every register's asynchronous reset "
        "directly, so a low ``rst_n`` clears the chains. The constraints therefore hold ``rst_n`` high by case "
        "analysis in ``shift`` and do not time its release in test mode. Set ``rst_n`` high before the first "
        "shift clock and keep it high through every shift and capture cycle. The production patterns pull it "
        "low once, with the clock stopped, to test the resets (see the test pattern notes). ``scan_en`` %s, so "
        "that every "
        "flip-flop takes its scan input and every gated branch of the clock runs while you shift." % (
            1000.0 / period, ns(period), data["enables"]))
    lines += paragraph(
        "In ``shift`` %s has %s ns of input delay and %s %s ns of output delay against the %s ns period, with "
        "minimum delays of %s ns. Change ``scan_in`` after a rising edge of ``clk`` and have it settled no "
        "later than %s ns after that edge, because the lockup latch at the entry of each chain closes at the "
        "falling edge. ``scan_out`` is valid from %s ns after a rising edge until the next rising edge. A bit "
        "that you apply after one rising edge leaves ``scan_out[k]`` as many rising edges later as chain k "
        "has flip-flops, and a full load or unload takes %s cycles, the length of the longest chain." % (
            "every input" if uniform else "``scan_in``", ns(input_budget),
            "every output" if uniform else "``scan_out``", ns(output_budget), ns(period), ns(minimum),
            ns(input_budget), ns(period - output_budget), "{:,}".format(max(lengths))))
    lines += paragraph(
        "Drop ``scan_en`` for the capture cycles and keep ``test_mode`` and ``rst_n`` high. The ``shift`` mode "
        "leaves ``scan_en`` free, so it times the capture cycles in test mode at the same %g MHz test clock, "
        "setup and hold at the slow and the fast corner. The constraints' ``capture`` mode, which sign-off does "
        "not run, times the capture cycle at the full clock rate in test mode, and the project's own check "
        "times it flat across both levels. The ``func`` mode times the functional paths at the full clock rate "
        "with ``test_mode`` low. "
        "For functional use and for memory BIST, which runs through the router link, hold ``scan_en`` and "
        "``test_mode`` low." % (1000.0 / period))
    while lines and lines[-1] == "":
        lines.pop()
    return "\n".join(lines) + "\n"


# Gather

def describe_enables(sources, masters, instances):
    """Say whether scan_en drives every scan enable and every clock gate's test enable."""
    counts = {}
    others = []
    for key, (source, inverted) in sorted(sources.items()):
        kind = "gate" if "GCLK" in masters[instances[key]] else "flop"
        if source == "scan_en" and not inverted:
            counts[(kind, key[0])] = counts.get((kind, key[0]), 0) + 1
        else:
            others.append("``%s/%s`` from %s%s" % (key[0], key[1], source, ", inverted" if inverted else ""))
    if not counts.get(("gate", TOP)) and not counts.get(("gate", RING)):
        fail("no clock gate takes its test enable from scan_en")
    if others:
        listed = ", ".join(others[:6]) + (" and %d more" % (len(others) - 6) if len(others) > 6 else "")
        return "drives the scan enable of %d flip-flops and clock gates, while %s" % (sum(counts.values()), listed)
    return ("is the scan enable of every scan flip-flop and the test enable of every clock gate (%d clock gates "
            "at the top and %d in each partition)" % (counts.get(("gate", TOP), 0), counts.get(("gate", RING), 0)))


def gather(args):
    top_settings = gate.read_settings(args.top_settings)
    ring_settings = gate.read_settings(args.ring_settings)
    chains = int(top_settings["scan_chains"])
    if int(ring_settings["scan_chains"]) != chains:
        fail("the levels have %s and %s chains" % (top_settings["scan_chains"], ring_settings["scan_chains"]))
    lockup = ring_settings["scan_lockup"]
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    macros = sorted(set(top_settings["kit_macros"].split() + ring_settings["kit_macros"].split()))
    models = [args.cells or os.path.join(pdk, STANDARD_CELLS)] + gate.kit_memory_models(macros)
    for path in models:
        if not os.path.isfile(path):
            fail("cell models %s not found" % path)
    masters = gate.library_pins(models)
    print("cell models: %d cells from %s" % (len(masters), models[0]), flush=True)

    top_path = args.top_netlist or os.path.join(args.build, "flow", TOP, "final.v")
    ring_path = args.ring_netlist or os.path.join(args.build, "flow", RING, "final.v")
    for path in (top_path, ring_path):
        if not os.path.isfile(path):
            fail("netlist %s not found" % path)

    # Partition alone
    print("tracing the partition's chains in %s" % ring_path, flush=True)
    ring = gate.Netlist([ring_path])
    if ring.top() != RING:
        fail("%s holds %s, not %s" % (ring_path, ring.top(), RING))
    ring_traced, ring_connectivities = trace(ring, masters, lockup, chains)
    ring_chains = []
    for elements in ring_traced:
        latches = lockups(elements)
        ring_chains.append({"length": flops(elements), "lockups": latches, "inverted": elements[-1][2],
                            "cells": [master_of(ring, path) for path in latches]})
        print("partition chain %d: %d flip-flops" % (len(ring_chains) - 1, ring_chains[-1]["length"]), flush=True)

    # Top with its partitions
    print("tracing the top's chains in %s with the partition" % top_path, flush=True)
    top = gate.Netlist([top_path, ring_path])
    if top.top() != TOP:
        fail("%s holds %s, not %s" % (top_path, top.top(), TOP))
    top_traced, top_connectivities = trace(top, masters, lockup, chains)
    top_chains = []
    muxed = []
    chained_top = set()
    latched = all(lockups(elements)[:1] == [elements[0][1]] and len(lockups(elements)) == 1
                  for elements in ring_traced)
    for k, elements in enumerate(top_traced):
        parts = []
        for segment in segments(elements):
            latches = lockups(segment["elements"])
            if segment["scope"] == TOP:
                label = "top segment"
                paths = latches
                chained_top |= {path for _, path in segment["elements"]}
            else:
                number = partition_chain(segment, ring_traced)
                label = "``%s`` chain %d" % (segment["scope"], number)
                paths = ["%s/%s" % (segment["scope"], path) for path in latches]
            parts.append({"label": label, "length": flops(segment["elements"]), "lockups": paths,
                          "cells": [master_of(top, path) for path in paths]})
        for segment in segments(elements):
            kinds = [kind for kind, _ in segment["elements"]]
            if kinds[:1] != ["lockup"] or kinds.count("lockup") != 1:
                latched = False
        if [kind for kind, _, _ in elements if kind != "block"][-2:-1] != ["flop"]:
            latched = False
        connectivity = top_connectivities[top.top()]
        for kind, path, _ in elements:
            if kind != "flop" or "/" in path or "SCD" in masters.get(master_of(top, path), {}):
                continue
            drivers = connectivity.drivers.get(connectivity.bits[path].get("D"), [])
            mux = drivers[0][0] if drivers else "?"
            muxed.append((TOP, k, path, master_of(top, path), mux))
        chain = {"length": flops(elements), "segments": parts, "inverted": elements[-1][2],
                 "lockups": [path for part in parts for path in part["lockups"]]}
        top_chains.append(chain)
        print("top chain %d: %d flip-flops in %d segments" % (k, chain["length"], len(parts)), flush=True)

    # Registers outside the chains
    chained_ring = {path for elements in ring_traced for kind, path, _ in elements if kind != "end"}
    loose = []
    found = []
    for level, netlist, chained in ((TOP, top, chained_top), (RING, ring, chained_ring)):
        for name, master, kind in outside(netlist, masters, chained):
            if kind == "scan flip-flop":
                loose.append("%s/%s" % (level, name))
            else:
                found.append((level, name, master, kind))
    partitions = sorted({part["label"].split("``")[1] for chain in top_chains for part in chain["segments"]
                         if part["label"] != "top segment"})

    # Scan enables
    sources = {}
    instances = {}
    for level, netlist, connectivities in ((TOP, top, top_connectivities), (RING, ring, ring_connectivities)):
        for name, source in enable_sources(netlist, masters, connectivities[netlist.top()]).items():
            sources[(level, name)] = source
            instances[(level, name)] = netlist.modules[netlist.top()].instances[name].master

    # Modes of both grades
    build = args.build.rstrip("/")
    signoff = (args.signoff or os.path.join(build, "signoff")).rstrip("/")
    modes = []
    differs = set()
    grades = {}
    for level in (TOP, RING):
        for mode in MODES:
            grades[(level, mode)] = [Constraints(resolved(signoff, level, suffix, mode)) for _, suffix in GRADES]
            modes.append(grade_rows(level, mode, grades[(level, mode)], differs))
    chain_in = ["scan_in[%d]" % k for k in range(chains)]
    chain_out = ["scan_out[%d]" % k for k in range(chains)]
    shifts = {shift_timing(constraints, chain_in, chain_out) for constraints in grades[(TOP, "shift")]}
    if len(shifts) != 1:
        fail("the grades' shift modes differ in period or chain budgets, which the setup text cannot join")
    shift = shifts.pop()

    return {
        "top_chains": top_chains, "ring_chains": ring_chains, "partitions": partitions,
        "top_flops": sum(part["length"] for chain in top_chains for part in chain["segments"]
                         if part["label"] == "top segment"),
        "ring_flops": sum(chain["length"] for chain in ring_chains), "balance": top_settings["scan_balance"],
        "latched": latched, "loose_scan": loose, "outside": found, "modes": modes, "shift": shift, "muxed": muxed,
        "build": build, "signoff": signoff, "differs": differs,
        "enables": describe_enables(sources, masters, instances),
    }


# Main

def main():
    global TOP
    parser = argparse.ArgumentParser(description="Write the scan chains of both levels from the final netlists.")
    parser.add_argument("--build", default="build", help="build folder")
    parser.add_argument("--top", default=TOP, choices=sorted(PRODUCTS), help="top level of the product")
    parser.add_argument("--top-netlist", help="default BUILD/flow/TOP/final.v")
    parser.add_argument("--ring-netlist", help="default BUILD/flow/dls_ring/final.v")
    parser.add_argument("--cells", help="Verilog models of the standard cells; default the kit's")
    parser.add_argument("--signoff", help="folder of both grades' sign-off runs; default BUILD/signoff")
    parser.add_argument("--top-settings", help="default flow/TOP/settings.tcl")
    parser.add_argument("--ring-settings", default="flow/dls_ring/settings.tcl")
    parser.add_argument("--out", help="default the product's document in doc/")
    parser.add_argument("--check", action="store_true", help="compare with the committed document and write nothing")
    args = parser.parse_args()
    TOP = args.top
    args.top_settings = args.top_settings or "flow/%s/settings.tcl" % TOP
    args.out = args.out or PRODUCTS[TOP][1]

    try:
        text = render(gather(args))
    except (InputError, gate.NetlistError, OSError, KeyError, ValueError) as error:
        print("FAIL scan chains could not be written: %s" % error, flush=True)
        return 1
    return finish(text, args.out, args.check, "the netlists")

if __name__ == "__main__":
    sys.exit(main())

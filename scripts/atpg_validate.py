#!/usr/bin/env python3
# Gate-level validation of the scan patterns

import argparse
import os
import random
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gate  # noqa: E402
import reset_x_sim  # noqa: E402
from stil_patterns import StilError, Expander, read_stil  # noqa: E402

HARNESS = "tests/netlist/atpg_tb.sv"
FAULT_SELECT = "atpg_tb.fault_select"
# Result of a drawn fault by its class: the detected classes fail the patterns, the untestable pass
EXPECTED = {"DT": "FAILS", "DI": "FAILS", "DR": "FAILS", "AU": "PASSES", "RE": "PASSES", "TI": "PASSES",
            "UU": "PASSES"}
CHAIN_TEST_CLASSES = ("DI", "AU:lockup_timing_only")
REPORT_LIMIT = 40
SCAN_OUTPUTS = "0"


class ValidationError(Exception):
    pass


def fail(message):
    raise ValidationError(message)


# Ports and waveforms

def port_bits(module):
    """Every port bit of a module as (name, direction), names as bus[3]."""
    bits = []
    for port in module.ports:
        kind = module.directions.get(port)
        if kind not in ("input", "output"):
            fail("port %s of %s is %s" % (port, module.name, kind))
        if port in module.widths:
            bits += [("%s[%d]" % (port, bit), kind) for bit in gate.range_bits(module.widths[port])]
        else:
            bits.append((port, kind))
    return bits


def check_signals(stil, module):
    ports = port_bits(module)
    declared = {name: ("input" if kind == "In" else "output") for name, kind in stil.signals.items()}
    missing = [name for name, _ in ports if name not in declared]
    extra = [name for name in declared if name not in dict(ports)]
    wrong = [name for name, kind in ports if name in declared and declared[name] != kind]
    if missing or extra or wrong:
        fail("Signals disagree with the ports of %s: missing %s, extra %s, wrong direction %s" % (
            module.name, missing[:5], extra[:5], wrong[:5]))
    clocks = {chain.get("ScanMasterClock") for chain in stil.chains}
    if len(clocks) != 1 or None in clocks:
        fail("the chains name the clocks %s; one is expected" % sorted(str(c) for c in clocks))
    clock = clocks.pop()
    inputs = [name for name, kind in ports if kind == "input" and name != clock]
    outputs = [name for name, kind in ports if kind == "output"]
    for group, members in (("_pi", inputs), ("_po", outputs)):
        if group not in stil.groups:
            fail("group %s missing" % group)
        if sorted(stil.groups[group]) != sorted(members):
            fail("group %s does not hold every %s port bit but the clock" % (group, "input" if group == "_pi" else "output"))
    return clock, stil.groups["_pi"], stil.groups["_po"]


def waveform_times(stil, clock, inputs, outputs):
    """Times of the clock pulse, the input drive and the strobe, the same for every signal."""
    table = next(iter(stil.tables.values()))
    waveforms = table["waveforms"]
    period = table["period"]
    times = {}

    # Clock: 0 low all cycle, P a pulse
    clock_forms = waveforms.get(clock)
    if not clock_forms or "P" not in clock_forms or "0" not in clock_forms:
        fail("waveforms of %s need 0 and P" % clock)
    pulse = [(at, event) for at, event in clock_forms["P"]]
    while pulse and pulse[0][1] in ("D", "ForceDown") and pulse[0][0] == 0.0 and len(pulse) > 2:
        pulse = pulse[1:]
    if len(pulse) != 2 or pulse[0][1] not in ("U", "ForceUp") or pulse[1][1] not in ("D", "ForceDown"):
        fail("clock waveform P of %s not understood: %s" % (clock, clock_forms["P"]))
    times["rise"], times["fall"] = pulse[0][0], pulse[1][0]
    low = clock_forms["0"]
    if any(event not in ("D", "ForceDown") for _, event in low):
        fail("clock waveform 0 of %s not understood: %s" % (clock, low))
    clock_map = {"P": 2, "0": 0}
    for character, events in clock_forms.items():
        if character not in clock_map:
            fail("clock waveform %s of %s not supported" % (character, clock))

    # Inputs: one drive a character
    input_maps = {}
    apply_times = set()
    unknown_times = set()
    for signal in inputs:
        forms = waveforms.get(signal)
        if not forms:
            fail("no waveform of input %s" % signal)
        values = {}
        for character, events in forms.items():
            # An unknown drive before the real one is taken as a hold of the last value
            if len(events) == 2 and events[0][1] in ("N", "ForceUnknown") and events[0][0] < events[1][0]:
                unknown_times.add(events[0][0])
                events = events[1:]
            if len(events) != 1 or events[0][1] not in ("D", "U", "ForceDown", "ForceUp"):
                fail("waveform %s of %s not understood: %s" % (character, signal, events))
            apply_times.add(events[0][0])
            values[character] = "0" if events[0][1] in ("D", "ForceDown") else "1"
        input_maps[signal] = values
    if len(apply_times) != 1:
        fail("inputs are applied at several times: %s" % sorted(apply_times))
    times["apply"] = apply_times.pop()
    times["unknown"] = sorted(unknown_times)

    # Outputs: one compare a character, or none for a mask
    output_maps = {}
    strobe_times = set()
    for signal in outputs:
        forms = waveforms.get(signal)
        if not forms:
            fail("no waveform of output %s" % signal)
        values = {}
        for character, events in forms.items():
            compares = [(at, event) for at, event in events if event in ("L", "H", "l", "h", "CompareLow", "CompareHigh")]
            others = [event for _, event in events if event not in ("L", "H", "l", "h", "CompareLow", "CompareHigh")]
            if any(event not in ("X", "x", "CompareUnknown") for event in others) or len(compares) > 1:
                fail("waveform %s of %s not understood: %s" % (character, signal, events))
            if compares:
                strobe_times.add(compares[0][0])
                values[character] = "L" if compares[0][1] in ("L", "l", "CompareLow") else "H"
            else:
                values[character] = "X"
        output_maps[signal] = values
    if len(strobe_times) != 1:
        fail("outputs are strobed at several times: %s" % sorted(strobe_times))
    times["strobe"] = strobe_times.pop()
    times["period"] = period
    if not (0 <= times["rise"] < times["fall"] <= period and 0 <= times["apply"] < period
            and 0 <= times["strobe"] < period):
        fail("waveform times outside the %s ns cycle: %s" % (period, times))
    return times, clock_map, input_maps, output_maps


# Chains and cells

def chain_cells(stil, netlist, masters, lockup, chains):
    """Scan cells in file order, checked against the chains traced in the netlist."""
    rules = gate.ChainRules(lockup, netlist, masters)
    connectivities = gate.connectivities_of(netlist, masters)
    top = netlist.top_name
    if len(stil.chains) != chains:
        fail("%d ScanChain blocks, %d chains in the settings" % (len(stil.chains), chains))
    cells = []
    offsets = []
    for k in range(chains):
        chain = stil.chains[k]
        if chain["ScanIn"] != "scan_in[%d]" % k or chain["ScanOut"] != "scan_out[%d]" % k:
            fail("chain %s runs from %s to %s, not scan_in[%d] to scan_out[%d]" % (
                chain["name"], chain["ScanIn"], chain["ScanOut"], k, k))
        elements, problem = gate.trace_chain(rules, connectivities, top, k)
        if problem:
            fail("chain %d does not trace: %s" % (k, problem))
        flops = [(path, inverted) for kind, path, inverted in elements if kind == "flop"]
        ending = elements[-1][2]
        if int(bool(ending)) != chain["inversion"]:
            fail("chain %d: ScanInversion %d, traced %d" % (k, chain["inversion"], int(bool(ending))))
        traced = [path for path, _ in flops]
        if traced != chain["cells"]:
            differences = [i for i, (a, b) in enumerate(zip(traced, chain["cells"])) if a != b]
            fail("chain %d: ScanCells differ from the traced chain (%d traced, %d listed, first difference at "
                 "position %s: %s against %s)" % (k, len(traced), len(chain["cells"]),
                                                  differences[0] if differences else min(len(traced), len(chain["cells"])),
                                                  traced[differences[0]] if differences else "-",
                                                  chain["cells"][differences[0]] if differences else "-"))
        offsets.append(len(cells))
        # A cell ahead of a lockup latch is read at the latch, whose value the next shift takes: a
        # latch clocked behind a clock gate that was off at the capture edge holds the loaded value.
        read_paths = {}
        stages = [(kind, path) for kind, path, _ in elements if kind in ("flop", "lockup")]
        for place, (kind, path) in enumerate(stages[:-1]):
            if kind == "flop" and stages[place + 1][0] == "lockup":
                read_paths[path] = stages[place + 1][1]
        for position, (path, inverted) in enumerate(flops):
            cells.append({"chain": k, "position": position, "path": path, "load_inverted": bool(inverted),
                          "unload_inverted": bool(inverted) != bool(ending),
                          "load_pin": cell_reference(netlist, path, masters)[1],
                          "read_path": read_paths.get(path, path)})
        lockups = sum(1 for kind, _, _ in elements if kind == "lockup")
        print("chain %d: %d cells as listed, %d lockup latches, through %s" % (
            k, len(flops), lockups, " ".join(p for kind, p, _ in elements if kind == "block") or "the top alone"),
            flush=True)
    return cells, offsets


def cell_reference(netlist, path, masters):
    """Hierarchical name of a cell in the wrapper, with its load pin."""
    module = netlist.modules[netlist.top_name]
    parts = path.split("/")
    names = []
    for index, part in enumerate(parts):
        if part not in module.instances:
            fail("cell %s: %s not found in %s" % (path, part, module.name))
        instance = module.instances[part]
        names.append(gate.spell(part + "_cell" if part in module.wires else part).strip())
        if index < len(parts) - 1:
            module = netlist.modules[instance.master]
    pins = masters.get(instance.master, {})
    load_pin = "SCD" if "SCD" in pins else "D"
    return "core." + ".".join(name + " " if name.startswith("\\") else name for name in names), load_pin


# Generated wrapper

def write_wrapper(path, module, clock, inputs, outputs, cells, netlist, masters, source):
    index_in = {name: i for i, name in enumerate(inputs)}
    index_out = {name: i for i, name in enumerate(outputs)}
    lines = ["// Generated by scripts/atpg_validate.py from %s: %s with its ports in the order of the" % (source, module.name),
             "// pattern file and its scan cells in chain order",
             "module atpg_dut (",
             "  input clk,",
             "  input [%d:0] pi," % (len(inputs) - 1),
             "  output [%d:0] po" % (len(outputs) - 1),
             ");",
             "  %s core (" % module.name]
    connections = []
    for port in module.ports:
        kind = module.directions[port]
        if port in module.widths:
            names = ["%s[%d]" % (port, bit) for bit in gate.range_bits(module.widths[port])]
        else:
            names = [port]
        pieces = []
        for name in names:
            if name == clock:
                pieces.append("clk")
            elif kind == "input":
                pieces.append("pi[%d]" % index_in[name])
            else:
                pieces.append("po[%d]" % index_out[name])
        text = pieces[0] if len(pieces) == 1 and port not in module.widths else "{%s}" % ", ".join(pieces)
        connections.append("    .%s (%s)" % (port, text))
    lines.append(",\n".join(connections))
    lines.append("  );")
    references = [cell_reference(netlist, cell["read_path"], masters) for cell in cells]
    # Read the cells in a task: a continuous assignment of every Q into one vector slowed each shift cycle
    lines.append("  task read_cells(output logic [%d:0] state);" % (len(cells) - 1))
    for index, (name, _) in enumerate(references):
        lines.append("    state[%d] = %s.Q;" % (index, name))
    lines.append("  endtask")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


# Vector files

def hex_of(bits):
    """Hex text of a list of 0/1, element 0 the least significant bit."""
    value = 0
    for index, bit in enumerate(bits):
        if bit:
            value |= 1 << index
    return "%x" % value


class Vectors:
    def __init__(self, clock, inputs, outputs, clock_map, input_maps, output_maps):
        self.clock = clock
        self.inputs = inputs
        self.outputs = outputs
        self.clock_map = clock_map
        self.input_maps = input_maps
        self.output_maps = output_maps

    def row(self, cycle):
        values = cycle.values
        clock = values.get(self.clock)
        if clock not in self.clock_map:
            fail("line %d: clock character %s not in the waveform table" % (cycle.line, clock))
        driven = []
        for name in self.inputs:
            character = values.get(name)
            if character is None:
                fail("line %d: input %s has no value yet" % (cycle.line, name))
            if character not in self.input_maps[name]:
                fail("line %d: character %s of %s not in the waveform table" % (cycle.line, character, name))
            driven.append(self.input_maps[name][character] == "1")
        mask = []
        expected = []
        for name in self.outputs:
            character = values.get(name, "X")
            if character not in self.output_maps[name]:
                fail("line %d: character %s of %s not in the waveform table" % (cycle.line, character, name))
            compare = self.output_maps[name][character]
            mask.append(compare != "X")
            expected.append(compare == "H")
        return self.clock_map[clock], driven, mask, expected

    def line(self, row):
        clock, driven, mask, expected = row
        return "3 %d %s %s %s\n" % (clock, hex_of(driven), hex_of(mask), hex_of(expected)), sum(mask), len(mask) - sum(mask)


def scan_strings(call, chains, kind, lmax):
    strings = []
    for k, chain in enumerate(chains):
        name = chain["ScanIn" if kind == "load" else "ScanOut"]
        data = call["data"].get(name)
        if data is None:
            fail("load_unload at line %d has no parameter for %s" % (call["line"], name))
        if len(data) != lmax:
            fail("load_unload at line %d: %s has %d characters, not %d" % (call["line"], name, len(data), lmax))
        strings.append(data)
    return strings


def check_scan_data(calls, chains, lmax):
    """Characters and padding as the interface asks."""
    problems = []
    for number, call in enumerate(calls):
        loads = scan_strings(call, chains, "load", lmax)
        unloads = scan_strings(call, chains, "unload", lmax)
        for k, chain in enumerate(chains):
            pad = lmax - chain["length"]
            if set(loads[k]) - set("01"):
                problems.append("call %d chain %d: load characters %s" % (number, k, sorted(set(loads[k]) - set("01"))))
            if set(loads[k][:pad]) - {"0", "1"}:
                problems.append("call %d chain %d: load padding is not 0 or 1" % (number, k))
            if set(unloads[k]) - set("LHX"):
                problems.append("call %d chain %d: unload characters %s" % (number, k, sorted(set(unloads[k]) - set("LHX"))))
            if set(unloads[k][chain["length"]:]) - {"X"}:
                problems.append("call %d chain %d: unload past the chain is not X" % (number, k))
    if problems:
        fail("scan data against the interface: %d problems, first %s" % (len(problems), "; ".join(problems[:3])))


def load_bits(call, chains, cells, offsets, lmax, short=0):
    """Value of each cell after the load: character i of a chain ends at position Lmax-1-i.

    A load short of its last edge leaves character i at position Lmax-2-i; the last cell of a full
    chain then keeps a value from before, which shifts out unseen, and gets 0 here."""
    strings = scan_strings(call, chains, "load", lmax)
    bits = [0] * len(cells)
    for k, chain in enumerate(chains):
        for position in range(chain["length"]):
            cell = offsets[k] + position
            index = lmax - 1 - short - position
            bit = index >= 0 and strings[k][index] == "1"
            bits[cell] = int(bit != cells[cell]["load_inverted"])
    return bits


def unload_expect(call, chains, cells, offsets, lmax):
    """Mask and value of each cell from the unload: character j shows position l-1-j."""
    strings = scan_strings(call, chains, "unload", lmax)
    mask = [0] * len(cells)
    value = [0] * len(cells)
    for k, chain in enumerate(chains):
        length = chain["length"]
        for j in range(length):
            cell = offsets[k] + length - 1 - j
            character = strings[k][j]
            if character in "LH":
                mask[cell] = 1
                value[cell] = int((character == "H") != cells[cell]["unload_inverted"])
    return mask, value


class SerialWriter:
    """Every tester cycle up to the end of load_unload number last_call."""

    def __init__(self, path, vectors, last_call, scan_outputs=None):
        self.scan_outputs = scan_outputs
        self.shift_masked = 0
        self.handle = open(path, "w")
        self.path = path
        self.vectors = vectors
        self.last_call = last_call
        self.rows = []
        self.pattern = None
        self.cycles = 0
        self.compared = 0
        self.masked = 0

    def add(self, cycle):
        if cycle.call > self.last_call:
            return
        if cycle.call != self.pattern:
            self.pattern = cycle.call
            self.handle.write("1 %d\n" % cycle.call)
            self.rows.append(None)
        row = self.vectors.row(cycle)
        if self.scan_outputs is not None and cycle.procedure == "load_unload":
            clock, driven, mask, expected = row
            kept = [bit and index in self.scan_outputs for index, bit in enumerate(mask)]
            self.shift_masked += sum(mask) - sum(kept)
            row = (clock, driven, kept, expected)
        text, compares, masks = self.vectors.line(row)
        self.handle.write(text)
        self.rows.append((cycle.call, cycle.procedure, cycle.step, cycle.line))
        self.cycles += 1
        self.compared += compares
        self.masked += masks

    def close(self):
        self.handle.write("0\n")
        self.handle.close()


class ParallelWriter:
    """For each load_unload followed by another: load, the vectors between them, then the cells."""

    def __init__(self, path, vectors, chains, cells, offsets, lmax, scan_enable, calls):
        self.handle = open(path, "w")
        self.path = path
        self.vectors = vectors
        self.chains = chains
        self.cells = cells
        self.offsets = offsets
        self.lmax = lmax
        self.enable_index = vectors.inputs.index(scan_enable)
        self.calls = calls
        self.current = None
        self.last_shift = None
        self.after = []
        self.records = []
        self.count = 0
        self.compared = {"output": 0, "cell": 0}
        self.masked = {"output": 0, "cell": 0}
        self.scan_outputs = {i for i, name in enumerate(vectors.outputs) if name in {c["ScanOut"] for c in chains}}
        self.short = 0
        self.unchecked = 0

    def add(self, cycle):
        if cycle.call < 0:
            text, _, _ = self.vectors.line(self.vectors.row(cycle))
            self.handle.write(text)
            self.records.append(("setup", -1, cycle.line))
            return
        if cycle.call != self.current:
            if self.current is not None:
                self.finish(self.current)
            self.current = cycle.call
            self.last_shift = None
            self.after = []
        if cycle.procedure == "load_unload":
            if self.after:
                fail("line %d: load_unload vectors after a capture in one pattern" % cycle.line)
            if cycle.last:
                self.last_shift = (self.vectors.row(cycle), cycle.line)
        else:
            self.after.append((self.vectors.row(cycle), cycle.line))

    def finish(self, number):
        if self.last_shift is None:
            fail("load_unload %d has no last shift vector" % number)
        # A load whose next vector does not pulse the clock ends one shift edge short; the edge of
        # the next load_unload then shifts once more before the first unload strobe.
        short = not self.after or self.after[0][0][0] != 2
        row, line = self.last_shift
        self.handle.write("1 %d\n" % number)
        self.records.append(("pattern", number, self.calls[number]["line"]))
        self.handle.write("2 %s %s\n" % (hex_of(row[1]), hex_of(load_bits(
            self.calls[number], self.chains, self.cells, self.offsets, self.lmax, 1 if short else 0))))
        self.records.append(("load", number, self.calls[number]["line"]))
        if short:
            self.handle.write("3 2 %s 0 0\n" % hex_of(row[1]))
            self.records.append(("load edge", number, line))
            self.short += 1
        for index, (row, line) in enumerate(self.after):
            clock, driven, mask, expected = row
            # The last cell of a full chain is not loaded after a short load, so scan_out is left to the serial run
            if short:
                mask = [bit and index_out not in self.scan_outputs for index_out, bit in enumerate(mask)]
                self.unchecked += sum(row[2]) - sum(mask)
            text, compares, masks = self.vectors.line((clock, driven, mask, expected))
            self.handle.write(text)
            self.records.append(("vector", number, line))
            self.compared["output"] += compares
            self.masked["output"] += masks
        following = self.calls[number + 1]
        mask, value = unload_expect(following, self.chains, self.cells, self.offsets, self.lmax)
        self.handle.write("4 %s %s\n" % (hex_of(mask), hex_of(value)))
        self.records.append(("read", number, following["line"]))
        self.compared["cell"] += sum(mask)
        self.masked["cell"] += len(mask) - sum(mask)
        self.count += 1

    def close(self):
        if self.after:
            fail("pattern %d captures after the last load_unload, which nothing unloads" % self.current)
        self.handle.write("0\n")
        self.handle.close()


def expand(expander, writers):
    for cycle in expander.cycles():
        for writer in writers:
            writer.add(cycle)
    for writer in writers:
        writer.close()


# Simulation

def simulate(args, name, sources, defines, plusargs, folder):
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("".join("+define+%s\n" % define for define in ["FUNCTIONAL"] + defines))
        handle.write("".join(os.path.abspath(path) + "\n" for path in sources))
    command = shlex.split(args.simulate.format(files=files, top="atpg_tb", seed=args.seed)) + plusargs
    log_path = os.path.join(folder, "run.log")
    print("simulating %s, log %s" % (name, log_path), flush=True)
    started = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    seconds = time.time() - started
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    errors = [line for line in lines if line.startswith("ATPG ERROR")]
    if result.returncode != 0 or errors or "ATPG END" not in lines:
        for line in (errors or lines[-8:]):
            print("  | " + line)
        fail("simulation %s ended with exit %d%s" % (name, result.returncode, ", " + errors[0] if errors else ""))
    print("%s simulated in %.1f s" % (name, seconds), flush=True)
    return lines, seconds


def timing_plusargs(times):
    return ["+report_limit=%d" % REPORT_LIMIT, "+scan_outputs=%s" % SCAN_OUTPUTS, "+period_ns=%g" % times["period"], "+rise_ns=%g" % times["rise"], "+fall_ns=%g" % times["fall"],
            "+apply_ns=%g" % times["apply"], "+strobe_ns=%g" % times["strobe"]]


MISMATCH = re.compile(r"ATPG MISMATCH record (\d+) pattern (-?\d+) (output|cell) (\d+) expected (\S) got (\S)")
RUN = re.compile(r"ATPG RUN records (\d+) mismatched records (\d+) mismatched bits (\d+) scan output bits (\d+)")


def describe_serial(match, rows, vectors, calls, chains):
    record, pattern, kind, index, expected, got = match.groups()
    row = rows[int(record) - 1]
    name = vectors.outputs[int(index)]
    if row is None:
        return "record %s: %s expected %s, got %s" % (record, name, expected, got)
    call, procedure, step, line = row
    detail = ""
    scan = re.fullmatch(r"scan_out\[(\d+)\]", name)
    if procedure == "load_unload" and scan:
        k = int(scan.group(1))
        step -= calls[call]["shift_start"]
        length = chains[k]["length"]
        if 0 <= step < length:
            detail = ", unload bit %d of chain %d: %s" % (step, k, chains[k]["cells"][length - 1 - step])
    if procedure == "load_unload":
        where = "unload of pattern %d (load_unload %d)" % (call - 1, call)
    else:
        where = "pattern %d %s" % (call, procedure)
    return "%s %s (line %d%s): expected %s, got %s" % (where, name, line, detail, expected, got)


def run_serial(args, sources, defines, times, writer, vectors, calls, chains, folder):
    print("serial: %d cycles, load_unload 0 to %d, %d output bits compared, %d masked" % (
        writer.cycles, writer.pattern, writer.compared, writer.masked), flush=True)
    lines, seconds = simulate(args, "serial", sources, defines, timing_plusargs(times) + ["+vectors=" + writer.path],
                              folder)
    summary = [RUN.match(line) for line in lines if RUN.match(line)]
    if len(summary) != 1:
        fail("serial run printed no summary")
    records, bad_records, bad_bits, bad_scan = (int(value) for value in summary[0].groups())
    for line in lines:
        match = MISMATCH.match(line)
        if match:
            print("  MISMATCH " + describe_serial(match, writer.rows, vectors, calls, chains))
    print("serial: %d mismatches in %d cycles, %d of them on scan outputs" % (bad_bits, bad_records, bad_scan))
    return {"calls": writer.pattern + 1, "cycles": writer.cycles, "compared": writer.compared, "masked": writer.masked,
            "mismatched_bits": bad_bits, "mismatched_cycles": bad_records, "seconds": seconds,
            "scan_bits": bad_scan, "shift_masked": writer.shift_masked}


def describe_parallel(match, records, vectors, cells):
    record, pattern, kind, index, expected, got = match.groups()
    _, _, line = records[int(record) - 1]
    if kind == "cell":
        cell = cells[int(index)]
        return "pattern %s cell %s (chain %d position %d, unload at line %d): expected %s, got %s" % (
            pattern, cell["path"], cell["chain"], cell["position"], line, expected, got)
    return "pattern %s output %s (line %d): expected %s, got %s" % (pattern, vectors.outputs[int(index)], line,
                                                                   expected, got)


def run_parallel(args, sources, defines, times, writer, vectors, cells, folder):
    print("parallel: %d patterns, %d cell bits compared, %d masked, %d output bits compared, %d masked" % (
        writer.count, writer.compared["cell"], writer.masked["cell"], writer.compared["output"],
        writer.masked["output"]), flush=True)
    print("parallel: %d loads end one edge short (no clock pulse after the shift), %d scan_out strobes after them "
          "left to the serial run" % (writer.short, writer.unchecked), flush=True)
    lines, seconds = simulate(args, "parallel", sources, defines, timing_plusargs(times) + ["+vectors=" + writer.path],
                              folder)
    summary = [RUN.match(line) for line in lines if RUN.match(line)]
    if len(summary) != 1:
        fail("parallel run printed no summary")
    _, bad_records, bad_bits, _ = (int(value) for value in summary[0].groups())
    for line in lines:
        match = MISMATCH.match(line)
        if match:
            print("  MISMATCH " + describe_parallel(match, writer.records, vectors, cells))
    return {"patterns": writer.count, "compared": writer.compared, "masked": writer.masked,
            "mismatched_bits": bad_bits, "mismatched_records": bad_records, "seconds": seconds}


# Faults

def read_fault_classes(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] != "f" or len(words) != 6 or words[3] not in ("0", "1"):
                fail("%s line %d not understood: %s" % (path, number, line.strip()))
            faults.append({"id": words[1], "site": words[2], "value": words[3], "class": words[4],
                           "first": words[5]})
    if not faults:
        fail("%s lists no fault" % path)
    return faults


def draw_faults(faults, counts, seed):
    generator = random.Random(seed)
    drawn = []
    taken = set()
    for label, count in counts:
        if label.split(":")[0] not in EXPECTED:
            fail("faults of class %s have no expected result" % label)
        # Skip the faults of an earlier draw: a cause's own draw comes after the draw of its class
        pool = [f for f in faults if (f["class"] == label or f["class"].startswith(label + ":"))
                and f["id"] not in taken]
        if not pool:
            fail("no fault of class %s in %d faults to draw from" % (label, len(faults)))
        if len(pool) < count:
            print("faults of class %s: %d in the file, all taken" % (label, len(pool)), flush=True)
        picked = generator.sample(pool, min(count, len(pool)))
        for fault in picked:
            fault["label"] = label
            taken.add(fault["id"])
        drawn += picked
        print("faults of class %s: %d drawn of %d" % (label, len(picked), len(pool)), flush=True)
    return drawn


def resolve_site(netlist, site):
    """Scope, instance and pin of a fault site such as u_ring_2/u_bank_3.u_cell/GATE."""
    head, _, pin = site.rpartition("/")
    top = netlist.top_name
    module = netlist.modules[top]
    if head in module.instances:
        return ("module", top), head, pin
    first, _, rest = head.partition("/")
    if first in module.instances and module.instances[first].master in netlist.modules:
        inner = netlist.modules[module.instances[first].master]
        if rest in inner.instances:
            return ("instance", (top, first)), rest, pin
    fail("fault site %s not found" % site)


def connect_bits(editor, module_name, instance_name, replacements):
    """Connect several pin bits of one instance anew; return their former nets."""
    module = editor.source(module_name)
    instance = module.instances[instance_name]
    bits = gate.pin_bits(instance, editor.masters, editor.netlist)
    change = editor.change(module_name, instance_name)
    former = {}
    for pin in list(replacements):
        if pin not in bits:
            direction = gate.direction(instance, pin, editor.masters, editor.netlist)
            if direction != "output":
                fail("%s has no connected pin %s" % (instance_name, pin))
            del replacements[pin]
        former[pin] = bits.get(pin)
    for base in {pin.split("[")[0] for pin in replacements}:
        keys = sorted((key for key in bits if key.split("[")[0] == base), key=gate.pin_order, reverse=True)
        pieces = [replacements.get(key) or gate.text_of(module, bits[key]) for key in keys]
        change["pins"][base] = pieces[0] if len(keys) == 1 and "[" not in keys[0] else "{%s}" % ", ".join(pieces)
    return former


def render(editor):
    """Text of the edited netlist, as the editor renders it, in one pass over each module.

    The editor splices each changed instance into the whole module text, which grows with the
    square of the changes: a load input on every scan cell took minutes."""
    parts = []
    for name in list(editor.netlist.order) + sorted(editor.clones.values()):
        module = editor.source(name)
        spans = []
        for instance_name, change in editor.changes[name].items():
            instance = module.instances[instance_name]
            spans.append((instance.span[0], instance.span[1], gate.instance_text(module, instance, change)))
        pieces = []
        position = module.start
        for start, end, new in sorted(spans):
            pieces += [module.text[position:start], new]
            position = end
        pieces.append(module.text[position:module.end])
        text = "".join(pieces)
        if name != module.name:
            text = re.sub(r"^module\s+%s\b" % re.escape(module.name), "module %s" % name, text)
        if editor.additions[name]:
            text = text[:-len("endmodule")] + "\n".join(editor.additions[name]) + "\nendmodule"
        parts.append(text)
    return "\n\n".join(parts) + "\n"


def edited_netlist(netlist, masters, cells, drawn, path):
    """Write a copy of the netlist with a load input on every scan cell and the drawn faults.

    While parallel_load is set, each cell's scan data pin takes its bit of load_bits; fault_select
    picks one fault. Every partition instance gets its own copy of the module, so that a cell's bit
    and a fault reach one instance alone. Forcing the scan data pins instead slowed every cycle of
    the simulator about fifty times."""
    editor = gate.Editor(netlist, masters)
    editor.rename_clashes()
    top = netlist.top_name
    for name, instance in netlist.modules[top].instances.items():
        if instance.master in netlist.modules:
            editor.module_of(("instance", (top, name)))
    layers = {}
    for index, cell in enumerate(cells):
        scope, instance_name, pin = resolve_site(netlist, "%s/%s" % (cell["path"], cell["load_pin"]))
        entry = layers.setdefault((editor.module_of(scope), instance_name), {}).setdefault(pin, {"load": None, "faults": []})
        entry["load"] = index
    for number, fault in enumerate(drawn, 1):
        scope, instance_name, pin = resolve_site(netlist, fault["site"])
        fault["number"] = number
        entry = layers.setdefault((editor.module_of(scope), instance_name), {}).setdefault(pin, {"load": None, "faults": []})
        entry["faults"].append((number, fault["value"]))
    serial = 0
    for (module_name, instance_name), pins in layers.items():
        module = editor.source(module_name)
        instance = module.instances[instance_name]
        replacements = {}
        for pin in pins:
            serial += 1
            replacements[pin] = "atpg_edit_%d" % serial
            editor.additions[module_name].append(" wire %s;" % replacements[pin])
        former = connect_bits(editor, module_name, instance_name, replacements)
        for pin, layer in pins.items():
            wire = replacements.get(pin)
            net = former[pin]
            chosen = "".join("(%s == %d) ? 1'b%s : " % (FAULT_SELECT, number, value) for number, value in layer["faults"])
            kind = gate.direction(instance, pin, masters, netlist)
            if kind == "input":
                text = "1'bz" if net is None else gate.text_of(module, net)
                if layer["load"] is not None:
                    text = "(atpg_tb.parallel_load ? atpg_tb.load_bits[%d] : %s)" % (layer["load"], text)
                editor.additions[module_name].append(" assign %s = %s%s;" % (wire, chosen, text))
            elif kind == "output" and layer["load"] is None:
                if net is None or isinstance(net, tuple):
                    print("fault site %s/%s drives no net, so its faults change nothing" % (instance_name, pin))
                    continue
                editor.additions[module_name].append(" assign %s = %s%s;" % (gate.text_of(module, net), chosen, wire))
            else:
                fail("pin %s of %s: direction %s not expected" % (pin, instance_name, kind))
    with open(path, "w") as handle:
        handle.write(render(editor))
    print("netlist copy %s: load inputs on %d cells, %d faults, %d partition copies made unique" % (
        path, len(cells), len(drawn), len(editor.clones)), flush=True)


FAULT = re.compile(r"ATPG FAULT (\d+) (FAILS|PASSES) record (\d+) pattern (-?\d+)")


def run_faults(args, netlist, masters, cells, sources_of, defines, times, parallel_path, serial_path, folder):
    faults = read_fault_classes(args.fault_classes)
    counts = []
    for item in args.fault_counts.split(","):
        label, _, count = item.partition("=")
        counts.append((label, int(count)))
    print("fault draw seed %d from %s" % (args.fault_seed, args.fault_classes), flush=True)
    drawn = draw_faults(faults, counts, args.fault_seed)
    if not drawn:
        fail("no fault drawn")
    copy = os.path.join(folder, "netlist.v")
    edited_netlist(netlist, masters, cells, drawn, copy)
    sources = sources_of(copy)

    # Chain test faults on the serial chain test, every other on the parallel patterns
    # A lockup latch enable stuck open keeps the shift right in logic but takes away its hold margin,
    # so those faults run on the chain test as well.
    groups = [("parallel", parallel_path, [f for f in drawn if not f["class"].startswith("DI")]),
              ("serial", serial_path, [f for f in drawn if f["class"].startswith(CHAIN_TEST_CLASSES)])]
    disagreements = []
    outcomes = []
    total = 0.0
    for mode, vectors_path, group in groups:
        if not group:
            continue
        list_path = os.path.join(folder, "faults_%s.txt" % mode)
        with open(list_path, "w") as handle:
            handle.write("0\n" + "".join("%d\n" % f["number"] for f in group))
        lines, seconds = simulate(args, "faults_%s" % mode, sources, defines,
                                  timing_plusargs(times) + ["+vectors=" + vectors_path, "+faults=" + list_path,
                                                            "+stop_first"],
                                  os.path.join(folder, mode))
        total += seconds
        results = {}
        for line in lines:
            match = FAULT.match(line)
            if match:
                results[int(match.group(1))] = (match.group(2), int(match.group(4)))
        if results.get(0, ("", 0))[0] != "PASSES":
            fail("the fault copy fails its %s patterns with no fault selected" % mode)
        for fault in group:
            if fault["number"] not in results:
                fail("no result for fault %s" % fault["id"])
            verdict, pattern = results[fault["number"]]
            want = EXPECTED[fault["class"].split(":")[0]]
            agree = verdict == want
            note = ""
            if fault["label"] == "DT" and verdict == "FAILS" and fault["first"] != "-" and str(pattern) != fault["first"]:
                note = " (first detecting pattern in the file: %s)" % fault["first"]
            outcome = "detected at pattern %d" % pattern if verdict == "FAILS" else "passes up to pattern %d" % pattern
            if mode == "serial" and not fault["class"].startswith("DI"):
                note += " (chain test)"
            text = "fault %s %s s-a-%s %s: %s%s" % (fault["id"], fault["site"], fault["value"], fault["class"],
                                                 outcome, note)
            print(("%s " % ("AGREE" if agree else "DISAGREE")) + text, flush=True)
            outcomes.append((fault, verdict, pattern, agree))
            if not agree:
                disagreements.append(text)
    return outcomes, disagreements, total


# Bad case

def shift_count(path, scan_in):
    """Characters of the first load of a chain, which set the shifts of every load_unload."""
    with open(path) as handle:
        text = handle.read()
    start = text.find('Call "load_unload"')
    match = re.compile(r'"%s"\s*=\s*([^;]*);' % re.escape(scan_in)).search(text, start) if start >= 0 else None
    if match is None:
        fail("%s: no load of %s in a load_unload call" % (path, scan_in))
    return len(re.sub(r"\s+", "", match.group(1)))


def write_flipped(source, target, calls, chains, lmax):
    """Copy the file with one unmasked unload bit flipped: the first one unloaded after pattern 2's capture."""
    number = 3 if len(calls) > 3 else len(calls) - 1
    call = calls[number]
    for k, chain in enumerate(chains):
        data = call["data"][chain["ScanOut"]]
        for j, character in enumerate(data):
            if character in "LH":
                break
        else:
            continue
        break
    else:
        fail("no unmasked unload bit to flip")
    with open(source) as handle:
        lines = handle.readlines()
    # Find the parameter in the text of that Call and flip its j-th data character
    start = call["line"] - 1
    name = chain["ScanOut"]
    pattern = re.compile(r'"%s"\s*=' % re.escape(name))
    for index in range(start, len(lines)):
        match = pattern.search(lines[index])
        if match:
            break
    else:
        fail("parameter %s of the Call at line %d not found" % (name, call["line"]))
    seen = -1
    position = match.end()
    while True:
        while position >= len(lines[index]):
            index += 1
            position = 0
        character = lines[index][position]
        if character in "LHX":
            seen += 1
            if seen == j:
                flipped = "H" if character == "L" else "L"
                lines[index] = lines[index][:position] + flipped + lines[index][position + 1:]
                break
        elif character == ";":
            fail("parameter %s ended before bit %d" % (name, j))
        position += 1
    with open(target, "w") as handle:
        handle.writelines(lines)
    print("bad case %s: unload bit %d of %s in load_unload %d flipped from %s to %s (cell %s)" % (
        target, j, name, number, character, flipped, chain["cells"][chain["length"] - 1 - j]), flush=True)


def main():
    parser = argparse.ArgumentParser(description="Apply the scan patterns to the flat netlist and compare.")
    parser.add_argument("--stil", required=True, help="pattern file")
    parser.add_argument("--top-netlist", help="netlist of the top level, whose partitions are black boxes")
    parser.add_argument("--ring-netlist", required=True, help="netlist of the partition")
    parser.add_argument("--top-settings", default="flow/acamar_dls/settings.tcl")
    parser.add_argument("--ring-settings", default="flow/dls_ring/settings.tcl")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in place of its inputs")
    parser.add_argument("--serial-patterns", type=int, default=16,
                        help="ATPG patterns applied serially after the chain and reset tests (-1: all)")
    parser.add_argument("--fault-classes", help="fault_classes.txt of the generator")
    parser.add_argument("--fault-counts", default="DT=20,AU=5,DI=3,DR=3,RE=2,TI=2,AU:test_mode_constant=2,"
                        "AU:lockup_timing_only=2,AU:memory_shadow=1")
    parser.add_argument("--fault-seed", type=int, default=1)
    parser.add_argument("--write-flipped", help="write a copy of the pattern file with one expected bit flipped, then stop")
    parser.add_argument("--delay", default="0.05", help="ns on each register output")
    parser.add_argument("--shift-scan-outputs-only", action="store_true",
                        help="compare only the scan outputs in load_unload vectors of the serial run, where the "
                             "file leaves the other outputs at their capture strobes")
    parser.add_argument("--report-limit", type=int, default=40, help="mismatching bits printed a run")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds a run")
    args = parser.parse_args()

    global REPORT_LIMIT, SCAN_OUTPUTS
    REPORT_LIMIT = args.report_limit
    started = time.time()
    try:
        os.makedirs(args.out, exist_ok=True)
        top_settings = gate.read_settings(args.top_settings)
        ring_settings = gate.read_settings(args.ring_settings)
        lockup = ring_settings["scan_lockup"]
        chains = int(ring_settings["scan_chains"])
        macros = sorted(set(ring_settings["kit_macros"].split() +
                            (top_settings["kit_macros"].split() if args.top_netlist else [])))
        defines = gate.design_defines(args.design) if args.top_netlist else []

        # Read the file
        print("reading %s" % args.stil, flush=True)
        stil = read_stil(args.stil)
        longest = max(chain["length"] for chain in stil.chains)
        lmax = shift_count(args.stil, stil.chains[0]["ScanIn"])
        if lmax < longest:
            fail("load_unload shifts %d times, fewer than the longest chain's %d cells" % (lmax, longest))
        print("%d signals, %d chains, longest %d, %d shifts a load" % (len(stil.signals), len(stil.chains), longest,
                                                                      lmax), flush=True)
        if args.write_flipped:
            expander = Expander(stil)
            expand(expander, [])
            check_scan_data(expander.calls, stil.chains, lmax)
            write_flipped(args.stil, args.write_flipped, expander.calls, stil.chains, lmax)
            return 0

        # Netlists, chains and waveforms
        paths = ([args.top_netlist] if args.top_netlist else []) + [args.ring_netlist]
        for path in paths:
            if not os.path.isfile(path):
                fail("netlist %s not found" % path)
        netlist = gate.Netlist(paths)
        # Keep the top's name: the parser finds it anew on each call
        netlist.top_name = netlist.top()
        module = netlist.modules[netlist.top_name]
        clock, inputs, outputs = check_signals(stil, module)
        times, clock_map, input_maps, output_maps = waveform_times(stil, clock, inputs, outputs)
        print("waveforms: %g ns cycle, %s rises at %g ns and falls at %g ns, inputs at %g ns, strobe at %g ns" % (
            times["period"], clock, times["rise"], times["fall"], times["apply"], times["strobe"]), flush=True)
        if times["unknown"]:
            print("waveforms: the inputs are driven unknown (N) from %s ns until %g ns; the simulation holds the "
                  "last value there instead, since rst_n would otherwise be unknown in every cycle" % (
                      "/".join("%g" % t for t in times["unknown"]), times["apply"]), flush=True)
        cells_models = reset_x_sim.delayed_cells(args.out, args.delay)
        memories = gate.kit_memory_models(macros)
        masters = gate.library_pins(cells_models + memories)
        cells, offsets = chain_cells(stil, netlist, masters, lockup, chains)
        inverted = sum(1 for cell in cells if cell["load_inverted"] or cell["unload_inverted"])
        print("%d scan cells in %d chains (longest %d), %d behind an inversion" % (
            len(cells), chains, lmax, inverted), flush=True)
        scan_enable = "scan_en"
        if scan_enable not in inputs:
            fail("no scan_en input")

        # Vector files, in one pass over the patterns
        vectors = Vectors(clock, inputs, outputs, clock_map, input_maps, output_maps)
        expander = Expander(stil)
        for folder in ("serial", "parallel", "faults"):
            os.makedirs(os.path.join(args.out, folder), exist_ok=True)
        last_serial = args.serial_patterns + 2 if args.serial_patterns >= 0 else 1 << 30
        scan_outputs = {i for i, name in enumerate(outputs) if name in {c["ScanOut"] for c in stil.chains}}
        SCAN_OUTPUTS = hex_of([int(i in scan_outputs) for i in range(len(outputs))])
        serial_writer = SerialWriter(os.path.join(args.out, "serial", "serial.vectors"), vectors, last_serial,
                                     scan_outputs if args.shift_scan_outputs_only else None)
        chain_writer = SerialWriter(os.path.join(args.out, "faults", "serial.vectors"), vectors, 1)
        parallel_writer = ParallelWriter(os.path.join(args.out, "parallel", "parallel.vectors"), vectors, stil.chains,
                                         cells, offsets, lmax, scan_enable, expander.calls)
        expand(expander, [serial_writer, chain_writer, parallel_writer])
        calls = expander.calls
        print("%d load_unload calls, %d tester cycles%s" % (
            len(calls), expander.count, ", %d group parameters given by a lone #" % expander.whole_group_parameters
            if expander.whole_group_parameters else ""), flush=True)
        if len(calls) < 3:
            fail("%d load_unload calls: the chain test, the reset test and an unload are the least" % len(calls))
        check_scan_data(calls, stil.chains, lmax)

        # Netlist copies and generated wrapper
        copy = os.path.join(args.out, "netlist.v")
        editor = gate.Editor(netlist, masters)
        renamed = editor.rename_clashes()
        with open(copy, "w") as handle:
            handle.write(render(editor))
        wrapper = os.path.join(args.out, "atpg_dut.sv")
        write_wrapper(wrapper, module, clock, inputs, outputs, cells, netlist, masters, args.stil)
        print("netlist copy %s (%d instances renamed), wrapper %s" % (copy, renamed, wrapper), flush=True)
        load_copy = os.path.join(args.out, "parallel", "netlist.v")
        edited_netlist(netlist, masters, cells, [], load_copy)

        def sources_of(netlist_copy):
            return cells_models + memories + [netlist_copy, wrapper, HARNESS]

        sizes = ["ATPG_INPUTS=%d" % len(inputs), "ATPG_OUTPUTS=%d" % len(outputs), "ATPG_CELLS=%d" % len(cells)]
        defines = defines + sizes

        serial = run_serial(args, sources_of(copy), defines, times, serial_writer, vectors, calls, stil.chains,
                            os.path.join(args.out, "serial"))
        parallel = run_parallel(args, sources_of(load_copy), defines, times, parallel_writer, vectors, cells,
                                os.path.join(args.out, "parallel"))

        outcomes = []
        disagreements = []
        fault_seconds = 0.0
        if args.fault_classes:
            outcomes, disagreements, fault_seconds = run_faults(
                args, netlist, masters, cells, sources_of, defines, times, parallel_writer.path, chain_writer.path,
                os.path.join(args.out, "faults"))
    except (ValidationError, StilError, gate.NetlistError, subprocess.TimeoutExpired, OSError, KeyError,
            ValueError) as error:
        print("FAIL pattern validation could not run: %s" % error)
        print("ATPG VALIDATION FAIL (%.0f s)" % (time.time() - started))
        return 1

    # Summary
    print("serial: %d load_unload calls, %d cycles, %d output bits compared, %d masked, %d mismatches "
          "(%d on scan outputs) (%.1f s)" % (serial["calls"], serial["cycles"], serial["compared"], serial["masked"],
                                            serial["mismatched_bits"], serial["scan_bits"], serial["seconds"]))
    if serial["shift_masked"]:
        print("serial: %d strobes of other outputs in load_unload vectors not compared (--shift-scan-outputs-only)" %
              serial["shift_masked"])
    print("parallel: %d patterns, %d cell bits compared, %d masked, %d output bits compared, %d masked, "
          "%d mismatches (%.1f s)" % (parallel["patterns"], parallel["compared"]["cell"], parallel["masked"]["cell"],
                                      parallel["compared"]["output"], parallel["masked"]["output"],
                                      parallel["mismatched_bits"], parallel["seconds"]))
    if outcomes:
        by_label = {}
        for fault, verdict, _, agree in outcomes:
            entry = by_label.setdefault(fault["label"], [set(), set()])
            entry[0].add(fault["id"])
            if not agree:
                entry[1].add(fault["id"])
        print("faults (seed %d): %s (%.1f s)" % (args.fault_seed, ", ".join(
            "%s %d injected, %d disagree" % (label, len(injected), len(bad))
            for label, (injected, bad) in by_label.items()), fault_seconds))
    failures = []
    if serial["mismatched_bits"]:
        failures.append("%d serial mismatches" % serial["mismatched_bits"])
    if parallel["mismatched_bits"]:
        failures.append("%d parallel mismatches" % parallel["mismatched_bits"])
    if disagreements:
        failures.append("%d faults disagree with their class" % len(disagreements))
    if failures:
        print("ATPG VALIDATION FAIL: %s (%.0f s)" % (", ".join(failures), time.time() - started))
        return 1
    print("ATPG VALIDATION PASS (%.0f s)" % (time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Stuck-at pattern generation

import argparse
import ctypes
import json
import os
import sys
import time

import numpy as np
from pysat.solvers import Solver

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import capture_model as capture  # noqa: E402
import stil  # noqa: E402

DETECTED = ("DT", "DI", "DR")
EXCLUDED = ("UU", "TI", "BL", "RE")
FREE_UNKNOWN = 1
FREE_HOLDS = 2


def open_class(name):
    """Pre-class of a fault that the generator decides: -- alone or with the cause that it checks."""
    return name.split(":")[0] == "--"


def log(message):
    print(message, flush=True)


class Engine:
    def __init__(self, library, types, fanins):
        lib = ctypes.CDLL(library)
        pointer = ctypes.c_void_p
        lib.engine_new.restype = pointer
        for name in ("engine_free", "engine_observe", "engine_freeable", "engine_faults", "engine_reset_faults",
                     "engine_status", "engine_set_detected", "engine_simulate", "engine_values",
                     "engine_cone_clauses", "engine_cone_inputs"):
            getattr(lib, name).restype = None
        self.lib = lib
        starts = np.zeros(len(types) + 1, dtype=np.int32)
        starts[1:] = np.cumsum([len(f) for f in fanins])
        flat = np.fromiter((v for f in fanins for v in f), dtype=np.int32, count=int(starts[-1]))
        codes = np.array(types, dtype=np.int32)
        self.count = len(types)
        self.handle = pointer(lib.engine_new(ctypes.c_int(len(types)), self.ints(codes), self.ints(starts), self.ints(flat)))

    @staticmethod
    def ints(array):
        return array.ctypes.data_as(ctypes.POINTER(ctypes.c_int))

    @staticmethod
    def words(array):
        return array.ctypes.data_as(ctypes.POINTER(ctypes.c_uint64))

    def observe(self, nodes):
        nodes = np.array(nodes, dtype=np.int32)
        self.lib.engine_observe(self.handle, ctypes.c_int(len(nodes)), self.ints(nodes))

    def freeable(self, nodes):
        nodes = np.array(nodes, dtype=np.int32)
        self.lib.engine_freeable(self.handle, ctypes.c_int(len(nodes)), self.ints(nodes))

    def faults(self, nodes, values):
        self.fault_nodes = np.array(nodes, dtype=np.int32)
        self.fault_values = np.array(values, dtype=np.int32)
        self.lib.engine_faults(self.handle, ctypes.c_int(len(nodes)), self.ints(self.fault_nodes), self.ints(self.fault_values))

    def reset_faults(self):
        self.lib.engine_reset_faults(self.handle)

    def status(self):
        count = len(self.fault_nodes)
        detected = np.zeros(count, dtype=np.int32)
        first = np.zeros(count, dtype=np.int32)
        possible = np.zeros(count, dtype=np.int32)
        self.lib.engine_status(self.handle, self.ints(detected), self.ints(first), self.ints(possible))
        return detected, first, possible

    def set_detected(self, faults, value):
        faults = np.array(faults, dtype=np.int32)
        self.lib.engine_set_detected(self.handle, ctypes.c_int(len(faults)), self.ints(faults), ctypes.c_int(value))

    def simulate(self, patterns, nodes, ones, zeros):
        self.lib.engine_simulate(self.handle, ctypes.c_int(patterns), ctypes.c_int(len(nodes)), self.ints(nodes),
                                 self.words(ones), self.words(zeros))

    def values(self, nodes):
        ones = np.zeros(len(nodes), dtype=np.uint64)
        zeros = np.zeros(len(nodes), dtype=np.uint64)
        self.lib.engine_values(self.handle, ctypes.c_int(len(nodes)), self.ints(nodes), self.words(ones), self.words(zeros))
        return ones, zeros

    def fault_simulate(self, base, threads):
        return self.lib.engine_fault_simulate(self.handle, ctypes.c_int(base), ctypes.c_int(threads))

    def cone(self, node, value, flags):
        size = self.lib.engine_cone(self.handle, ctypes.c_int(node), ctypes.c_int(value), ctypes.c_int(flags))
        if size < 0:
            return None
        flat = np.zeros(size, dtype=np.int32)
        self.lib.engine_cone_clauses(self.handle, self.ints(flat))
        inputs = self.lib.engine_cone_input_count(self.handle)
        nodes = np.zeros(inputs, dtype=np.int32)
        ones = np.zeros(inputs, dtype=np.int32)
        zeros = np.zeros(inputs, dtype=np.int32)
        self.lib.engine_cone_inputs(self.handle, self.ints(nodes), self.ints(ones), self.ints(zeros))
        return flat, nodes, ones, zeros


def split_clauses(flat):
    ends = np.flatnonzero(flat == 0)
    values = flat.tolist()
    clauses = []
    start = 0
    for end in ends.tolist():
        clauses.append(values[start:end])
        start = end + 1
    return clauses


class Generator:
    def __init__(self, args, model, faults):
        self.args = args
        self.model = model
        self.faults = faults
        self.nprng = np.random.Generator(np.random.PCG64(args.seed))

        # view of the ports
        types = [capture.TYPE_CODE[t] for t in model.types]
        self.unknown_pis = set()
        if args.no_ports:
            for node, _, kind in model.pis:
                if kind == "func":
                    types[node] = capture.TYPE_CODE["X"]
                    self.unknown_pis.add(node)
        self.inputs = [node for node, _, _ in model.pis if node not in self.unknown_pis]
        self.inputs += [cell[3] for cell in model.cells]
        self.input_nodes = np.array(self.inputs, dtype=np.int32)
        self.input_index = {node: i for i, node in enumerate(self.inputs)}
        self.observed_pos = [(node, port) for node, port, kind in model.pos if not (args.no_ports and kind == "func")]
        observed = [node for node, _ in self.observed_pos] + [cell[4] for cell in model.cells]

        self.engine = Engine(args.library, types, model.fanins)
        self.engine.observe(observed)
        self.engine.freeable([node for node, port, _ in model.holds if port not in args.keep_hold])

        # targets: representatives that the generator decides
        by_id = {f[0]: f for f in faults}
        self.faults_by_id = by_id
        self.rep = {}
        for f in faults:
            rep = f[4]
            seen = 0
            while by_id[rep][4] != rep and seen < 64:
                rep = by_id[rep][4]
                seen += 1
            self.rep[f[0]] = rep
        self.targets = [f for f in faults if f[0] == f[4] and open_class(f[5]) and f[3] >= 0]
        self.nodeless = [f for f in faults if f[0] == f[4] and open_class(f[5]) and f[3] < 0]
        self.engine.faults([f[3] for f in self.targets], [f[2] for f in self.targets])
        self.target_class = {}
        self.patterns = []
        self.sat_calls = 0
        self.sat_time = 0.0
        self.compact_tries = 0

    # Fault-simulate patterns (rows of 0/1) in blocks of 64
    def simulate_block(self, block, base):
        count = len(block)
        padded = np.zeros((64, len(self.inputs)), dtype=np.uint8)
        padded[:count] = block
        ones = np.packbits(padded, axis=0, bitorder="little").T.copy().view("<u8").reshape(-1)
        self.engine.simulate(count, self.input_nodes, ones, ~ones)
        return self.engine.fault_simulate(base, self.args.threads)

    def random_phase(self):
        kept = []
        open_count = len(self.targets)
        blocks = 0
        while blocks < self.args.random_blocks:
            block = self.nprng.integers(0, 2, size=(64, len(self.inputs)), dtype=np.uint8)
            base = 1_000_000 * (blocks + 1)
            found = self.simulate_block(block, base)
            blocks += 1
            detected, first, _ = self.engine.status()
            used = sorted({int(x) - base for x in first[(first >= base) & (first < base + 64)]})
            kept.extend(block[used])
            open_count -= found
            log("random block %d: %d detected, %d patterns kept, %d open" % (blocks, found, len(used), open_count))
            if found < self.args.random_yield * 64:
                break
        self.patterns.extend(kept)
        return blocks

    # Solve one fault's cone; returns (status, cube) with status True, False or None (undecided)
    # With slots given, a cube that fits none of them is solved again under each slot's values.
    def solve(self, node, value, flags, want_cube, slots=None):
        cone = self.engine.cone(node, value, flags)
        if cone is None:
            return "unobserved", None, None
        flat, nodes, ones, zeros = cone
        started = time.time()
        place = None
        with Solver(name=self.args.solver, bootstrap_with=split_clauses(flat)) as solver:
            if want_cube:
                solver.set_phases([-int(v) for v in ones] + [-int(v) for v in zeros])
            solver.conf_budget(self.args.conflicts)
            solver.prop_budget(self.args.propagations)
            result = solver.solve_limited()
            cube = None
            if result and want_cube:
                columns = np.array([self.input_index[int(n)] for n in nodes], dtype=np.int64)
                cube = self.cube_of(solver, columns, ones, zeros)
                place = self.fit(slots or [], cube)
                tries = 0
                for number in reversed(range(len(slots or []))):
                    if place is not None or tries >= self.args.compact_tries:
                        break
                    slot = slots[number]
                    current = slot[columns]
                    fixed = current >= 0
                    if not fixed.any():
                        continue
                    tries += 1
                    assumptions = np.where(current[fixed] == 1, ones[fixed], zeros[fixed]).tolist()
                    solver.conf_budget(self.args.compact_conflicts)
                    solver.prop_budget(self.args.propagations // 10)
                    if solver.solve_limited(assumptions=assumptions):
                        cube = self.cube_of(solver, columns, ones, zeros)
                        place = number
                self.compact_tries += tries
        self.sat_calls += 1
        spent = time.time() - started
        self.sat_time += spent
        if spent > self.args.slow:
            log("slow cone: node %d stuck-at %d, flags %d, %d clause literals, %.1f s, result %s"
                % (node, value, flags, len(flat), spent, result))
        return result, cube, place

    @staticmethod
    def cube_of(solver, columns, ones, zeros):
        truth = np.array(solver.get_model(), dtype=np.int64) > 0
        high = truth[ones - 1]
        low = truth[zeros - 1]
        chosen = high | low
        return columns[chosen], high[chosen].astype(np.int8)

    @staticmethod
    def fit(slots, cube):
        columns, values = cube
        for number, slot in enumerate(slots):
            current = slot[columns]
            if np.all((current < 0) | (current == values)):
                return number
        return None

    def classify_untestable(self, node, value, pre_class):
        free, _, _ = self.solve(node, value, FREE_UNKNOWN, False)
        if free is None:
            return "AB:proof_effort"
        if free:
            return "AU:memory_shadow"
        held, _, _ = self.solve(node, value, FREE_UNKNOWN | FREE_HOLDS, False)
        if held is None:
            return "AB:proof_effort"
        if held:
            return "AU:test_mode_constant"
        # A lockup latch held open without any effect on the unload still loses its hold margin
        if pre_class == "--:lockup_open":
            return "AU:lockup_timing_only"
        return "RE"

    def flush(self, slots, targeted):
        if not slots:
            return
        block = self.nprng.integers(0, 2, size=(len(slots), len(self.inputs)), dtype=np.uint8)
        for row, slot in enumerate(slots):
            care = slot >= 0
            block[row, care] = slot[care]
        base = len(self.patterns)
        self.simulate_block(block, base)
        detected, first, _ = self.engine.status()
        missed = [t for t in targeted if not detected[t]]
        if missed:
            raise RuntimeError("fault %d got a test cube but its pattern does not detect it"
                               % self.targets[missed[0]][0])
        self.patterns.extend(block)

    def deterministic_phase(self):
        detected, _, _ = self.engine.status()
        order = [i for i in range(len(self.targets)) if not detected[i]]
        # Take the faults in a seeded random order, so that the cubes that share a pattern come from
        # every partition copy instead of one copy after the other.
        self.nprng.shuffle(order)
        slots = []
        targeted = []
        started = time.time()
        for done, index in enumerate(order):
            if done % 500 == 0:
                log("deterministic: %d of %d faults, %d patterns, %.1f s" % (done, len(order), len(self.patterns) + len(slots),
                                                                              time.time() - started))
            if self.engine_detected(index):
                continue
            fault = self.targets[index]
            result, cube, place = self.solve(fault[3], fault[2], 0, True, slots)
            if result == "unobserved":
                self.target_class[index] = "AU:unobserved"
                self.engine.set_detected([index], 1)
                continue
            if result is None:
                self.target_class[index] = "AB:effort"
                self.engine.set_detected([index], 1)
                continue
            if not result:
                self.target_class[index] = self.classify_untestable(fault[3], fault[2], fault[5])
                self.engine.set_detected([index], 1)
                continue
            columns, values = cube
            if place is not None:
                slots[place][columns] = values
            else:
                if len(slots) == 64:
                    self.flush(slots, targeted)
                    slots, targeted = [], []
                slot = np.full(len(self.inputs), -1, dtype=np.int8)
                slot[columns] = values
                slots.append(slot)
            targeted.append(index)
            if len(targeted) >= self.args.batch:
                self.flush(slots, targeted)
                slots, targeted = [], []
        self.flush(slots, targeted)
        # release the settled untestable faults so that the final passes see every target
        self.engine.set_detected(list(self.target_class), 0)

    def engine_detected(self, index):
        return self.engine.lib.engine_is_detected(self.engine.handle, ctypes.c_int(index)) != 0

    # Simulate the patterns in the order given; returns the first-detecting pattern of each target
    def simulate_all(self, patterns):
        self.engine.reset_faults()
        for base in range(0, len(patterns), 64):
            self.simulate_block(np.array(patterns[base:base + 64]), base)
        return self.engine.status()

    def compact(self):
        before = len(self.patterns)
        detected_before, _, _ = self.simulate_all(self.patterns)
        reverse = self.patterns[::-1]
        detected, first, _ = self.simulate_all(reverse)
        if int(detected.sum()) != int(detected_before.sum()):
            raise RuntimeError("reverse-order simulation detects %d faults, forward %d" % (detected.sum(), detected_before.sum()))
        useful = sorted(set(int(x) for x in first[detected != 0]))
        kept = [reverse[i] for i in useful][::-1]
        self.patterns = kept
        log("reverse-order simulation: %d of %d patterns kept" % (len(kept), before))

    def run(self):
        log("%d faults, %d targets, %d inputs, %d nodes" % (len(self.faults), len(self.targets), len(self.inputs),
                                                           self.engine.count))
        blocks = self.random_phase()
        self.random_blocks = blocks
        self.random_patterns = len(self.patterns)
        self.deterministic_phase()
        self.compact()
        detected, first, possible = self.simulate_all(self.patterns)
        self.detected, self.first, self.possible = detected, first, possible


# Class of every fault
def classify(generator):
    targets = generator.targets
    result = {}
    for i, fault in enumerate(targets):
        found = generator.target_class.get(i)
        if generator.detected[i]:
            if found and not found.startswith("AB"):
                raise RuntimeError("fault %d was proved %s but a pattern detects it" % (fault[0], found))
            result[fault[0]] = ("DT", int(generator.first[i]) + 2)
        elif found in ("RE",) or (found or "").startswith("AB"):
            result[fault[0]] = (found, None)
        elif generator.possible[i] >= 0:
            result[fault[0]] = ("PD:unknown_response", None)
        elif found:
            result[fault[0]] = (found, None)
        else:
            raise RuntimeError("fault %d is neither detected nor classified" % fault[0])
    for fault in generator.nodeless:
        result[fault[0]] = ("AB:no_model_node", None)

    implied = {"DI": 0, "DR": 1}
    classes = []
    for fault in generator.faults:
        own = fault[5]
        if open_class(own):
            rep = generator.rep[fault[0]]
            if rep in result:
                name, first = result[rep]
            else:
                name = generator.faults_by_id[rep][5]
                first = implied.get(name.split(":")[0])
                if open_class(name):
                    raise RuntimeError("fault %d has representative %d, which has no class" % (fault[0], rep))
        else:
            name, first = own, implied.get(own.split(":")[0])
        classes.append((fault, name, first))
    return classes


def tally(entries):
    counts = {}
    for name in entries:
        counts[name] = counts.get(name, 0) + 1
    base = {}
    for name, count in counts.items():
        key = name.split(":")[0]
        base[key] = base.get(key, 0) + count
    total = len(entries)
    detected = sum(base.get(k, 0) for k in DETECTED)
    excluded = sum(base.get(k, 0) for k in EXCLUDED)
    return {
        "faults": total,
        "classes": dict(sorted(base.items())),
        "causes": dict(sorted(counts.items())),
        "detected": detected,
        "fault_coverage": round(100.0 * detected / total, 3) if total else None,
        "test_coverage": round(100.0 * detected / (total - excluded), 3) if total > excluded else None,
    }


def summarize(classes):
    summary = {
        "uncollapsed": tally([name for _, name, _ in classes]),
        "collapsed": tally([name for fault, name, _ in classes if fault[0] == fault[4]]),
        "partitions": {},
    }
    parts = sorted({capture.partition_of(fault[1]) for fault, _, _ in classes})
    for part in parts:
        if part == "top":
            continue
        chosen = [(fault, name) for fault, name, _ in classes if capture.partition_of(fault[1]) == part]
        summary["partitions"][part] = {
            "uncollapsed": tally([name for _, name in chosen]),
            "collapsed": tally([name for fault, name in chosen if fault[0] == fault[4]]),
        }
    return summary


# Port bits in netlist order
def netlist_ports(path, top):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
    import gate_netlist
    netlist = gate_netlist.Netlist([path])
    if top not in netlist.modules:
        raise capture.ModelError("%s has no module %s" % (path, top))
    module = netlist.modules[top]
    inputs, outputs = [], []
    for port in module.ports:
        bounds = module.widths.get(port)
        bits = [port] if bounds is None else ["%s[%d]" % (port, b) for b in gate_netlist.range_bits(bounds)]
        (inputs if module.directions.get(port) == "input" else outputs).extend(bits)
    return inputs, outputs


def model_ports(model, clock):
    inputs, outputs = [clock], []
    for _, port, _ in model.pis + model.holds:
        if port not in inputs:
            inputs.append(port)
    for _, port, _ in model.pos:
        if port not in outputs:
            outputs.append(port)
    for length, scan_in, scan_out in model.chains.values():
        if scan_in not in inputs:
            inputs.append(scan_in)
        if scan_out not in outputs:
            outputs.append(scan_out)
    return inputs, outputs


def unpack(ones, zeros, count):
    one = np.unpackbits(ones.view(np.uint8).reshape(-1, 8), axis=1, bitorder="little")[:, :count].T
    zero = np.unpackbits(zeros.view(np.uint8).reshape(-1, 8), axis=1, bitorder="little")[:, :count].T
    values = np.full(one.shape, 2, dtype=np.uint8)
    values[one == 1] = 1
    values[zero == 1] = 0
    return values


def write_patterns(generator, args, path):
    model = generator.model
    if args.netlist:
        inputs, outputs = netlist_ports(args.netlist, model.top)
    else:
        inputs, outputs = model_ports(model, args.clock)
    known = set(inputs) | set(outputs)
    for port in [p for _, p, _ in model.pis + model.holds + model.pos] + \
            [c[1] for c in model.chains.values()] + [c[2] for c in model.chains.values()]:
        if port not in known:
            raise capture.ModelError("port %s of the model is not a port of the netlist" % port)
    if args.clock not in inputs:
        raise capture.ModelError("clock %s is not an input" % args.clock)

    # chains in scan_in to scan_out order
    chains = []
    by_chain = {}
    for row, cell in enumerate(model.cells):
        by_chain.setdefault(cell[1], {})[cell[2]] = row
    for index in sorted(model.chains):
        length, scan_in, scan_out = model.chains[index]
        rows = [by_chain[index][p] for p in range(length)]
        chains.append({"index": index, "scan_in": scan_in, "scan_out": scan_out,
                       "cells": [model.cells[r][6] for r in rows], "rows": rows})
    lmax = max(len(c["cells"]) for c in chains)
    # One shift more than the longest chain: some lockup latches take their clock behind a clock
    # gate, so after a capture with that gate off they miss the first character of the load.
    shifts = lmax + 1

    load_chars = np.frombuffer(b"01", dtype=np.uint8)
    unload_chars = np.frombuffer(b"LHX", dtype=np.uint8)
    for chain in chains:
        chain["columns"] = np.array([generator.input_index[model.cells[r][3]] for r in chain["rows"]], dtype=np.int64)
        chain["rows"] = np.array(chain["rows"], dtype=np.int64)

    def load_text(chain, values, fill="0"):
        pad = shifts - len(chain["cells"])
        return fill * pad + load_chars[np.asarray(values, dtype=np.int64)[::-1]].tobytes().decode()

    def unload_text(chain, values):
        pad = shifts - len(chain["cells"])
        return unload_chars[np.asarray(values, dtype=np.int64)[::-1]].tobytes().decode() + "X" * pad

    # flush and reset test values by chain position
    flush = []
    for chain in chains:
        length = len(chain["cells"])
        flush.append([int("0011"[(length - 1 - p) % 4]) for p in range(length)])
    reset_unload = []
    for chain in chains:
        rows = chain["rows"]
        values = []
        for position in range(len(rows)):
            # The reset test leaves its last shift pending, so the first edge of the next load_unload
            # shifts once more: each cell shows the reset value of the cell before it, and a cell
            # behind a lockup latch shows the 1 that the closed latch held through the reset pulse.
            if position == 0:
                values.append(1)
            elif capture.partition_of(model.cells[rows[position]][6]) != capture.partition_of(model.cells[rows[position - 1]][6]):
                values.append(1)
            else:
                values.append(model.cells[rows[position - 1]][5])
        reset_unload.append(values)

    hold_value = {port: value for _, port, value in model.holds}
    pi_names = [name for name in inputs if name != args.clock]
    pi_column = []
    for name in pi_names:
        node = next((n for n, p, _ in model.pis if p == name), None)
        if node is not None and node in generator.input_index:
            pi_column.append(("pattern", generator.input_index[node]))
        elif name in hold_value:
            pi_column.append(("fixed", str(hold_value[name])))
        else:
            pi_column.append(("fixed", "0"))
    po_nodes = {port: node for node, port in generator.observed_pos}
    po_list = [po_nodes.get(name) for name in outputs]
    po_query = np.array([n for n in po_list if n is not None], dtype=np.int32)
    ppo_query = np.array([cell[4] for cell in model.cells], dtype=np.int32)

    setup = {port: str(value) for port, value in hold_value.items()}
    setup[args.scan_enable] = "1"
    masked = 0
    note = "Generated by scripts/atpg/generate.py, seed %d, %d threads%s" % (
        args.seed, args.threads, ", no-ports view" if args.no_ports else "")
    with open(path, "w") as handle:
        writer = stil.Writer(handle, model.top, args.clock, args.scan_enable, setup, inputs, outputs, chains, lmax, note)
        writer.annotate("pattern 0 chain_test")
        writer.load_unload([load_text(c, f) for c, f in zip(chains, flush)], ["X" * shifts for _ in chains])
        writer.annotate("pattern 1 reset_test")
        # The padding is 1 too, so that every lockup latch also holds 1 through the reset pulse
        writer.load_unload([load_text(c, [1] * len(c["cells"]), "1") for c in chains],
                           [unload_text(c, f) for c, f in zip(chains, flush)])
        unobserved = "X" * len(outputs)
        writer.vector([(args.clock, "0"), (args.reset, "0"), ("_po", unobserved)])
        writer.vector([(args.clock, "0"), (args.reset, "1"), ("_po", unobserved)])
        writer.vector([(args.clock, "0"), ("_po", unobserved)])
        previous = reset_unload
        patterns = generator.patterns
        for base in range(0, len(patterns), 64):
            block = np.array(patterns[base:base + 64])
            count = len(block)
            padded = np.zeros((64, len(generator.inputs)), dtype=np.uint8)
            padded[:count] = block
            ones = np.packbits(padded, axis=0, bitorder="little").T.copy().view("<u8").reshape(-1)
            generator.engine.simulate(count, generator.input_nodes, ones, ~ones)
            cell_values = unpack(*generator.engine.values(ppo_query), count)
            po_values = unpack(*generator.engine.values(po_query), count) if len(po_query) else None
            for k in range(count):
                number = base + k + 2
                row = block[k]
                writer.annotate("pattern %d" % number)
                loads = [load_text(c, row[c["columns"]]) for c in chains]
                unloads = [unload_text(c, v) for c, v in zip(chains, previous)]
                writer.load_unload(loads, unloads)
                pi_text = "".join(str(int(row[v])) if kind == "pattern" else v for kind, v in pi_column)
                po_text = []
                column = 0
                for node in po_list:
                    if node is None:
                        po_text.append("X")
                    else:
                        po_text.append("LHX"[po_values[k, column]])
                        column += 1
                writer.capture(pi_text, "".join(po_text))
                previous = [cell_values[k, c["rows"]] for c in chains]
                masked += int(sum(np.count_nonzero(v == 2) for v in previous))
        writer.annotate("final unload")
        writer.load_unload([load_text(c, [0] * len(c["cells"])) for c in chains],
                           [unload_text(c, v) for c, v in zip(chains, previous)])
        writer.close()
    cycles = 3 + shifts + (shifts + 3) + len(patterns) * (shifts + 1) + shifts
    return {"longest_chain": lmax, "masked_unload_bits": masked, "test_cycles": cycles,
            "test_time_us": round(cycles * 20e-3, 3)}


def table(header, rows):
    widths = [max(len(str(r[i])) for r in [header] + rows) for i in range(len(header))]
    rule = " ".join("=" * w for w in widths)
    line = lambda r: " ".join(str(v).ljust(w) for v, w in zip(r, widths)).rstrip()
    return [rule, line(header), rule] + [line(r) for r in rows] + [rule]


def write_report(path, summary):
    top = summary["top"]
    lines = ["Stuck-at patterns of %s%s" % (top, " (no-ports view)" if summary["no_ports"] else ""), ""]
    lines.append("The generator wrote %d patterns (%d random patterns kept before compaction). The longest chain has "
                 "%d cells, so the test takes %d cycles (%.1f us at 50 MHz). The expected unload holds %d masked bits."
                 % (summary["patterns"], summary["random_patterns"], summary["longest_chain"], summary["test_cycles"],
                    summary["test_time_us"], summary["masked_unload_bits"]))
    lines.append("The run took %.1f s with seed %d and %d threads (%d SAT calls, %.1f s in the solver)." % (
        summary["run_time_s"], summary["seed"], summary["threads"], summary["sat_calls"], summary["sat_time_s"]))
    lines.append("")
    keys = sorted(set(summary["uncollapsed"]["classes"]) | set(summary["collapsed"]["classes"]))
    rows = [[k, summary["uncollapsed"]["classes"].get(k, 0), summary["collapsed"]["classes"].get(k, 0)] for k in keys]
    rows.append(["all", summary["uncollapsed"]["faults"], summary["collapsed"]["faults"]])
    for name, key in (("fault coverage", "fault_coverage"), ("test coverage", "test_coverage")):
        rows.append([name, "%.3f %%" % summary["uncollapsed"][key], "%.3f %%" % summary["collapsed"][key]])
    lines += table(["Class", "Uncollapsed", "Collapsed"], rows)
    if summary["partitions"]:
        lines.append("")
        rows = [[part, "%.3f %%" % e["uncollapsed"]["fault_coverage"], "%.3f %%" % e["uncollapsed"]["test_coverage"],
                 "%.3f %%" % e["collapsed"]["test_coverage"]] for part, e in summary["partitions"].items()]
        lines += table(["Partition", "Fault coverage", "Test coverage", "Collapsed test coverage"], rows)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Stuck-at pattern generation on a capture model")
    parser.add_argument("--model", required=True)
    parser.add_argument("--faults", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--library", required=True, help="compiled fault simulator (libfsim.so)")
    parser.add_argument("--netlist", help="netlist whose top ports the STIL signals list")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--reset", default="rst_n")
    parser.add_argument("--keep-hold", nargs="*", default=["scan_en"],
                        help="hold ports that stay at their value when test-mode constants are freed")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--solver", default="g4")
    parser.add_argument("--conflicts", type=int, default=20000)
    parser.add_argument("--random-blocks", type=int, default=64)
    parser.add_argument("--random-yield", type=float, default=10.0,
                        help="random blocks stop when they detect fewer faults than this per pattern")
    parser.add_argument("--batch", type=int, default=1024)
    parser.add_argument("--compact-tries", type=int, default=8,
                        help="open patterns that a cube is solved again for before it opens one of its own")
    parser.add_argument("--compact-conflicts", type=int, default=1000)
    parser.add_argument("--propagations", type=int, default=20_000_000)
    parser.add_argument("--slow", type=float, default=2.0, help="log the cones whose solving takes longer (s)")
    parser.add_argument("--no-ports", action="store_true", help="func inputs unknown and func outputs unobserved")
    args = parser.parse_args()

    started = time.time()
    try:
        model = capture.read_model(args.model)
        faults = capture.read_faults(args.faults)
    except (capture.ModelError, OSError) as error:
        print("error: %s" % error, file=sys.stderr)
        return 1
    log("read %s: %d nodes, %d cells, %d faults (%.1f s)" % (args.model, len(model.types), len(model.cells),
                                                              len(faults), time.time() - started))
    os.makedirs(args.out, exist_ok=True)
    generator = Generator(args, model, faults)
    generator.run()
    classes = classify(generator)

    with open(os.path.join(args.out, "fault_classes.txt"), "w") as handle:
        handle.write("# Generated by scripts/atpg/generate.py from %s\n" % args.model)
        for fault, name, first in classes:
            handle.write("f %d %s %d %s %s\n" % (fault[0], fault[1], fault[2], name, "-" if first is None else first))
    try:
        timing = write_patterns(generator, args, os.path.join(args.out, "patterns.stil"))
    except capture.ModelError as error:
        print("error: %s" % error, file=sys.stderr)
        return 1

    summary = {"top": model.top, "no_ports": args.no_ports, "patterns": len(generator.patterns),
               "random_patterns": generator.random_patterns, "random_blocks": generator.random_blocks}
    summary.update(timing)
    summary.update(summarize(classes))
    summary.update({"targets": len(generator.targets), "sat_calls": generator.sat_calls,
                    "compaction_solves": generator.compact_tries,
                    "sat_time_s": round(generator.sat_time, 2), "run_time_s": round(time.time() - started, 2),
                    "threads": args.threads, "seed": args.seed, "conflict_limit": args.conflicts})
    with open(os.path.join(args.out, "summary.json"), "w") as handle:
        json.dump(summary, handle, indent=1)
        handle.write("\n")
    write_report(os.path.join(args.out, "report.txt"), summary)
    with open(os.path.join(args.out, "report.txt")) as handle:
        sys.stdout.write(handle.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# Scan shift simulation of the netlists

import argparse
import os
import random
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gate  # noqa: E402

HARNESS = "tests/netlist/netlist_tb.sv"
CLOCK_GATE = "tests/netlist/clock_gate.v"


def chain_pattern(seed, k, random_bits):
    """A walking one and a walking zero, then random bits, different for each chain."""
    generator = random.Random(seed * 100 + k)
    bits = [0] * 8 + [1] + [0] * 8 + [1] * 8 + [0] + [1] * 8
    return bits + [generator.randint(0, 1) for _ in range(random_bits)]


def offsets(observed, expected):
    """Every cycle at which the whole expected stream starts in the observed one."""
    found = []
    for start in range(len(observed) - len(expected) + 1):
        if observed[start:start + len(expected)] == expected:
            found.append(start)
    return found


def run_design(name, netlists, chains, args, masters, top_settings, ring_settings, lockup, cells):
    """Trace, build and shift one design; return the number of failed chains."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    started = time.time()
    print("== %s: %s" % (name, " ".join(netlists)), flush=True)

    # Copy the netlist with the edits and trace the copy
    copy = os.path.join(folder, "netlist.v")
    gate.prepare(netlists, masters, args.edits, top_settings, ring_settings, lockup, copy)
    netlist = gate.Netlist([copy])
    top = netlist.top()
    rules = gate.ChainRules(lockup, netlist, masters)
    connectivities = gate.connectivities_of(netlist, masters)
    traced = []
    failed = 0
    for k in range(chains):
        elements, problem = gate.trace_chain(rules, connectivities, top, k)
        length = gate.chain_length(elements)
        inverted = elements[-1][2] if elements and not problem else False
        lockups = sum(1 for kind, _, _ in elements if kind == "lockup")
        blocks = [path for kind, path, _ in elements if kind == "block"]
        if problem:
            print("FAIL chain %d trace: %s" % (k, problem), flush=True)
            failed += 1
            traced.append(None)
        else:
            print("chain %d traced: %d flip-flops, %d lockup latches%s%s" % (
                k, length, lockups, ", through " + " ".join(blocks) if blocks else "",
                ", inverted" if inverted else ""), flush=True)
            traced.append((length, inverted))

    # Patterns, one bit of each chain a cycle
    patterns = [chain_pattern(args.seed, k, args.random_bits) for k in range(chains)]
    longest = max([t[0] for t in traced if t] + [0])
    cycles = longest + len(patterns[0]) + args.margin
    pattern_file = os.path.join(folder, "pattern.hex")
    with open(pattern_file, "w") as handle:
        for index in range(cycles):
            value = 0
            for k in range(chains):
                if index < len(patterns[k]):
                    value |= patterns[k][index] << k
            handle.write("%02x\n" % value)

    # Build and run
    sources = [cells, CLOCK_GATE] + gate.kit_memory_models(args.macros) + [copy, HARNESS]
    defines = ["PARTITION"] if top == top_settings["partition_master"] else args.defines
    binary = gate.verilate(sources, "netlist_tb", defines, args.builds, name, args.jobs,
                           os.path.join(folder, "build.log"))
    observed_file = os.path.join(folder, "observed.hex")
    if os.path.exists(observed_file):
        os.remove(observed_file)
    command = [binary, "+test=scan", "+pattern=" + pattern_file, "+observed=" + observed_file,
               "+cycles=%d" % cycles, "+period_ns=%s" % args.period_ns,
               "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
    run_start = time.time()
    with open(os.path.join(folder, "run.log"), "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    print("shifted %d cycles at %s ns in %.1f s" % (cycles, args.period_ns, time.time() - run_start), flush=True)
    if result.returncode != 0 or not os.path.exists(observed_file):
        print("FAIL %s: the simulation ended with %d, see %s" % (name, result.returncode, os.path.join(folder, "run.log")))
        return chains
    with open(observed_file) as handle:
        words = [line.strip() for line in handle if line.strip()]
    if len(words) != cycles:
        print("FAIL %s: %d of %d cycles observed" % (name, len(words), cycles))
        return chains
    values = []
    for word in words:
        try:
            values.append(int(word, 16))
        except ValueError:
            print("FAIL %s: unreadable scan_out value %s" % (name, word))
            return chains

    # Compare each chain
    for k in range(chains):
        stream = [(value >> k) & 1 for value in values]
        found = offsets(stream, patterns[k])
        found_inverted = offsets(stream, [1 - bit for bit in patterns[k]])
        if traced[k] is None:
            print("FAIL chain %d: pattern found after %s cycles, inverted after %s, with no traced length" % (
                k, found or "no", found_inverted or "no"))
            continue
        length, inverted = traced[k]
        expected = found_inverted if inverted else found
        if expected == [length] and not (found_inverted if not inverted else found):
            print("PASS chain %d: the pattern leaves scan_out[%d] after exactly %d cycles" % (k, k, length), flush=True)
        else:
            print("FAIL chain %d: traced length %d, pattern found after %s cycles, inverted after %s" % (
                k, length, found or "no", found_inverted or "no"), flush=True)
            failed += 1
    print("%s done in %.1f s" % (name, time.time() - started), flush=True)
    return failed


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the netlists.")
    gate.common_arguments(parser)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell models")
    parser.add_argument("--designs", default="top,ring", help="top (flat top level), ring (partition alone)")
    parser.add_argument("--period-ns", default="20.0", help="shift clock period (50 MHz)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--random-bits", type=int, default=96)
    parser.add_argument("--margin", type=int, default=16)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    started = time.time()
    args.builds = args.builds or os.path.join(os.path.dirname(os.path.abspath(args.out)), "verilator")
    try:
        args.defines = gate.design_defines(args.design)
        top_settings = gate.read_settings(args.top_settings)
        ring_settings = gate.read_settings(args.ring_settings)
        lockup = ring_settings["scan_lockup"]
        chains = int(top_settings["scan_chains"])
        if int(ring_settings["scan_chains"]) != chains:
            gate.fail("the levels have %s and %s chains" % (top_settings["scan_chains"], ring_settings["scan_chains"]))
        args.macros = sorted(set(top_settings["kit_macros"].split() + ring_settings["kit_macros"].split()))
        cells = os.path.join(args.out, "cells", "cells.v")
        gate.write_cell_models(args.liberty, cells)
        masters = gate.library_pins([cells, CLOCK_GATE] + gate.kit_memory_models(args.macros))
        print("cell models from %s: %d cells" % (args.liberty, len(masters)), flush=True)

        designs = []
        for word in args.designs.split(","):
            if word == "top":
                if not args.top_netlist:
                    gate.fail("no top netlist given")
                designs.append(("flat_top", [args.top_netlist, args.ring_netlist]))
            elif word == "ring":
                designs.append(("partition", [args.ring_netlist]))
            else:
                gate.fail("design %s not understood" % word)
        for _, paths in designs:
            for path in paths:
                if not os.path.isfile(path):
                    gate.fail("netlist %s not found" % path)

        failed = 0
        for name, paths in designs:
            failed += run_design(name, paths, chains, args, masters, top_settings, ring_settings, lockup, cells)
    except (gate.NetlistError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print("FAIL scan shift check could not run: %s" % error)
        print("SCAN SHIFT FAIL (%.0f s)" % (time.time() - started))
        return 1

    checked = chains * len(designs)
    if failed:
        print("SCAN SHIFT FAIL: %d of %d chains (%.0f s)" % (failed, checked, time.time() - started))
        return 1
    print("SCAN SHIFT PASS: %d chains in %d designs (%.0f s)" % (checked, len(designs), time.time() - started))
    return 0


if __name__ == "__main__":
    sys.exit(main())

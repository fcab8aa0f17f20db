#!/usr/bin/env python3
# Memory BIST simulation of the flat netlist

import argparse
import os
import re
import subprocess
import sys
import time
import tomllib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gate  # noqa: E402

HARNESS = "tests/netlist/netlist_tb.sv"
CLOCK_GATE = "tests/netlist/clock_gate.v"
MACROS = 19


def cycle_limit(path):
    """The specification's limit on the cycles from the start write to bist_done."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_bist_cycles" and "max" in goal:
            return int(goal["max"])
    gate.fail("%s gives no limit for bench_bist_cycles" % path)


def run_bist(name, edits, args, masters, top_settings, ring_settings, lockup, cells):
    """Build and run BIST on one copy of the flat netlist; return its findings."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    print("== %s" % name, flush=True)
    edits_file = os.path.join(folder, "edits.txt")
    with open(edits_file, "w") as handle:
        handle.write("".join(line + "\n" for line in edits))
    copy = os.path.join(folder, "netlist.v")
    gate.prepare([args.top_netlist, args.ring_netlist], masters, edits_file, top_settings, ring_settings, lockup, copy)

    sources = [cells, CLOCK_GATE] + gate.kit_memory_models(args.macros) + [copy, HARNESS]
    binary = gate.verilate(sources, "netlist_tb", [], args.builds, name, args.jobs,
                           os.path.join(folder, "build.log"))

    start = time.time()
    command = [binary, "+test=bist", "+period_ns=%s" % args.period_ns, "+limit=%d" % (2 * args.limit),
               "+verilator+rand+reset+2", "+verilator+seed+%d" % args.seed]
    log_path = os.path.join(folder, "run.log")
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    print("ran in %.1f s, log %s" % (time.time() - start, log_path), flush=True)
    for line in lines:
        if line.startswith("BIST") or line.startswith("bist_cycles"):
            print("  " + line, flush=True)

    found = {"errors": [line for line in lines if "ERROR" in line], "status": result.returncode}
    for key, pattern in (("cycles", r"bist_cycles (\d+)"), ("status_word", r"BIST status ([0-9a-fA-F]+)"),
                         ("fail_lo", r"BIST fail_lo ([0-9a-fA-F]+)"), ("fail_hi", r"BIST fail_hi ([0-9a-fA-F]+)")):
        values = [re.fullmatch(pattern, line) for line in lines]
        values = [match.group(1) for match in values if match]
        if len(values) == 1:
            found[key] = int(values[0], 10 if key == "cycles" else 16)
    if "fail_lo" in found and "fail_hi" in found:
        found["fails"] = found["fail_lo"] | ((found["fail_hi"] & 0x7) << 16)
    return found


def fail_list(mask):
    return [m for m in range(MACROS) if mask >> m & 1]


def main():
    parser = argparse.ArgumentParser(description="Run memory BIST through the router link on the flat netlist.")
    gate.common_arguments(parser)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell models")
    parser.add_argument("--limits", default="signoff/acamar_dls.limits.toml")
    parser.add_argument("--fault", default="stuck macro:12 A_DOUT[5] 0",
                        help="edit of the fault run, which must fail exactly its macro")
    parser.add_argument("--period-ns", default="7.142")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    started = time.time()
    args.builds = args.builds or os.path.join(os.path.dirname(os.path.abspath(args.out)), "verilator")
    problems = []
    try:
        if not args.top_netlist:
            gate.fail("no top netlist given")
        for path in (args.top_netlist, args.ring_netlist):
            if not os.path.isfile(path):
                gate.fail("netlist %s not found" % path)
        args.limit = cycle_limit(args.limits)
        top_settings = gate.read_settings(args.top_settings)
        ring_settings = gate.read_settings(args.ring_settings)
        lockup = ring_settings["scan_lockup"]
        args.macros = sorted(set(top_settings["kit_macros"].split() + ring_settings["kit_macros"].split()))
        cells = os.path.join(args.out, "cells", "cells.v")
        gate.write_cell_models(args.liberty, cells)
        masters = gate.library_pins([cells, CLOCK_GATE] + gate.kit_memory_models(args.macros))
        print("cell models from %s: %d cells; cycle limit %d" % (args.liberty, len(masters), args.limit), flush=True)
        edits = gate.read_edits(args.edits)
        fault_macro = re.search(r"\bmacro:(\d+)\b", args.fault)
        if not fault_macro:
            gate.fail("the fault %s names no macro" % args.fault)
        fault_macro = int(fault_macro.group(1))

        # Clean run: every macro passes within the limit
        clean = run_bist("flat_top", edits, args, masters, top_settings, ring_settings, lockup, cells)
        if clean["errors"] or clean["status"] != 0:
            problems.append("run: %s" % ("; ".join(clean["errors"][:3]) or "exit %d" % clean["status"]))
        if "fails" not in clean or "cycles" not in clean or "status_word" not in clean:
            problems.append("run: no complete result")
        else:
            passed = clean["fails"] == 0 and clean["status_word"] >> 2 & 3 == 3
            print("%s all 19 macros: fail bits %s, STATUS %04x" % (
                "PASS" if passed else "FAIL", fail_list(clean["fails"]) or "none", clean["status_word"]), flush=True)
            if not passed:
                problems.append("macros failed: %s" % fail_list(clean["fails"]))
            within = clean["cycles"] < args.limit
            print("%s bist_cycles %d, limit %d" % ("PASS" if within else "FAIL", clean["cycles"], args.limit), flush=True)
            if not within:
                problems.append("bist_cycles %d over %d" % (clean["cycles"], args.limit))

        # Fault run: exactly the faulty macro fails
        faulty = run_bist("flat_top_fault", edits + [args.fault], args, masters, top_settings, ring_settings, lockup, cells)
        if "fails" not in faulty:
            problems.append("fault run: no complete result (%s)" % "; ".join(faulty["errors"][:2]))
        else:
            exact = faulty["fails"] == 1 << fault_macro
            print("%s fault run (%s): fail bits %s, expected [%d]" % (
                "PASS" if exact else "FAIL", args.fault, fail_list(faulty["fails"]) or "none", fault_macro), flush=True)
            if not exact:
                problems.append("fault run showed %s, not [%d]" % (fail_list(faulty["fails"]), fault_macro))
    except (gate.NetlistError, subprocess.TimeoutExpired, OSError, KeyError) as error:
        problems.append("could not run: %s" % error)

    seconds = time.time() - started
    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        print("BIST NETLIST FAIL (%.0f s)" % seconds)
        return 1
    print("bist_cycles %d" % clean["cycles"])
    print("BIST NETLIST PASS: 19 macros pass in %d cycles, the fault shows macro %d alone (%.0f s)" % (
        clean["cycles"], fault_macro, seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())

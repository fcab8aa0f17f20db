#!/usr/bin/env python3
# Unknown control outputs after reset, in four states

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gate_netlist as gate  # noqa: E402

HARNESS = "tests/netlist/reset_x_tb.sv"
KIT_CELLS = os.path.join("sg13g2_stdcell", "verilog")

# Outputs of the kit's flip-flop and latch models, which get a delay in the run-time copy
REGISTER_OUTPUT = re.compile(r"^(\s*buf\s*)(\((?:Q|Q_N), int_fwire_IQN?\);)", re.M)


def delayed_cells(out, delay):
    """Copy the kit's cell models with a delay on every register output.

    Without it a zero-delay netlist races: a flip-flop behind a clock gate or a longer clock
    branch sees its clock after another flip-flop has already changed its data."""
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", KIT_CELLS)
    source = os.path.join(folder, "sg13g2_stdcell.v")
    primitives = os.path.join(folder, "sg13g2_udp.v")
    for path in (source, primitives):
        if not os.path.isfile(path):
            gate.fail("kit cell models missing: %s" % path)
    with open(source) as handle:
        text = handle.read()
    text, count = REGISTER_OUTPUT.subn(lambda m: "%s#(%s) %s" % (m.group(1), delay, m.group(2)), text)
    if count == 0:
        gate.fail("no register outputs found in %s" % source)
    copy = os.path.join(out, "cells", "sg13g2_stdcell.v")
    os.makedirs(os.path.dirname(copy), exist_ok=True)
    with open(copy, "w") as handle:
        handle.write("// Run-time copy of %s with %s ns on each register output\n" % (source, delay))
        handle.write(text)
    print("cell models: %d register outputs delayed by %s ns in %s" % (count, delay, copy), flush=True)
    return [primitives, copy]


def rtl_sources(design_file):
    with open(design_file) as handle:
        design = json.load(handle)
    files = design.get("files", [])
    missing = [path for path in files if not os.path.isfile(path)]
    if not files or missing:
        gate.fail("RTL missing: %s" % (" ".join(missing) or "no files in %s" % design_file))
    return files


def run(name, sources, args):
    """Run the harness in the simulator and return the pass flag."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    files = os.path.join(folder, "files.f")
    with open(files, "w") as handle:
        handle.write("".join("+define+%s\n" % define for define in ["FUNCTIONAL"] + args.defines))
        handle.write("".join(os.path.abspath(path) + "\n" for path in sources))
    command = shlex.split(args.simulate.format(files=files, top="reset_x_tb", seed=args.seed))
    command += ["+cycles=%d" % args.cycles]
    log_path = os.path.join(folder, "run.log")
    print("== %s: %d files, log %s" % (name, len(sources), log_path), flush=True)
    start = time.time()
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    with open(log_path, errors="replace") as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith("XCHECK"):
            print("  " + line, flush=True)
    verdicts = [line for line in lines if line in ("XCHECK PASS", "XCHECK FAIL")]
    passed = result.returncode == 0 and verdicts == ["XCHECK PASS"]
    print("%s %s: %s in %.1f s" % ("PASS" if passed else "FAIL", name,
          verdicts[0] if verdicts else "no verdict, exit %d" % result.returncode, time.time() - start), flush=True)
    if not verdicts:
        for line in lines[-5:]:
            print("  | " + line)
    return passed


def main():
    parser = argparse.ArgumentParser(description="Check that no control output is unknown after reset.")
    gate.common_arguments(parser)
    parser.add_argument("--simulate", required=True,
                        help="simulator command with {files}, {top} and {seed} in place of its inputs")
    parser.add_argument("--designs", default="netlist,rtl", help="netlist (flat top), rtl")
    parser.add_argument("--cycles", type=int, default=600)
    parser.add_argument("--delay", default="0.05", help="ns on each register output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    started = time.time()
    results = []
    try:
        args.defines = gate.design_defines(args.design)
        top_settings = gate.read_settings(args.top_settings)
        ring_settings = gate.read_settings(args.ring_settings)
        macros = sorted(set(top_settings["kit_macros"].split() + ring_settings["kit_macros"].split()))
        memories = gate.kit_memory_models(macros)
        cells = delayed_cells(args.out, args.delay)
        for word in args.designs.split(","):
            if word == "netlist":
                if not args.top_netlist:
                    gate.fail("no top netlist given")
                for path in (args.top_netlist, args.ring_netlist):
                    if not os.path.isfile(path):
                        gate.fail("netlist %s not found" % path)
                masters = gate.library_pins(cells + memories)
                copy = os.path.join(args.out, "netlist", "netlist.v")
                gate.prepare([args.top_netlist, args.ring_netlist], masters, args.edits, top_settings,
                             ring_settings, ring_settings["scan_lockup"], copy)
                results.append(("flat netlist", run("netlist", cells + memories + [copy, HARNESS], args)))
            elif word == "rtl":
                if args.edits:
                    gate.fail("edits apply to netlists only")
                results.append(("RTL", run("rtl", rtl_sources(args.design) + memories + cells + [HARNESS], args)))
            else:
                gate.fail("design %s not understood" % word)
    except (gate.NetlistError, subprocess.TimeoutExpired, OSError, KeyError, ValueError) as error:
        print("FAIL reset check could not run: %s" % error)
        print("RESET X FAIL (%.0f s)" % (time.time() - started))
        return 1

    seconds = time.time() - started
    failed = [name for name, passed in results if not passed]
    if failed or not results:
        print("RESET X FAIL: %s (%.0f s)" % (", ".join(failed) or "nothing run", seconds))
        return 1
    print("RESET X PASS: no unknown control output after reset in %s (%.0f s)" % (
        " and ".join(name for name, _ in results), seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())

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
import bist_sequence as sequence  # noqa: E402
import gate_netlist as gate  # noqa: E402

CLOCK_GATE = "tests/netlist/clock_gate.v"
MAX_STEPS = 64

# Step program of the testbench
# Each line of the step file is one step: kind (1 write, 2 poll, 3 read), packet, mask and three
# return packets. A poll ends at the second or third return and expects the second; a read
# expects the first.
STEP_WRITE = 1
STEP_POLL = 2
STEP_READ = 3

TESTBENCH = """\
// BIST sequence testbench of the flat netlist, written by scripts/bist_netlist_sim.py
`timescale 1ns/1ps

module bist_tb;

  localparam int MAX_STEPS = %(max_steps)d;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         rtin_valid = 1'b0;
  logic [39:0]  rtin_data = '0;
  wire          rtin_ready;
  wire          rtout_valid;
  wire  [39:0]  rtout_data;
  wire          fb_ready;
  wire  [3:0]   dr_valid;
  wire  [15:0]  dr_word;
  wire  [511:0] dr_data;
  wire  [7:0]   scan_out;
  real          period_ns = 7.142;
  longint       cycle = 0;
  logic [207:0] steps [MAX_STEPS];

  %(top)s dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .rtin_valid  (rtin_valid),
    .rtin_data   (rtin_data),
    .rtin_ready  (rtin_ready),
    .rtout_valid (rtout_valid),
    .rtout_data  (rtout_data),
    .rtout_ready (1'b1),
    .tick        (1'b0),
    .fb_valid    (1'b0),
    .fb_synapse  (%(synapse_bits)d'd0),
    .fb_later    (1'b0),
    .fb_ready    (fb_ready),
    .dr_valid    (dr_valid),
    .dr_word     (dr_word),
    .dr_data     (dr_data),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // Clock
  initial begin
    void'($value$plusargs("period_ns=%%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Step to the next falling edge, where the testbench drives and samples
  task automatic next_cycle();
    @(negedge clk);
    cycle++;
  endtask

  // Send one packet; it transfers at the rising edge at which rtin_ready is high
  task automatic send(input logic [39:0] packet, output longint accepted);
    rtin_valid = 1'b1;
    rtin_data = packet;
    while (!rtin_ready) begin
      next_cycle();
    end
    accepted = cycle;
    next_cycle();
    rtin_valid = 1'b0;
  endtask

  task automatic receive(output logic [39:0] packet);
    int waited = 0;
    while (!rtout_valid) begin
      next_cycle();
      waited++;
      if (waited > 1000) begin
        $display("BIST ERROR no return packet after 1000 cycles");
        $finish;
      end
    end
    packet = rtout_data;
    next_cycle();
  endtask

  function automatic bit agrees(input logic [39:0] value, input logic [39:0] expected, input logic [39:0] mask);
    return ((value ^ expected) & mask) == 40'd0;
  endfunction

  // Run the steps after reset
  initial begin
    string       step_file;
    longint      limit = 40000;
    longint      written = 0;
    longint      accepted;
    int          running;
    logic [7:0]  kind;
    logic [39:0] packet;
    logic [39:0] mask;
    logic [39:0] first;
    logic [39:0] second;
    logic [39:0] third;
    logic [39:0] response;
    if (!$value$plusargs("steps=%%s", step_file)) begin
      $display("BIST ERROR no +steps file");
      $finish;
    end
    void'($value$plusargs("limit=%%d", limit));
    for (int index = 0; index < MAX_STEPS; index++) begin
      steps[index] = '0;
    end
    $readmemh(step_file, steps);

    // Reset, then wait for the link
    repeat (8) next_cycle();
    rst_n = 1'b1;
    while (!rtin_ready) begin
      next_cycle();
      if (cycle > 2000) begin
        $display("BIST ERROR rtin_ready still low %%0d cycles after reset", cycle);
        $finish;
      end
    end
    $display("BIST ready after %%0d cycles", cycle);

    for (int index = 0; index < MAX_STEPS; index++) begin
      {kind, packet, mask, first, second, third} = steps[index];
      if (kind == 8'd0) begin
        break;
      end
      if (kind == 8'd%(write)d) begin
        send(packet, written);
        $display("BIST step %%0d write %%h accepted at cycle %%0d", index + 1, packet, written);
      end else if (kind == 8'd%(poll)d) begin
        running = 0;
        forever begin
          send(packet, accepted);
          receive(response);
          if (agrees(response, second, mask) || agrees(response, third, mask)) begin
            break;
          end
          if (!agrees(response, first, mask)) begin
            $display("BIST ERROR step %%0d returned %%h, neither running nor done", index + 1, response);
            break;
          end
          running++;
          if (accepted - written > limit) begin
            $display("BIST ERROR step %%0d still running %%0d cycles after the write", index + 1, accepted - written);
            $finish;
          end
        end
        $display("BIST step %%0d poll %%h: %%0d returns running, then %%h at cycle %%0d", index + 1, packet, running,
                 response, accepted);
        $display("bist_cycles %%0d", accepted - written);
        if (!agrees(response, second, mask)) begin
          $display("BIST ERROR step %%0d returned %%h, expected %%h under %%h", index + 1, response, second, mask);
        end
      end else begin
        send(packet, accepted);
        receive(response);
        $display("BIST step %%0d read %%h returned %%h", index + 1, packet, response);
        if (!agrees(response, first, mask)) begin
          $display("BIST ERROR step %%0d returned %%h, expected %%h under %%h", index + 1, response, first, mask);
        end
      end
    end
    $display("BIST END at cycle %%0d", cycle);
    $finish;
  end

endmodule
"""


def testbench_text(netlist):
    """The testbench for the netlist's top module, with its fb_synapse width."""
    top = netlist.modules[netlist.top()]
    if "fb_synapse" not in top.widths:
        gate.fail("%s has no fb_synapse bus" % top.name)
    high, low = top.widths["fb_synapse"]
    return TESTBENCH % {"max_steps": MAX_STEPS, "write": STEP_WRITE, "poll": STEP_POLL, "read": STEP_READ,
                        "top": top.name, "synapse_bits": abs(high - low) + 1}


def cycle_limit(path):
    """The specification's limit on the cycles from the start write to bist_done."""
    with open(path, "rb") as handle:
        limits = tomllib.load(handle)
    for goal in limits.get("goal", []):
        if goal.get("figure") == "bench_bist_cycles" and "max" in goal:
            return int(goal["max"])
    gate.fail("%s gives no limit for bench_bist_cycles" % path)


def write_steps(data, failing, path):
    """Write the step program of one run: the source's packets and the returns that it expects."""
    returns = sequence.fail_returns(data, failing)
    lines = []
    for step in data["step"]:
        packet = step["packet"]
        if step["action"] == "write":
            fields = (STEP_WRITE, packet, 0, 0, 0, 0)
        elif step["action"] == "poll":
            done, other = (step["done_fail"], step["done_pass"]) if failing else (step["done_pass"], step["done_fail"])
            fields = (STEP_POLL, packet, step["mask"], step["busy"], done, other)
        else:
            fields = (STEP_READ, packet, step["mask"], returns[step["register"]], 0, 0)
        lines.append("// step %d: %s" % (step["number"], step["meaning"]))
        lines.append("%02X%010X%010X%010X%010X%010X" % fields)
    if len(data["step"]) >= MAX_STEPS:
        gate.fail("%d steps, the testbench takes %d" % (len(data["step"]), MAX_STEPS - 1))
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def instance_master(netlist, path):
    """Master of the instance at a dotted path from the top, through partition instances."""
    module = netlist.modules[netlist.top()]
    rest = path
    while True:
        if rest in module.instances:
            return module.instances[rest].master
        for name, instance in module.instances.items():
            if rest.startswith(name + ".") and instance.master in netlist.modules:
                module = netlist.modules[instance.master]
                rest = rest[len(name) + 1:]
                break
        else:
            return None


def check_table(data, netlist, swaps):
    """Find each macro of the table at its path in the flat netlist.

    swaps maps a cell of the table to the one that a derivative holds in its place."""
    problems = []
    for macro in data["macro"]:
        master = instance_master(netlist, macro["path"])
        cell = swaps.get(macro["cell"], macro["cell"])
        if master != cell:
            problems.append("table: bit %d names %s, which the netlist has as %s" % (
                macro["bit"], macro["path"], master or "no instance"))
    print("table: %d of %d macro paths found in the netlist" % (len(data["macro"]) - len(problems), len(data["macro"])),
          flush=True)
    return problems


def run_bist(name, edits, failing, args, data, masters, top_settings, ring_settings, lockup, cells, testbench):
    """Build and run the sequence on one copy of the flat netlist; return its findings."""
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    print("== %s" % name, flush=True)
    edits_file = os.path.join(folder, "edits.txt")
    with open(edits_file, "w") as handle:
        handle.write("".join(line + "\n" for line in edits))
    copy = os.path.join(folder, "netlist.v")
    gate.prepare([args.top_netlist, args.ring_netlist], masters, edits_file, top_settings, ring_settings, lockup, copy)
    step_file = os.path.join(folder, "steps.hex")
    write_steps(data, failing, step_file)

    sources = [cells, CLOCK_GATE] + gate.kit_memory_models(args.macros) + [copy, testbench]
    binary = gate.verilate(sources, "bist_tb", [], args.builds, name, args.jobs, os.path.join(folder, "build.log"))

    start = time.time()
    command = [binary, "+steps=%s" % step_file, "+period_ns=%s" % args.period_ns, "+limit=%d" % (2 * args.limit),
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

    found = {"errors": [line for line in lines if "ERROR" in line], "status": result.returncode, "words": {}}
    registers = {step["number"]: step["register"] for step in data["step"]}
    for line in lines:
        match = re.fullmatch(r"BIST step (\d+) (?:poll [0-9a-f]+: \d+ returns running, then|read [0-9a-f]+ returned) "
                             r"([0-9a-f]{10})(?: at cycle \d+)?", line)
        if match:
            found["words"][registers.get(int(match.group(1)))] = int(match.group(2), 16)
        match = re.fullmatch(r"bist_cycles (\d+)", line)
        if match:
            found["cycles"] = int(match.group(1))
    words = {register: value & 0xFFFF for register, value in found["words"].items()}
    if all(m["register"] in words for m in data["macro"]):
        found["fails"] = sequence.failing_bits(data, words)
    return found


def judge(name, found, failing, data):
    """Compare one run's returns with the source; return its problems."""
    problems = ["%s: %s" % (name, error) for error in found["errors"][:3]]
    if found["status"] != 0:
        problems.append("%s: exit %d" % (name, found["status"]))
    poll = sequence.step_of(data, "STATUS")
    status = found["words"].get("STATUS")
    if status is None or "fails" not in found or "cycles" not in found:
        return problems + ["%s: no complete result" % name]
    expected = poll["done_fail"] if failing else poll["done_pass"]
    status_right = (status ^ expected) & poll["mask"] == 0
    print("%s STATUS return %010X, source %010X under %010X" % (
        "PASS" if status_right else "FAIL", status, expected, poll["mask"]), flush=True)
    if not status_right:
        problems.append("%s: STATUS returned %010X, not %010X" % (name, status, expected))
    return problems


def main():
    parser = argparse.ArgumentParser(description="Run the BIST sequence through the router link on the flat netlist.")
    gate.common_arguments(parser)
    parser.add_argument("--liberty", required=True, help="standard-cell Liberty for the cell models")
    parser.add_argument("--limits", default="signoff/acamar_dls.limits.toml")
    parser.add_argument("--sequence", default=sequence.SOURCE, help="BIST sequence source")
    parser.add_argument("--fault", default="stuck macro:12 A_DOUT[5] 0",
                        help="edit of the fault run, which must fail exactly its macro")
    parser.add_argument("--table-cell", action="append", default=[], metavar="CELL=HELD",
                        help="the netlist holds HELD where the table names CELL, as a derivative does")
    parser.add_argument("--period-ns", default="7.142")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds a run")
    args = parser.parse_args()

    started = time.time()
    args.builds = args.builds or os.path.join(os.path.dirname(os.path.abspath(args.out)), "verilator")
    problems = []
    clean = {}
    fault_macro = None
    try:
        if not args.top_netlist:
            gate.fail("no top netlist given")
        for path in (args.top_netlist, args.ring_netlist):
            if not os.path.isfile(path):
                gate.fail("netlist %s not found" % path)
        data = sequence.load(args.sequence)
        mistakes = sequence.check_source(data)
        if mistakes:
            gate.fail("sequence %s: %s" % (args.sequence, "; ".join(mistakes)))
        print("sequence %s: %s" % (args.sequence, ", ".join("%010X" % step["packet"] for step in data["step"])),
              flush=True)
        args.limit = cycle_limit(args.limits)
        top_settings = gate.read_settings(args.top_settings)
        ring_settings = gate.read_settings(args.ring_settings)
        lockup = ring_settings["scan_lockup"]
        args.macros = sorted(set(top_settings["kit_macros"].split() + ring_settings["kit_macros"].split()))
        os.makedirs(args.out, exist_ok=True)
        cells = os.path.join(args.out, "cells", "cells.v")
        gate.write_cell_models(args.liberty, cells)
        masters = gate.library_pins([cells, CLOCK_GATE] + gate.kit_memory_models(args.macros))
        print("cell models from %s: %d cells; cycle limit %d" % (args.liberty, len(masters), args.limit), flush=True)
        edits = gate.read_edits(args.edits)
        swaps = {}
        for pair in args.table_cell:
            cell, _, held = pair.partition("=")
            if not cell or not held:
                gate.fail("table cell %s is not CELL=HELD" % pair)
            swaps[cell] = held

        # Testbench of the netlist's top
        netlist = gate.Netlist([args.top_netlist, args.ring_netlist])
        testbench = os.path.join(args.out, "bist_tb.sv")
        with open(testbench, "w") as handle:
            handle.write(testbench_text(netlist))

        # Macro of the fault, by its path in the netlist and its bit in the table
        problems += check_table(data, netlist, swaps)
        target = re.search(r"\bmacro:(\d+)\b", args.fault)
        if not target:
            gate.fail("the fault %s names no macro" % args.fault)
        scope, name = gate.macro_instance(netlist, top_settings, ring_settings, int(target.group(1)), False)
        fault_path = name if scope[0] == "module" else "%s.%s" % (scope[1][1], name)
        listed = [m for m in data["macro"] if m["path"] == fault_path]
        if len(listed) != 1:
            gate.fail("the fault's macro %s is not in the table" % fault_path)
        fault_macro = listed[0]
        print("fault %s: %s, fail bit %d in the table (%s bit %d)" % (
            args.fault, fault_path, fault_macro["bit"], fault_macro["register"], fault_macro["register_bit"]),
            flush=True)

        # Clean run: every macro passes within the limit
        clean = run_bist("flat_top", edits, [], args, data, masters, top_settings, ring_settings, lockup, cells,
                         testbench)
        problems += judge("run", clean, [], data)
        if "fails" in clean and "cycles" in clean:
            status = clean["words"].get("STATUS", 0) & 0xFFFF
            passed = not clean["fails"]
            print("%s all 19 macros: fail bits %s, STATUS %04x" % (
                "PASS" if passed else "FAIL", clean["fails"] or "none", status), flush=True)
            if not passed:
                problems.append("macros failed: %s" % clean["fails"])
            within = clean["cycles"] < args.limit
            print("%s bist_cycles %d, limit %d" % ("PASS" if within else "FAIL", clean["cycles"], args.limit),
                  flush=True)
            if not within:
                problems.append("bist_cycles %d over %d" % (clean["cycles"], args.limit))

        # Fault run: exactly the faulty macro's bit, as the table places it
        failing = [fault_macro["bit"]]
        faulty = run_bist("flat_top_fault", edits + [args.fault], failing, args, data, masters, top_settings,
                          ring_settings, lockup, cells, testbench)
        problems += judge("fault run", faulty, failing, data)
        if "fails" in faulty:
            exact = faulty["fails"] == failing
            print("%s fault run (%s): fail bits %s, expected %s (%s)" % (
                "PASS" if exact else "FAIL", args.fault, faulty["fails"] or "none", failing, fault_path), flush=True)
            if not exact:
                problems.append("fault run showed %s, not %s" % (faulty["fails"], failing))
    except (gate.NetlistError, sequence.SequenceError, subprocess.TimeoutExpired, OSError, KeyError,
            tomllib.TOMLDecodeError) as error:
        problems.append("could not run: %s" % error)

    seconds = time.time() - started
    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        print("BIST NETLIST FAIL (%.0f s)" % seconds)
        return 1
    print("bist_cycles %d" % clean["cycles"])
    print("BIST NETLIST PASS: 19 macros pass in %d cycles, the fault shows macro %d alone (%.0f s)" % (
        clean["cycles"], fault_macro["bit"], seconds))
    return 0


if __name__ == "__main__":
    sys.exit(main())

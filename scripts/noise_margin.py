#!/usr/bin/env python3
# DC noise margins of receiving cell inputs

import argparse
import itertools
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

CORNERS = {
    "slow": {"section": "mos_ss", "temperature": 125, "vdd": 1.08},
    "fast": {"section": "mos_ff", "temperature": -40, "vdd": 1.32},
    "typ": {"section": "mos_tt", "temperature": 25, "vdd": 1.20},
}
SUPPLIES = {"VDD", "VSS", "VPWR", "VGND"}
STEPS = 400


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


# Read the cells' transistor netlists from the kit
def read_subcircuits(path, wanted):
    cells = {}
    lines = []
    with open(path) as netlist:
        for raw in netlist:
            line = raw.rstrip("\n")
            if line.startswith("+") and lines:
                lines[-1] += " " + line[1:]
            else:
                lines.append(line)
    current = None
    for line in lines:
        words = line.split()
        if not words or words[0].startswith("*"):
            continue
        keyword = words[0].lower()
        if keyword == ".subckt":
            current = words[1] if words[1] in wanted else None
            if current:
                cells[current] = {"ports": words[2:], "devices": [], "text": [line]}
        elif keyword == ".ends":
            if current:
                cells[current]["text"].append(line)
            current = None
        elif current:
            cells[current]["text"].append(line)
            if keyword.startswith("x") and len(words) >= 6:
                cells[current]["devices"].append({"drain": words[1], "gate": words[2], "source": words[3],
                                                  "model": words[5]})
    missing = sorted(set(wanted) - set(cells))
    if missing:
        fail(f"no transistor netlist for {', '.join(missing)} in {path}")
    return cells


# Find the outputs of the first stage behind an input
# The stage is the channel-connected group of transistors that the input gates. Its outputs are the
# nodes where n- and p-channel devices meet, so that nodes inside a series stack are left out.
def stage_nodes(cell, pin):
    ports = set(cell["ports"])
    start = set()
    for device in cell["devices"]:
        if device["gate"] == pin:
            start |= {device["drain"], device["source"]}
    group = set()
    work = [node for node in start if node not in SUPPLIES]
    while work:
        node = work.pop()
        if node in group:
            continue
        group.add(node)
        if node in ports:
            continue
        for device in cell["devices"]:
            if node in (device["drain"], device["source"]):
                other = device["source"] if node == device["drain"] else device["drain"]
                if other not in SUPPLIES and other not in group:
                    work.append(other)
    outputs = []
    for node in sorted(group):
        kinds = {"n" if "nmos" in device["model"] else "p" for device in cell["devices"]
                 if node in (device["drain"], device["source"])}
        if kinds == {"n", "p"} and node != pin:
            outputs.append(node)
    return outputs


# Give the unity-gain points of one transfer curve, or None where the stage does not switch
def unity_points(inputs, outputs, vdd):
    if max(outputs) - min(outputs) < 0.5 * vdd:
        return None
    gains = []
    for index in range(1, len(inputs)):
        step = inputs[index] - inputs[index - 1]
        gains.append(((inputs[index] + inputs[index - 1]) / 2, abs(outputs[index] - outputs[index - 1]) / step))
    steep = [voltage for voltage, gain in gains if gain >= 1.0]
    if not steep:
        return None
    return min(steep), max(steep)


# Write and run one deck per cell and corner, sweeping each input under every state of the others
def sweep_cell(name, cell, pins, corner, work, ngspice):
    settings = CORNERS[corner]
    vdd = settings["vdd"]
    inputs = [port for port in cell["ports"] if port not in SUPPLIES and any(
        device["gate"] == port for device in cell["devices"])]
    runs = []
    deck = [f"* DC transfer of {name} inputs at the {corner} corner",
            f".lib cornerMOSlv.lib {settings['section']}",
            f".temp {settings['temperature']}"]
    deck += cell["text"]
    deck.append(f"vdd vdd 0 {vdd}")
    deck.append("vss vss 0 0")
    for port in inputs:
        deck.append(f"v_{port} in_{port} 0 0")
    connections = []
    for port in cell["ports"]:
        if port in SUPPLIES:
            connections.append(port.lower() if port in {"VDD", "VSS"} else {"VPWR": "vdd", "VGND": "vss"}[port])
        elif port in inputs:
            connections.append(f"in_{port}")
        else:
            connections.append(f"out_{port}")
    deck.append(f"xcell {' '.join(connections)} {name}")
    deck.append(".control")
    deck.append("set num_threads=1")
    deck.append("set wr_singlescale")
    deck.append("set wr_vecnames")
    for pin in pins:
        if pin not in inputs:
            fail(f"{name} has no input {pin} in its transistor netlist")
        nodes = stage_nodes(cell, pin)
        if not nodes:
            continue
        others = [port for port in inputs if port != pin]
        for state in itertools.product((0, 1), repeat=len(others)):
            index = len(runs)
            for port, level in zip(others, state):
                deck.append(f"alter v_{port} dc = {level * vdd}")
            deck.append(f"alter v_{pin} dc = 0")
            deck.append(f"dc v_{pin} 0 {vdd} {vdd / STEPS:.6f}")
            probes = " ".join(f"v(xcell.{node})" if node not in cell["ports"] else
                              f"v({'out_' if node not in inputs else 'in_'}{node})" for node in nodes)
            deck.append(f"wrdata run_{index}.txt {probes}")
            runs.append({"pin": pin, "state": dict(zip(others, state)), "nodes": nodes})
    deck += ["quit", ".endc", ".end"]
    folder = os.path.join(work, f"{name}_{corner}")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/ngspice/.spiceinit"), folder)
    with open(os.path.join(folder, "deck.cir"), "w") as file:
        file.write("\n".join(deck) + "\n")
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run([ngspice, "-b", "deck.cir"], cwd=folder, env=environment, capture_output=True,
                            text=True, timeout=600)
    with open(os.path.join(folder, "ngspice.log"), "w") as file:
        file.write(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"ngspice stopped on {name} at {corner}, see {folder}/ngspice.log")

    # Read every curve and keep the least margins of each input
    found = {}
    for index, run in enumerate(runs):
        path = os.path.join(folder, f"run_{index}.txt")
        if not os.path.exists(path):
            fail(f"ngspice wrote no curve {path}")
        with open(path) as file:
            rows = [line.split() for line in file if line.strip()]
        rows = [[float(value) for value in row] for row in rows[1:]]
        if len(rows) < STEPS:
            fail(f"curve {path} holds {len(rows)} points, expected {STEPS + 1}")
        sweep = [row[0] for row in rows]
        for column, node in enumerate(run["nodes"], start=1):
            points = unity_points(sweep, [row[column] for row in rows], vdd)
            if points is None:
                continue
            low, high = points[0], vdd - points[1]
            best = found.get(run["pin"])
            if best is None or min(low, high) < min(best["low"], best["high"]):
                found[run["pin"]] = {"low": round(low, 4), "high": round(high, 4), "vil": round(points[0], 4),
                                     "vih": round(points[1], 4), "stage": node, "others": run["state"]}
    return found


# Measure the holding resistance of a tie cell with its output pulled to the margin
def tie_resistance(name, cell, corner, work, ngspice, low, high):
    settings = CORNERS[corner]
    vdd = settings["vdd"]
    output = [port for port in cell["ports"] if port not in SUPPLIES][0]
    pulled = low if "lo" in name else vdd - high
    deck = [f"* Holding resistance of {name} at the {corner} corner",
            f".lib cornerMOSlv.lib {settings['section']}",
            f".temp {settings['temperature']}"]
    deck += cell["text"]
    deck += [f"vdd vdd 0 {vdd}", "vss vss 0 0", f"vout out 0 {pulled:.4f}",
             f"xcell {' '.join('out' if port == output else port.lower() for port in cell['ports'])} {name}",
             ".control", "op", "print i(vout)", "quit", ".endc", ".end"]
    folder = os.path.join(work, f"{name}_{corner}")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/ngspice/.spiceinit"), folder)
    with open(os.path.join(folder, "deck.cir"), "w") as file:
        file.write("\n".join(deck) + "\n")
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run([ngspice, "-b", "deck.cir"], cwd=folder, env=environment, capture_output=True,
                            text=True, timeout=600)
    current = None
    for line in result.stdout.splitlines():
        words = line.replace("=", " ").split()
        if len(words) == 2 and words[0] == "i(vout)":
            current = abs(float(words[1]))
    if result.returncode != 0 or not current:
        fail(f"ngspice gave no holding current of {name} at {corner}")
    return abs(pulled - (0.0 if "lo" in name else vdd)) / current / 1000.0


# Measure the inverter's holding resistance with its output pulled to the margin
# The glitch model takes the driver as a linear resistance. The transistor that holds the net
# gives less current per volt the farther the net is pulled, so the resistance at the margin
# bounds it for every glitch up to the margin.
def hold_resistance(name, cell, corner, work, ngspice, low, high):
    settings = CORNERS[corner]
    vdd = settings["vdd"]
    ports = cell["ports"]
    deck = [f"* Holding resistance of {name} at the {corner} corner",
            f".lib cornerMOSlv.lib {settings['section']}",
            f".temp {settings['temperature']}"]
    deck += cell["text"]
    deck += [f"vdd vdd 0 {vdd}", "vss vss 0 0", f"vhigh in_high 0 {vdd}", "vlow in_low 0 0",
             f"vheld_low out_low 0 {low:.4f}", f"vheld_high out_high 0 {vdd - high:.4f}"]
    for held, level in (("low", "in_high"), ("high", "in_low")):
        connections = []
        for port in ports:
            if port in SUPPLIES:
                connections.append(port.lower())
            elif port == "A":
                connections.append(level)
            else:
                connections.append(f"out_{held}")
        deck.append(f"x{held} {' '.join(connections)} {name}")
    deck += [".control", "op", "print i(vheld_low) i(vheld_high)", "quit", ".endc", ".end"]
    folder = os.path.join(work, f"{name}_hold_{corner}")
    os.makedirs(folder, exist_ok=True)
    shutil.copy(os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/ngspice/.spiceinit"), folder)
    with open(os.path.join(folder, "deck.cir"), "w") as file:
        file.write("\n".join(deck) + "\n")
    environment = dict(os.environ, PDK="ihp-sg13g2", OMP_NUM_THREADS="1")
    result = subprocess.run([ngspice, "-b", "deck.cir"], cwd=folder, env=environment, capture_output=True,
                            text=True, timeout=600)
    currents = {}
    for line in result.stdout.splitlines():
        words = line.replace("=", " ").split()
        if len(words) == 2 and words[0].startswith("i(vheld_"):
            currents[words[0][8:-1]] = abs(float(words[1]))
    if result.returncode != 0 or set(currents) != {"low", "high"}:
        fail(f"ngspice gave no holding current of {name} at {corner}")
    return {"low": round(low / currents["low"] / 1000.0, 4), "high": round(high / currents["high"] / 1000.0, 4)}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kinds", required=True, help="CELL:PIN,PIN ... of the receiving inputs to sweep, or all")
    parser.add_argument("--skip", default="antenna|decap|fill|tie|sighold|einvn|ebufn", help="cells that all leaves out")
    parser.add_argument("--ties", default="sg13g2_tielo sg13g2_tiehi")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--macro-fraction", type=float, required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--ngspice", default="ngspice")
    arguments = parser.parse_args()

    started = time.time()
    if shutil.which(arguments.ngspice) is None:
        fail(f"no {arguments.ngspice} on the path")
    if "PDK_ROOT" not in os.environ:
        fail("PDK_ROOT is not set")
    ties = arguments.ties.split()
    netlist = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice")

    # Take every input of every logic cell, or the inputs listed
    kinds = {}
    if arguments.kinds == "all":
        with open(netlist) as file:
            names = [line.split()[1] for line in file if line.lower().startswith(".subckt ")]
        skipped = re.compile(arguments.skip)
        everything = read_subcircuits(netlist, {name for name in names if not skipped.search(name)})
        for name, cell in everything.items():
            gates = {device["gate"] for device in cell["devices"]}
            pins = [port for port in cell["ports"] if port not in SUPPLIES and port in gates]
            if pins:
                kinds[name] = pins
    else:
        for item in arguments.kinds.split():
            cell, _, pins = item.partition(":")
            if not pins:
                fail(f"kind {item} names no input")
            kinds.setdefault(cell, []).extend(pins.split(","))
    cells = read_subcircuits(netlist, set(kinds) | set(ties) | {"sg13g2_inv_1"})
    os.makedirs(arguments.work, exist_ok=True)
    work = tempfile.mkdtemp(dir=arguments.work)

    figures = {"generator": "scripts/noise_margin.py", "netlist": netlist, "corners": {}}
    for corner in arguments.corners.split():
        if corner not in CORNERS:
            fail(f"unknown corner {corner}")
        vdd = CORNERS[corner]["vdd"]
        inputs = {}
        unresolved = []
        for name, pins in sorted(kinds.items()):
            found = sweep_cell(name, cells[name], pins, corner, work, arguments.ngspice)
            unresolved += [f"{name}/{pin}" for pin in pins if pin not in found]
            for pin, margin in found.items():
                inputs[f"{name}/{pin}"] = margin
                print(f"{corner}: {name}/{pin} VIL {margin['vil']:.3f} V, VIH {margin['vih']:.3f} V,"
                      f" margins {margin['low']:.3f} V low, {margin['high']:.3f} V high (stage {margin['stage']})")
        if arguments.kinds != "all" and unresolved:
            fail(f"no switching stage behind {', '.join(unresolved)} at {corner}")
        for kind in unresolved:
            print(f"{corner}: {kind} has no stage that switches; it takes the least margin")
        low = min(inputs.values(), key=lambda margin: margin["low"])
        high = min(inputs.values(), key=lambda margin: margin["high"])
        least_low = min(margin["low"] for margin in inputs.values())
        least_high = min(margin["high"] for margin in inputs.values())
        low_kind = next(kind for kind, margin in inputs.items() if margin is low)
        high_kind = next(kind for kind, margin in inputs.items() if margin is high)
        resistances = {name: round(tie_resistance(name, cells[name], corner, work, arguments.ngspice, least_low,
                                                  least_high), 4) for name in ties}
        held = hold_resistance("sg13g2_inv_1", cells["sg13g2_inv_1"], corner, work, arguments.ngspice,
                               least_low, least_high)
        macro = arguments.macro_fraction * vdd
        figures["corners"][corner] = {
            "vdd": vdd, "model": CORNERS[corner]["section"], "temperature": CORNERS[corner]["temperature"],
            "cell_low": least_low, "cell_high": least_high, "cell_low_kind": low_kind, "cell_high_kind": high_kind,
            "macro_low": round(min(macro, least_low), 4), "macro_high": round(min(macro, least_high), 4),
            "tie_kohm": resistances, "inverter_hold_kohm": held, "inputs": inputs, "unresolved": unresolved}
        print(f"{corner}: least cell margins {least_low:.3f} V low ({low_kind}), {least_high:.3f} V high"
              f" ({high_kind}); memory inputs {min(macro, least_low):.3f} V / {min(macro, least_high):.3f} V;"
              f" tie cells {', '.join(f'{name} {value:.2f} kOhm' for name, value in resistances.items())};"
              f" sg13g2_inv_1 holds {held['low']:.2f} kOhm low, {held['high']:.2f} kOhm high at the margins")
    shutil.rmtree(work)
    with open(arguments.out + ".tmp", "w") as file:
        json.dump(figures, file, indent=1, sort_keys=True)
    os.replace(arguments.out + ".tmp", arguments.out)
    print(f"wrote {arguments.out} in {time.time() - started:.0f} s")


if __name__ == "__main__":
    main()

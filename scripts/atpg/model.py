#!/usr/bin/env python3
# Flat capture model and fault list for stuck-at ATPG

import argparse
import collections
import os
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.dirname(HERE))
import cells as library  # noqa: E402
import gate_netlist as gate  # noqa: E402

CLOCK = "clk"
HOLDS = {"test_mode": 1, "scan_en": 0, "rst_n": 1}
TEST_PORTS = ("scan_in[", "scan_out[")
X = 2

RULES = """\
Pre-classes and collapsing of this fault list

Sites are the pins of every cell instance, two faults each. An input pin's fault is on its own pin
node (a buffer of the net's driver), an output pin's fault on the cell's output node. Clock pins,
the pins of clock buffers and clock gate outputs, and macro inputs have no node (-1), except the
clock sites that reach only lockup latches behind a clock gate: each has a node between the gate's
enable and the unload of the cell ahead of the latch.

UU:spare       every pin of an instance named spare_* (spare cells and their tie cells).
UU:antenna     the pin of an antenna diode, which no logic reads.
UU:dangling    no structural path to any primary output, scan cell input or macro input, such as an
               output that drives nothing and the inputs of logic that only feeds it.
DI:scan_path   both values on the scan path: scan_in to a lockup latch or SCD, each chain cell's Q and
               the buffers and inverters from it to the next SCD, lockup D or scan_out. The chain test
               shifts every bit through these sites.
DI:scan_enable SCE of a chain cell stuck at 0, and a scan_en tree site whose stuck value holds the
               SCE of a chain cell at 0 (the chain then stops shifting).
DI:clock       both values on the clock network that reaches a chain cell, and stuck-at-0 on a lockup
               latch's GATE (the chain test needs every edge and the lockup to open).
DI:reset       a site whose stuck value holds the RESET_B of some chain cell low while shifting
               (simulated with test_mode 1, scan_en 1, rst_n 1, other inputs and every state unknown).
DR:reset       a site whose stuck value keeps the RESET_B of some chain cell high during the reset
               test (simulated with test_mode 1, scan_en 1, rst_n 0, every chain cell at 1, other
               inputs unknown), so that cell still reads 1 on the unload. Only a cell followed by
               another cell of its segment counts, since the next load shifts once before its
               first strobe and a lockup latch holds its value from before the pulse. Also a
               clock site that holds a lockup latch open when the cell ahead of the latch resets to
               0: the open latch passes that 0 to the cell behind it, where the unload expects 1.
TI:tie         the site carries the stuck value whatever the inputs, from tie cells alone.
BL:tie         every structural path from the site is blocked by a controlling value from tie cells.
PD:clock_gate_sce  stuck-at-0 on a clock gate's SCE, or on a scan_en tree site that reaches only clock
               gates. Capture holds scan_en at 0, so only the chain test can see it, and only while the
               gate's functional enable is low.
--:lockup_open stuck-at-1 on a lockup latch's GATE, or on a clock site that reaches only lockup GATEs
               with that value, where the site has a node. The latch then stays open, and the unload
               of the cell ahead takes its captured value even when the latch's clock gate is off.
               The generator decides it, and a proof that it changes no unload gives
               AU:lockup_timing_only.
AU:lockup_timing_only  the same stuck value where the site has no node: the latches are not gated, or
               no cell comes ahead of them in the chain. The latch then stays open, which only
               shifts timing.
AU:memory_shadow  macro pins, and sites whose only structural paths to an observed point pass through
               macro inputs (the macros are black boxes).
AU:test_mode_constant  the site carries the stuck value, or every path from it is blocked, once test_mode
               is 1, scan_en 0 and rst_n 1 are applied with the tie cells.
--             everything else, for the pattern generator to decide.
The first rule that matches, in the order above, gives the class. A macro pin is always
AU:memory_shadow, and a clock site takes its class from the clock pins that it reaches.

Equivalence collapsing joins an input pin and the output of a buffer or inverter (the inverter with the
opposite value), an input stuck at the controlling value and the output of an AND, NAND, OR or NOR cell
with the value that follows from it, and the output of a cell and the single load of its net when the
net has no other load and is no port (antenna diodes are not loads). Two faults are joined only when
they have the same pre-class. The representative is the lowest fault id of each class.
"""


class ModelError(Exception):
    pass


def fail(message):
    raise ModelError(message)


# Flat netlist

class Instance:
    def __init__(self, path, master, pins):
        self.path = path
        self.master = master
        self.pins = pins
        self.name = path.rsplit("/", 1)[-1]


def flatten(netlist, masters):
    """Every leaf instance with hierarchical names and the nets of its pins, and the top's ports."""
    top = netlist.modules[netlist.top()]
    instances = []

    def walk(module, prefix, outer):
        for name, instance in module.instances.items():
            bits = gate.pin_bits(instance, masters, netlist)
            nets = {}
            for pin, net in bits.items():
                if net is None or isinstance(net, tuple):
                    nets[pin] = net
                elif net in outer:
                    nets[pin] = outer[net]
                else:
                    nets[pin] = prefix + net
            if instance.master in netlist.modules:
                inner = netlist.modules[instance.master]
                mapping = {}
                for port in inner.ports:
                    bounds = inner.widths.get(port)
                    names = [port] if bounds is None else ["%s[%d]" % (port, b) for b in gate.range_bits(bounds)]
                    for bit in names:
                        if bit in nets and nets[bit] is not None:
                            mapping[bit] = nets[bit]
                walk(inner, prefix + name + "/", mapping)
            else:
                instances.append(Instance(prefix + name, instance.master, nets))

    walk(top, "", {})
    ports = []
    for port in top.ports:
        bounds = top.widths.get(port)
        names = [port] if bounds is None else ["%s[%d]" % (port, b) for b in gate.range_bits(bounds)]
        for bit in names:
            ports.append((bit, top.directions[port]))
    return top.name, instances, ports


# Model

class Model:
    def __init__(self):
        self.types = []
        self.fanins = []
        self.names = {}

    def add(self, kind, fanins=(), name=None):
        self.types.append(kind)
        self.fanins.append(list(fanins))
        if name:
            self.names[len(self.types) - 1] = name
        return len(self.types) - 1


def evaluate(kind, values):
    """Three-valued gate value, X = 2."""
    if kind == "BUF":
        return values[0]
    if kind == "NOT":
        return X if values[0] == X else 1 - values[0]
    if kind == "MUX":
        select, low, high = values
        if select == X:
            return low if low == high and low != X else X
        return high if select else low
    if kind in ("AND", "NAND"):
        value = 0 if 0 in values else X if X in values else 1
    elif kind in ("OR", "NOR"):
        value = 1 if 1 in values else X if X in values else 0
    elif kind in ("XOR", "XNOR"):
        if X in values:
            return X
        value = sum(values) % 2
    else:
        fail("gate %s has no value rule" % kind)
    if kind in ("NAND", "NOR", "XNOR"):
        return X if value == X else 1 - value
    return value


def blocked(kind, position, values):
    """Whether a controlling value on another fanin hides this fanin from the gate's output."""
    if kind in ("AND", "NAND"):
        return any(v == 0 for i, v in enumerate(values) if i != position)
    if kind in ("OR", "NOR"):
        return any(v == 1 for i, v in enumerate(values) if i != position)
    if kind == "MUX":
        select, low, high = values
        if position == 0:
            return low != X and low == high
        return select == (0 if position == 2 else 1)
    return False


class Builder:
    def __init__(self, top, instances, ports, cells, masters, chains, lockup):
        self.top = top
        self.instances = instances
        self.ports = ports
        self.cells = cells
        self.masters = masters
        self.chains = chains
        self.lockup = lockup
        self.model = Model()
        self.net_driver = {}
        self.net_loads = collections.defaultdict(list)
        self.pin_node = {}
        self.constants = {}

    # Connectivity

    def connect(self):
        port_directions = dict(self.ports)
        for index, instance in enumerate(self.instances):
            if instance.master in self.cells:
                cell = self.cells[instance.master]
                if isinstance(cell, library.CellError):
                    fail("%s (%s) does not translate: %s" % (instance.path, instance.master, cell))
                outputs = set(cell.outputs)
            elif instance.master in self.masters:
                outputs = {p for p, (kind, _) in self.masters[instance.master].items() if kind == "output"}
            else:
                fail("no model of %s (%s)" % (instance.master, instance.path))
            for pin, net in instance.pins.items():
                if net is None or isinstance(net, tuple):
                    continue
                if pin.split("[")[0] in outputs:
                    if net in self.net_driver:
                        fail("net %s has two drivers" % net)
                    self.net_driver[net] = (index, pin)
                else:
                    self.net_loads[net].append((index, pin))
        for port, direction in self.ports:
            if direction == "input":
                if port in self.net_driver:
                    fail("input port %s is driven inside" % port)
                self.net_driver[port] = ("port", port)
            elif direction != "output":
                fail("port %s is %s" % (port, direction))
        self.port_directions = port_directions

    def cell_of(self, index):
        return self.cells.get(self.instances[index].master)

    def pass_through(self, index):
        cell = self.cell_of(index)
        if isinstance(cell, library.Cell) and cell.kind == "comb" and len(cell.inputs) == 1 and len(cell.outputs) == 1:
            kind = cell.network.gates[cell.roots[cell.outputs[0]]][0]
            if kind in ("BUF", "NOT"):
                return cell.inputs[0], cell.outputs[0], kind == "NOT"
        return None

    def output_net(self, index, pin):
        net = self.instances[index].pins.get(pin)
        return None if net is None or isinstance(net, tuple) else net

    # Clock network

    def trace_clock(self):
        """Walk from the clock port through buffers, inverters and clock gates to the clock pins.

        Every site on the way is recorded with the sinks it reaches: (kind, inversion) with kind
        chain, lockup, macro, spare or flop. Each sink also learns the clock gates on its path."""
        self.clock_pins = set()
        self.clock_cells = set()
        self.clock_gates_of = {}
        self.clock_sites = {}

        def visit(net, gates, inverted, depth):
            if depth > 200:
                fail("clock network deeper than 200 levels at %s" % net)
            reached = set()
            for index, pin in self.net_loads.get(net, []):
                instance = self.instances[index]
                cell = self.cell_of(index)
                if isinstance(cell, library.Cell):
                    through = self.pass_through(index)
                    if through and pin == through[0]:
                        self.clock_cells.add(index)
                        after = self.output_net(index, through[1])
                        below = visit(after, gates, inverted ^ through[2], depth + 1) if after else set()
                        self.clock_sites[(index, through[1])] = below
                        below = {(kind, parity ^ through[2]) for kind, parity in below}
                        self.clock_sites[(index, pin)] = below
                        reached |= below
                        continue
                    if cell.kind == "clock_gate" and pin in cell.clocks:
                        self.clock_pins.add((index, pin))
                        self.clock_cells.add(index)
                        after = self.output_net(index, cell.outputs[0])
                        below = visit(after, gates + [index], inverted, depth + 1) if after else set()
                        self.clock_sites[(index, cell.outputs[0])] = below
                        self.clock_sites[(index, pin)] = below
                        reached |= below
                        continue
                    if cell.kind in ("flop", "latch") and pin in cell.clocks:
                        self.clock_pins.add((index, pin))
                        self.clock_gates_of[index] = (gates, inverted)
                        if instance.path in self.chain_paths:
                            kind = "chain"
                        elif cell.kind == "latch" and instance.master == self.lockup:
                            kind = "lockup"
                        elif instance.name.startswith("spare_"):
                            kind = "spare"
                        else:
                            kind = "flop"
                        sink = {(kind, 0)}
                        self.clock_sites[(index, pin)] = sink
                        reached |= sink
                        continue
                    if cell.kind == "passive":
                        self.clock_pins.add((index, pin))
                        continue
                    fail("the clock reaches %s/%s, which is not a clock pin" % (instance.path, pin))
                self.clock_pins.add((index, pin))
                sink = {("macro", 0)}
                self.clock_sites[(index, pin)] = sink
                reached |= sink
            return reached

        visit(CLOCK, [], False, 0)

    # Nodes

    def constant(self, value):
        if value not in self.constants:
            self.constants[value] = self.model.add("C1" if value == "1" else "C0", name="1'b%s" % value)
        return self.constants[value]

    def build(self):
        model = self.model
        self.port_node = {}
        self.holds = []
        self.pis = []
        for port, direction in self.ports:
            if direction != "input" or port == CLOCK:
                continue
            if port in HOLDS:
                node = model.add("C1" if HOLDS[port] else "C0", name=port)
                self.holds.append((node, port, HOLDS[port]))
            else:
                node = model.add("PI", name=port)
                self.pis.append((node, port, "test" if port.startswith(TEST_PORTS) else "func"))
            self.port_node[port] = node

        # Cells: pin nodes, gates and output nodes
        self.stem = {}
        self.state_node = {}
        self.cell_roots = {}
        self.cell_pins = {}
        self.pending = []
        self.chain_of = {}
        for k, elements in enumerate(self.chains):
            position = 0
            for kind, path, _ in elements:
                if kind == "flop":
                    self.chain_of[path] = (k, position)
                    position += 1
        for index, instance in enumerate(self.instances):
            cell = self.cell_of(index)
            if not isinstance(cell, library.Cell):
                self.build_macro(index)
                continue
            if index in self.clock_cells and cell.kind != "clock_gate":
                continue
            pins = {}
            for pin in cell.inputs:
                if (index, pin) in self.clock_pins:
                    continue
                node = model.add("BUF", name="%s/%s" % (instance.path, pin))
                pins[pin] = node
                self.pin_node[(index, pin)] = node
                self.pending.append((node, instance.pins.get(pin)))
            if cell.kind == "flop":
                chained = instance.path in self.chain_of
                state = model.add("PPI" if chained else "X", name="%s/%s" % (instance.path, cell.outputs[0]))
                self.state_node[index] = state
                pins[cell.state] = state
                wanted = list(cell.outputs) + (["next"] if chained else [])
            elif cell.kind == "clock_gate":
                wanted = ["enable"]
            else:
                wanted = list(cell.outputs)
            self.cell_pins[index] = pins
            gates = {}
            roots = {}
            for root in wanted:
                roots[root] = self.instantiate(cell, cell.roots[root], pins, gates, instance.path)
            self.cell_roots[index] = roots
            for pin in cell.outputs:
                if pin in roots:
                    self.stem[(index, pin)] = roots[pin]
                    if model.names.get(roots[pin]) is None:
                        model.names[roots[pin]] = "%s/%s" % (instance.path, pin)

        # Inputs of the pin nodes
        self.undriven = 0
        for node, net in self.pending:
            self.model.fanins[node] = [self.driver_node(net)]

        # Scan cells: their value after the capture edge
        self.cells_out = []
        self.latched_unloads = 0
        self.lockup_nodes = {}
        for k, elements in enumerate(self.chains):
            for place, (kind, path, _) in enumerate(elements):
                if kind != "flop":
                    continue
                index = self.index_of[path]
                cell = self.cell_of(index)
                if cell.kind != "flop":
                    fail("chain cell %s is a %s" % (path, cell.kind))
                gates, _ = self.clock_gates_of.get(index, (None, None))
                if gates is None:
                    fail("no clock reaches chain cell %s" % path)
                after = self.cell_roots[index]["next"]
                if gates:
                    enables = [self.cell_roots[g]["enable"] for g in gates]
                    enable = enables[0] if len(enables) == 1 else model.add("AND", enables)
                    pins = dict(self.cell_pins[index], **{library.ENABLE: enable})
                    after = self.instantiate(cell, cell.roots["gated"], pins, {}, path)

                # Unload through a lockup latch behind a clock gate
                # A latch whose gate is off at the capture edge stays closed, so the next shift
                # takes the value that it held from the last load shift, the cell's loaded value.
                following = elements[place + 1] if place + 1 < len(elements) else None
                if following is not None and following[0] == "lockup":
                    latch_gates, _ = self.clock_gates_of.get(self.index_of[following[1]], (None, None))
                    if latch_gates is None:
                        fail("no clock reaches lockup latch %s" % following[1])
                    if latch_gates:
                        enables = [self.cell_roots[g]["enable"] for g in latch_gates]
                        enable = enables[0] if len(enables) == 1 else model.add("AND", enables)
                        enable = self.lockup_enable(self.index_of[following[1]], enable)
                        after = model.add("MUX", [enable, self.state_node[index], after],
                                          name="%s/unload" % path)
                        self.latched_unloads += 1
                self.cells_out.append((k, self.chain_of[path][1], self.state_node[index], after, path, index))

        # Outputs
        self.pos = []
        for port, direction in self.ports:
            if direction == "output":
                node = self.driver_node(port)
                self.pos.append((node, port, "test" if port.startswith(TEST_PORTS) else "func"))

    def lockup_sites(self, latch):
        """Clock sites from a lockup latch's GATE up to the last one that reaches lockup GATEs alone."""
        cell = self.cell_of(latch)
        site = (latch, cell.clocks[0])
        path = []
        while [kind for kind, _ in self.clock_sites.get(site, ())] == ["lockup"]:
            path.append(site)
            index, pin = site
            if index != latch and pin == self.cell_of(index).outputs[0]:
                through = self.pass_through(index)
                if not through:
                    break
                site = (index, through[0])
                continue
            net = self.instances[index].pins.get(pin)
            driver = self.net_driver.get(net) if isinstance(net, str) else None
            if driver is None or driver[0] == "port":
                break
            site = driver
        return path

    def lockup_enable(self, latch, enable):
        """Node of the latch's clock enable through one node for each of its lockup-only clock sites.

        A stuck value that holds the latch open at any of these sites sets the returned node to 1, so
        the unload takes the captured value even when the latch's clock gate is off."""
        node, above = enable, 0
        for index, pin in reversed(self.lockup_sites(latch)):
            _, parity = next(iter(self.clock_sites[(index, pin)]))
            if (index, pin) not in self.lockup_nodes:
                self.lockup_nodes[(index, pin)] = self.model.add(
                    "NOT" if parity != above else "BUF", [node], name="%s/%s" % (self.instances[index].path, pin))
            node, above = self.lockup_nodes[(index, pin)], parity
        return node

    def instantiate(self, cell, root, pins, gates, path):
        if isinstance(root, str):
            return pins[root]
        if root in gates:
            return gates[root]
        kind, inputs = cell.network.gates[root]
        fanins = [self.instantiate(cell, i, pins, gates, path) for i in inputs]
        node = self.model.add(kind, fanins)
        gates[root] = node
        return node

    def build_macro(self, index):
        instance = self.instances[index]
        pins = self.masters[instance.master]
        for pin, (kind, bounds) in pins.items():
            names = [pin] if bounds is None else ["%s[%d]" % (pin, b) for b in gate.range_bits(bounds)]
            if kind == "output":
                for bit in names:
                    self.stem[(index, bit)] = self.model.add("X", name="%s/%s" % (instance.path, bit))

    def driver_node(self, net):
        if isinstance(net, tuple):
            return self.constant(net[1])
        driver = self.net_driver.get(net) if net is not None else None
        if driver is None:
            self.undriven += 1
            return self.model.add("X", name="undriven %s" % net)
        if driver[0] == "port":
            if driver[1] == CLOCK:
                fail("the clock port reaches a data pin through %s" % net)
            return self.port_node[driver[1]]
        index, pin = driver
        if (index, pin) not in self.stem:
            fail("%s/%s drives %s but has no node" % (self.instances[index].path, pin, net))
        return self.stem[(index, pin)]

    # Order

    def renumber(self):
        """Topological order, fanins first, with dense ids."""
        types = self.model.types
        fanins = self.model.fanins
        count = len(types)
        fanouts = [[] for _ in range(count)]
        waiting = [0] * count
        for node in range(count):
            waiting[node] = len(fanins[node])
            for fanin in fanins[node]:
                fanouts[fanin].append(node)
        ready = collections.deque(n for n in range(count) if waiting[n] == 0)
        order = []
        while ready:
            node = ready.popleft()
            order.append(node)
            for after in fanouts[node]:
                waiting[after] -= 1
                if waiting[after] == 0:
                    ready.append(after)
        if len(order) != count:
            stuck = [self.model.names.get(n, str(n)) for n in range(count) if waiting[n]][:5]
            fail("combinational loop through %d nodes, such as %s" % (count - len(order), ", ".join(stuck)))
        new = [0] * count
        for position, node in enumerate(order):
            new[node] = position
        self.model.types = [types[n] for n in order]
        self.model.fanins = [[new[f] for f in fanins[n]] for n in order]
        self.model.names = {new[n]: text for n, text in self.model.names.items()}
        for table in (self.pin_node, self.stem, self.lockup_nodes):
            for key in table:
                table[key] = new[table[key]]
        self.state_node = {k: new[v] for k, v in self.state_node.items()}
        self.cell_roots = {k: {r: new[v] for r, v in roots.items()} for k, roots in self.cell_roots.items()}
        self.holds = [(new[n], p, v) for n, p, v in self.holds]
        self.pis = [(new[n], p, k) for n, p, k in self.pis]
        self.pos = [(new[n], p, k) for n, p, k in self.pos]
        self.cells_out = [(k, pos, new[a], new[b], path, index) for k, pos, a, b, path, index in self.cells_out]
        self.port_node = {p: new[n] for p, n in self.port_node.items()}
        self.fanouts = [[] for _ in range(count)]
        for node, inputs in enumerate(self.model.fanins):
            for fanin in inputs:
                self.fanouts[fanin].append(node)

    # Values

    def simulate(self, sources):
        """Three-valued values of every node; sources maps node ids to values, other PI/PPI/X are X."""
        values = [X] * len(self.model.types)
        for node, kind in enumerate(self.model.types):
            if node in sources:
                values[node] = sources[node]
            elif kind == "C0":
                values[node] = 0
            elif kind == "C1":
                values[node] = 1
            elif kind in ("PI", "PPI", "X"):
                values[node] = X
            else:
                values[node] = evaluate(kind, [values[f] for f in self.model.fanins[node]])
        return values

    def observable(self, values, seeds, virtual):
        """Nodes with an unblocked path to a seed; virtual maps a node to extra nodes that it observes."""
        count = len(values)
        seen = [False] * count
        for node in seeds:
            seen[node] = True
        types = self.model.types
        fanins = self.model.fanins
        for node in range(count - 1, -1, -1):
            if seen[node]:
                continue
            for after in self.fanouts[node]:
                if not seen[after]:
                    continue
                inputs = fanins[after]
                vals = [values[f] for f in inputs]
                if any(not blocked(types[after], position, vals) for position, f in enumerate(inputs) if f == node):
                    seen[node] = True
                    break
            if not seen[node]:
                for other in virtual.get(node, ()):
                    if seen[other]:
                        seen[node] = True
                        break
        # Virtual edges can point to lower ids, so repeat until nothing changes
        changed = True
        while changed:
            changed = False
            for node in range(count - 1, -1, -1):
                if seen[node]:
                    continue
                hit = any(seen[o] for o in virtual.get(node, ()))
                if not hit:
                    for after in self.fanouts[node]:
                        if seen[after]:
                            inputs = fanins[after]
                            vals = [values[f] for f in inputs]
                            if any(not blocked(types[after], p, vals) for p, f in enumerate(inputs) if f == node):
                                hit = True
                                break
                if hit:
                    seen[node] = True
                    changed = True
        return seen


def read_inputs(args):
    pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
    liberty = args.liberty or os.path.join(pdk, library.LIBERTY)
    cells, _ = library.read_library(liberty)
    top_settings = gate.read_settings(args.top_settings)
    ring_settings = gate.read_settings(args.ring_settings)
    macros = sorted(set(top_settings["kit_macros"].split() + ring_settings["kit_macros"].split()))
    masters = gate.library_pins(gate.kit_memory_models(macros))
    for name, cell in cells.items():
        if isinstance(cell, library.Cell):
            pins = {p: ("input", None) for p in cell.inputs + cell.clocks}
            pins.update({p: ("output", None) for p in cell.outputs})
            masters[name] = pins
    return cells, masters, ring_settings["scan_lockup"], int(ring_settings["scan_chains"]), liberty


def main():
    parser = argparse.ArgumentParser(description="Write the flat capture model and fault list of a netlist.")
    parser.add_argument("--netlists", nargs="+", required=True, help="top netlist first, then the partition's")
    parser.add_argument("--top-settings", default="flow/acamar_dls/settings.tcl")
    parser.add_argument("--ring-settings", default="flow/dls_ring/settings.tcl")
    parser.add_argument("--liberty")
    parser.add_argument("--out", required=True, help="folder for model.txt, faults.txt and summary.txt")
    args = parser.parse_args()
    started = time.time()
    try:
        run(args, started)
    except (ModelError, gate.NetlistError, library.CellError, OSError, KeyError, ValueError) as error:
        print("FAIL ATPG model: %s" % error, flush=True)
        print("ATPG MODEL FAIL (%.0f s)" % (time.time() - started))
        return 1
    return 0


def run(args, started):
    sys.modules.setdefault("model", sys.modules[__name__])
    import classes
    cells, masters, lockup, chain_count, liberty = read_inputs(args)
    print("cells from %s" % liberty, flush=True)

    # Read and flatten
    for path in args.netlists:
        if not os.path.isfile(path):
            fail("netlist %s not found" % path)
    netlist = gate.Netlist(args.netlists)
    top, instances, ports = flatten(netlist, masters)
    print("%s: %d leaf instances, %d port bits (%.1f s)" % (top, len(instances), len(ports), time.time() - started),
          flush=True)

    # Trace the chains
    rules = gate.ChainRules(lockup, netlist, masters)
    connectivities = gate.connectivities_of(netlist, masters)
    chains = []
    for k in range(chain_count):
        elements, problem = gate.trace_chain(rules, connectivities, top, k)
        if problem:
            fail(problem)
        chains.append([e for e in elements if e[0] in ("flop", "lockup")] + [e for e in elements if e[0] == "end"])
        print("chain %d: %d cells, %d lockup latches" % (
            k, sum(1 for e in elements if e[0] == "flop"), sum(1 for e in elements if e[0] == "lockup")), flush=True)

    builder = Builder(top, instances, ports, cells, masters, chains, lockup)
    builder.index_of = {instance.path: index for index, instance in enumerate(instances)}
    builder.chain_paths = {path for elements in chains for kind, path, _ in elements if kind == "flop"}
    builder.connect()
    builder.trace_clock()
    builder.build()
    builder.renumber()
    print("model: %d nodes, %d chain cells, %d undriven nets (%.1f s)" % (
        len(builder.model.types), len(builder.cells_out), builder.undriven, time.time() - started), flush=True)

    faults, summary = classes.classify(builder)
    print("faults: %d, %d after collapsing (%.1f s)" % (len(faults), summary["collapsed"], time.time() - started),
          flush=True)
    classes.write(builder, faults, summary, args, RULES, time.time() - started)
    print("ATPG MODEL PASS: %s in %s (%.0f s)" % (top, args.out, time.time() - started), flush=True)


if __name__ == "__main__":
    sys.exit(main())

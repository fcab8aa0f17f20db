# Gate netlist reading, chain tracing and edits

import fcntl
import hashlib
import json
import os
import re
import shutil
import subprocess
import time

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
SIMPLE = re.compile(r"[A-Za-z_][\w$]*")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
DIRECTION = re.compile(r"^\s*(input|output|inout)\b\s*(?:wire|reg|logic)?\s*(\[[^\]]*\])?\s*([^;]*);", re.M)
MODULE = re.compile(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", re.M | re.S)


class NetlistError(Exception):
    pass


def fail(message):
    raise NetlistError(message)


# Flow settings

def settings_text(path):
    """The text of a settings file, with each file that it sources put in its place."""
    lines = []
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*source\s+(\S+)\s*$", line)
            if match:
                lines.append(settings_text(match.group(1)))
            else:
                lines.append(line)
    return "".join(lines)


def read_settings(path):
    values = {}
    for line in settings_text(path).splitlines():
        match = re.match(r"\s*set\s+(\w+)\s+(.*?)\s*$", line)
        if match:
            name, value = match.groups()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1]
            values[name] = value
    return values


# Cell library

def library_pins(paths):
    """Pin directions of every module in the cell and macro models."""
    masters = {}
    for path in paths:
        with open(path, errors="replace") as handle:
            text = COMMENT.sub("", handle.read())
        for name, body in MODULE.findall(text):
            pins = masters.setdefault(name, {})
            for direction, width, names in DIRECTION.findall(body):
                for pin in names.split(","):
                    pin = pin.strip()
                    numeric = not width or re.fullmatch(r"\[\s*\d+\s*:\s*\d+\s*\]", width)
                    if SIMPLE.fullmatch(pin):
                        pins[pin] = (direction, parse_range(width) if numeric else None)
    return masters


def parse_range(text):
    if not text:
        return None
    match = re.fullmatch(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", text.strip())
    if not match:
        fail("unsupported range %s" % text)
    return int(match.group(1)), int(match.group(2))


def range_bits(bounds):
    high, low = bounds
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def write_cell_models(liberty, out):
    """Write models of the kit's cells from their Liberty functions."""
    os.makedirs(os.path.dirname(out), exist_ok=True)
    command = ["yosys", "-q", "-p", "read_liberty -ignore_miss_func -ignore_miss_dir %s; write_verilog -noattr %s.new"
               % (liberty, out)]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0:
        fail("cell models from %s: %s" % (liberty, result.stderr.strip()[-400:]))
    os.replace(out + ".new", out)


# Netlist

class Instance:
    def __init__(self, master, name, name_span, span, pins):
        self.master = master
        self.name = name
        self.name_span = name_span
        self.span = span
        self.pins = pins


class Module:
    def __init__(self, name, text, start, end):
        self.name = name
        self.text = text
        self.start = start
        self.end = end
        self.ports = []
        self.directions = {}
        self.widths = {}
        self.wires = set()
        self.instances = {}
        self.assigns = []
        self.spelling = {}


class Netlist:
    def __init__(self, paths):
        self.paths = list(paths)
        self.modules = {}
        self.order = []
        for path in self.paths:
            with open(path) as handle:
                text = handle.read()
            self.parse(path, text)

    def parse(self, path, text):
        clean = COMMENT.sub(lambda m: " " * len(m.group(0)), text)
        tokens = [(m.group(0), m.start(), m.end()) for m in TOKEN.finditer(clean)]
        index = 0
        while index < len(tokens):
            word, start, _ = tokens[index]
            if word != "module":
                index += 1
                continue
            name = tokens[index + 1][0]
            finish = index
            while tokens[finish][0] != "endmodule":
                finish += 1
                if finish >= len(tokens):
                    fail("%s: module %s has no end" % (path, name))
            module = Module(name, text, start, tokens[finish][2])
            module.path = path
            self.parse_body(module, tokens[index + 2:finish])
            if name in self.modules:
                fail("module %s defined twice" % name)
            self.modules[name] = module
            self.order.append(name)
            index = finish + 1

    def parse_body(self, module, tokens):
        statement = []
        for token in tokens:
            statement.append(token)
            if token[0] == ";":
                self.parse_statement(module, statement)
                statement = []

    def parse_statement(self, module, tokens):
        words = [t[0] for t in tokens]
        head = words[0]
        if head == "(":
            module.ports = [canonical(w) for w in words if w not in "(),;"]
            return
        if head in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            position = 1
            bounds = None
            if words[position] == "[":
                bounds = (int(words[position + 1]), int(words[position + 3]))
                position += 5
            for word in words[position:]:
                if word in (",", ";"):
                    continue
                name = canonical(word)
                module.spelling[name] = word
                if head in ("input", "output", "inout"):
                    module.directions[name] = head
                module.wires.add(name)
                if bounds:
                    module.widths[name] = bounds
            return
        if head == "assign":
            equal = words.index("=")
            left = self.expression(module, words[1:equal])
            right = self.expression(module, words[equal + 1:-1])
            if len(left) != len(right):
                fail("%s: assign of %d bits from %d" % (module.name, len(left), len(right)))
            module.assigns += list(zip(left, right))
            return
        if len(words) < 4 or words[2] != "(":
            fail("%s: statement not understood: %s" % (module.name, " ".join(words[:8])))
        master, name = head, canonical(words[1])
        pins = {}
        position = 3
        while position < len(words) and words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                fail("%s: %s connects by order, not by name" % (module.name, name))
            pin = words[position + 1]
            depth = 0
            finish = position + 2
            while True:
                if words[finish] == "(":
                    depth += 1
                elif words[finish] == ")":
                    depth -= 1
                    if depth == 0:
                        break
                finish += 1
            pins[pin] = self.expression(module, words[position + 3:finish])
            position = finish + 1
        module.instances[name] = Instance(master, name, (tokens[1][1], tokens[1][2]), (tokens[0][1], tokens[-1][2]), pins)

    def expression(self, module, words):
        """Bits of a connection, most significant first: net names or ('const', value)."""
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            for word in words[1:-1]:
                if word == ",":
                    bits += self.expression(module, part)
                    part = []
                else:
                    part.append(word)
            return bits + self.expression(module, part)
        if "'" in words[0]:
            match = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", words[0])
            if not match:
                fail("%s: constant %s not in binary" % (module.name, words[0]))
            digits = match.group(2).replace("_", "").rjust(int(match.group(1)), "0")[-int(match.group(1)):]
            return [("const", digit.lower()) for digit in digits]
        name = canonical(words[0])
        if len(words) == 1:
            if name in module.widths:
                return ["%s[%d]" % (name, bit) for bit in range_bits(module.widths[name])]
            module.spelling.setdefault(name, words[0])
            return [name]
        if words[1] == "[" and len(words) == 4:
            return ["%s[%s]" % (name, words[2])]
        if words[1] == "[" and len(words) == 6 and words[3] == ":":
            return ["%s[%d]" % (name, bit) for bit in range_bits((int(words[2]), int(words[4])))]
        fail("%s: connection not understood: %s" % (module.name, " ".join(words)))

    def top(self):
        used = {i.master for m in self.modules.values() for i in m.instances.values()}
        tops = [name for name in self.order if name not in used]
        if len(tops) != 1:
            fail("expected one top module, found %s" % tops)
        return tops[0]


def canonical(word):
    return word[1:] if word.startswith("\\") else word


def spell(name):
    """Verilog text of a net or instance name."""
    if SIMPLE.fullmatch(name):
        return name
    match = re.fullmatch(r"([A-Za-z_][\w$]*)\[(\d+)\]", name)
    if match:
        return name
    return "\\%s " % name


# Pin bits of an instance

def pin_bits(instance, masters, netlist):
    """Map 'PIN' or 'PIN[i]' of an instance to its net, for every bit."""
    bits = {}
    for name, nets in instance.pins.items():
        bounds = None
        if instance.master in netlist.modules:
            bounds = netlist.modules[instance.master].widths.get(name)
        elif instance.master in masters and name in masters[instance.master]:
            bounds = masters[instance.master][name][1]
        if bounds is None and len(nets) > 1:
            bounds = (len(nets) - 1, 0)
        if bounds is None:
            bits[name] = nets[0] if nets else None
        else:
            indices = range_bits(bounds)
            if len(indices) != len(nets) and nets:
                fail("%s.%s: %d bits connected to a pin of %d" % (instance.name, name, len(nets), len(indices)))
            for bit, net in zip(indices, nets):
                bits["%s[%d]" % (name, bit)] = net
    return bits


def direction(instance, pin, masters, netlist):
    base = pin.split("[")[0]
    if instance.master in netlist.modules:
        return netlist.modules[instance.master].directions.get(base)
    entry = masters.get(instance.master, {}).get(base)
    return entry[0] if entry else None


class Connectivity:
    """Loads and drivers of every net of one module."""

    def __init__(self, module, masters, netlist):
        self.module = module
        self.loads = {}
        self.drivers = {}
        self.bits = {}
        for instance in module.instances.values():
            if instance.master not in masters and instance.master not in netlist.modules:
                fail("no model of %s (instance %s)" % (instance.master, instance.name))
            bits = pin_bits(instance, masters, netlist)
            self.bits[instance.name] = bits
            for pin, net in bits.items():
                if net is None or isinstance(net, tuple):
                    continue
                kind = direction(instance, pin, masters, netlist)
                if kind == "input":
                    self.loads.setdefault(net, []).append((instance.name, pin))
                elif kind == "output":
                    self.drivers.setdefault(net, []).append((instance.name, pin))
        for left, right in module.assigns:
            if not isinstance(right, tuple):
                self.loads.setdefault(right, []).append(("assign", left))
            self.drivers.setdefault(left, []).append(("assign", right))


# Chains

class ChainRules:
    def __init__(self, lockup, netlist, masters):
        self.lockup = lockup
        self.netlist = netlist
        self.masters = masters

    def pass_through(self, master):
        """Input, output and inversion of a single-input cell, such as a buffer."""
        pins = self.masters.get(master)
        if not pins or master in self.netlist.modules:
            return None
        inputs = [p for p, (kind, _) in pins.items() if kind == "input"]
        outputs = [p for p, (kind, _) in pins.items() if kind == "output"]
        if len(inputs) == 1 and len(outputs) == 1:
            return inputs[0], outputs[0], "inv" in master
        return None

    def is_scan_flop(self, master):
        return "SCD" in self.masters.get(master, {})

    def is_plain_flop(self, master):
        pins = self.masters.get(master, {})
        return "D" in pins and "CLK" in pins and "SCD" not in pins and master != self.lockup

    def scan_mux(self, connectivity, name, pin):
        """The flip-flop behind a 2:1 multiplexer that scan_en switches to input A1, or None.

        A register added by a metal-only ECO has no scan input of its own: a spare multiplexer in
        front of its D takes the scan data while the scan enable, which also drives scan inputs'
        SCE pins, is high."""
        instance = connectivity.module.instances[name]
        if pin != "A1" or not instance.master.startswith("sg13g2_mux2"):
            return None
        select = connectivity.bits[name].get("S")
        if not any(other == "SCE" for _, other in connectivity.loads.get(select, [])):
            return None
        output = connectivity.bits[name].get("X")
        loads = connectivity.loads.get(output, [])
        if len(loads) != 1:
            return None
        flop, flop_pin = loads[0]
        if flop == "assign" or flop_pin != "D" or not self.is_plain_flop(connectivity.module.instances[flop].master):
            return None
        return flop


def chain_sinks(rules, connectivity, net, inverted, seen):
    """Scan sinks of a net, through buffers and inverters."""
    sinks = []
    module = connectivity.module
    for name, pin in connectivity.loads.get(net, []):
        if name == "assign":
            if pin not in seen:
                seen.add(pin)
                sinks += chain_sinks(rules, connectivity, pin, inverted, seen)
            continue
        instance = module.instances[name]
        path = rules.pass_through(instance.master)
        if path and pin == path[0]:
            after = connectivity.bits[name].get(path[1])
            if after and after not in seen:
                seen.add(after)
                sinks += chain_sinks(rules, connectivity, after, inverted ^ path[2], seen)
        elif pin == "SCD" and rules.is_scan_flop(instance.master):
            sinks.append(("flop", name, pin, inverted))
        elif rules.scan_mux(connectivity, name, pin):
            sinks.append(("flop", rules.scan_mux(connectivity, name, pin), "D", inverted))
        elif pin == "D" and instance.master == rules.lockup:
            sinks.append(("lockup", name, pin, inverted))
        elif instance.master in rules.netlist.modules and pin.startswith("scan_in["):
            sinks.append(("block", name, pin, inverted))
    if module.directions.get(net.split("[")[0]) == "output" and net.startswith("scan_out["):
        sinks.append(("port", net, None, inverted))
    return sinks


def trace_chain(rules, connectivities, top, k):
    """Walk chain k from scan_in[k] to scan_out[k] through every level.

    Returns the elements in order, each (kind, path, inverted) with kind flop, lockup or block, and a
    problem text or None."""
    elements = []
    frames = []
    module = top
    prefix = ""
    net = "scan_in[%d]" % k
    inverted = False
    visited = set()
    while True:
        connectivity = connectivities[module]
        sinks = chain_sinks(rules, connectivity, net, inverted, {net})
        if len(sinks) != 1:
            where = elements[-1][1] if elements else "scan_in[%d]" % k
            return elements, "chain %d %s after %s (%d scan loads on %s%s)" % (
                k, "breaks" if not sinks else "forks", where, len(sinks), prefix, net)
        kind, name, pin, inverted = sinks[0]
        if kind == "port":
            if frames:
                module, prefix, instance = frames.pop()
                net = connectivities[module].bits[instance].get(name)
                if net is None or isinstance(net, tuple):
                    return elements, "chain %d leaves %s%s unconnected" % (k, prefix, instance)
                continue
            if name != "scan_out[%d]" % k:
                return elements, "chain %d ends at %s" % (k, name)
            elements.append(("end", name, inverted))
            return elements, None
        path = prefix + name
        if path in visited:
            return elements, "chain %d loops at %s" % (k, path)
        visited.add(path)
        if kind == "block":
            elements.append(("block", path, inverted))
            frames.append((module, prefix, name))
            module = connectivity.module.instances[name].master
            prefix = path + "/"
            net = pin
            continue
        elements.append((kind, path, inverted))
        net = connectivity.bits[name].get("Q")
        if net is None or isinstance(net, tuple):
            return elements, "chain %d stops at %s, whose Q is open" % (k, path)


def connectivities_of(netlist, masters):
    return {name: Connectivity(module, masters, netlist) for name, module in netlist.modules.items()}


def chain_length(elements):
    return sum(1 for kind, _, _ in elements if kind == "flop")


# Edits

class Editor:
    """Applies edits to a copy of the netlist, cloning a partition for edits of one instance."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.base = {name: name for name in netlist.modules}
        self.changes = {name: {} for name in netlist.modules}
        self.additions = {name: [] for name in netlist.modules}
        self.clones = {}
        self.serial = 0

    def source(self, module_name):
        return self.netlist.modules[self.base[module_name]]

    def change(self, module_name, instance_name):
        return self.changes[module_name].setdefault(instance_name, {"pins": {}})

    def module_of(self, scope):
        """Module that an edit of a scope changes; one instance of a partition gets its own copy."""
        kind, target = scope
        if kind == "module":
            return target
        parent, name = target
        clone = self.clones.get(target)
        if clone is None:
            master = self.netlist.modules[parent].instances[name].master
            clone = "%s_%s" % (master, re.sub(r"\W", "_", name))
            self.clones[target] = clone
            self.base[clone] = master
            self.changes[clone] = {n: {"pins": dict(c["pins"]), **{k: v for k, v in c.items() if k != "pins"}}
                                   for n, c in self.changes[master].items()}
            self.additions[clone] = list(self.additions[master])
            self.change(parent, name)["master"] = clone
        return clone

    def rename_clashes(self):
        """Give each instance that shares a net's name a name of its own."""
        renamed = 0
        for name, module in self.netlist.modules.items():
            for instance in module.instances.values():
                if instance.name in module.wires:
                    self.change(name, instance.name)["name"] = instance.name + "_cell"
                    renamed += 1
        return renamed

    def connect(self, module_name, instance_name, pin, net_text):
        """Connect one pin bit anew and return the net that it had."""
        module = self.source(module_name)
        instance = module.instances[instance_name]
        bits = pin_bits(instance, self.masters, self.netlist)
        if pin not in bits:
            fail("%s has no connected pin %s" % (instance_name, pin))
        base = pin.split("[")[0]
        keys = sorted((key for key in bits if key.split("[")[0] == base), key=pin_order, reverse=True)
        pieces = [net_text if key == pin else text_of(module, bits[key]) for key in keys]
        self.change(module_name, instance_name)["pins"][base] = pieces[0] if "[" not in pin else "{%s}" % ", ".join(pieces)
        return bits[pin]

    def tie(self, module_name, instance_name, pin, value):
        self.connect(module_name, instance_name, pin, "1'b%s" % value)

    def open(self, module_name, instance_name, pin):
        wire = self.new_wire(module_name)
        self.connect(module_name, instance_name, pin, wire)

    def stuck(self, module_name, instance_name, pin, value):
        wire = self.new_wire(module_name)
        net = self.connect(module_name, instance_name, pin, wire)
        if net is None or isinstance(net, tuple):
            fail("%s.%s drives no net" % (instance_name, pin))
        self.additions[module_name].append(" assign %s = 1'b%s;" % (text_of(self.source(module_name), net), value))

    def new_wire(self, module_name):
        self.serial += 1
        wire = "edit_open_%d" % self.serial
        self.additions[module_name].append(" wire %s;" % wire)
        return wire

    def render(self):
        parts = []
        for name in list(self.netlist.order) + sorted(self.clones.values()):
            module = self.source(name)
            text = module.text[module.start:module.end]
            spans = []
            for instance_name, change in self.changes[name].items():
                instance = module.instances[instance_name]
                spans.append((instance.span[0], instance.span[1], instance_text(module, instance, change)))
            for start, end, new in sorted(spans, reverse=True):
                text = text[:start - module.start] + new + text[end - module.start:]
            if name != module.name:
                text = re.sub(r"^module\s+%s\b" % re.escape(module.name), "module %s" % name, text)
            if self.additions[name]:
                text = text[:-len("endmodule")] + "\n".join(self.additions[name]) + "\nendmodule"
            parts.append(text)
        return "\n\n".join(parts) + "\n"


def pin_order(key):
    match = re.search(r"\[(\d+)\]$", key)
    return int(match.group(1)) if match else 0


def text_of(module, net):
    if net is None:
        return ""
    if isinstance(net, tuple):
        return "1'b%s" % net[1]
    spelling = module.spelling.get(net, spell(net))
    return spelling + " " if spelling.startswith("\\") and not spelling.endswith(" ") else spelling


def instance_text(module, instance, change):
    """The instance statement with its master, name or some pins changed."""
    start, end = instance.span
    text = module.text[start:end]
    for base, new in change["pins"].items():
        clean = COMMENT.sub(lambda m: " " * len(m.group(0)), text)
        match = re.search(r"\.%s\s*\(" % re.escape(base), clean)
        if not match:
            fail("%s has no connection .%s" % (instance.name, base))
        depth = 0
        position = match.end() - 1
        while True:
            if clean[position] == "(":
                depth += 1
            elif clean[position] == ")":
                depth -= 1
                if depth == 0:
                    break
            position += 1
        text = text[:match.end()] + new + text[position:]
    name_start = instance.name_span[0] - start
    name_end = instance.name_span[1] - start
    name = spell(change["name"]) if "name" in change else text[name_start:name_end]
    master = change.get("master", instance.master)
    return master + text[len(instance.master):name_start] + name + text[name_end:]


# Targets of edits

def macro_instance(netlist, top_settings, ring_settings, number, partition_alone):
    """Module scope and instance name of macro number m in the BIST fail bits."""
    top = netlist.top()
    if number >= 3:
        partition, bank = divmod(number - 3, 4)
        ring = ring_module(netlist, top_settings) if not partition_alone else top
        names = [n for n, i in netlist.modules[ring].instances.items() if i.master == ring_settings["bank_master"]
                 and int(re.search(ring_settings["bank_index"], n).group(1)) == bank]
        if len(names) != 1:
            fail("bank %d not found once in %s" % (bank, ring))
        if partition_alone:
            return ("module", ring), names[0]
        return ("instance", (top, partition_instance(netlist, top_settings, partition))), names[0]
    if partition_alone:
        return None, None
    module = netlist.modules[top]
    if number == 0:
        names = [n for n, i in module.instances.items() if i.master == top_settings["key_table_master"]]
    else:
        names = [n for n, i in module.instances.items() if i.master == top_settings["synapse_master"]
                 and int(re.search(top_settings["synapse_index"], n).group(1)) == number - 1]
    if len(names) != 1:
        fail("macro %d not found once in %s" % (number, top))
    return ("module", top), names[0]


def ring_module(netlist, top_settings):
    master = top_settings["partition_master"]
    if master not in netlist.modules:
        fail("partition %s not in the netlist" % master)
    return master


def partition_instance(netlist, top_settings, index):
    top = netlist.modules[netlist.top()]
    names = [n for n, i in top.instances.items() if i.master == top_settings["partition_master"]
             and int(re.search(top_settings["partition_index"], n).group(1)) == index]
    if len(names) != 1:
        fail("partition %d not found once" % index)
    return names[0]


def port_driver(netlist, masters, port):
    """The register that drives a top-level output port, through buffers."""
    top = netlist.modules[netlist.top()]
    connectivity = Connectivity(top, masters, netlist)
    net = port
    for _ in range(32):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "assign":
            fail("%s has %d drivers" % (net, len(drivers)))
        name, pin = drivers[0]
        instance = top.instances[name]
        pins = masters.get(instance.master, {})
        inputs = [p for p, (kind, _) in pins.items() if kind == "input"]
        if len(inputs) == 1:
            net = connectivity.bits[name][inputs[0]]
            continue
        return name
    fail("no register found behind %s" % port)


def resolve_target(netlist, masters, target, top_settings, ring_settings, tracer):
    """Scope and instance that an edit target names, or None where it lies outside the netlist."""
    top = netlist.top()
    partition_alone = top == top_settings["partition_master"]
    kind, _, rest = target.partition(":")
    if kind == "macro":
        return macro_instance(netlist, top_settings, ring_settings, int(rest), partition_alone)
    if kind == "driver":
        return (None, None) if partition_alone else (("module", top), port_driver(netlist, masters, rest))
    if kind not in ("chain", "inst"):
        fail("edit target %s not understood" % target)
    scope_word, _, detail = rest.partition(":")
    scope = edit_scope(netlist, top_settings, scope_word, partition_alone)
    if scope is None:
        return None, None
    if kind == "inst":
        return scope, detail
    module_name = scope[1] if scope[0] == "module" else netlist.modules[scope[1][0]].instances[scope[1][1]].master
    chain, position = (int(value) for value in detail.split(":"))
    elements, _ = tracer(module_name, chain)
    flops = [path for element, path, _ in elements if element == "flop" and "/" not in path]
    if position < 1 or position > len(flops):
        fail("chain %d of %s has no flip-flop %d" % (chain, module_name, position))
    return scope, flops[position - 1]


def apply_edits(netlist, masters, edits, top_settings, ring_settings, lockup):
    """Apply edit lines: ACTION TARGET PIN [VALUE].

    ACTION is tie (to VALUE), open (leave the pin unconnected) or stuck (hold the output's net at
    VALUE). TARGET is macro:M (macro number of the BIST fail bits), chain:SCOPE:K:N (the Nth
    flip-flop of chain K of top, ring or ringP), driver:PORT (the register behind a top output) or
    inst:SCOPE:NAME."""
    editor = Editor(netlist, masters)
    renamed = editor.rename_clashes()
    rules = ChainRules(lockup, netlist, masters)
    connectivities = []

    def tracer(module_name, chain):
        if not connectivities:
            connectivities.append(connectivities_of(netlist, masters))
        return trace_chain(rules, connectivities[0], module_name, chain)

    for line in edits:
        words = line.split()
        if len(words) < 3:
            fail("edit %s not understood" % line)
        action, target, pin = words[:3]
        value = words[3] if len(words) > 3 else None
        scope, name = resolve_target(netlist, masters, target, top_settings, ring_settings, tracer)
        if scope is None:
            print("edit: %s lies outside %s, left out" % (line, netlist.top()), flush=True)
            continue
        module_name = editor.module_of(scope)
        if name not in editor.source(module_name).instances:
            fail("%s not in %s" % (name, module_name))
        if action == "tie" and value in ("0", "1"):
            editor.tie(module_name, name, pin, value)
        elif action == "open":
            editor.open(module_name, name, pin)
        elif action == "stuck" and value in ("0", "1"):
            editor.stuck(module_name, name, pin, value)
        else:
            fail("edit %s not understood" % line)
        print("edit: %s %s/%s.%s%s" % (action, module_name, name, pin, " = %s" % value if value else ""), flush=True)
    return editor.render(), renamed, len(editor.clones)


def edit_scope(netlist, top_settings, word, partition_alone):
    top = netlist.top()
    if word == "top":
        return None if partition_alone else ("module", top)
    match = re.fullmatch(r"ring(\d*)", word)
    if not match:
        fail("scope %s not understood" % word)
    if partition_alone:
        return ("module", top)
    ring = ring_module(netlist, top_settings)
    if match.group(1) == "":
        return ("module", ring)
    return ("instance", (top, partition_instance(netlist, top_settings, int(match.group(1)))))


def read_edits(path):
    if not path:
        return []
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.strip().startswith("#")]


def prepare(netlists, masters, edits_path, top_settings, ring_settings, lockup, out):
    """Write the run-time copy of the netlists with names made unique and the edits applied."""
    netlist = Netlist(netlists)
    text, renamed, clones = apply_edits(netlist, masters, read_edits(edits_path), top_settings, ring_settings, lockup)
    os.makedirs(os.path.dirname(out), exist_ok=True)
    with open(out, "w") as handle:
        handle.write(text)
    print("netlist copy %s: %d modules%s, %d instances renamed apart from their nets" % (
        out, len(netlist.modules), " and %d edited copies" % clones if clones else "", renamed), flush=True)
    return netlist


# Models and builds

KIT_MEMORY_CORES = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"]


def kit_memory_models(macros):
    folder = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "verilog")
    paths = [os.path.join(folder, name) for name in KIT_MEMORY_CORES]
    paths += [os.path.join(folder, macro + ".v") for macro in macros]
    missing = [path for path in paths if not os.path.isfile(path)]
    if missing:
        fail("kit memory models missing: %s" % " ".join(missing))
    return paths


def design_defines(path):
    """Defines of a design description, such as the one that selects a derivative product."""
    with open(path) as handle:
        return list(json.load(handle).get("defines", []))


def verilate(sources, top, defines, builds, name, jobs, log):
    """Build a testbench binary in Verilator, unless one of the same sources is there.

    A build is named by a hash of the options and of the content of the sources, not their paths,
    so that two checks of the same netlist share it. Only the binary is kept."""
    options = ["--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
               "--x-assign", "unique", "-DFUNCTIONAL", "--top-module", top]
    options += ["-D%s" % define for define in defines]
    digest = hashlib.sha256(" ".join(options).encode())
    for source in sources:
        with open(source, "rb") as handle:
            digest.update(handle.read())
    folder = os.path.join(builds, "%s_%s" % (name, digest.hexdigest()[:12]))
    binary = os.path.join(folder, "V" + top)
    os.makedirs(builds, exist_ok=True)
    with open(folder + ".lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        if os.path.isfile(binary):
            print("reusing the build %s" % binary, flush=True)
            return binary
        print("building %s in Verilator (%d jobs)" % (name, jobs), flush=True)
        started = time.time()
        work = folder + ".work"
        shutil.rmtree(work, ignore_errors=True)
        command = ["verilator"] + options + ["-j", str(jobs), "-Mdir", work, "-o", "V" + top] + list(sources)
        with open(log, "w") as handle:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
        if result.returncode != 0 or not os.path.isfile(os.path.join(work, "V" + top)):
            with open(log, errors="replace") as handle:
                errors = [line.rstrip() for line in handle if line.startswith("%Error")]
            fail("Verilator build failed (%s): %s" % (log, "; ".join(errors[:3])))
        os.makedirs(folder, exist_ok=True)
        os.replace(os.path.join(work, "V" + top), binary)
        shutil.rmtree(work, ignore_errors=True)
    print("built %s in %.0f s" % (binary, time.time() - started), flush=True)
    return binary


def common_arguments(parser):
    parser.add_argument("--top-netlist", help="netlist of the top level, whose partitions are black boxes")
    parser.add_argument("--ring-netlist", required=True, help="netlist of the partition")
    parser.add_argument("--top-settings", default="flow/acamar_dls/settings.tcl")
    parser.add_argument("--ring-settings", default="flow/dls_ring/settings.tcl")
    parser.add_argument("--design", default="design.json",
                        help="design description, whose defines choose the product in the testbenches")
    parser.add_argument("--edits", help="edits of a bad case, applied to the run-time copy")
    parser.add_argument("--out", required=True, help="build folder")
    parser.add_argument("--builds", help="folder of the Verilator builds, shared between checks; default OUT/../verilator")
    parser.add_argument("--jobs", type=int, default=2, help="build threads")

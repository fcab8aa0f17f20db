#!/usr/bin/env python3
# Memory BIST sequence tables

import argparse
import difflib
import json
import os
import re
import sys
import textwrap
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SOURCE = "tests/cases/bist_sequence.toml"
DOCUMENT = "doc/bist_sequence.rst"
DESIGN = "design.json"
GENERATOR = "scripts/bist_sequence.py"

MACROS = 19
PACKET_MASK = (1 << 40) - 1
REGISTER_TARGET = 3
ENGINE_MODULE = "dls_march"
CONFIG_MODULE = "dls_config"
LINK_MODULE = "dls_link_in"
PERIODS_NS = {"150": 6.666, "140": 7.142}


class SequenceError(Exception):
    pass


def fail(message):
    raise SequenceError(message)


# Source file

def load(path):
    """Read the sequence source and check that it is complete and consistent in itself."""
    with open(path, "rb") as handle:
        data = tomllib.load(handle)
    for key in ("step", "register", "macro", "failure"):
        if key not in data:
            fail("%s has no %s" % (path, key))

    registers = {}
    for register in data["register"]:
        for key in ("name", "address", "access", "field"):
            if key not in register:
                fail("register %s has no %s" % (register.get("name", "?"), key))
        for field in register["field"]:
            field["high"], field["low"] = bit_range(field["bits"])
        registers[register["name"]] = register
    data["registers"] = registers

    for number, step in enumerate(data["step"], 1):
        step["number"] = number
        for key in ("action", "register", "packet", "meaning"):
            if key not in step:
                fail("step %d has no %s" % (number, key))
        if step["register"] not in registers:
            fail("step %d names register %s, which the source does not define" % (number, step["register"]))
        needed = {"write": (), "poll": ("mask", "busy", "done_pass", "done_fail"), "read": ("mask", "pass")}
        if step["action"] not in needed:
            fail("step %d: action %s is not write, poll or read" % (number, step["action"]))
        for key in needed[step["action"]]:
            if key not in step:
                fail("step %d (%s) has no %s" % (number, step["action"], key))
        for key in ("packet", "mask", "busy", "done_pass", "done_fail", "pass"):
            if key in step and not 0 <= step[key] <= PACKET_MASK:
                fail("step %d: %s is not a 40-bit value" % (number, key))
    if [s["action"] for s in data["step"]].count("poll") != 1:
        fail("the sequence must poll exactly once")

    bits = sorted(m["bit"] for m in data["macro"])
    if bits != list(range(MACROS)):
        fail("the macro table covers bits %s, not 0 to %d once each" % (bits, MACROS - 1))
    for macro in data["macro"]:
        for key in ("memory", "level", "cell", "path", "engine"):
            if key not in macro:
                fail("macro %d has no %s" % (macro["bit"], key))
        macro["register"], macro["register_bit"] = fail_register(data, macro["bit"])
    data["macro"].sort(key=lambda m: m["bit"])
    return data


def bit_range(text):
    match = re.fullmatch(r"(\d+)(?::(\d+))?", str(text))
    if not match:
        fail("bits %s not understood" % text)
    high = int(match.group(1))
    low = int(match.group(2)) if match.group(2) else high
    return high, low


def field_of(data, register, name):
    for field in data["registers"][register]["field"]:
        if field["name"] == name:
            return field
    fail("register %s has no field %s" % (register, name))


def fail_register(data, number):
    """Register and bit that show fail bit number, from the fields that read bist_fail."""
    places = []
    for register in data["register"]:
        for field in register["field"]:
            match = re.fullmatch(r"bist_fail\[(\d+):(\d+)\]", field.get("rtl", ""))
            if match and int(match.group(2)) <= number <= int(match.group(1)):
                places.append((register["name"], field["low"] + number - int(match.group(2))))
    if len(places) != 1:
        fail("fail bit %d is shown in %d places of the registers, not one" % (number, len(places)))
    return places[0]


def step_of(data, register):
    for step in data["step"]:
        if step["register"] == register:
            return step
    fail("the sequence does not read %s" % register)


def status_bit(data, name):
    field = field_of(data, "STATUS", name)
    return 1 << field["low"]


def fail_returns(data, failing):
    """Return packet of each fail register read when the macros in failing fail."""
    returns = {}
    for step in data["step"]:
        if step["action"] != "read":
            continue
        value = step["pass"]
        for macro in data["macro"]:
            if macro["bit"] in failing and macro["register"] == step["register"]:
                value |= 1 << macro["register_bit"]
        returns[step["register"]] = value
    return returns


def failing_bits(data, words):
    """Fail bits set in the data words of the fail registers, as the macro table maps them."""
    return sorted(m["bit"] for m in data["macro"] if words[m["register"]] >> m["register_bit"] & 1)


def macro_by_bit(data, number):
    for macro in data["macro"]:
        if macro["bit"] == number:
            return macro
    fail("no macro with fail bit %d" % number)


def check_source(data):
    """Check the packets and return words against the register layout of the source."""
    problems = []
    for step in data["step"]:
        register = data["registers"][step["register"]]
        packet = step["packet"]
        opcode, target, address = packet >> 36, packet >> 34 & 3, packet >> 24 & 0xFF
        expected_opcode = 2 if step["action"] == "write" else 3
        if (opcode, target, address) != (expected_opcode, REGISTER_TARGET, register["address"]):
            problems.append("step %d: packet %010X is opcode %X, target %d, address %02X, not a %s of %s" % (
                step["number"], packet, opcode, target, address, step["action"], register["name"]))
        if packet >> 16 & 0xFF:
            problems.append("step %d: packet %010X has bits [23:16] set" % (step["number"], packet))
        if step["action"] == "write" and register["name"] == "CONTROL":
            start = field_of(data, "CONTROL", "bist_start")
            if not packet >> start["low"] & 1:
                problems.append("step %d: packet %010X does not set bist_start" % (step["number"], packet))
        for key in ("busy", "done_pass", "done_fail", "pass"):
            if key in step and step[key] >> 16 != packet >> 16:
                problems.append("step %d: return %s %010X does not carry the request's bits [39:16]" % (
                    step["number"], key, step[key]))

    poll = step_of(data, "STATUS")
    ready, running, done, passed = (status_bit(data, n) for n in ("ready", "bist_running", "bist_done", "bist_pass"))
    wanted = {"busy": ready | running, "done_pass": ready | done | passed, "done_fail": ready | done}
    for key, value in wanted.items():
        flags = ready | running | done | passed
        if poll[key] & flags != value:
            problems.append("STATUS return %s %010X shows flags %X, not %X" % (
                key, poll[key], poll[key] & flags, value))
    if poll["mask"] & (ready | running | done | passed) != ready | running | done | passed:
        problems.append("the STATUS mask %010X leaves out a BIST flag" % poll["mask"])

    example = data["failure"]
    computed = fail_returns(data, [example["macro"]])
    for register, value in sorted(computed.items()):
        stated = example["returns"].get(register)
        if stated != value:
            problems.append("failure example: %s returns %s, the macro table gives %010X" % (
                register, "nothing" if stated is None else "%010X" % stated, value))
    return problems


# RTL reading

def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", lambda m: re.sub(r"[^\n]", " ", m.group(0)), text, flags=re.S)


def preprocess(text, defines):
    """Keep the lines that the defines select; a dropped line stays as an empty one."""
    kept = []
    stack = []
    for line in text.split("\n"):
        match = re.match(r"\s*`(ifdef|ifndef|elsif|else|endif)\b\s*(\w*)", line)
        if match:
            word, name = match.groups()
            if word in ("ifdef", "ifndef"):
                taken = (name in defines) == (word == "ifdef")
                stack.append([taken, taken])
            elif not stack:
                fail("`%s without `ifdef" % word)
            elif word == "elsif":
                taken = not stack[-1][1] and name in defines
                stack[-1] = [taken, stack[-1][1] or taken]
            elif word == "else":
                stack[-1] = [not stack[-1][1], True]
            else:
                stack.pop()
            kept.append("")
            continue
        kept.append(line if all(active for active, _ in stack) else "")
    if stack:
        fail("`ifdef without `endif")
    return "\n".join(kept)


def literal(text):
    """Value and width of a sized literal such as 8'h01, or None."""
    match = re.fullmatch(r"(\d+)'([sS]?)([bBoOdDhH])([0-9a-fA-F_]+)", text.strip())
    if not match:
        return None
    base = {"b": 2, "o": 8, "d": 10, "h": 16}[match.group(3).lower()]
    return int(match.group(4).replace("_", ""), base), int(match.group(1))


def evaluate(text, params):
    """Integer value of a constant expression over parameters."""
    sized = literal(text)
    if sized:
        return sized[0]

    def name(match):
        word = match.group(0)
        if word not in params:
            raise KeyError(word)
        return str(params[word])

    expression = re.sub(r"[A-Za-z_]\w*", name, text)
    if not re.fullmatch(r"[\d\s+\-*/()%]+", expression):
        raise KeyError(text)
    return int(eval(expression.replace("/", "//")))


class Module:
    def __init__(self, name, text, params):
        self.name = name
        self.text = text
        self.params = dict(params)
        self.widths = {}
        self.arrays = set()
        self.instances = []
        self.copies = []
        self.parse()

    def parse(self):
        # Skip parameters that are not integers; a signal sized by one cannot be traced, so the
        # trace of a macro through it fails rather than passes.
        for match in re.finditer(r"\b(?:localparam|parameter)\s+(?:int|integer|bit|logic)?\s*(?:\[[^\]]*\])?\s*"
                                 r"(\w+)\s*=\s*([^;,)]+)", self.text):
            try:
                self.params[match.group(1)] = evaluate(match.group(2), self.params)
            except (KeyError, SyntaxError):
                pass

        for line in self.text.splitlines():
            match = re.match(r"\s*(?:(?:input|output|inout)\s+)?(?:logic|wire|reg|bit)\b\s*(?:signed\s+)?"
                             r"((?:\[[^\]]*\]\s*)*)(.*)$", line)
            if not match or re.match(r"\s*typedef\b", line):
                continue
            dims = re.findall(r"\[([^\]]*)\]", match.group(1))
            width = None
            if not dims:
                width = (0, 0)
            elif len(dims) == 1 and ":" in dims[0]:
                try:
                    high, low = dims[0].split(":")
                    width = (evaluate(high, self.params), evaluate(low, self.params))
                except (KeyError, SyntaxError):
                    width = None
            names = match.group(2).split("=")[0]
            for item in names.replace(";", ",").replace(")", ",").split(","):
                item = item.strip()
                word = re.match(r"([A-Za-z_]\w*)\s*(\[.*)?$", item)
                if not word:
                    continue
                if word.group(2):
                    self.arrays.add(word.group(1))
                elif width is not None:
                    self.widths[word.group(1)] = width

        keywords = {"module", "if", "for", "case", "assert", "property", "always_ff", "always_comb", "begin",
                    "end", "else", "assign", "return", "function", "task", "while", "initial"}
        pattern = re.compile(r"\b([A-Za-z_]\w*)\s*(#\s*\((?:[^()]|\([^()]*\))*\))?\s*"
                             r"([A-Za-z_]\w*)\s*\((\s*\..*?)\)\s*;", re.S)
        for match in pattern.finditer(self.text):
            if match.group(1) in keywords or match.group(3) in keywords:
                continue
            connections = {}
            for part in split_top(match.group(4), ","):
                port = re.fullmatch(r"\s*\.(\w+)\s*\((.*)\)\s*", part, re.S)
                if port:
                    connections[port.group(1)] = port.group(2).strip()
            self.instances.append((match.group(1), match.group(3), connections))

        for statement in self.text.split(";"):
            statement = statement.strip()
            match = re.search(r"\bassign\s+([^=]+?)\s*=\s*(.+)$", statement, re.S)
            if not match:
                match = re.search(r"([A-Za-z_]\w*(?:\s*\[[^\]]*\])?)\s*<=\s*((?:(?!<=).)*)$", statement, re.S)
            if match:
                self.copies.append((match.group(1).strip(), " ".join(match.group(2).split())))

    def bits(self, text, scope):
        """Bits of an expression, most significant first: (scope, name, index) or ('const', value).

        Returns None for anything but names, selects, concatenations and sized literals."""
        text = text.strip()
        if not text:
            return None
        if text.startswith("{") and text.endswith("}"):
            inner = text[1:-1].strip()
            repeat = re.fullmatch(r"(\w+)\s*(\{.*\})", inner, re.S)
            if repeat:
                try:
                    count = evaluate(repeat.group(1), self.params)
                except (KeyError, SyntaxError):
                    return None
                part = self.bits(repeat.group(2)[1:-1], scope)
                return None if part is None else part * count
            result = []
            for part in split_top(inner, ","):
                bits = self.bits(part, scope)
                if bits is None:
                    return None
                result += bits
            return result
        sized = literal(text)
        if sized:
            value, width = sized
            return [("const", value >> i & 1) for i in reversed(range(width))]
        match = re.fullmatch(r"([A-Za-z_]\w*)\s*(?:\[(.*)\])?", text, re.S)
        if not match or match.group(1) in self.arrays or match.group(1) not in self.widths:
            return None
        name, select = match.group(1), match.group(2)
        high, low = self.widths[name]
        try:
            if select is None:
                indices = range_list(high, low)
            elif "+:" in select:
                base, width = select.split("+:")
                base = evaluate(base, self.params)
                indices = range_list(base + evaluate(width, self.params) - 1, base)
            elif ":" in select:
                first, last = select.split(":")
                indices = range_list(evaluate(first, self.params), evaluate(last, self.params))
            else:
                indices = [evaluate(select, self.params)]
        except (KeyError, SyntaxError, ValueError):
            return None
        if any(not min(high, low) <= i <= max(high, low) for i in indices):
            return None
        return [(scope, name, i) for i in indices]


def range_list(high, low):
    step = -1 if high >= low else 1
    return list(range(high, low + step, step))


def split_top(text, separator):
    parts = []
    depth = 0
    current = ""
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += char
    if current.strip():
        parts.append(current)
    return parts


def read_rtl(root, design_file=DESIGN):
    with open(os.path.join(root, design_file)) as handle:
        design = json.load(handle)
    defines = set(design.get("defines", []))
    texts = []
    for path in design["files"]:
        with open(os.path.join(root, path)) as handle:
            texts.append(preprocess(strip_comments(handle.read()), defines))
    text = "\n".join(texts)
    params = {}
    for package in re.finditer(r"\bpackage\s+\w+\s*;(.*?)\bendpackage", text, re.S):
        for match in re.finditer(r"\blocalparam\s+(?:int|integer)?\s*(\w+)\s*=\s*([^;]+);", package.group(1)):
            params[match.group(1)] = evaluate(match.group(2), params)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
        modules[match.group(1)] = Module(match.group(1), match.group(2), params)
    return design["top"], modules


class Links:
    """Bits joined by port connections and plain copies, over the whole hierarchy."""

    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.instances = {}
        self.visit("", modules[top])

    def find(self, node):
        self.parent.setdefault(node, node)
        while self.parent[node] != node:
            self.parent[node] = self.parent[self.parent[node]]
            node = self.parent[node]
        return node

    def join(self, left, right):
        self.parent[self.find(left)] = self.find(right)

    def join_bits(self, left, right):
        if left is None or right is None or len(left) != len(right):
            return
        for one, other in zip(left, right):
            if one[0] != "const" and other[0] != "const":
                self.join(one, other)

    def visit(self, scope, module):
        for master, name, connections in module.instances:
            path = "%s.%s" % (scope, name) if scope else name
            self.instances[path] = master
            child = self.modules.get(master)
            inside = child is not None and master != ENGINE_MODULE
            for port, expression in connections.items():
                outer = module.bits(expression, scope)
                if outer is None:
                    continue
                if inside:
                    if port not in child.widths:
                        continue
                    inner = [(path, port, i) for i in range_list(*child.widths[port])]
                else:
                    inner = [(path, port, i) for i in reversed(range(len(outer)))]
                self.join_bits(inner, outer)
            if inside:
                self.visit(path, child)
        for left, right in module.copies:
            self.join_bits(module.bits(left, scope), module.bits(right, scope))


def readback(module):
    """Read-back bits of each register address of dls_config, least significant first."""
    addresses = {}
    for match in re.finditer(r"\blocalparam\s+logic\s*\[[^\]]*\]\s*(ADDRESS_\w+)\s*=\s*([^;]+);", module.text):
        value = literal(match.group(2))
        if value is None:
            fail("%s: address %s not understood" % (module.name, match.group(1)))
        addresses[match.group(1)] = value[0]
    registers = {}
    for match in re.finditer(r"\b(ADDRESS_\w+)\s*:\s*register_data\s*=\s*([^;]+);", module.text):
        bits = module.bits(match.group(2), "")
        if bits is None or len(bits) != 16:
            fail("%s: read-back of %s not understood" % (module.name, match.group(1)))
        registers[addresses[match.group(1)]] = list(reversed(bits))
    return registers


def check_rtl(data, root, design_file=DESIGN):
    """Check the registers, the packet fields and the macro table against the RTL."""
    problems = []
    top, modules = read_rtl(root, design_file)
    print("RTL: %d modules, top %s" % (len(modules), top), flush=True)

    # Compare the register layout with the read-back and write decode of dls_config
    config = modules[CONFIG_MODULE]
    registers = readback(config)
    for register in data["register"]:
        terms = registers.get(register["address"])
        if terms is None:
            problems.append("%s: no read-back at address %02X in %s" % (
                register["name"], register["address"], CONFIG_MODULE))
            continue
        covered = set()
        for field in register["field"]:
            bits = list(range(field["low"], field["high"] + 1))
            if "rtl" in field:
                covered.update(bits)
                wanted = config.bits(field["rtl"], "")
                found = [terms[i] for i in reversed(bits)]
                if wanted != found:
                    problems.append("%s.%s: bits %s read %s, not %s" % (
                        register["name"], field["name"], field["bits"], describe(found), field["rtl"]))
            if "rtl_write" in field:
                loaded = set()
                for left, right in config.copies:
                    if re.match(r"%s\b" % re.escape(field["rtl_write"]), left):
                        loaded.update(int(i) for i in re.findall(r"\bin_data\[(\d+)\]", right))
                if loaded != set(bits):
                    problems.append("%s.%s: %s loads data bits %s, not %s" % (
                        register["name"], field["name"], field["rtl_write"], sorted(loaded) or "none", field["bits"]))
        for bit in set(range(16)) - covered:
            if terms[bit] != ("const", 0):
                problems.append("%s: bit %d reads %s, the source names no field there" % (
                    register["name"], bit, describe([terms[bit]])))
    print("registers: %d read-back addresses compared" % len(data["register"]), flush=True)

    # Compare the packet fields with the input register of the router link
    # A field may pass through a named wire. Of a concatenation only the low part is followed,
    # because the derivative adds the synapse address bit above the register address.
    link = modules[LINK_MODULE]
    wires = {left: right for left, right in link.copies if re.fullmatch(r"\w+", left)}
    slices = {}
    for left, right in link.copies:
        match = re.fullmatch(r"in_(opcode|target|lane|address|data)_q", left)
        right = wires.get(right, right)
        if right.startswith("{") and right.endswith("}"):
            right = split_top(right[1:-1], ",")[-1].strip()
        source = re.fullmatch(r"rtin_data\[(\d+):(\d+)\]", right)
        if match and source:
            slices[match.group(1)] = (int(source.group(1)), int(source.group(2)))
    expected = {"opcode": (39, 36), "target": (35, 34), "lane": (33, 32), "address": (31, 24), "data": (15, 0)}
    if slices != expected:
        problems.append("%s takes the packet fields as %s, not %s" % (LINK_MODULE, slices, expected))

    # Trace each macro's BIST enable to its engine, and the engine's fail flag to a register bit
    links = Links(modules, top)
    engines = [path for path, master in links.instances.items() if master == ENGINE_MODULE]
    configs = [path for path, master in links.instances.items() if master == CONFIG_MODULE]
    if len(configs) != 1:
        fail("%d instances of %s, not one" % (len(configs), CONFIG_MODULE))
    fail_width = config.widths["bist_fail"]
    fail_nodes = {}
    for index in range_list(*fail_width):
        fail_nodes.setdefault(links.find((configs[0], "bist_fail", index)), []).append(index)
    macros = [path for path, master in links.instances.items() if master.startswith("RM_")]
    print("hierarchy: %d instances, %d engines, %d macros" % (len(links.instances), len(engines), len(macros)),
          flush=True)
    if len(macros) != MACROS or len(engines) != MACROS:
        problems.append("the RTL holds %d macros and %d engines, not %d" % (len(macros), len(engines), MACROS))
    listed = {m["path"] for m in data["macro"]}
    for path in sorted(set(macros) - listed):
        problems.append("macro %s of the RTL is not in the table" % path)

    for macro in data["macro"]:
        where = "bit %d (%s)" % (macro["bit"], macro["path"])
        if links.instances.get(macro["path"]) != macro["cell"]:
            problems.append("%s: the RTL has %s there, not %s" % (
                where, links.instances.get(macro["path"], "no instance"), macro["cell"]))
            continue
        enable = links.find((macro["path"], "A_BIST_EN", 0))
        driving = [e for e in engines if links.find((e, "bist_enable", 0)) == enable]
        if driving != [macro["engine"]]:
            problems.append("%s: BIST enable driven by %s, not %s" % (where, driving or "no engine", macro["engine"]))
            continue
        reached = fail_nodes.get(links.find((macro["engine"], "fail", 0)), [])
        if reached != [macro["bit"]]:
            problems.append("%s: the engine's fail flag reaches %s, not bist_fail[%d]" % (
                where, ", ".join("bist_fail[%d]" % i for i in reached) or "no fail bit", macro["bit"]))
            continue
        shown = reached[0]
        places = [(r["name"], i) for r in data["register"] for i, term in enumerate(registers.get(r["address"], []))
                  if term == ("", "bist_fail", shown)]
        if places != [(macro["register"], macro["register_bit"])]:
            problems.append("%s: read in %s, the table says %s bit %d" % (
                where, places, macro["register"], macro["register_bit"]))
            continue
        print("  bit %2d  %s bit %-2d  %-36s %s" % (
            macro["bit"], macro["register"], macro["register_bit"], macro["path"], macro["engine"]), flush=True)
    return problems


def describe(terms):
    return " ".join("0" if t == ("const", 0) else "1" if t == ("const", 1) else "%s[%d]" % (t[1], t[2]) for t in terms)


# Document

def hex40(value):
    return "``%010X``" % value


def table(title, headers, rows, widths):
    lines = [".. list-table:: %s" % title, "   :header-rows: 1", "   :widths: %s" % " ".join(map(str, widths)), ""]
    for row in [headers] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * -" if index == 0 else "     -") + (" " + cell if cell else ""))
    return lines + [""]


def markup(data, text):
    """Set register and field names in a meaning as literals."""
    names = {r["name"] for r in data["register"]}
    names |= {f["name"] for r in data["register"] for f in r["field"] if "_" in f["name"]}
    pattern = r"\b(%s)\b" % "|".join(sorted((re.escape(n) for n in names), key=len, reverse=True))
    return re.sub(pattern, r"``\1``", text)


def read_cycles(path):
    """Cycles from the start write to done of a passing netlist BIST simulation, from its log."""
    with open(path) as handle:
        text = handle.read()
    found = re.findall(r"^bist_cycles (\d+)$", text, re.M)
    if not re.search(r"^BIST NETLIST PASS\b", text, re.M) or len(found) != 1:
        fail("%s is not the log of a passing netlist BIST simulation with one bist_cycles line" % path)
    return int(found[0])


def paragraph(text):
    return textwrap.wrap(" ".join(text.split()), 100, break_on_hyphens=False, break_long_words=False) + [""]


def render(data, source, cycles=None):
    document = data.get("document")
    lines = [".. Generated by %s from %s." % (GENERATOR, source)]
    if document:
        lines = [".. Generated by %s from %s" % (GENERATOR, source),
                 "   and the cycle count of the netlist BIST simulation."]
    lines += ["   Do not edit. Change the source and run make bist-sequence-doc.", ""]

    # Chip-test notes of a stand-alone document
    if document:
        lines += [document["title"], "=" * len(document["title"]), ""]
        for text in document["text"]:
            lines += paragraph(text)
        lines += paragraph(
            "A run takes %s cycles from the acceptance of the start write to the acceptance of the first "
            "``STATUS`` read that returns ``bist_done``, which is %.1f us at 150 MHz and %.1f us at 140 MHz. "
            "The figure includes the latency of that read. It comes from the netlist BIST simulation "
            "(``make check-bist-netlist``) on the routed netlists (``final.v``) of both levels of the "
            "derivative, in which every macro passes." % (
                "{:,}".format(cycles), cycles * PERIODS_NS["150"] / 1000, cycles * PERIODS_NS["140"] / 1000))

    rows = []
    for step in data["step"]:
        rows.append([str(step["number"]), hex40(step["packet"]), markup(data, step["meaning"])])
    lines += table("Packets of the BIST sequence", ["Step", "Packet", "Action"], rows, [8, 16, 76])

    example = macro_by_bit(data, data["failure"]["macro"])
    rows = []
    for step in data["step"]:
        register = "``%s``" % step["register"]
        if step["action"] == "poll":
            rows.append([register, "running", hex40(step["busy"]), hex40(step["mask"])])
            rows.append([register, "done, every macro passed", hex40(step["done_pass"]), hex40(step["mask"])])
            rows.append([register, "done, a macro failed", hex40(step["done_fail"]), hex40(step["mask"])])
        elif step["action"] == "read":
            rows.append([register, "every macro passed", hex40(step["pass"]), hex40(step["mask"])])
            rows.append([register, "macro %d failed (%s)" % (example["bit"], example["memory"]),
                         hex40(data["failure"]["returns"][step["register"]]), hex40(step["mask"])])
    lines += table("Return packets", ["Read", "State", "Return packet", "Compared bits"], rows, [20, 40, 20, 20])

    rows = []
    for register in data["register"]:
        for index, field in enumerate(register["field"]):
            first = index == 0
            rows.append(["``%s``" % register["name"] if first else "",
                         "0x%02X, %s" % (register["address"], register["access"]) if first else "",
                         "[%s]" % field["bits"], "``%s``" % field["name"], markup(data, field["meaning"])])
    lines += table("Registers of the sequence", ["Register", "Address, access", "Bits", "Field", "Meaning"], rows,
                   [16, 24, 8, 16, 36])

    rows = []
    for macro in data["macro"]:
        rows.append([str(macro["bit"]), "``%s`` [%d]" % (macro["register"], macro["register_bit"]),
                     "``0x%04X``" % (1 << macro["register_bit"]), macro["memory"], "``%s``" % macro["level"],
                     "``%s``" % macro["path"]])
    lines += table("Fail bits", ["Bit", "Read in", "Data if it alone fails", "Memory", "Level", "Macro instance"], rows,
                   [6, 18, 12, 18, 12, 34])
    return "\n".join(lines).rstrip() + "\n"


def relative(path):
    path = os.path.abspath(path)
    inside = os.path.commonpath([path, ROOT]) == ROOT
    return os.path.relpath(path, ROOT) if inside else path


def main():
    parser = argparse.ArgumentParser(description="Write or check the BIST sequence tables of the integration notes.")
    parser.add_argument("--source", default=os.path.join(ROOT, SOURCE))
    parser.add_argument("--document", default=os.path.join(ROOT, DOCUMENT))
    parser.add_argument("--check", action="store_true", help="compare the committed document instead of writing it")
    parser.add_argument("--rtl", default=ROOT, help="folder that holds the design description and the RTL")
    parser.add_argument("--cycles", help="log of the netlist BIST simulation whose cycle count a stand-alone "
                                         "document gives")
    args = parser.parse_args()

    source = relative(args.source)
    try:
        print("source %s" % source, flush=True)
        data = load(args.source)
        print("%d steps, %d registers, %d macros" % (len(data["step"]), len(data["register"]), len(data["macro"])),
              flush=True)
        design = data.get("design", DESIGN)
        print("design %s" % design, flush=True)
        problems = check_source(data) + check_rtl(data, args.rtl, design)
        cycles = None
        if "document" in data:
            if not args.cycles:
                fail("%s is a stand-alone document with the netlist BIST cycle count; give --cycles" % source)
            cycles = read_cycles(args.cycles)
            print("netlist BIST: %d cycles in %s" % (cycles, relative(args.cycles)), flush=True)
    except (SequenceError, OSError, KeyError, tomllib.TOMLDecodeError) as error:
        print("FAIL %s" % error)
        return 1
    if problems:
        for problem in problems:
            print("FAIL %s" % problem)
        print("BIST SEQUENCE FAIL: %d problems with the source" % len(problems))
        return 1
    print("source matches the RTL", flush=True)

    text = render(data, source, cycles)
    document = relative(args.document)
    if not args.check:
        with open(args.document, "w") as handle:
            handle.write(text)
        print("wrote %s" % document)
        return 0

    try:
        with open(args.document) as handle:
            committed = handle.read()
    except OSError as error:
        print("FAIL %s" % error)
        return 1
    if committed != text:
        sys.stdout.writelines(difflib.unified_diff(committed.splitlines(True), text.splitlines(True),
                                                   document, "%s from %s" % (document, source)))
        print("BIST SEQUENCE FAIL: %s differs from %s; run make bist-sequence-doc" % (document, source))
        return 1
    print("BIST SEQUENCE PASS: %s matches %s" % (document, source))
    return 0


if __name__ == "__main__":
    sys.exit(main())

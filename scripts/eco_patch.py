#!/usr/bin/env python3
"""Derive a metal-only ECO patch from a resynthesised netlist.

The routed netlist (base) and the netlist synthesised from the changed RTL (new) are simulated
side by side in the functional mode, on random values of every input port, register, latch and
macro output. A net of the new netlist whose values equal a base net's, or their complement, is
taken from the base. What is left is the new logic: the next state of each register that the base
lacks or whose next state changed, read as a function of the fewest base nets that determine it.

  cone    writes that logic as a small module for synthesis onto the spare functions
  patch   reads the mapped module back, adds the new registers and their scan multiplexers, writes
          the patch in the specification's format and simulates base plus patch against the new
          netlist
"""

import argparse
import json
import os
import random
import re
import subprocess
import sys

SAMPLES = 4096
CHECK_SAMPLES = 4096
MASK = (1 << SAMPLES) - 1

# Spare functions by kit cell
SPARE_OF = {
    "sg13g2_inv_1": "inv", "sg13g2_buf_1": "buf", "sg13g2_nand2_1": "nand2", "sg13g2_nor2_1": "nor2",
    "sg13g2_a21oi_1": "a21oi", "sg13g2_o21ai_1": "o21ai", "sg13g2_mux2_1": "mux2",
}
SPARE_CELLS = sorted(SPARE_OF)


def fail(message):
    sys.exit("eco_patch: " + message)


# Liberty

def liberty_cells(paths):
    """Per cell: its pins with direction and function, and whether it holds state."""
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            body = block(text, match.end() - 1)
            stateful = re.search(r'\n\s*(ff|latch|statetable|ff_bank|latch_bank)\s*\(', body) is not None
            pins = {}
            for pin in re.finditer(r'\n\s*(pin|bus)\s*\(\s*"?([\w$\[\]]+)"?\s*\)\s*\{', body):
                pin_body = block(body, pin.end() - 1)
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(2)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"pins": pins, "stateful": stateful}
    return cells


def block(text, start):
    """The text inside the brace that opens at start."""
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    fail("unbalanced braces in a Liberty file")


def compile_function(function):
    """A Liberty function as Python over masked integers."""
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ").strip()
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", text)))
    if text.strip() in ("0", "1"):
        value = MASK if text.strip() == "1" else 0
        return [], lambda values, value=value: value
    code = compile(text, function, "eval")
    return names, lambda values, code=code: eval(code, {}, values)


# Verilog netlists

TOKEN = re.compile(r"\\\S+\s|\\\S+$|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")


def name_of(token):
    return token[1:].strip() if token.startswith("\\") else token


class Netlist:
    """One flat module: ports, wire widths, instances and assignments, bit by bit."""

    def __init__(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        tokens = [token.strip() if not token.startswith("\\") else token for token in TOKEN.findall(text)]
        self.widths = {}
        self.inputs = []
        self.outputs = []
        self.instances = []
        self.assigns = []
        position = tokens.index("module")
        depth = 0
        while tokens[position] != ";":
            position += 1
        position += 1
        statement = []
        for token in tokens[position:]:
            if token == "endmodule":
                break
            statement.append(token)
            if token == ";":
                self.statement(statement)
                statement = []

    def statement(self, words):
        head = words[0]
        if head in ("input", "output", "inout", "wire"):
            bounds = None
            rest = words[1:-1]
            if rest and rest[0] == "[":
                bounds = (int(rest[1]), int(rest[3]))
                rest = rest[5:]
            for word in rest:
                if word == ",":
                    continue
                name = name_of(word)
                if bounds:
                    self.widths[name] = bounds
                if head == "input":
                    self.inputs.append(name)
                elif head == "output":
                    self.outputs.append(name)
            return
        if head == "assign":
            equal = words.index("=")
            self.assigns.append((self.bits(words[1:equal]), self.bits(words[equal + 1:-1])))
            return
        # master name ( .PIN(expr), ... ) ;
        master = name_of(head)
        instance = name_of(words[1])
        pins = {}
        index = 3
        while index < len(words):
            if words[index] == ".":
                pin = name_of(words[index + 1])
                depth = 0
                start = index + 3
                end = start
                while True:
                    if words[end] == "(":
                        depth += 1
                    elif words[end] == ")":
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = self.bits(words[start:end])
                index = end + 1
            else:
                index += 1
        self.instances.append((master, instance, pins))

    def expand(self, name):
        if name in self.widths:
            high, low = self.widths[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    def bits(self, words):
        """Bits of an expression, most significant first."""
        words = [word for word in words if word not in ("{", "}")]
        result = []
        index = 0
        while index < len(words):
            word = words[index]
            if word == ",":
                index += 1
                continue
            constant = re.match(r"(\d+)'([bBhHdD])([0-9a-fA-F_]+)", word)
            if constant:
                width = int(constant.group(1))
                value = int(constant.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10}[constant.group(2).lower()])
                result += ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
                index += 1
                continue
            name = name_of(word)
            if index + 1 < len(words) and words[index + 1] == "[":
                if words[index + 3] == ":":
                    high, low = int(words[index + 2]), int(words[index + 4])
                    step = -1 if high >= low else 1
                    result += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                    index += 6
                else:
                    result.append("%s[%s]" % (name, words[index + 2]))
                    index += 4
                continue
            result += self.expand(name)
            index += 1
        return result


class Design:
    """A netlist with its cells' functions, ready to simulate."""

    def __init__(self, path, cells, held):
        self.path = path
        self.netlist = Netlist(path)
        self.cells = cells
        self.held = held
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.state = {}
        self.registers = {}
        self.masters = {}
        self.functions = {}
        for master, instance, pins in self.netlist.instances:
            self.masters[instance] = master
            cell = cells.get(master)
            if cell is None:
                fail("%s: no Liberty for %s (%s)" % (path, master, instance))
            outputs = []
            for pin, bits in pins.items():
                direction = self.pin_direction(cell, pin)
                for position, bit in enumerate(bits):
                    key = (instance, pin, len(bits) - 1 - position if len(bits) > 1 else None)
                    if direction == "output":
                        if bit in self.driver:
                            fail("%s: net %s has two drivers" % (path, bit))
                        self.driver[bit] = key
                        outputs.append((pin, bit, key))
                    else:
                        self.loads.setdefault(bit, []).append(key)
            stateful = cell["stateful"]
            functions = {}
            for pin, bit, key in outputs:
                function = cell["pins"].get(pin, (None, None))[1]
                if stateful or function is None or any(word in (function or "") for word in ("IQ", "int_")):
                    if function and re.fullmatch(r"\(?!\s*\(?IQ\)?\)?|IQN", function.replace(" ", "")):
                        self.state[bit] = ("not", instance)
                    else:
                        self.state[bit] = ("var", instance if function in ("IQ", None) or stateful else instance,
                                           pin, key[2])
                else:
                    names, evaluate = compile_function(function)
                    self.functions[bit] = function
                    inputs = {}
                    for name in names:
                        if name not in pins:
                            fail("%s: %s has no pin %s" % (path, instance, name))
                        inputs[name] = pins[name][0]
                    self.gates.append((bit, inputs, evaluate, instance))
            if stateful and "D" in pins:
                self.registers[instance] = pins
        for left, right in self.netlist.assigns:
            for target, source in zip(left, right):
                self.gates.append((target, {"A": source}, lambda values: values["A"], "assign"))
                self.functions[target] = "A"
                self.driver[target] = ("assign", source, None)
        self.order()

    @staticmethod
    def pin_direction(cell, pin):
        if pin in cell["pins"]:
            return cell["pins"][pin][0]
        return "input"

    def order(self):
        """Gates in an order that evaluates every input first."""
        by_output = {gate[0]: gate for gate in self.gates}
        done = set()
        ordered = []
        for gate in self.gates:
            stack = [(gate, False)]
            while stack:
                current, expanded = stack.pop()
                if current[0] in done:
                    continue
                if expanded:
                    done.add(current[0])
                    ordered.append(current)
                    continue
                stack.append((current, True))
                for source in current[1].values():
                    if source in by_output and source not in done:
                        stack.append((by_output[source], False))
        self.gates = ordered

    def free_variables(self):
        """Each net that simulation draws, with the variable it draws and its polarity."""
        free = {}
        for port in self.netlist.inputs:
            for bit in self.netlist.expand(port):
                if bit in self.held:
                    free[bit] = ("1'b%d" % self.held[bit], False)
                else:
                    free[bit] = (bit, False)
        for bit, entry in self.state.items():
            if entry[0] == "not":
                free[bit] = (entry[1] + "/state", True)
            elif entry[2] in ("Q",) or entry[2] is None:
                free[bit] = (entry[1] + "/state", False)
            else:
                free[bit] = ("%s/%s/%s" % (entry[1], entry[2], entry[3]), False)
        return free

    def simulate(self, seed, samples, extra=()):
        """Values of every net on random inputs and states, drawn from their names.

        Each assignment in extra (variable to 0 or 1) adds one sample after the random ones."""
        width = samples + len(extra)
        mask = (1 << width) - 1
        ones = {}
        zeros = {}
        for k, assignment in enumerate(extra):
            for name, bit in assignment.items():
                table = ones if bit else zeros
                table[name] = table.get(name, 0) | (1 << (samples + k))

        def draw(name):
            value = random.Random("%s/%s" % (seed, name)).getrandbits(width)
            return (value & ~zeros.get(name, 0)) | ones.get(name, 0)

        values = {"1'b0": 0, "1'b1": mask}
        for bit, (variable, inverted) in self.free_variables().items():
            if variable.startswith("1'b"):
                values[bit] = mask if variable == "1'b1" else 0
            else:
                values[bit] = (~draw(variable) & mask) if inverted else draw(variable)
        for output, inputs, evaluate, instance in self.gates:
            arguments = {}
            for name, source in inputs.items():
                if source not in values:
                    values[source] = draw("floating/" + source)
                arguments[name] = values[source]
            values[output] = evaluate(arguments) & mask
        return values

    def smt(self, prefix, declared):
        """The netlist as SMT-LIB definitions, each net a Boolean named PREFIX and its number."""
        names = {}
        lines = []

        def variable(name):
            if name not in declared:
                declared[name] = "v%d" % len(declared)
                lines.append("(declare-const %s Bool)" % declared[name])
            return declared[name]

        for bit, (name, inverted) in self.free_variables().items():
            if name.startswith("1'b"):
                term = "true" if name == "1'b1" else "false"
            else:
                term = variable(name)
                if inverted:
                    term = "(not %s)" % term
            names[bit] = "%s%d" % (prefix, len(names))
            lines.append("(define-fun %s () Bool %s)" % (names[bit], term))
        names["1'b0"] = "false"
        names["1'b1"] = "true"
        for output, inputs, evaluate, instance in self.gates:
            for source in inputs.values():
                if source not in names:
                    names[source] = variable("floating/" + source)
            expression = self.functions[output]
            term = smt_term(expression, {pin: names[source] for pin, source in inputs.items()})
            names[output] = "%s%d" % (prefix, len(names))
            lines.append("(define-fun %s () Bool %s)" % (names[output], term))
        return names, lines


def smt_term(function, pins):
    """A Liberty function as an SMT-LIB term over the pins' terms."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*&+|^()]", function)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def primary():
        token = take()
        if token == "!":
            return "(not %s)" % primary()
        if token == "(":
            term = disjunction()
            take()
            return term
        if token in ("0", "1"):
            return "true" if token == "1" else "false"
        return pins[token]

    def exclusive():
        term = primary()
        while peek() == "^":
            take()
            term = "(xor %s %s)" % (term, primary())
        return term

    def conjunction():
        term = exclusive()
        while peek() in ("*", "&"):
            take()
            term = "(and %s %s)" % (term, exclusive())
        return term

    def disjunction():
        term = conjunction()
        while peek() in ("+", "|"):
            take()
            term = "(or %s %s)" % (term, conjunction())
        return term

    return disjunction()


def register_name(instance):
    """A register's RTL name: the instance without synthesis's suffix."""
    return re.sub(r"\$_\w+_$", "", instance)


def next_state_net(design, instance):
    return design.registers[instance]["D"][0]


# Cone

def around(assignments, count=63, flip=0.1, seed=5):
    """Each counterexample and variants of it with a few of its variables flipped, so that nets
    that differ only near it are told apart as well."""
    generator = random.Random(seed)
    result = []
    for assignment in assignments:
        result.append(assignment)
        for _ in range(count):
            result.append({name: bit ^ (generator.random() < flip) for name, bit in assignment.items()})
    return result


class Prover:
    """Equalities of nets across both netlists, proved with an SMT solver.

    Each failed proof gives an assignment of the free variables on which the nets differ."""

    def __init__(self, base, new, folder):
        self.declared = {}
        self.base_names, base_lines = base.smt("b", self.declared)
        self.new_names, new_lines = new.smt("n", self.declared)
        self.variables = {name: variable for variable, name in self.declared.items()}
        self.definitions = base_lines + new_lines
        self.folder = folder
        self.calls = 0
        self.index()

    def index(self):
        """Each defined name's line, and the names that it uses."""
        self.line_of = {}
        self.uses = {}
        self.position = {}
        for number, line in enumerate(self.definitions):
            name = line.split()[1]
            self.line_of[name] = line
            self.position[name] = number
            body = line.split(None, 4)[4] if line.startswith("(define") else ""
            self.uses[name] = re.findall(r"\b[bnv]\d+\b", body)

    def needed(self, texts):
        """The definitions that some terms need, in their order."""
        found = set()
        stack = [name for text in texts for name in re.findall(r"\b[bnv]\d+\b", text)]
        while stack:
            name = stack.pop()
            if name in found or name not in self.line_of:
                continue
            found.add(name)
            stack += self.uses[name]
        return [self.line_of[name] for name in sorted(found, key=self.position.get)]

    def term(self, side, net, inverted=False):
        name = (self.base_names if side == "base" else self.new_names)[net]
        return "(not %s)" % name if inverted else name

    def variable(self, name):
        if name not in self.declared:
            self.declared[name] = "v%d" % len(self.declared)
            self.definitions.append("(declare-const %s Bool)" % self.declared[name])
            self.variables[self.declared[name]] = name
            self.index()
        return self.declared[name]

    def differences(self, pairs, defines=()):
        """For each pair of terms, None if they are equal, else an assignment where they differ."""
        if not pairs:
            return []
        self.calls += 1
        path = "%s/proof_%d.smt2" % (self.folder, self.calls)
        with open(path, "w") as handle:
            handle.write("\n".join(self.needed([text for pair in pairs for text in pair] + list(defines))) + "\n")
            handle.write("\n".join(defines) + "\n")
            for k, (left, right) in enumerate(pairs):
                handle.write('(push)\n(assert (not (= %s %s)))\n(echo "check %d")\n(check-sat)\n(get-model)\n(pop)\n'
                             % (left, right, k))
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, timeout=3600)
        answers = [None] * len(pairs)
        decided = 0
        for block in re.split(r'^"?check (\d+)"?$', result.stdout, flags=re.M)[1:]:
            pass
        parts = re.split(r'^"?check (\d+)"?\s*$', result.stdout, flags=re.M)
        for k in range(1, len(parts), 2):
            index = int(parts[k])
            body = parts[k + 1].lstrip()
            if body.startswith("unsat"):
                decided += 1
                continue
            if not body.startswith("sat"):
                fail("the solver gave no answer for proof %d of %s: %s" % (index, path, body[:200]))
            decided += 1
            assignment = {}
            for variable, value in re.findall(r"\(define-fun (v\d+) \(\) Bool\s+(true|false)\)", body):
                assignment[self.variables[variable]] = 1 if value == "true" else 0
            answers[index] = assignment
        if decided != len(pairs):
            fail("the solver decided %d of %d proofs in %s: %s" % (decided, len(pairs), path, result.stderr[-300:]))
        return answers


def build_cone(arguments):
    cells = liberty_cells(arguments.liberty)
    held = {name: int(value) for name, value in (item.split("=") for item in arguments.hold)}
    base = Design(arguments.base, cells, held)
    new = Design(arguments.new, cells, held)
    folder = os.path.dirname(os.path.abspath(arguments.record))
    prover = Prover(base, new, folder)
    base_names = {register_name(name): name for name in base.registers}
    macros = set(arguments.macro)

    # Base nets a patch may tap: no spare's, and among equal nets the one with the lightest load
    # that feeds no macro pin and no clock gate
    layers = def_layers(arguments.defin)

    def tap_cost(net):
        loads = base.loads.get(net, [])
        critical = any(base.masters.get(instance, "") in macros or "lgcp" in base.masters.get(instance, "")
                       for instance, _, _ in loads)
        full = len(loads) >= arguments.max_fanout
        return (full, critical, above(layers, net, arguments.top_layer), len(loads), net)

    tappable = sorted((net for net in base.driver
                       if not str(base.driver[net][0]).startswith("spare_")), key=tap_cost)

    extra = []
    proved_registers = False
    for round_number in range(1, 60):
        base_values = base.simulate(1, SAMPLES, extra)
        new_values = new.simulate(1, SAMPLES, extra)
        mask = (1 << (SAMPLES + len(extra))) - 1
        by_value = {}
        for net in tappable:
            value = base_values.get(net)
            if value is None or value in (0, mask):
                continue
            by_value.setdefault(value, net)
        matched = {}
        for net, value in new_values.items():
            choices = []
            if value in by_value:
                choices.append((tap_cost(by_value[value]), by_value[value], False))
            if (~value & mask) in by_value:
                choices.append((tap_cost(by_value[~value & mask]), by_value[~value & mask], True))
            if choices:
                _, base_net, inverted = min(choices)
                matched[net] = (base_net, inverted)

        # Registers that the base lacks, and registers whose next state changed
        targets = []
        new_registers = []
        same = []
        for instance, pins in sorted(new.registers.items()):
            name = register_name(instance)
            d = pins["D"][0]
            if name not in base_names:
                new_registers.append(instance)
                targets.append({"register": instance, "kind": "new", "net": d})
                continue
            old_d = next_state_net(base, base_names[name])
            if base_values[old_d] != new_values[d]:
                targets.append({"register": instance, "kind": "changed", "net": d,
                                "base_register": base_names[name], "base_net": old_d})
            else:
                same.append((instance, old_d, d))
        if not proved_registers:
            # Prove once that every other register's next state is unchanged
            answers = prover.differences([(prover.term("base", old_d), prover.term("new", d)) for _, old_d, d in same])
            proved_registers = True
            found = [answer for answer in answers if answer is not None]
            print("round %d: %d registers proved unchanged, %d changed on rare inputs" % (
                round_number, answers.count(None), len(found)))
            if found:
                extra += around(found)
                continue
        for port in new.netlist.outputs:
            if any(re.fullmatch(pattern.replace("*", ".*"), port) for pattern in arguments.inserted):
                continue
            for bit in new.netlist.expand(port):
                if bit in base_values and base_values[bit] != new_values.get(bit):
                    fail("output %s changes, which a patch of registers cannot express" % bit)
        if not targets:
            fail("the new netlist has no new or changed register")
        new_states = {new.registers[instance]["Q"][0]: instance for instance in new_registers}

        # Leaves: matched nets and new registers' outputs, where the cone stops
        gate_of = {gate[0]: gate for gate in new.gates}

        def leaves_of(net, seen):
            if net in new_states or net in matched:
                return {net}
            if net in seen:
                return set()
            seen.add(net)
            if net not in gate_of:
                fail("the cone of the new logic reaches %s, which the base has not" % net)
            found = set()
            for source in gate_of[net][1].values():
                found |= leaves_of(source, seen)
            return found

        leaf_checks = []
        for target in targets:
            target["leaves"] = sorted(leaves_of(target["net"], set()))
            if target["kind"] == "changed":
                target["leaves"].append(("base", target["base_net"]))
            for leaf in target["leaves"]:
                if not isinstance(leaf, tuple) and leaf in matched:
                    net, inverted = matched[leaf]
                    leaf_checks.append((leaf, (prover.term("new", leaf), prover.term("base", net, inverted))))
        unique = dict(leaf_checks)
        answers = prover.differences(list(unique.values()))
        found = [answer for answer in answers if answer is not None]
        if found:
            print("round %d: %d of %d matched nets differ on rare inputs" % (round_number, len(found), len(unique)))
            extra += around(found)
            continue

        # The fewest leaves that still determine each next state, proved
        def leaf_value(leaf):
            if isinstance(leaf, tuple):
                return base_values[leaf[1]]
            return new_values[leaf]

        def determines(leaves, target_value):
            seen = {}
            vectors = [leaf_value(leaf) for leaf in leaves]
            for sample in range(SAMPLES + len(extra)):
                key = tuple((vector >> sample) & 1 for vector in vectors)
                bit = (target_value >> sample) & 1
                if seen.setdefault(key, bit) != bit:
                    return False
            return True

        def leaf_term(leaf):
            if isinstance(leaf, tuple):
                return prover.term("base", leaf[1])
            if leaf in new_states:
                return prover.variable(new_states[leaf] + "/state")
            net, inverted = matched[leaf]
            return prover.term("new", leaf)

        proofs = []
        for target in targets:
            value = new_values[target["net"]]
            leaves = list(target["leaves"])
            if not determines(leaves, value):
                fail("the leaves found do not determine %s" % target["net"])
            for leaf in sorted(leaves, key=lambda leaf: (isinstance(leaf, tuple), str(leaf))):
                trial = [other for other in leaves if other != leaf]
                if trial and determines(trial, value):
                    leaves = trial
            target["leaves"] = leaves
            vectors = [leaf_value(leaf) for leaf in leaves]
            table = {}
            for sample in range(SAMPLES + len(extra)):
                key = tuple((vector >> sample) & 1 for vector in vectors)
                table[key] = (value >> sample) & 1
            target["table"] = table
            terms = [leaf_term(leaf) for leaf in leaves]
            products = ["(and %s)" % " ".join(term if one else "(not %s)" % term for term, one in zip(terms, key))
                        if len(key) > 1 else (terms[0] if key[0] else "(not %s)" % terms[0])
                        for key, bit in sorted(table.items()) if bit]
            function = "false" if not products else products[0] if len(products) == 1 else "(or %s)" % " ".join(products)
            proofs.append((prover.term("new", target["net"]), function))
        answers = prover.differences(proofs)
        found = [answer for answer in answers if answer is not None]
        if found:
            print("round %d: %d next states need more leaves" % (round_number, len(found)))
            extra += around(found)
            continue
        print("round %d: every next state proved as a function of its leaves (%d samples, %d from proofs)" % (
            round_number, SAMPLES + len(extra), len(extra)))
        break
    else:
        fail("no proof after 59 rounds")

    # Name the leaves by the base's nets
    def base_leaf(leaf):
        if isinstance(leaf, tuple):
            return {"net": leaf[1], "inverted": False}
        if leaf in new_states:
            return {"register": new_states[leaf]}
        net, inverted = matched[leaf]
        return {"net": net, "inverted": inverted}

    # Write the cone: one input per distinct leaf, one output per target
    inputs = {}
    for target in targets:
        for leaf in target["leaves"]:
            key = json.dumps(base_leaf(leaf), sort_keys=True)
            inputs.setdefault(key, "l%d" % len(inputs))
    lines = ["// Generated by scripts/eco_patch.py cone from %s against %s; do not edit" % (arguments.new, arguments.base),
             "module eco_cone (%s);" % ", ".join(list(inputs.values()) + ["t%d" % k for k in range(len(targets))])]
    lines += ["  input %s;" % name for name in inputs.values()]
    lines += ["  output t%d;" % k for k in range(len(targets))]
    for k, target in enumerate(targets):
        names = []
        for leaf in target["leaves"]:
            entry = base_leaf(leaf)
            name = inputs[json.dumps(entry, sort_keys=True)]
            names.append("!" + name if entry.get("inverted") else name)
        terms = []
        for key, bit in sorted(target["table"].items()):
            if bit:
                terms.append("(" + " & ".join(name if one else "!(%s)" % name for name, one in zip(names, key)) + ")")
        target["dont_cares"] = (1 << len(names)) - len(target["table"])
        # Combinations that never occur are proved not to matter; they are taken as 0
        lines.append("  assign t%d = %s;" % (k, " | ".join(terms) if terms else "1'b0"))
    lines.append("endmodule")
    with open(arguments.cone, "w") as handle:
        handle.write("\n".join(lines).replace("!!", "") + "\n")

    # Record what the patch step needs
    record = {"base": arguments.base, "new": arguments.new, "inputs": {name: json.loads(key) for key, name in inputs.items()},
              "targets": [], "new_registers": {}, "samples": SAMPLES + len(extra)}
    for k, target in enumerate(targets):
        record["targets"].append({"output": "t%d" % k, "register": target["register"], "kind": target["kind"],
                                  "base_register": target.get("base_register"),
                                  "leaves": [base_leaf(leaf) for leaf in target["leaves"]],
                                  "dont_cares": target["dont_cares"]})
    for instance in new_registers:
        pins = new.registers[instance]
        record["new_registers"][instance] = {
            "clock": clock_source(new, pins["CLK"][0]),
            "reset": reset_sibling(base, base_values, new_values, pins.get("RESET_B", [None])[0], instance,
                                   lambda net: (len(base.loads.get(net, [])) >= arguments.max_fanout,
                                                above(layers, net, arguments.top_layer))),
            "master": new.masters[instance],
        }
    with open(arguments.record, "w") as handle:
        json.dump(record, handle, indent=1, sort_keys=True)
    for k, target in enumerate(targets):
        print("target t%d: %s register %s, %d leaves: %s" % (
            k, target["kind"], register_name(target["register"]), len(target["leaves"]),
            ", ".join(describe(base_leaf(leaf)) for leaf in target["leaves"])))


def describe(leaf):
    if "register" in leaf:
        return "new register " + register_name(leaf["register"])
    return ("!" if leaf["inverted"] else "") + leaf["net"]


def clock_source(design, net):
    """The clock port, or the clock gate that drives the register, through buffers."""
    while True:
        driver = design.driver.get(net)
        if driver is None:
            return {"port": net}
        instance = driver[0]
        master = design.masters.get(instance, "")
        if "lgcp" in master:
            return {"gate": instance}
        gate = next((gate for gate in design.gates if gate[0] == net), None)
        if gate is None or len(gate[1]) != 1:
            fail("the new register's clock %s comes from %s" % (net, instance))
        net = list(gate[1].values())[0]


def reset_sibling(base, base_values, new_values, net, instance, cost):
    """A base register whose reset carries the same values, on a net with room, of the same module
    if one is."""
    if net is None:
        return None
    value = new_values[net]
    module = instance.rsplit(".", 1)[0] + "." if "." in instance else ""
    candidates = []
    for name, pins in sorted(base.registers.items()):
        if "RESET_B" not in pins:
            continue
        if base_values[pins["RESET_B"][0]] == value:
            candidates.append(name)
    if not candidates:
        fail("no base register has the reset of %s" % instance)
    return min(candidates, key=lambda name: (cost(base.registers[name]["RESET_B"][0]), not name.startswith(module), name))


# Patch

def write_patch(arguments):
    record = json.load(open(arguments.record))
    cells = liberty_cells(arguments.liberty)
    mapped = Netlist(arguments.mapped)
    held = {name: int(value) for name, value in (item.split("=") for item in arguments.hold)}
    base = Design(record["base"], cells, held)
    places = def_places(arguments.defin)
    layers = def_layers(arguments.defin)

    def ref_of_leaf(leaf, register_nets):
        if "register" in leaf:
            return "new:" + register_nets[leaf["register"]]["q"]
        return "net:" + leaf["net"]

    register_nets = {}
    for number, instance in enumerate(sorted(record["new_registers"])):
        stem = "eco_" + re.sub(r"\W", "_", register_name(instance).split(".")[-1])
        register_nets[instance] = {"q": stem + "_q", "d": stem + "_d", "next": stem + "_next", "stem": stem}

    lines = ["# Generated by scripts/eco_patch.py from %s against %s; do not edit" % (record["new"], record["base"]),
             "# Mapped onto the spare functions from %s" % arguments.mapped]
    used = {}
    # Gates of the mapped cone
    net_names = {}
    for name, entry in record["inputs"].items():
        net_names[name] = ref_of_leaf(entry, register_nets)
    target_of = {target["output"]: target for target in record["targets"]}
    for target in record["targets"]:
        if target["kind"] == "new":
            net_names[target["output"]] = "new:" + register_nets[target["register"]]["next"]
        else:
            net_names[target["output"]] = "new:eco_%s_next" % re.sub(r"\W", "_", register_name(target["register"]))
    for left, right in mapped.assigns:
        for target, source in zip(left, right):
            if target in net_names and source in net_names:
                fail("the mapped cone joins %s to %s directly" % (target, source))
            if target in net_names:
                net_names[source] = net_names[target]
            else:
                net_names[target] = net_names.get(source, "new:eco_" + source)
    gate_lines = []
    for count, (master, instance, pins) in enumerate(mapped.instances):
        function = SPARE_OF.get(master)
        if function is None:
            fail("the mapped cone uses %s, which is no spare function" % master)
        used[function] = used.get(function, 0) + 1
        words = []
        for pin, bits in sorted(pins.items()):
            bit = bits[0]
            if bit.startswith("1'b"):
                fail("the mapped cone ties %s/%s" % (instance, pin))
            words.append("%s=%s" % (pin, net_names.get(bit, "new:eco_" + re.sub(r"\W", "_", bit))))
        gate_lines.append("gate eco_g%d %s %s" % (count, function, " ".join(words)))
    lines += gate_lines

    # New registers: a spare flip-flop behind a spare multiplexer that puts it in a chain
    chains = range(8) if arguments.scan_chain < 0 else [arguments.scan_chain]
    segments = {chain: scan_segment(base, chain) for chain in chains}
    for instance, entry in sorted(record["new_registers"].items()):
        names = register_nets[instance]
        centre = centre_of([leaf.get("net") for target in record["targets"] for leaf in target["leaves"]
                            if target["register"] == instance], base, places)
        clock = entry["clock"]
        if "port" not in clock:
            fail("a new register behind clock gate %s is not supported" % clock["gate"])
        # Join the chain between two flip-flops on the free-running tree nearest the new logic, so
        # that the new register shifts on the same branch as its neighbours
        best = None
        for chain, segment in segments.items():
            for before, after in zip(segment, segment[1:]):
                pins = base.registers[after]
                if after not in places or "port" not in clock_source(base, pins["CLK"][0]):
                    continue
                x, y = places[after]
                distance = ((x - centre[0]) ** 2 + (y - centre[1]) ** 2) ** 0.5
                high = above(layers, pins["SCD"][0], arguments.top_layer) if "SCD" in pins else True
                if best is None or (high, distance) < (best[4], best[0]):
                    best = (distance, chain, before, after, high)
        if best is None:
            fail("no scan chain has two flip-flops on the free-running clock")
        _, chain, before, after, _ = best
        # The scan enable from the nearest leaf of its tree with room for one more load
        enables = {pins["SCE"][0] for pins in base.registers.values() if "SCE" in pins}
        room = []
        for net in enables:
            loads = base.loads.get(net, [])
            points = [places[key[0]] for key in loads if key[0] in places]
            if len(loads) >= arguments.max_fanout or not points:
                continue
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            room.append((above(layers, net, arguments.top_layer),
                         ((x - places[after][0]) ** 2 + (y - places[after][1]) ** 2) ** 0.5, net))
        if not room:
            fail("no scan enable net has room for the new multiplexer")
        enable = min(room)[2]
        # The clock from the nearest leaf of the free-running tree with room
        leaves = []
        for net in {pins["CLK"][0] for pins in base.registers.values() if "CLK" in pins}:
            loads = base.loads.get(net, [])
            points = [places[key[0]] for key in loads if key[0] in places]
            if len(loads) >= arguments.max_fanout or not points or net.startswith("spare_"):
                continue
            if "port" not in clock_source(base, net):
                continue
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            leaves.append((above(layers, net, arguments.top_layer),
                           ((x - centre[0]) ** 2 + (y - centre[1]) ** 2) ** 0.5, net))
        if not leaves:
            fail("no leaf of the free-running clock tree has room for the new register")
        leaf = min(leaves)[2]
        reset = entry["reset"]
        lines.append("# %s: scan chain %d between %s and %s, %.1f um from the new logic's centre" % (
            register_name(instance), chain, before, after, best[0] / 1000))
        lines.append("gate %s_scan mux2 A0=new:%s A1=pin:%s/SCD S=net:%s X=new:%s" % (
            names["stem"], names["next"], after, enable, names["d"]))
        lines.append("gate %s dfrbp D=new:%s CLK=net:%s RESET_B=pin:%s/RESET_B Q=new:%s" % (
            names["stem"], names["d"], leaf, reset, names["q"]))
        # A buffer keeps the shift path into the next flip-flop apart from the functional loads
        lines.append("gate %s_shift buf A=new:%s X=new:%s_shift" % (names["stem"], names["q"], names["q"]))
        lines.append("reconnect %s/SCD new:%s_shift" % (after, names["q"]))
        for function in ("mux2", "dfrbp", "buf"):
            used[function] = used.get(function, 0) + 1
    for target in record["targets"]:
        if target["kind"] == "changed":
            lines.append("reconnect %s/D %s" % (target["base_register"], net_names[target["output"]]))
    # Every existing net that the patch loads keeps within the fanout limit
    tapped = {}
    for line in lines:
        if line.startswith("#"):
            continue
        for word in line.split()[3 if line.startswith("gate") else 2:]:
            reference = word.split("=", 1)[-1]
            if reference.startswith("net:"):
                tapped[reference[4:]] = tapped.get(reference[4:], 0) + 1
            elif reference.startswith("pin:"):
                instance, pin = reference[4:].rsplit("/", 1)
                pins = next(pins for m, name, pins in base.netlist.instances if name == instance)
                tapped[pins[pin][0]] = tapped.get(pins[pin][0], 0) + 1
    for net, count in sorted(tapped.items()):
        loads = len(base.loads.get(net, []))
        lines.append("# net %s: %d loads, %d more, wires on %s" % (
            net, loads, count, " ".join(sorted(layers.get(net, ["none"])))))
        if loads + count > arguments.max_fanout:
            fail("the patch loads %s with %d more pins, past the fanout limit of %d" % (net, count, arguments.max_fanout))
    lines.append("# spares: " + ", ".join("%s %d" % item for item in sorted(used.items())))
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def def_layers(path):
    """The routing layers of each net's wires."""
    layers = {}
    inside = False
    net = None
    for line in open(path):
        if line.startswith("NETS "):
            inside = True
            continue
        if line.startswith("END NETS"):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1).replace("\\", "")
        for match in re.finditer(r"(?:ROUTED|NEW)\s+(\S+)", line):
            layers.setdefault(net, set()).add(match.group(1))
    return layers


def above(layers, net, top):
    """Whether a net has wires above the top layer that the patch may change."""
    order = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
    return any(order.index(layer) > order.index(top) for layer in layers.get(net, ()) if layer in order)


def def_places(path):
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                places[match.group(1).replace("\\", "")] = (int(match.group(3)), int(match.group(4)))
    return places


def centre_of(nets, base, places):
    points = []
    for net in nets:
        if net is None:
            continue
        for key in [base.driver.get(net)] + base.loads.get(net, []):
            if key and key[0] in places:
                points.append(places[key[0]])
    if not points:
        fail("no placed cell on the new logic's nets")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def scan_segment(base, chain):
    """The top's own flip-flops of one chain, in shift order, traced back from its scan output."""
    net = "scan_out[%d]" % chain
    elements = []
    seen = set()
    while True:
        driver = base.driver.get(net)
        if driver is None:
            fail("scan chain %d: %s has no driver" % (chain, net))
        instance = driver[0]
        if instance in seen:
            fail("scan chain %d loops at %s" % (chain, instance))
        seen.add(instance)
        master = base.masters.get(instance, "")
        if master.startswith("sg13g2_sdf"):
            elements.append(instance)
            net = base.registers[instance]["SCD"][0] if "SCD" in base.registers[instance] else None
            if net is None:
                pins = next(pins for m, name, pins in base.netlist.instances if name == instance)
                net = pins["SCD"][0]
            continue
        if master.startswith("sg13g2_dl"):
            break
        gate = next((gate for gate in base.gates if gate[0] == net), None)
        if gate is None or len(gate[1]) != 1:
            fail("scan chain %d passes through %s (%s)" % (chain, instance, master))
        net = list(gate[1].values())[0]
    elements.reverse()
    if len(elements) < 2:
        fail("scan chain %d has no top segment" % chain)
    return elements


def nearest_link(chain, places, centre):
    """Two consecutive flip-flops of the segment whose second lies nearest the centre."""
    best = None
    for before, after in zip(chain, chain[1:]):
        if after not in places:
            continue
        x, y = places[after]
        distance = ((x - centre[0]) ** 2 + (y - centre[1]) ** 2) ** 0.5
        if best is None or distance < best[0]:
            best = (distance, before, after)
    return best[1], best[2]


def sibling_under(base, gate):
    fail("a new register behind clock gate %s is not supported" % gate)


# Check: base plus patch against the new netlist

def check(arguments):
    cells = liberty_cells(arguments.liberty)
    held = {name: int(value) for name, value in (item.split("=") for item in arguments.hold)}
    record = json.load(open(arguments.record))
    base = Design(record["base"], cells, held)
    new = Design(record["new"], cells, held)
    seed = 7
    base_values = base.simulate(seed, CHECK_SAMPLES)
    new_values = new.simulate(seed, CHECK_SAMPLES)
    mask = (1 << CHECK_SAMPLES) - 1
    functions = {"inv": lambda p: ~p["A"], "buf": lambda p: p["A"], "nand2": lambda p: ~(p["A"] & p["B"]),
                 "nor2": lambda p: ~(p["A"] | p["B"]), "a21oi": lambda p: ~((p["A1"] & p["A2"]) | p["B1"]),
                 "o21ai": lambda p: ~((p["A1"] | p["A2"]) & p["B1"]),
                 "mux2": lambda p: p["A1"] if False else ((p["A0"] & ~p["S"]) | (p["A1"] & p["S"]))}
    values = {}
    register_q = {}
    for instance in record["new_registers"]:
        q = new.registers[instance]["Q"][0]
        register_q[instance] = q
    gates = []
    reconnects = []
    for line in open(arguments.patch):
        line = line.split("#")[0].strip()
        if not line:
            continue
        words = line.split()
        if words[0] == "gate":
            gates.append((words[1], words[2], dict(word.split("=", 1) for word in words[3:])))
        elif words[0] == "reconnect":
            reconnects.append((words[1], words[2]))

    def value_of(ref):
        if ref.startswith("net:"):
            return base_values[ref[4:]]
        if ref.startswith("new:"):
            return values.get(ref[4:])
        if ref.startswith("pin:"):
            instance, pin = ref[4:].rsplit("/", 1)
            pins = next(pins for m, name, pins in base.netlist.instances if name == instance)
            return base_values[pins[pin][0]]
        return None

    # New registers' outputs take the new netlist's state values
    for name, function, pins in gates:
        if function == "dfrbp":
            instance = next(instance for instance in record["new_registers"]
                            if "new:" + re.sub(r"^new:", "", pins["Q"]) == pins["Q"] and
                            pins["Q"].endswith(re.sub(r"\W", "_", register_name(instance).split(".")[-1]) + "_q"))
            values[pins["Q"][4:]] = new_values[register_q[instance]]
    pending = [gate for gate in gates if gate[1] != "dfrbp"]
    for _ in range(len(pending) + 1):
        left = []
        for name, function, pins in pending:
            inputs = {pin: value_of(ref) for pin, ref in pins.items() if pin not in ("Y", "X", "Q")}
            if any(value is None for value in inputs.values()):
                left.append((name, function, pins))
                continue
            output = pins.get("Y") or pins.get("X")
            values[output[4:]] = functions[function](inputs) & mask
        pending = left
    if pending:
        fail("check: gates %s never get their inputs" % [gate[0] for gate in pending])
    failures = 0
    held_scan = held.get("scan_en", 0)
    for name, function, pins in gates:
        if function != "dfrbp":
            continue
        instance = next(instance for instance in record["new_registers"]
                        if pins["Q"].endswith(re.sub(r"\W", "_", register_name(instance).split(".")[-1]) + "_q"))
        got = values[pins["D"][4:]]
        want = new_values[next_state_net(new, instance)]
        print("check: next state of %s %s" % (register_name(instance), "equal" if got == want else "DIFFERS"))
        failures += got != want
    for pin_text, ref in reconnects:
        instance, pin = pin_text.rsplit("/", 1)
        if pin != "D":
            continue
        got = value_of(ref)
        new_instance = next(name for name in new.registers if register_name(name) == register_name(instance))
        want = new_values[next_state_net(new, new_instance)]
        print("check: next state of %s %s" % (register_name(instance), "equal" if got == want else "DIFFERS"))
        failures += got != want
    if failures:
        fail("check: %d next states differ from the new netlist's" % failures)
    print("check: base plus patch equals the new netlist on %d random samples" % CHECK_SAMPLES)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("step", choices=["cone", "patch", "check"])
    parser.add_argument("--base", help="routed netlist")
    parser.add_argument("--new", help="netlist of the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", nargs="*", default=["scan_en=0", "test_mode=0"])
    parser.add_argument("--macro", nargs="*", default=[
        "RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist", "dls_ring"],
        help="macros and partitions, whose input nets a patch should not load")
    parser.add_argument("--inserted", nargs="*", default=["scan_out*"], help="outputs that only the base drives")
    parser.add_argument("--cone", help="cone module to write")
    parser.add_argument("--record", required=True, help="what the cone step found")
    parser.add_argument("--mapped", help="cone mapped onto the spare functions")
    parser.add_argument("--defin", help="routed DEF, for places")
    parser.add_argument("--max-fanout", type=int, default=8, help="the kit's fanout limit")
    parser.add_argument("--top-layer", default="Metal3", help="highest layer that the patch should change")
    parser.add_argument("--scan-chain", type=int, default=-1, help="chain to join, or -1 for the nearest")
    parser.add_argument("--patch", help="patch to write or check")
    arguments = parser.parse_args()
    if arguments.step == "cone":
        build_cone(arguments)
    elif arguments.step == "patch":
        write_patch(arguments)
    else:
        check(arguments)


if __name__ == "__main__":
    main()

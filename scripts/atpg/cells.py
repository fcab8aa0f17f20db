# Library cells as ATPG model gates

import os
import re

LIBERTY = os.path.join("ihp-sg13g2", "libs.ref", "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")

TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|[A-Za-z0-9_.+\-!\']+|[{}():;,]|\\|\S', re.S)


ENABLE = "(enable)"


class CellError(Exception):
    pass


def default_liberty():
    return os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), LIBERTY)


# Liberty groups

class Group:
    def __init__(self, kind, arguments):
        self.kind = kind
        self.arguments = arguments
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def text(self, name):
        value = self.attributes.get(name)
        if value is None:
            return None
        return value.strip('"')


def parse_liberty(path):
    with open(path) as handle:
        text = handle.read()
    tokens = [t for t in TOKEN.findall(text) if not t.startswith("/*") and t != "\\"]
    root = Group("root", [])
    stack = [root]
    position = 0
    count = len(tokens)
    while position < count:
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        if token == ";":
            position += 1
            continue
        following = tokens[position + 1] if position + 1 < count else None
        if following == ":":
            end = position + 2
            while end < count and tokens[end] not in (";", "}"):
                end += 1
            stack[-1].attributes[token] = " ".join(tokens[position + 2:end])
            position = end
            continue
        if following == "(":
            end = position + 2
            while tokens[end] != ")":
                end += 1
            arguments = [t.strip('"') for t in tokens[position + 2:end] if t != ","]
            position = end + 1
            if position < count and tokens[position] == "{":
                group = Group(token, arguments)
                stack[-1].groups.append(group)
                stack.append(group)
                position += 1
            else:
                stack[-1].attributes.setdefault(token, arguments)
            continue
        raise CellError("%s: unexpected token %s" % (path, token))
    if len(stack) != 1:
        raise CellError("%s: %d groups left open" % (path, len(stack) - 1))
    return root


# Boolean functions

def parse_function(text):
    """Liberty boolean expression to a tree: ('var', name), ('const', v), ('not', x), ('and'|'or'|'xor', [x...])."""
    words = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]|\s+", text)
    if "".join(words) != text:
        raise CellError("function %r has characters outside the boolean syntax" % text)
    tokens = []
    for word in words:
        if word.isspace():
            if tokens and tokens[-1] != " ":
                tokens.append(" ")
        else:
            tokens.append(word)
    while tokens and tokens[-1] == " ":
        tokens.pop()
    # Drop spaces that are not an implied AND
    cleaned = []
    for index, token in enumerate(tokens):
        if token == " ":
            before = cleaned[-1] if cleaned else None
            after = tokens[index + 1] if index + 1 < len(tokens) else None
            if before is None or before in "!&*|+^(" or after in ("'", "&", "*", "|", "+", "^", ")"):
                continue
        cleaned.append(token)
    parser = _Parser(cleaned, text)
    tree = parser.disjunction()
    if parser.position != len(cleaned):
        raise CellError("function %r: unexpected %s" % (text, cleaned[parser.position]))
    return tree


class _Parser:
    def __init__(self, tokens, text):
        self.tokens = tokens
        self.text = text
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self):
        token = self.peek()
        if token is None:
            raise CellError("function %r ends early" % self.text)
        self.position += 1
        return token

    def disjunction(self):
        terms = [self.conjunction()]
        while self.peek() in ("|", "+"):
            self.take()
            terms.append(self.conjunction())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def conjunction(self):
        factors = [self.exclusive()]
        while self.peek() in ("&", "*", " "):
            self.take()
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else ("and", factors)

    def exclusive(self):
        left = self.unary()
        while self.peek() == "^":
            self.take()
            left = ("xor", [left, self.unary()])
        return left

    def unary(self):
        token = self.take()
        if token == "!":
            tree = ("not", self.unary())
        elif token == "(":
            tree = self.disjunction()
            if self.take() != ")":
                raise CellError("function %r: unbalanced parentheses" % self.text)
        elif token in ("0", "1"):
            tree = ("const", int(token))
        elif re.fullmatch(r"[A-Za-z_][\w\[\]]*", token):
            tree = ("var", token)
        else:
            raise CellError("function %r: unexpected %s" % (self.text, token))
        while self.peek() == "'":
            self.take()
            tree = ("not", tree)
        return tree


def variables(tree, found=None):
    found = set() if found is None else found
    if tree[0] == "var":
        found.add(tree[1])
    elif tree[0] == "not":
        variables(tree[1], found)
    elif tree[0] in ("and", "or", "xor"):
        for part in tree[1]:
            variables(part, found)
    return found


# Gate networks

class Network:
    """Gates of one cell over its pin names: each gate is (type, [inputs]), an input a pin name or a gate index."""

    def __init__(self):
        self.gates = []

    def add(self, kind, inputs):
        self.gates.append((kind, list(inputs)))
        return len(self.gates) - 1

    def build(self, tree):
        kind = tree[0]
        if kind == "var":
            return tree[1]
        if kind == "const":
            return self.add("C1" if tree[1] else "C0", [])
        if kind == "not":
            inner = tree[1]
            if inner[0] == "not":
                return self.build(inner[1])
            if inner[0] == "const":
                return self.add("C0" if inner[1] else "C1", [])
            if inner[0] in ("and", "or", "xor"):
                mux = mux_parts(inner)
                if mux is None:
                    parts = [self.build(part) for part in flatten(inner)]
                    return self.add({"and": "NAND", "or": "NOR", "xor": "XNOR"}[inner[0]], parts)
            return self.add("NOT", [self.build(inner)])
        if kind in ("and", "or", "xor"):
            mux = mux_parts(tree)
            if mux:
                return self.add("MUX", [self.build(part) for part in mux])
            return self.add(kind.upper(), [self.build(part) for part in flatten(tree)])
        raise CellError("no gate for %s" % kind)

    def output(self, tree):
        """Gate index of a cell output; a bare pin gets a buffer so that the output is a node of its own."""
        result = self.build(tree)
        if isinstance(result, str):
            result = self.add("BUF", [result])
        return result


def flatten(tree):
    parts = []
    for part in tree[1]:
        if part[0] == tree[0] and tree[0] in ("and", "or"):
            parts += flatten(part)
        else:
            parts.append(part)
    return parts


def mux_parts(tree):
    """(select, in0, in1) when the tree is (!S*A0)+(S*A1) in any order, else None."""
    if tree[0] != "or" or len(tree[1]) != 2:
        return None
    terms = tree[1]
    if any(term[0] != "and" or len(term[1]) != 2 for term in terms):
        return None
    for first, second in ((terms[0], terms[1]), (terms[1], terms[0])):
        for low_select, low_data in (first[1], first[1][::-1]):
            if low_select[0] != "not" or low_select[1][0] != "var":
                continue
            select = low_select[1]
            for high_select, high_data in (second[1], second[1][::-1]):
                if high_select == select:
                    return select, low_data, high_data
    return None


# Cell translations

class Cell:
    """One library cell as the model sees it.

    kind is comb, flop, latch, clock_gate, tie or passive. outputs maps each output pin to a gate index
    of the network. A flop's network also has 'next' (value after the clock edge, clear included) and
    its outputs read the state variable of the cell. A latch is transparent in the capture cycle, so its
    outputs follow data_in. A clock gate has 'enable', the value that it latches while the clock is low."""

    def __init__(self, name, kind):
        self.name = name
        self.kind = kind
        self.inputs = []
        self.outputs = []
        self.clocks = []
        self.state = None
        self.network = Network()
        self.roots = {}
        self.liberty = {}


def translate(group):
    name = group.arguments[0]
    pins = {}
    for pin in group.children("pin"):
        for pin_name in pin.arguments:
            pins[pin_name] = pin
    inputs = [p for p, g in pins.items() if g.text("direction") == "input"]
    outputs = [p for p, g in pins.items() if g.text("direction") == "output"]
    flops = group.children("ff")
    latches = group.children("latch")
    tables = group.children("statetable")
    for pin_name in outputs:
        if pins[pin_name].text("three_state"):
            raise CellError("%s: output %s has three states" % (name, pin_name))
    if len(flops) + len(latches) + len(tables) > 1:
        raise CellError("%s: more than one state group" % name)

    if flops or latches:
        state_group = (flops or latches)[0]
        state, inverse = state_group.arguments[:2]
        if state_group.text("preset") or state_group.text("clear_preset_var1"):
            raise CellError("%s: preset is not supported" % name)
        cell = Cell(name, "flop" if flops else "latch")
        cell.state = state
        clock_text = state_group.text("clocked_on" if flops else "enable")
        clock = parse_function(clock_text)
        if clock[0] != "var":
            raise CellError("%s: clock %s is not a plain pin" % (name, clock_text))
        cell.clocks = [clock[1]]
        data_text = state_group.text("next_state" if flops else "data_in")
        cell.liberty.update(state=state, inverse=inverse, data=data_text, clock=clock_text,
                            clear=state_group.text("clear"))
        if flops:
            data = parse_function(data_text)
            clear_text = state_group.text("clear")
            after = data if not clear_text else ("and", [("not", parse_function(clear_text)), data])
            cell.roots["next"] = cell.network.output(after)

            # Add the clock enable of a gated clock: the cell keeps its state while the enable is low
            held = ("or", [("and", [("not", ("var", ENABLE)), ("var", state)]), ("and", [("var", ENABLE), data])])
            gated = held if not clear_text else ("and", [("not", parse_function(clear_text)), held])
            cell.roots["gated"] = cell.network.output(gated)
        elif state_group.text("clear"):
            raise CellError("%s: a latch with clear is not supported" % name)
        for pin_name in outputs:
            text = pins[pin_name].text("function")
            tree = parse_function(text)
            cell.liberty[pin_name] = text
            if flops:
                tree = substitute(tree, {state: ("var", state), inverse: ("not", ("var", state))})
                if variables(tree) - {state}:
                    raise CellError("%s: output %s reads more than the state" % (name, pin_name))
                cell.roots[pin_name] = cell.network.build(tree)
            else:
                data = parse_function(data_text)
                tree = substitute(tree, {state: data, inverse: ("not", data)})
                cell.roots[pin_name] = cell.network.output(tree)
        cell.inputs = [p for p in inputs if p not in cell.clocks]
        cell.outputs = outputs
        return cell

    if tables:
        table = tables[0]
        header_inputs = table.arguments[0].split()
        header_state = table.arguments[1].split()
        if len(header_state) != 1:
            raise CellError("%s: state table with %d internal nodes" % (name, len(header_state)))
        rows = parse_table(table.text("table"), header_inputs, name)
        cell = Cell(name, "clock_gate")
        outputs_with_state = [(p, pins[p].text("state_function")) for p in outputs]
        if len(outputs_with_state) != 1 or not outputs_with_state[0][1]:
            raise CellError("%s: clock gate without one state_function output" % name)
        output_pin, state_text = outputs_with_state[0]
        state_tree = parse_function(state_text)
        clocks = [pin for pin in variables(state_tree) if pin in inputs]
        if len(clocks) != 1:
            raise CellError("%s: state_function %s names %d clock pins" % (name, state_text, len(clocks)))
        clock = clocks[0]
        enable_pins = [p for p in header_inputs if p != clock]
        truth = {}
        for row in rows:
            if row[clock] != "L":
                continue
            expanded = [{}]
            for pin_name in enable_pins:
                values = {"L": [0], "H": [1], "-": [0, 1]}.get(row[pin_name])
                if values is None:
                    raise CellError("%s: table value %s not understood" % (name, row[pin_name]))
                expanded = [dict(e, **{pin_name: v}) for e in expanded for v in values]
            for entry in expanded:
                key = tuple(entry[p] for p in enable_pins)
                value = {"L": 0, "H": 1}.get(row["next"])
                if value is None:
                    raise CellError("%s: latched value %s not understood" % (name, row["next"]))
                if truth.setdefault(key, value) != value:
                    raise CellError("%s: state table contradicts itself" % name)
        if len(truth) != 2 ** len(enable_pins):
            raise CellError("%s: state table does not give every enable" % name)
        cell.roots["enable"] = cell.network.output(sum_of_products(truth, enable_pins))
        cell.clocks = [clock]
        cell.inputs = enable_pins
        cell.outputs = [output_pin]
        cell.state = header_state[0]
        cell.liberty.update(table=rows, state_function=state_text, enable_pins=enable_pins, clock=clock)
        return cell

    functions = {p: pins[p].text("function") for p in outputs}
    if any(text is None for text in functions.values()):
        raise CellError("%s: an output has no function" % name)
    if not outputs:
        cell = Cell(name, "passive")
    elif all(not variables(parse_function(text)) for text in functions.values()):
        cell = Cell(name, "tie")
    else:
        cell = Cell(name, "comb")
    for pin_name, text in functions.items():
        cell.roots[pin_name] = cell.network.output(parse_function(text))
        cell.liberty[pin_name] = text
    cell.inputs = inputs
    cell.outputs = outputs
    return cell


def substitute(tree, values):
    kind = tree[0]
    if kind == "var":
        return values.get(tree[1], tree)
    if kind == "not":
        return ("not", substitute(tree[1], values))
    if kind in ("and", "or", "xor"):
        return (kind, [substitute(part, values) for part in tree[1]])
    return tree


def parse_table(text, header, name):
    rows = []
    for line in text.replace("\\", " ").split(","):
        fields = line.split(":")
        if len(fields) != 3:
            raise CellError("%s: table row %r not understood" % (name, line.strip()))
        values = fields[0].split()
        if len(values) != len(header):
            raise CellError("%s: table row %r has %d inputs" % (name, line.strip(), len(values)))
        row = dict(zip(header, values))
        row["current"] = fields[1].strip()
        row["next"] = fields[2].strip()
        rows.append(row)
    return rows


def sum_of_products(truth, pins):
    """A tree for a truth table: OR or AND of the pins where it is one, else minterms."""
    ones = [key for key, value in truth.items() if value]
    if len(ones) == len(truth) - 1 and not truth[tuple([0] * len(pins))]:
        return ("or", [("var", p) for p in pins]) if len(pins) > 1 else ("var", pins[0])
    if ones == [tuple([1] * len(pins))]:
        return ("and", [("var", p) for p in pins]) if len(pins) > 1 else ("var", pins[0])
    if not ones:
        return ("const", 0)
    terms = [("and", [("var", p) if bit else ("not", ("var", p)) for p, bit in zip(pins, key)]) for key in ones]
    return ("or", terms) if len(terms) > 1 else terms[0]


def read_library(path=None):
    """Every cell of the Liberty file: name -> Cell or the CellError that stops its translation."""
    root = parse_liberty(path or default_liberty())
    libraries = root.children("library")
    if len(libraries) != 1:
        raise CellError("%s holds %d libraries" % (path, len(libraries)))
    cells = {}
    for group in libraries[0].children("cell"):
        try:
            cells[group.arguments[0]] = translate(group)
        except CellError as error:
            cells[group.arguments[0]] = error
    return cells, libraries[0]


def swap(cells, text):
    """Give cell A the translation of cell B, for the bad case of the check: 'A=B'."""
    target, _, source = text.partition("=")
    if target not in cells or source not in cells:
        raise CellError("swap %s names a cell that is not in the library" % text)
    original = cells[target]
    replaced = cells[source]
    if isinstance(replaced, CellError):
        raise CellError("swap %s: %s" % (text, replaced))
    clone = Cell(target, replaced.kind)
    clone.__dict__.update(replaced.__dict__)
    clone.name = target
    clone.roots = dict(replaced.roots)
    if isinstance(original, Cell) and len(original.outputs) == len(replaced.outputs):
        for old, new in zip(replaced.outputs, original.outputs):
            clone.roots[new] = clone.roots.pop(old) if old != new else clone.roots[old]
        clone.outputs = list(original.outputs)
    clone.liberty = original.liberty if isinstance(original, Cell) else {}
    cells[target] = clone

# Scan pattern file reading

import re

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*)
  | (?P<annotation>\{\*.*?\*\})
  | (?P<string>"[^"]*")
  | (?P<expression>'[^']*')
  | (?P<punct>[{};=])
  | (?P<word>[^\s{};="']+)
""", re.S | re.X)

DRIVE = {"D": "0", "U": "1", "N": "N", "Z": "Z", "ForceDown": "0", "ForceUp": "1", "ForceOff": "Z",
         "ForceUnknown": "N"}
COMPARE = {"L": "L", "H": "H", "X": "X", "T": "Z", "l": "L", "h": "H", "x": "X", "t": "Z",
           "CompareLow": "L", "CompareHigh": "H", "CompareUnknown": "X", "CompareOff": "Z"}
TIME = re.compile(r"^\s*([0-9]*\.?[0-9]+(?:[eE][-+]?\d+)?)\s*(ps|ns|us|ms|s)?\s*$")
UNITS = {"ps": 1e-3, "ns": 1.0, "us": 1e3, "ms": 1e6, "s": 1e9, None: 1e9}


class StilError(Exception):
    pass


def time_ns(text, line):
    match = TIME.match(text)
    if not match:
        raise StilError("line %d: time '%s' not understood" % (line, text))
    return float(match.group(1)) * UNITS[match.group(2)]


class Tokens:
    def __init__(self, text):
        self.items = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            if match.start() != position:
                raise StilError("line %d: text not understood: %r" % (line, text[position:position + 20]))
            position = match.end()
            kind = match.lastgroup
            value = match.group(0)
            if kind not in ("space", "comment"):
                if kind == "string":
                    value = value[1:-1]
                elif kind == "expression":
                    value = value[1:-1]
                self.items.append((kind, value, line))
            line += value.count("\n") if kind in ("space", "annotation", "string", "expression") else 0
        if position != len(text):
            raise StilError("line %d: text not understood: %r" % (line, text[position:position + 20]))
        self.index = 0

    def peek(self):
        return self.items[self.index] if self.index < len(self.items) else ("end", None, self.line())

    def line(self):
        if self.index < len(self.items):
            return self.items[self.index][2]
        return self.items[-1][2] if self.items else 0

    def take(self):
        item = self.peek()
        if item[0] == "end":
            raise StilError("unexpected end of file")
        self.index += 1
        return item

    def expect(self, value):
        kind, found, line = self.take()
        if found != value or kind not in ("punct", "word"):
            raise StilError("line %d: expected '%s', found '%s'" % (line, value, found))

    def name(self):
        kind, value, line = self.take()
        if kind not in ("string", "word"):
            raise StilError("line %d: expected a name, found '%s'" % (line, value))
        return value

    def fail(self, message):
        raise StilError("line %d: %s" % (self.line(), message))


class Stil:
    def __init__(self):
        self.signals = {}
        self.groups = {}
        self.tables = {}
        self.chains = []
        self.procedures = {}
        self.macros = {}
        self.patterns = []
        self.bursts = {}
        self.exec_burst = None
        self.header = []

    def expand(self, reference):
        if reference in self.groups:
            return self.groups[reference]
        if reference in self.signals:
            return [reference]
        raise StilError("signal or group '%s' not declared" % reference)


def read_stil(path):
    with open(path) as handle:
        text = handle.read()
    tokens = Tokens(text)
    stil = Stil()

    # File head
    tokens.expect("STIL")
    kind, version, line = tokens.take()
    if version != "1.0":
        raise StilError("line %d: STIL version %s not supported" % (line, version))
    if tokens.peek()[1] == "{":
        tokens.fail("STIL extensions are not supported")
    tokens.expect(";")

    while tokens.peek()[0] != "end":
        kind, word, line = tokens.take()
        if kind == "annotation":
            continue
        if word == "Header":
            read_header(tokens, stil)
        elif word == "Signals":
            read_signals(tokens, stil)
        elif word == "SignalGroups":
            read_groups(tokens, stil)
        elif word == "Timing":
            read_timing(tokens, stil)
        elif word == "PatternBurst":
            read_burst(tokens, stil)
        elif word == "PatternExec":
            read_exec(tokens, stil)
        elif word == "ScanStructures":
            read_scan_structures(tokens, stil)
        elif word == "Procedures":
            read_blocks(tokens, stil.procedures)
        elif word == "MacroDefs":
            read_blocks(tokens, stil.macros)
        elif word == "Pattern":
            name = tokens.name()
            tokens.expect("{")
            stil.patterns.append((name, read_statements(tokens)))
        else:
            raise StilError("line %d: block '%s' not supported" % (line, word))
    check_references(stil)
    return stil


def read_header(tokens, stil):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        kind, word, line = tokens.take()
        if word == "Ann":
            kind, word, line = tokens.take()
            if kind != "annotation":
                raise StilError("line %d: Ann without {* *}" % line)
        if kind == "annotation":
            stil.header.append(word[2:-2].strip())
        elif word in ("Title", "Date", "Source"):
            stil.header.append("%s %s" % (word, tokens.name()))
            tokens.expect(";")
        elif word == "History":
            tokens.expect("{")
            while tokens.peek()[1] != "}":
                kind, value, line = tokens.take()
                if value == "Ann":
                    kind, value, line = tokens.take()
                if kind != "annotation":
                    raise StilError("line %d: '%s' in History not supported" % (line, value))
                stil.header.append(value)
            tokens.expect("}")
        else:
            raise StilError("line %d: '%s' in Header not supported" % (line, word))
    tokens.expect("}")


def read_signals(tokens, stil):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        name = tokens.name()
        kind, direction, line = tokens.take()
        if direction not in ("In", "Out"):
            raise StilError("line %d: signal %s of type %s not supported" % (line, name, direction))
        if name in stil.signals:
            raise StilError("line %d: signal %s declared twice" % (line, name))
        stil.signals[name] = direction
        if tokens.peek()[1] == "{":
            tokens.take()
            while tokens.peek()[1] != "}":
                kind, word, line = tokens.take()
                if word not in ("ScanIn", "ScanOut"):
                    raise StilError("line %d: signal attribute %s not supported" % (line, word))
                if tokens.peek()[0] == "word" and tokens.peek()[1].isdigit():
                    tokens.take()
                tokens.expect(";")
            tokens.expect("}")
        else:
            tokens.expect(";")
    tokens.expect("}")


def read_groups(tokens, stil):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        name = tokens.name()
        tokens.expect("=")
        kind, expression, line = tokens.take()
        if kind != "expression":
            raise StilError("line %d: group %s needs a quoted signal list" % (line, name))
        members = []
        for part in expression.split("+"):
            part = part.strip()
            if part.startswith('"') and part.endswith('"'):
                part = part[1:-1]
            if not part or part not in stil.signals:
                raise StilError("line %d: group %s names '%s', which is no signal" % (line, name, part))
            members.append(part)
        if len(set(members)) != len(members):
            raise StilError("line %d: group %s names a signal twice" % (line, name))
        stil.groups[name] = members
        if tokens.peek()[1] == "{":
            tokens.fail("group attributes are not supported")
        tokens.expect(";")
    tokens.expect("}")


def read_timing(tokens, stil):
    if tokens.peek()[0] == "string":
        tokens.take()
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        kind, word, line = tokens.take()
        if word != "WaveformTable":
            raise StilError("line %d: '%s' in Timing not supported" % (line, word))
        name = tokens.name()
        table = {"period": None, "waveforms": {}, "line": line}
        tokens.expect("{")
        while tokens.peek()[1] != "}":
            kind, word, line = tokens.take()
            if word == "Period":
                kind, value, line = tokens.take()
                table["period"] = time_ns(value, line)
                tokens.expect(";")
            elif word == "Waveforms":
                read_waveforms(tokens, stil, table["waveforms"])
            elif kind == "annotation":
                continue
            else:
                raise StilError("line %d: '%s' in WaveformTable not supported" % (line, word))
        tokens.expect("}")
        if table["period"] is None:
            raise StilError("WaveformTable %s has no Period" % name)
        stil.tables[name] = table
    tokens.expect("}")


def read_waveforms(tokens, stil, waveforms):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        reference = tokens.name()
        signals = stil.expand(reference)
        tokens.expect("{")
        while tokens.peek()[1] != "}":
            kind, characters, line = tokens.take()
            if kind != "word":
                raise StilError("line %d: waveform characters expected, found '%s'" % (line, characters))
            tokens.expect("{")
            events = [[] for _ in characters]
            while tokens.peek()[1] != "}":
                kind, moment, line = tokens.take()
                if kind != "expression":
                    raise StilError("line %d: event time expected, found '%s'" % (line, moment))
                at = time_ns(moment, line)
                kind, names, line = tokens.take()
                parts = names.split("/")
                if len(parts) == 1:
                    parts = parts * len(characters)
                if len(parts) != len(characters):
                    raise StilError("line %d: %d events for %d waveform characters" % (line, len(parts), len(characters)))
                for index, event in enumerate(parts):
                    if event not in DRIVE and event not in COMPARE:
                        raise StilError("line %d: event %s not supported" % (line, event))
                    events[index].append((at, event))
                tokens.expect(";")
            tokens.expect("}")
            for signal in signals:
                for index, character in enumerate(characters):
                    table = waveforms.setdefault(signal, {})
                    if character in table:
                        raise StilError("line %d: waveform %s of %s defined twice" % (line, character, signal))
                    table[character] = sorted(events[index], key=lambda item: item[0])
        tokens.expect("}")
    tokens.expect("}")


def read_burst(tokens, stil):
    name = tokens.name()
    tokens.expect("{")
    tokens.expect("PatList")
    tokens.expect("{")
    names = []
    while tokens.peek()[1] != "}":
        names.append(tokens.name())
        tokens.expect(";")
    tokens.expect("}")
    tokens.expect("}")
    stil.bursts[name] = names


def read_exec(tokens, stil):
    if tokens.peek()[0] == "string":
        tokens.take()
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        kind, word, line = tokens.take()
        if word == "Timing":
            if tokens.peek()[1] != ";":
                tokens.name()
        elif word == "PatternBurst":
            stil.exec_burst = tokens.name()
        else:
            raise StilError("line %d: '%s' in PatternExec not supported" % (line, word))
        tokens.expect(";")
    tokens.expect("}")


def read_scan_structures(tokens, stil):
    if tokens.peek()[0] == "string":
        tokens.take()
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        tokens.expect("ScanChain")
        chain = {"name": tokens.name(), "cells": None, "inversion": 0}
        tokens.expect("{")
        while tokens.peek()[1] != "}":
            kind, word, line = tokens.take()
            if word == "ScanLength":
                chain["length"] = int(tokens.take()[1])
            elif word in ("ScanIn", "ScanOut", "ScanMasterClock"):
                chain[word] = tokens.name()
            elif word == "ScanInversion":
                chain["inversion"] = int(tokens.take()[1])
            elif word == "ScanCells":
                cells = []
                while tokens.peek()[1] != ";":
                    kind, cell, line = tokens.take()
                    if kind not in ("string", "word") or cell.startswith("!"):
                        raise StilError("line %d: scan cell %s not supported" % (line, cell))
                    cells.append(cell)
                chain["cells"] = cells
            else:
                raise StilError("line %d: '%s' in ScanChain not supported" % (line, word))
            tokens.expect(";")
        tokens.expect("}")
        for key in ("length", "ScanIn", "ScanOut", "cells"):
            if chain.get(key) is None:
                raise StilError("scan chain %s has no %s" % (chain["name"], key))
        if len(chain["cells"]) != chain["length"]:
            raise StilError("scan chain %s: ScanLength %d but %d ScanCells" % (
                chain["name"], chain["length"], len(chain["cells"])))
        stil.chains.append(chain)
    tokens.expect("}")


def read_blocks(tokens, blocks):
    tokens.expect("{")
    while tokens.peek()[1] != "}":
        name = tokens.name()
        tokens.expect("{")
        blocks[name] = read_statements(tokens)
    tokens.expect("}")


def read_data(tokens):
    """Characters of one assignment up to its semicolon, with repeats expanded."""
    characters = []
    while tokens.peek()[1] != ";":
        kind, word, line = tokens.take()
        if kind != "word":
            raise StilError("line %d: data '%s' not understood" % (line, word))
        if word.startswith("\\r"):
            match = re.fullmatch(r"\\r(\d+)(.*)", word)
            if not match:
                raise StilError("line %d: repeat %s not understood" % (line, word))
            count, body = int(match.group(1)), match.group(2)
            if not body:
                kind, body, line = tokens.take()
                if kind != "word":
                    raise StilError("line %d: repeat of '%s' not understood" % (line, body))
            if "\\" in body:
                raise StilError("line %d: nested escape in %s" % (line, word))
            characters.append(body * count)
        elif "\\" in word:
            raise StilError("line %d: data escape in %s not supported" % (line, word))
        else:
            characters.append(word)
    tokens.expect(";")
    return "".join(characters)


def read_assignments(tokens):
    tokens.expect("{")
    assignments = []
    while tokens.peek()[1] != "}":
        kind, reference, line = tokens.peek()
        if kind == "annotation":
            tokens.take()
            continue
        reference = tokens.name()
        tokens.expect("=")
        assignments.append((reference, read_data(tokens), line))
    tokens.expect("}")
    return assignments


def read_statements(tokens):
    """Statements of a block up to its closing brace: tuples of (kind, line, ...)."""
    statements = []
    while tokens.peek()[1] != "}":
        kind, word, line = tokens.take()
        if kind == "annotation":
            statements.append(("Ann", line, word[2:-2].strip()))
        elif word == "Ann":
            kind, text, line = tokens.take()
            if kind != "annotation":
                raise StilError("line %d: Ann without {* *}" % line)
            statements.append(("Ann", line, text[2:-2].strip()))
        elif word in ("W", "WaveformTable"):
            statements.append(("W", line, tokens.name()))
            tokens.expect(";")
        elif word in ("V", "Vector"):
            statements.append(("V", line, read_assignments(tokens)))
        elif word in ("C", "Condition"):
            statements.append(("C", line, read_assignments(tokens)))
        elif word == "Shift":
            tokens.expect("{")
            statements.append(("Shift", line, read_statements(tokens)))
        elif word in ("Call", "Macro"):
            name = tokens.name()
            if tokens.peek()[1] == ";":
                tokens.take()
                statements.append((word, line, name, []))
            else:
                statements.append((word, line, name, read_assignments(tokens)))
        else:
            raise StilError("line %d: statement '%s' not supported" % (line, word))
    tokens.expect("}")
    return statements


def check_references(stil):
    if not stil.patterns:
        raise StilError("no Pattern block")
    if len(stil.patterns) != 1:
        raise StilError("%d Pattern blocks; one is supported" % len(stil.patterns))
    if stil.exec_burst is None or stil.exec_burst not in stil.bursts:
        raise StilError("PatternExec names no declared PatternBurst")
    if stil.bursts[stil.exec_burst] != [stil.patterns[0][0]]:
        raise StilError("PatternBurst %s does not list the Pattern block alone" % stil.exec_burst)
    if len(stil.tables) != 1:
        raise StilError("%d waveform tables; one is supported" % len(stil.tables))


# Expansion into tester cycles

class Cycle:
    __slots__ = ("values", "call", "procedure", "step", "line", "last")

    def __init__(self, values, call, procedure, step, line, last):
        self.values = values
        self.call = call
        self.procedure = procedure
        self.step = step
        self.line = line
        self.last = last


class Expander:
    """Expand the Pattern block into tester cycles, each with the waveform character of every signal.

    A signal keeps its character until a later vector or condition sets it, as on a tester. The
    cycles come one at a time and share one dictionary of values, which the next cycle changes.
    Each Call of load_unload gets its own number; its parameters are kept for the parallel load."""

    def __init__(self, stil):
        self.stil = stil
        self.table = next(iter(stil.tables))
        self.values = {}
        self.calls = []
        self.call_index = -1
        self.annotation = ""
        self.whole_group_parameters = 0
        self.count = 0

    def cycles(self):
        name, statements = self.stil.patterns[0]
        yield from self.block(statements, None, "pattern")

    def block(self, statements, parameters, procedure):
        for statement in statements:
            kind, line = statement[0], statement[1]
            if kind == "Ann":
                self.annotation = statement[2]
            elif kind == "W":
                if statement[2] != self.table:
                    raise StilError("line %d: waveform table %s not declared" % (line, statement[2]))
            elif kind in ("V", "C"):
                self.assign(statement[2], parameters, line)
                if kind == "V":
                    step = parameters["_step"] if parameters is not None else 0
                    last = parameters is not None and all(used == len(data) for data, used in parameters["_streams"].values())
                    self.count += 1
                    yield Cycle(self.values, self.call_index, procedure, step, line, last)
                    if parameters is not None:
                        parameters["_step"] = step + 1
            elif kind == "Shift":
                if parameters is None:
                    raise StilError("line %d: Shift outside a procedure" % line)
                yield from self.shift(statement[2], parameters, procedure, line)
            elif kind in ("Call", "Macro"):
                yield from self.call(kind, statement[2], statement[3], line, procedure)
            else:
                raise StilError("line %d: statement %s not expected here" % (line, kind))

    def call(self, kind, name, assignments, line, caller):
        blocks = self.stil.procedures if kind == "Call" else self.stil.macros
        if name not in blocks:
            raise StilError("line %d: %s %s not defined" % (line, kind, name))
        if caller != "pattern":
            raise StilError("line %d: nested %s of %s not supported" % (line, kind, name))
        parameters = {"_step": 0}
        streams = {}
        for reference, data, place in assignments:
            if reference in streams:
                raise StilError("line %d: parameter %s given twice" % (place, reference))
            self.stil.expand(reference)
            streams[reference] = [data, 0]
        parameters["_streams"] = streams
        if kind == "Call" and name == "load_unload":
            self.call_index += 1
            self.calls.append({"line": line, "data": {ref: data for ref, data, _ in assignments},
                               "annotation": self.annotation, "first_cycle": self.count})
        elif kind == "Call" and name != "capture":
            raise StilError("line %d: procedure %s not expected" % (line, name))
        yield from self.block(blocks[name], parameters, name)
        if kind == "Call" and name == "load_unload":
            if "_shift_start" not in parameters:
                raise StilError("line %d: load_unload has no Shift" % line)
            self.calls[-1]["shift_start"] = parameters["_shift_start"]
        left = [ref for ref, (data, used) in streams.items() if used != len(data)]
        if left:
            raise StilError("line %d: parameters of %s not used up: %s" % (line, name, " ".join(left)))

    def assign(self, assignments, parameters, line):
        for reference, data, place in assignments:
            signals = self.stil.expand(reference)
            # A lone # stands for the whole parameter of a group, as the writer puts it
            if data == "#" and len(signals) > 1:
                data = "#" * len(signals)
                self.whole_group_parameters += 1
            if len(data) != len(signals):
                raise StilError("line %d: %d characters for %s, which has %d signals" % (
                    place, len(data), reference, len(signals)))
            for signal, character in zip(signals, data):
                if character == "#":
                    character = self.parameter(signal, reference, parameters, place)
                elif character == "%":
                    raise StilError("line %d: parameter reference %% not supported" % place)
                self.values[signal] = character

    def parameter(self, signal, reference, parameters, line):
        if parameters is None:
            raise StilError("line %d: # outside a procedure" % line)
        streams = parameters["_streams"]
        stream = streams.get(signal) or streams.get(reference)
        if stream is None:
            raise StilError("line %d: no parameter for %s" % (line, signal))
        data, used = stream
        if used >= len(data):
            raise StilError("line %d: parameter of %s used up" % (line, signal))
        stream[1] = used + 1
        return data[used]

    def shift(self, statements, parameters, procedure, line):
        streams = parameters["_streams"]
        if "_shift_start" in parameters:
            raise StilError("line %d: a second Shift in one procedure" % line)
        parameters["_shift_start"] = parameters["_step"]
        before = {ref: used for ref, (_, used) in streams.items()}
        yield from self.block(statements, parameters, procedure)
        touched = [ref for ref, (_, used) in streams.items() if used != before[ref]]
        if not touched:
            raise StilError("line %d: Shift uses no parameter" % line)
        while any(streams[ref][1] < len(streams[ref][0]) for ref in touched):
            if any(streams[ref][1] >= len(streams[ref][0]) for ref in touched):
                raise StilError("line %d: shift parameters of unequal length" % line)
            yield from self.block(statements, parameters, procedure)

#!/usr/bin/env python3
# Check of the ATPG cell translations against Liberty

import argparse
import itertools
import os
import re
import sys
import time

sys.dont_write_bytecode = True
HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)
sys.path.insert(1, os.path.dirname(HERE))
import cells  # noqa: E402

USED = os.path.join(HERE, "cells_used.txt")
BLACK_BOX = re.compile(r"RM_IHPSG13_\w+")


# Liberty expressions, read apart from the translator

OPERAND_END = re.compile(r"[A-Za-z_\w\[\]]+|[01]|\)|'")
OPERAND_START = re.compile(r"[A-Za-z_\w\[\]]+|[01]|\(|!")
PRECEDENCE = {"!": 4, "'": 4, "^": 3, "*": 2, "|": 1}


def to_postfix(text):
    """Shunting-yard form of a Liberty expression, with the implied AND made explicit."""
    raw = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]|\S", text)
    tokens = []
    for token in raw:
        token = {"&": "*", "+": "|"}.get(token, token)
        if tokens and OPERAND_END.fullmatch(tokens[-1]) and OPERAND_START.fullmatch(token):
            tokens.append("*")
        tokens.append(token)
    output = []
    stack = []
    for token in tokens:
        if re.fullmatch(r"[A-Za-z_][\w\[\]]*|[01]", token):
            output.append(token)
        elif token == "'":
            output.append("'")
        elif token == "!":
            stack.append(token)
        elif token == "(":
            stack.append(token)
        elif token == ")":
            while stack and stack[-1] != "(":
                output.append(stack.pop())
            if not stack:
                raise ValueError("unbalanced %r" % text)
            stack.pop()
            while stack and stack[-1] == "!":
                output.append(stack.pop())
        elif token in ("^", "*", "|"):
            while stack and stack[-1] != "(" and PRECEDENCE[stack[-1]] >= PRECEDENCE[token]:
                output.append(stack.pop())
            stack.append(token)
        else:
            raise ValueError("character %r in %r" % (token, text))
        if re.fullmatch(r"[A-Za-z_][\w\[\]]*|[01]", token):
            while stack and stack[-1] == "!":
                output.append(stack.pop())
    while stack:
        if stack[-1] == "(":
            raise ValueError("unbalanced %r" % text)
        output.append(stack.pop())
    return output


def evaluate(postfix, values):
    stack = []
    for token in postfix:
        if token in ("!", "'"):
            stack.append(1 - stack.pop())
        elif token in ("^", "*", "|"):
            right = stack.pop()
            left = stack.pop()
            stack.append(left ^ right if token == "^" else left & right if token == "*" else left | right)
        elif token in ("0", "1"):
            stack.append(int(token))
        else:
            stack.append(values[token])
    if len(stack) != 1:
        raise ValueError("malformed expression")
    return stack[0]


def names_in(postfix):
    return {t for t in postfix if re.fullmatch(r"[A-Za-z_][\w\[\]]*", t)}


# Model gates as the interface defines them

def gate_value(kind, inputs):
    if kind == "C0":
        return 0
    if kind == "C1":
        return 1
    if kind == "BUF":
        return inputs[0]
    if kind == "NOT":
        return 1 - inputs[0]
    if kind == "MUX":
        select, low, high = inputs
        return high if select else low
    if len(inputs) < 2:
        raise ValueError("%s with %d inputs" % (kind, len(inputs)))
    if kind in ("AND", "NAND"):
        value = int(all(inputs))
    elif kind in ("OR", "NOR"):
        value = int(any(inputs))
    elif kind in ("XOR", "XNOR"):
        value = sum(inputs) % 2
    else:
        raise ValueError("gate type %s unknown" % kind)
    return 1 - value if kind in ("NAND", "NOR", "XNOR") else value


def network_value(network, root, values):
    if isinstance(root, str):
        return values[root]
    kind, inputs = network.gates[root]
    return gate_value(kind, [network_value(network, i, values) for i in inputs])


# Cell checks

def liberty_pins(group):
    pins = {}
    for pin in group.children("pin"):
        for name in pin.arguments:
            pins[name] = pin
    return pins


def check_cell(cell, group):
    """Compare one translation with its Liberty group; returns (rows compared, note)."""
    pins = liberty_pins(group)
    inputs = sorted(p for p, g in pins.items() if g.text("direction") == "input")
    outputs = sorted(p for p, g in pins.items() if g.text("direction") == "output")
    if sorted(cell.inputs + cell.clocks) != inputs or sorted(cell.outputs) != outputs:
        raise ValueError("pins %s -> %s, Liberty has %s -> %s" % (
            sorted(cell.inputs + cell.clocks), sorted(cell.outputs), inputs, outputs))
    rows = 0
    flops = group.children("ff")
    latches = group.children("latch")
    tables = group.children("statetable")

    if flops or latches:
        state = (flops or latches)[0]
        if state.text("preset"):
            raise ValueError("preset present")
        iq, iqn = state.arguments[:2]
        clock = to_postfix(state.text("clocked_on" if flops else "enable"))
        if names_in(clock) != set(cell.clocks) or any(evaluate(clock, {cell.clocks[0]: v}) != v for v in (0, 1)):
            raise ValueError("clock %s is not the translated clock pin %s" % (state.text("clocked_on"), cell.clocks))
        data = to_postfix(state.text("next_state" if flops else "data_in"))
        clear = to_postfix(state.text("clear")) if state.text("clear") else None
        data_pins = sorted(set(cell.inputs))
        for bits in itertools.product((0, 1), repeat=len(data_pins) + 1):
            values = dict(zip(data_pins, bits[:-1]))
            values[iq] = bits[-1]
            values[cell.state] = bits[-1]
            if flops:
                expected = 0 if clear and evaluate(clear, values) else evaluate(data, values)
                got = network_value(cell.network, cell.roots["next"], values)
                if got != expected:
                    raise ValueError("next state %d for %s, Liberty gives %d" % (got, values, expected))
                for enable in (0, 1):
                    kept = expected if enable else 0 if clear and evaluate(clear, values) else bits[-1]
                    got = network_value(cell.network, cell.roots["gated"], dict(values, **{cells.ENABLE: enable}))
                    if got != kept:
                        raise ValueError("gated next state %d for %s and clock enable %d, Liberty gives %d" % (
                            got, values, enable, kept))
                stored = bits[-1]
            else:
                if clear:
                    raise ValueError("latch with clear")
                stored = evaluate(data, values)
            for output in outputs:
                function = to_postfix(pins[output].text("function"))
                expected = evaluate(function, dict(values, **{iq: stored, iqn: 1 - stored}))
                got = network_value(cell.network, cell.roots[output], values)
                if got != expected:
                    raise ValueError("%s %d for %s, Liberty gives %d" % (output, got, values, expected))
            rows += 1
        what = "next state with clear and clock enable" if flops else "outputs while transparent"
        return rows, "%s and %s over %d data inputs" % (what, ", ".join(outputs), len(data_pins))

    if tables:
        table = tables[0]
        header = table.arguments[0].split()
        internal = table.arguments[1].split()
        lines = [line.split(":") for line in table.text("table").replace("\\", " ").split(",")]
        output = outputs[0]
        function = to_postfix(pins[output].text("state_function"))
        clock = cell.clocks[0]
        for bits in itertools.product((0, 1), repeat=len(cell.inputs)):
            values = dict(zip(cell.inputs, bits))
            expected = None
            for fields in lines:
                condition = dict(zip(header, fields[0].split()))
                if condition[clock] != "L":
                    continue
                if all(condition[p] == "-" or condition[p] == "LH"[values[p]] for p in cell.inputs):
                    expected = {"L": 0, "H": 1}[fields[2].strip()]
                    break
            if expected is None:
                raise ValueError("no table row for %s with the clock low" % values)
            got = network_value(cell.network, cell.roots["enable"], values)
            if got != expected:
                raise ValueError("enable %d for %s, the table gives %d" % (got, values, expected))
            for clock_value in (0, 1):
                passed = evaluate(function, {clock: clock_value, internal[0]: expected})
                if passed != (clock_value & expected):
                    raise ValueError("%s is not the clock gated by the latched enable" % output)
            rows += 1
        return rows, "latched enable while %s is low, %s = %s and enable" % (clock, output, clock)

    if cell.kind == "passive":
        if outputs:
            raise ValueError("passive translation of a cell with outputs")
        return 0, "no outputs, %d input pins as loads only" % len(inputs)

    for bits in itertools.product((0, 1), repeat=len(inputs)):
        values = dict(zip(inputs, bits))
        for output in outputs:
            expected = evaluate(to_postfix(pins[output].text("function")), values)
            got = network_value(cell.network, cell.roots[output], values)
            if got != expected:
                raise ValueError("%s %d for %s, Liberty gives %d" % (output, got, values, expected))
        rows += 1
    return rows, "%s over %d inputs" % (", ".join(outputs), len(inputs))


def used_cells(netlists):
    import gate_netlist as gate
    masters = set()
    modules = set()
    for path in netlists:
        netlist = gate.Netlist([path])
        modules |= set(netlist.modules)
        for module in netlist.modules.values():
            masters |= {instance.master for instance in module.instances.values()}
    return sorted(masters - modules)


def read_used(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("#")]


def main():
    parser = argparse.ArgumentParser(description="Check every cell translation of the ATPG model against Liberty.")
    parser.add_argument("--liberty", default=cells.default_liberty())
    parser.add_argument("--netlists", nargs="*", help="netlists whose cells must translate; default the cell list")
    parser.add_argument("--cell-list", default=USED, help="cells that the netlists use")
    parser.add_argument("--write-list", action="store_true", help="write the cell list from --netlists")
    parser.add_argument("--swap", help="bad case: translate cell A as cell B (A=B)")
    args = parser.parse_args()
    started = time.time()

    try:
        if args.netlists:
            used = used_cells(args.netlists)
        else:
            used = read_used(args.cell_list)
        if args.write_list:
            if not args.netlists:
                raise ValueError("--write-list needs --netlists")
            with open(args.cell_list, "w") as handle:
                handle.write("# Cells of the final netlists, generated by scripts/atpg/cell_check.py --write-list\n")
                sources = [os.path.join("build", *path.split(os.sep)[-3:]) for path in args.netlists]
                handle.write("# from %s\n" % " ".join(sources))
                handle.write("".join(name + "\n" for name in used))
            print("wrote %s: %d cells" % (args.cell_list, len(used)))
        library, root = cells.read_library(args.liberty)
        if args.swap:
            cells.swap(library, args.swap)
            print("bad case: %s translated as %s" % tuple(args.swap.split("=")), flush=True)
        groups = {group.arguments[0]: group for group in root.children("cell")}
    except (OSError, ValueError, cells.CellError) as error:
        print("FAIL cell check could not run: %s" % error)
        return 1
    print("Liberty %s: %d cells" % (args.liberty, len(groups)), flush=True)

    failed = []
    checked = 0
    boxes = []
    for name in used:
        if BLACK_BOX.fullmatch(name):
            boxes.append(name)
            continue
        cell = library.get(name)
        if cell is None:
            failed.append(name)
            print("FAIL %s: not in the Liberty file" % name)
            continue
        if isinstance(cell, cells.CellError):
            failed.append(name)
            print("FAIL %s: not translated: %s" % (name, cell))
            continue
        try:
            rows, note = check_cell(cell, groups[name])
        except (ValueError, KeyError, IndexError) as error:
            failed.append(name)
            print("FAIL %s (%s): %s" % (name, cell.kind, error))
            continue
        checked += 1
        print("PASS %s (%s, %d gates): %s, %d rows" % (name, cell.kind, len(cell.network.gates), note, rows))
    print("black boxes: %s" % (", ".join(boxes) or "none"))

    # Check the cells outside the netlists too, without failing on the ones that are not translated
    spare = sorted(set(groups) - set(used))
    others = 0
    untranslated = []
    for name in spare:
        cell = library[name]
        if isinstance(cell, cells.CellError):
            untranslated.append(name)
            continue
        try:
            check_cell(cell, groups[name])
            others += 1
        except (ValueError, KeyError, IndexError) as error:
            failed.append(name)
            print("FAIL %s (%s, not in the netlists): %s" % (name, cell.kind, error))
    print("other library cells: %d checked, %d not translated (%s)" % (
        others, len(untranslated), " ".join(untranslated)))

    elapsed = time.time() - started
    if not checked:
        print("ATPG CELLS FAIL: no cell of the netlists was checked (%.1f s)" % elapsed)
        return 1
    if failed:
        print("ATPG CELLS FAIL: %d of %d cells differ or do not translate (%.1f s)" % (
            len(failed), len(used) - len(boxes) + others, elapsed))
        return 1
    print("ATPG CELLS PASS: %d netlist cells and %d other cells match Liberty exhaustively, %d black boxes (%.1f s)" % (
        checked, others, len(boxes), elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())

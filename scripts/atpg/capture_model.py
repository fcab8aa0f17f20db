# Capture model and fault list reading

import re

TYPES = ["PI", "PPI", "X", "C0", "C1", "BUF", "NOT", "AND", "NAND", "OR", "NOR", "XOR", "XNOR", "MUX"]
TYPE_CODE = {name: code for code, name in enumerate(TYPES)}
SOURCES = {"PI", "PPI", "X", "C0", "C1"}


class ModelError(Exception):
    pass


class Model:
    def __init__(self):
        self.top = None
        self.types = []
        self.fanins = []
        self.pis = []
        self.holds = []
        self.pos = []
        self.chains = {}
        self.cells = []
        self.names = {}


def fanin_count_ok(kind, count):
    if kind in SOURCES:
        return count == 0
    if kind in ("BUF", "NOT"):
        return count == 1
    if kind == "MUX":
        return count == 3
    return count >= 2


def read_model(path):
    model = Model()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            where = "%s:%d" % (path, number)
            try:
                read_record(model, words, where)
            except (ValueError, IndexError):
                raise ModelError("%s: cannot parse '%s'" % (where, text))
    check_model(model, path)
    return model


def read_record(model, words, where):
    head = words[0]
    if head == "top":
        model.top = words[1]
    elif head == "n":
        node = int(words[1])
        kind = words[2]
        fanins = [int(w) for w in words[3:]]
        if node != len(model.types):
            raise ModelError("%s: node %d out of order (expected %d)" % (where, node, len(model.types)))
        if kind not in TYPE_CODE:
            raise ModelError("%s: node %d has unknown type %s" % (where, node, kind))
        if not fanin_count_ok(kind, len(fanins)):
            raise ModelError("%s: node %d of type %s has %d fanins" % (where, node, kind, len(fanins)))
        for fanin in fanins:
            if fanin < 0 or fanin >= node:
                raise ModelError("%s: node %d reads node %d, which does not come before it "
                                 "(a cycle or an order that is not topological)" % (where, node, fanin))
        model.types.append(kind)
        model.fanins.append(fanins)
    elif head == "pi":
        if words[3] not in ("func", "test"):
            raise ModelError("%s: pi kind %s" % (where, words[3]))
        model.pis.append((int(words[1]), words[2], words[3]))
    elif head == "hold":
        if words[3] not in ("0", "1"):
            raise ModelError("%s: hold value %s" % (where, words[3]))
        model.holds.append((int(words[1]), words[2], int(words[3])))
    elif head == "po":
        if words[3] not in ("func", "test"):
            raise ModelError("%s: po kind %s" % (where, words[3]))
        model.pos.append((int(words[1]), words[2], words[3]))
    elif head == "chain":
        model.chains[int(words[1])] = (int(words[2]), words[3], words[4])
    elif head == "cell":
        if words[6] not in ("0", "1"):
            raise ModelError("%s: cell reset value %s" % (where, words[6]))
        model.cells.append((int(words[1]), int(words[2]), int(words[3]), int(words[4]), int(words[5]),
                            int(words[6]), " ".join(words[7:])))
    elif head == "name":
        model.names[int(words[1])] = " ".join(words[2:])
    else:
        raise ModelError("%s: unknown record %s" % (where, head))


def check_model(model, path):
    count = len(model.types)
    if model.top is None:
        raise ModelError("%s: no top record" % path)

    def node_of(node, kinds, what):
        if node < 0 or node >= count:
            raise ModelError("%s: %s names node %d, which does not exist" % (path, what, node))
        if kinds and model.types[node] not in kinds:
            raise ModelError("%s: %s names node %d of type %s" % (path, what, node, model.types[node]))

    for node, port, _ in model.pis:
        node_of(node, ("PI",), "pi %s" % port)
    for node, port, value in model.holds:
        node_of(node, ("C%d" % value,), "hold %s" % port)
    for node, port, _ in model.pos:
        node_of(node, None, "po %s" % port)
    positions = {}
    loaded = set()
    for index, chain, position, ppi, ppo, reset, name in model.cells:
        node_of(ppi, ("PPI",), "cell %s" % name)
        node_of(ppo, None, "cell %s" % name)
        if ppi in loaded:
            raise ModelError("%s: node %d is the ppi of two cells" % (path, ppi))
        loaded.add(ppi)
        if chain not in model.chains:
            raise ModelError("%s: cell %s is on chain %d, which has no chain record" % (path, name, chain))
        positions.setdefault(chain, set()).add(position)
    for chain, (length, _, _) in model.chains.items():
        if positions.get(chain, set()) != set(range(length)):
            raise ModelError("%s: chain %d of length %d does not have one cell at each position" % (path, chain, length))
    used = {node for node, _, _ in model.pis} | loaded
    for node, kind in enumerate(model.types):
        if kind in ("PI", "PPI") and node not in used:
            raise ModelError("%s: %s node %d is neither a pi nor a cell's ppi" % (path, kind, node))


def read_faults(path):
    faults = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            words = text.split()
            if words[0] != "f" or len(words) != 7 or words[3] not in ("0", "1"):
                raise ModelError("%s:%d: cannot parse '%s'" % (path, number, text))
            faults.append((int(words[1]), words[2], int(words[3]), int(words[4]), int(words[5]), words[6]))
    ids = {f[0] for f in faults}
    for fault in faults:
        if fault[4] not in ids:
            raise ModelError("%s: fault %d has representative %d, which is not in the list" % (path, fault[0], fault[4]))
    return faults


def partition_of(site):
    match = re.match(r"(u_ring_\d+)/", site)
    return match.group(1) if match else "top"

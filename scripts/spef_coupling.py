"""Coupling capacitance of a SPEF file"""

from dataclasses import dataclass, field


@dataclass
class Net:
    key: str
    total: float
    head: list = field(default_factory=list)
    tail: list = field(default_factory=list)
    pins: set = field(default_factory=set)
    ground: list = field(default_factory=list)
    coupling: list = field(default_factory=list)


@dataclass
class Spef:
    header: list
    names: dict
    unit_pf: float
    nets: dict
    pin_net: dict


def plain(name):
    """Drop SPEF escapes, so that names compare with the timer's"""
    return name.replace("\\", "")


def read(path):
    """Read a SPEF file: each net's pins, ground and coupling capacitances (in the file's unit)"""
    header, names, nets, pin_net = [], {}, {}, {}
    unit_pf = None
    net = None
    part = None
    with open(path) as file:
        for number, line in enumerate(file, 1):
            words = line.split()
            if net is None:
                if line.startswith("*D_NET"):
                    net = Net(words[1], float(words[2]))
                    nets[net.key] = net
                    net.head.append(line)
                    part = "*D_NET"
                    continue
                if line.startswith("*C_UNIT"):
                    unit_pf = float(words[1]) * {"PF": 1.0, "FF": 1e-3, "NF": 1e3}[words[2].upper()]
                if len(words) == 2 and words[0].startswith("*") and words[0][1:].isdigit():
                    names[words[0]] = words[1]
                header.append(line)
                continue
            if words and words[0] in ("*CONN", "*CAP", "*RES", "*INDUC", "*END"):
                part = words[0]
                if part == "*END":
                    net.tail.append(line)
                    net = None
                    continue
                if part == "*CAP":
                    continue
            if part == "*CAP":
                if len(words) == 3:
                    net.ground.append((words[1], float(words[2])))
                elif len(words) == 4:
                    net.coupling.append((words[1], words[2], float(words[3])))
                elif words:
                    raise ValueError(f"{path}:{number}: unparsed capacitance: {line.strip()}")
                continue
            if part == "*CONN" and words and words[0] in ("*I", "*P"):
                net.pins.add(words[1])
                pin_net[words[1]] = net.key
            (net.head if part in ("*D_NET", "*CONN") else net.tail).append(line)
    if unit_pf is None:
        raise ValueError(f"{path}: no *C_UNIT")
    if net is not None:
        raise ValueError(f"{path}: net {net.key} has no *END")
    return Spef(header, names, unit_pf, nets, pin_net)


def owner(spef, node):
    """Give the net key of a node: an internal node *N:k belongs to net *N, a pin to its net"""
    if node in spef.pin_net:
        return spef.pin_net[node]
    head = node.split(":")[0]
    if head in spef.nets:
        return head
    return None


def name(spef, key):
    """Give a net's name as the timer spells it"""
    return plain(spef.names.get(key, key))


def split_coupling(spef, net):
    """Give each coupling capacitance of a net as (own node, other node, other net key, value)"""
    found = []
    for first, second, value in net.coupling:
        if owner(spef, first) == net.key:
            found.append((first, second, owner(spef, second), value))
        elif owner(spef, second) == net.key:
            found.append((second, first, owner(spef, first), value))
        else:
            raise ValueError(f"coupling {first} {second} lies on neither end of net {net.key}")
    return found


def check(spef):
    """Compare each net's total with its ground and coupling capacitances, and each coupling with its twin"""
    mismatched, unpaired = [], []
    pairs = {}
    for net in spef.nets.values():
        ground = sum(value for _, value in net.ground)
        coupled = sum(value for *_, value in net.coupling)
        if abs(ground + coupled - net.total) > max(1e-6, 1e-3 * net.total):
            mismatched.append((net.key, net.total, ground, coupled))
        for own, other, other_net, value in split_coupling(spef, net):
            pairs[(own, other)] = value
    for (own, other), value in pairs.items():
        twin = pairs.get((other, own))
        if owner(spef, other) is None:
            continue
        if twin is None or abs(twin - value) > 1e-9:
            unpaired.append((own, other, value, twin))
    return mismatched, unpaired


def write(spef, path, grounded):
    """Write the SPEF with some coupling capacitances moved to ground at the own node

    grounded(net key, other net key) tells whether a coupling capacitance of the net counts as
    grounded, once, rather than coupled.
    """
    moved = kept = 0
    with open(path, "w") as file:
        file.writelines(spef.header)
        for net in spef.nets.values():
            file.writelines(net.head)
            ground = {}
            for node, value in net.ground:
                ground[node] = ground.get(node, 0.0) + value
            couplings = []
            for own, other, other_net, value in split_coupling(spef, net):
                if grounded(net.key, other_net):
                    ground[own] = ground.get(own, 0.0) + value
                    moved += 1
                else:
                    couplings.append((own, other, value))
                    kept += 1
            file.write("*CAP\n")
            index = 0
            for node, value in ground.items():
                index += 1
                file.write(f"{index} {node} {value:.6g}\n")
            for own, other, value in couplings:
                index += 1
                file.write(f"{index} {own} {other} {value:.6g}\n")
            file.writelines(net.tail)
    return moved, kept

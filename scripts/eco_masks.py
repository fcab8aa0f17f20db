#!/usr/bin/env python3
"""Layers whose wires or vias differ between a routed DEF and the same layout after an ECO."""

import argparse
import collections
import re
import sys

LAYERS = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
          "TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]


def via_layers(lef_paths):
    """The cut layer of each via that the LEFs define."""
    cuts = {}
    for path in lef_paths:
        text = open(path).read()
        for match in re.finditer(r"^VIA\s+(\S+).*?^END\s+\1", text, re.M | re.S):
            for layer in re.findall(r"LAYER\s+(\S+)\s*;", match.group(0)):
                if layer.startswith(("Via", "TopVia", "Cont")):
                    cuts[match.group(1)] = layer
    return cuts


def shapes(path, cuts, section):
    """Each net's wire segments and vias as (layer, text), counted."""
    found = collections.defaultdict(collections.Counter)
    inside = False
    net = None
    for line in open(path):
        if line.startswith(section + " "):
            inside = True
            continue
        if line.startswith("END " + section):
            break
        if not inside:
            continue
        match = re.match(r"\s*-\s+(\S+)", line)
        if match:
            net = match.group(1)
        for match in re.finditer(r"(?:ROUTED|NEW|FIXED|COVER)\s+(\S+)\s+(.*?)(?=\s+(?:NEW|\+)\s|\s*;|$)", line):
            layer, text = match.groups()
            points = re.findall(r"\(([^)]*)\)", text)
            via = re.findall(r"\)\s*([A-Za-z]\w*)\s*$", text)
            found[net][(layer, " ".join(p.strip() for p in points))] += 1
            if via:
                cut = cuts.get(via[0]) or re.match(r"(TopVia\d|Via\d|Cont)", via[0]).group(1) \
                    if re.match(r"(TopVia\d|Via\d|Cont)", via[0]) else via[0]
                found[net][(cut, via[0] + " " + " ".join(points[-1:]))] += 1
                found[net][(layer, " ".join(p.strip() for p in points))] -= 0
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs with the vias' cut layers")
    parser.add_argument("--report")
    arguments = parser.parse_args()
    cuts = via_layers(arguments.lef)
    lines = []
    changed = collections.Counter()
    nets = collections.Counter()
    for section in ("SPECIALNETS", "NETS"):
        before = shapes(arguments.before, cuts, section)
        after = shapes(arguments.after, cuts, section)
        for net in set(before) | set(after):
            old = before.get(net, collections.Counter())
            new = after.get(net, collections.Counter())
            if old == new:
                continue
            layers = set()
            for (layer, _), count in ((old - new) + (new - old)).items():
                changed[layer] += count
                layers.add(layer)
            for layer in layers:
                nets[layer] += 1
    if not any(before for before in [shapes(arguments.before, cuts, "NETS")]):
        print("FAIL no routed nets in %s" % arguments.before)
        return 1
    lines.append("%-10s %8s %6s" % ("layer", "shapes", "nets"))
    for layer in LAYERS + sorted(set(changed) - set(LAYERS)):
        lines.append("%-10s %8d %6d %s" % (layer, changed.get(layer, 0), nets.get(layer, 0),
                                          "changed" if changed.get(layer) else "untouched"))
    lines.append("changed masks: " + " ".join(layer for layer in LAYERS if changed.get(layer)))
    lines.append("untouched: " + " ".join(layer for layer in LAYERS if not changed.get(layer)))
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        open(arguments.report, "w").write(text + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())

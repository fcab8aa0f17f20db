#!/usr/bin/env python3
# Bad case of the scan chains

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "scripts"))
import gate_netlist as gate  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Write a copy of the top netlist with pin bits of instances swapped.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--ring-netlist", required=True)
    parser.add_argument("--swaps", required=True, help="lines of INSTANCE PIN[a] PIN[b]")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    # Read both levels, so that the partition's pins have their widths
    netlist = gate.Netlist([args.top_netlist, args.ring_netlist])
    module = netlist.modules[netlist.top()]
    with open(args.swaps) as handle:
        swaps = [line.split() for line in handle if line.strip() and not line.startswith("#")]

    # Gather the swaps of each bus of each instance
    changes = {}
    for name, first, second in swaps:
        instance = module.instances.get(name)
        if instance is None:
            sys.exit("%s is not an instance of %s" % (name, module.name))
        bits, bases = changes.setdefault(name, (gate.pin_bits(instance, {}, netlist), set()))
        if first not in bits or second not in bits:
            sys.exit("%s has no pin %s or %s" % (name, first, second))
        bits[first], bits[second] = bits[second], bits[first]
        bases |= {first.split("[")[0], second.split("[")[0]}
        print("swapped %s and %s of %s" % (first, second, name), flush=True)

    # Write each changed instance back in place
    text = module.text
    edits = []
    for name, (bits, bases) in changes.items():
        instance = module.instances[name]
        pins = {}
        for base in sorted(bases):
            keys = sorted((key for key in bits if key.split("[")[0] == base), key=gate.pin_order, reverse=True)
            pins[base] = "{%s}" % ", ".join(gate.text_of(module, bits[key]) for key in keys)
        edits.append((instance.span, gate.instance_text(module, instance, {"pins": pins})))
    for (start, end), new in sorted(edits, reverse=True):
        text = text[:start] + new + text[end:]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as handle:
        handle.write(text)
    print("wrote %s" % args.out, flush=True)


if __name__ == "__main__":
    main()

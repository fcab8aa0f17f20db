#!/usr/bin/env python3
"""Worked cases of the reference model."""

import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dls_ref  # noqa: E402

BASE = dls_ref.BASE
DERIVATIVE = dls_ref.DERIVATIVE
VALID = 1 << 18
BASE_BIT_8 = 1 << 19
UPPER = 1 << 16


def started(product):
    model = dls_ref.DlsRef(product)
    model.ready = True
    return model


def key_entry(base, length):
    return (base & 0xFF) | length << 8 | VALID | (base >> 8 & 1) * BASE_BIT_8


def send(model, packet):
    return model.packet(packet, 0)


def write_key(model, key, entry):
    send(model, dls_ref.write_packet(0, 0, key, entry & 0xFFFF))
    send(model, dls_ref.write_packet(0, 1, key, entry >> 16))


def write_synapse(model, memory, address, half, neuron, weight, delay=0):
    """Write one half through the link; bit 8 of the address goes in packet bit 16."""
    upper = (neuron & 0x1FF) | delay << 9
    send(model, dls_ref.write_packet(memory + 1, 2 * half, address, weight & 0xFFFF))
    send(model, dls_ref.write_packet(memory + 1, 2 * half + 1, address, upper))


def write_row(model, base, weights, words):
    """Write a row of synapses i = 0 to n-1 to neuron 10 + i, each with its own weight."""
    for index, weight in enumerate(weights):
        address = (base + index // 4) % words
        write_synapse(model, (index // 2) % 2, address, index % 2, 10 + index, weight)


def drained(lanes, neuron):
    lane = neuron >> 7
    word = (neuron >> 1) & 0xF
    offset = 32 * ((neuron >> 5) & 3) + 16 * (neuron & 1)
    return dls_ref.signed16(lanes[lane][word] >> offset)


def spike_and_drain(model, key, neurons):
    send(model, dls_ref.spike_packet(key))
    lanes = model.tick()
    return [drained(lanes, neuron) for neuron in neurons]


def read(model, packet):
    expected, mask = send(model, packet)
    return expected & mask


failures = 0


def expect(case, product, run, want):
    global failures
    try:
        got = run(product)
    except (dls_ref.UndefinedSynapse, IndexError) as error:
        got = f"{type(error).__name__} {error}"
    passed = got == want
    failures += 0 if passed else 1
    print(f"{'pass' if passed else 'FAIL'}  {product:14} {case}: {got}" + ("" if passed else f", expected {want}"))


# Place a row of four synapses at word 300
def upper_half_row(product):
    model = started(product)
    write_synapse(model, 0, 300, 0, 1, 100)
    write_synapse(model, 0, 300, 1, 2, 200)
    write_synapse(model, 1, 300, 0, 3, 300)
    write_synapse(model, 1, 300, 1, 4, 400)
    for memory in (0, 1):
        for half in (0, 1):
            write_synapse(model, memory, 44, half, 1 + 2 * memory + half, 7)
    write_key(model, 9, key_entry(300, 4))
    return spike_and_drain(model, 9, [1, 2, 3, 4])


# Run a row of 12 synapses from word 510, or from 254 on the base block
def wrap_at_top(product):
    model = started(product)
    words = dls_ref.SYNAPSE_WORDS[product]
    for memory in (0, 1):
        for half in (0, 1):
            write_synapse(model, memory, 256, half, 18 + 2 * memory + half, 2000)
    write_row(model, 510, [index + 1 for index in range(12)], words)
    write_key(model, 1, key_entry(510, 12))
    return spike_and_drain(model, 1, [18, 19, 20, 21])


# Run a row of 8 synapses from word 255 across the middle
def cross_middle(product):
    model = started(product)
    write_synapse(model, 0, 256, 0, 14, 50)
    write_synapse(model, 0, 0, 0, 14, -5)
    for address in (0, 256):
        write_synapse(model, 0, address, 1, 15, 1)
        write_synapse(model, 1, address, 0, 16, 1)
        write_synapse(model, 1, address, 1, 17, 1)
    write_row(model, 255, [1, 2, 3, 4], 512)
    write_key(model, 2, key_entry(255, 8))
    return spike_and_drain(model, 2, [10, 14])


# Move synapse 1,500 one timestep later and read its delay at word 375
def feedback_1500(product):
    model = started(product)
    words = dls_ref.SYNAPSE_WORDS[product]
    write_synapse(model, 0, 375, 0, 44, 1, delay=3)
    write_synapse(model, 0, 119, 0, 55, 1, delay=3)
    model.feedback(1500 % (4 * words), True)
    high = read(model, dls_ref.read_packet(1, 1, 375))
    low = read(model, dls_ref.read_packet(1, 1, 119))
    return [high >> 9 & 0xF, low >> 9 & 0xF]


# Read word 300 of synapse memory 1, and bit 16 set on targets 0 and 3
def read_upper(product):
    model = started(product)
    write_synapse(model, 1, 44, 0, 0, 0x1111)
    write_synapse(model, 1, 300, 0, 0, 0x2222)
    write_key(model, 44, 0x1234)
    synapse = read(model, dls_ref.read_packet(2, 0, 300))
    key = read(model, dls_ref.read_packet(0, 0, 44) | UPPER)
    product_register = read(model, dls_ref.read_packet(3, 0, dls_ref.REG_PRODUCT) | UPPER)
    return [f"{synapse:010x}", f"{key:010x}", f"{product_register:010x}"]


# Start BIST and read the last word of each synapse memory
def bist_words(product):
    model = started(product)
    words = dls_ref.SYNAPSE_WORDS[product]
    send(model, dls_ref.write_packet(3, 0, dls_ref.REG_CONTROL, 0x103))
    model.bist_done()
    return [read(model, dls_ref.read_packet(memory + 1, 3, words - 1)) & 0xFFFF for memory in (0, 1)] + [
        len(model.syn[0]), len(model.syn[1])]


expect("row at word 300 (key entry bit 19)", DERIVATIVE, upper_half_row, [100, 200, 300, 400])
expect("row at word 44 (bit 19 has no function)", BASE, upper_half_row, [7, 7, 7, 7])
expect("row from 510 wraps at 511, synapses 8 to 11", DERIVATIVE, wrap_at_top, [9, 10, 11, 12])
expect("row from 254 wraps at 255, synapses 8 to 11", BASE, wrap_at_top, [9, 10, 11, 12])
expect("row from 255 crosses to 256, synapses 0 and 4", DERIVATIVE, cross_middle, [1, 50])
expect("row from 255 wraps to 0, synapses 0 and 4", BASE, cross_middle, [1, -5])
expect("feedback 1,500, delays at words 375 and 119", DERIVATIVE, feedback_1500, [4, 3])
expect("feedback 476, delays at words 119 and 119", BASE, feedback_1500, [4, 4])
expect("read word 300, key 44 and PRODUCT with bit 16", DERIVATIVE, read_upper,
       ["382c012222", "302c001234", "3c04000001"])
expect("read word 44, key 44 and PRODUCT with bit 16", BASE, read_upper,
       ["382c002222", "302c001234", "3c04000000"])
expect("BIST pattern in the last word, words marched", DERIVATIVE, bist_words, [0xAAAA, 0xAAAA, 512, 512])
expect("BIST pattern in the last word, words marched", BASE, bist_words, [0xAAAA, 0xAAAA, 256, 256])

print("worked cases agree with the reference model" if not failures else f"{failures} WORKED CASES FAILED")
sys.exit(1 if failures else 0)

#!/usr/bin/env python3
"""Replay a testbench transcript through the reference model."""

import argparse
import collections
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import dls_ref  # noqa: E402

TICK_LETTERS = {"K": "counted", "L": "lost", "I": "ignored"}


def hex_word(text):
    """Value of a hex word from the simulator, and the mask of its unknown bits (x or z digits)."""
    value = 0
    unknown = 0
    for digit in text.lower():
        value <<= 4
        unknown <<= 4
        if digit in "xz":
            unknown |= 0xF
        else:
            value |= int(digit, 16)
    return value, unknown


class Replay:
    def __init__(self, name, limit, product):
        self.name = name
        self.limit = limit
        self.model = dls_ref.DlsRef(product)
        self.drains = [collections.deque() for _ in range(dls_ref.LANES)]
        self.responses = collections.deque()
        self.mismatches = 0
        self.counts = collections.Counter()
        self.ended = False

    def report(self, line_number, message):
        self.mismatches += 1
        if self.mismatches <= self.limit:
            print(f"{self.name}:{line_number}: {message}")

    def flush(self):
        for lane in self.drains:
            lane.clear()
        self.responses.clear()

    def line(self, line_number, words):
        kind = words[0]
        if kind == "@R":
            self.model.reset()
            self.flush()
            self.counts["reset"] += 1
        elif kind == "@Y":
            self.model.ready = True
        elif kind == "@P":
            self.packet(line_number, int(words[1]), int(words[2], 16))
        elif kind in ("@K", "@L", "@I"):
            self.tick(line_number, kind[1])
        elif kind == "@F":
            self.model.feedback(int(words[2]), words[3] == "1")
            self.counts["feedback"] += 1
        elif kind == "@W":
            self.drained(line_number, int(words[2]), int(words[3]), *hex_word(words[4]))
        elif kind == "@Q":
            self.response(line_number, int(words[1]), *hex_word(words[2]))
        elif kind == "@D":
            self.model.bist_done()
        elif kind == "@U":
            self.model.forget(int(words[1]), int(words[2]), int(words[3]))
        elif kind == "@X":
            self.model.fault_bits = int(words[1], 16)
        elif kind == "@Z":
            self.model.fuzzy.add(int(words[1]))
        elif kind == "@z":
            self.model.fuzzy.discard(int(words[1]))
        elif kind == "@E":
            self.finish(line_number)
        else:
            self.report(line_number, f"unknown transcript line {' '.join(words)}")

    def packet(self, line_number, edge, word):
        self.counts["packets"] += 1
        serial = self.model.invalid_key.count
        try:
            expected = self.model.packet(word, edge)
        except dls_ref.UndefinedSynapse as error:
            self.report(line_number, f"spike uses an undefined synapse: {error}")
            return
        if expected is not None:
            self.responses.append((*expected, serial, edge))

    def tick(self, line_number, letter):
        outcome = self.model.tick()
        if isinstance(outcome, str):
            if TICK_LETTERS[letter] != outcome:
                self.report(line_number, f"tick marked {TICK_LETTERS[letter]}, model says {outcome}")
            return
        if letter != "K":
            self.report(line_number, f"tick marked {TICK_LETTERS[letter]}, model counts it")
        self.counts["ticks"] += 1
        for lane in range(dls_ref.LANES):
            for word in range(dls_ref.WORDS):
                self.drains[lane].append((self.model.ticks - 1, word, outcome[lane][word]))

    def drained(self, line_number, lane, word, data, unknown):
        self.counts["words"] += 1
        if unknown:
            self.report(line_number, f"lane {lane} word {word} carries unknown bits")
        if not self.drains[lane]:
            self.report(line_number, f"lane {lane} drains a word that no tick asked for")
            return
        tick, expected_word, expected = self.drains[lane].popleft()
        if word != expected_word:
            self.report(line_number, f"lane {lane} word index {word}, expected {expected_word}")
        mask = self.model.word_mask(lane, expected_word)
        if data & mask != expected & mask:
            for part in range(8):
                got = dls_ref.signed16(data >> 16 * part)
                want = dls_ref.signed16(expected >> 16 * part)
                if got != want and mask >> 16 * part & 0xFFFF:
                    neuron = 128 * lane + 32 * (part // 2) + 2 * expected_word + part % 2
                    self.report(line_number, f"tick {tick} neuron {neuron}: drained {got}, expected {want}")

    def response(self, line_number, edge, data, unknown):
        self.counts["responses"] += 1
        if not self.responses:
            self.report(line_number, f"unexpected return packet {data:010x}")
            return
        expected, mask, serial, accept_edge = self.responses.popleft()

        # The response was visible after edge - 1 at the latest, which bounds when the read sampled
        # STATUS and when the clears ahead of it acted. A key table read bounds the spikes ahead too.
        visible_edge = edge - 1
        target = dls_ref.field(expected, 34, 2)
        invalid_key = self.model.invalid_key
        invalid_key.bound(serial, visible_edge, target == dls_ref.TARGET_KEY)
        if target == dls_ref.TARGET_REG and dls_ref.field(expected, 24, 8) == dls_ref.REG_STATUS:
            bit = invalid_key.expected(serial, accept_edge, visible_edge)
            if bit is not None:
                expected |= dls_ref.INVALID_KEY * bit
                mask |= dls_ref.INVALID_KEY
        invalid_key.compact(self.responses[0][2] if self.responses else invalid_key.count)
        if unknown & mask:
            self.report(line_number, f"return packet {data:010x} has unknown bits {unknown & mask:010x} that it must define")
        elif data & mask != expected & mask:
            self.report(line_number, f"return packet {data:010x}, expected {expected:010x} under mask {mask:010x}")

    def finish(self, line_number):
        self.ended = True
        for lane, queue in enumerate(self.drains):
            if queue:
                self.report(line_number, f"lane {lane} still owes {len(queue)} drained words at the end")
        if self.responses:
            self.report(line_number, f"{len(self.responses)} read responses missing at the end")


def check(path, limit, product):
    replay = Replay(path.name, limit, product)
    seen = 0
    with path.open(errors="replace") as log:
        for line_number, text in enumerate(log, 1):
            if not text.startswith("@"):
                continue
            words = text.split()
            seen += 1
            try:
                replay.line(line_number, words)
            except (IndexError, ValueError, KeyError):
                replay.report(line_number, f"unparsed transcript line: {text.rstrip()}")
    if seen == 0:
        print(f"{path.name}: no transcript lines")
        return False
    if not replay.ended:
        replay.report(seen, "transcript has no end line")
    counts = replay.counts
    print(f"{path.name}: {counts['packets']} packets, {counts['ticks']} ticks, {counts['feedback']} feedback, "
          f"{counts['words']} drained words, {counts['responses']} responses, {counts['reset']} resets, "
          f"{replay.mismatches} mismatches")
    return replay.mismatches == 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("logs", nargs="+", type=pathlib.Path, help="testbench run logs")
    parser.add_argument("--limit", type=int, default=20, help="mismatches printed per log")
    parser.add_argument("--product", choices=sorted(dls_ref.SYNAPSE_WORDS), default=dls_ref.BASE,
                        help="product whose transcripts these are (default %(default)s)")
    arguments = parser.parse_args()
    print(f"replaying through the reference model of {arguments.product}")
    results = [check(path, arguments.limit, arguments.product) for path in arguments.logs]
    if all(results):
        print("transcripts agree with the reference model")
        return 0
    print("TRANSCRIPT MISMATCH")
    return 1


if __name__ == "__main__":
    sys.exit(main())

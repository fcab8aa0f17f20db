"""Acamar-DLS reference model."""

SLOTS = 16
NEURONS = 512
LANES = 4
WORDS = 16
PENDING_LIMIT = 15
BIST_PATTERN = 0xAAAA_AAAA_AAAA_AAAA
INVALID_KEY = 1 << 14
SET_EDGES = 3
UNKNOWN_EDGE = -(1 << 62)

OP_NOP = 0x0
OP_SPIKE = 0x1
OP_WRITE = 0x2
OP_READ = 0x3

TARGET_KEY = 0
TARGET_SYN0 = 1
TARGET_SYN1 = 2
TARGET_REG = 3

REG_CONTROL = 0x00
REG_STATUS = 0x01
REG_FAIL_LO = 0x02
REG_FAIL_HI = 0x03
REG_PRODUCT = 0x04

# Products and their synapse memory words
BASE = "acamar_dls"
DERIVATIVE = "acamar_dls_2k"
SYNAPSE_WORDS = {BASE: 256, DERIVATIVE: 512}
KEY_WORDS = 256


def saturate(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def lane_of(neuron):
    return neuron >> 7


def word_of(neuron):
    return (neuron >> 1) & 0xF


def bit_offset(neuron):
    return 32 * field(neuron, 5, 2) + 16 * (neuron & 1)


def synapse_place(index, base, words=256):
    """Word address, memory and half of synapse `index` of a row."""
    return (base + index // 4) % words, (index // 2) % 2, index % 2


def address_bits(address):
    """Address bits of a packet: [7:0] in bits [31:24], bit 8 in bit [16]."""
    return (address & 0xFF) << 24 | (address >> 8 & 1) << 16


def spike_packet(key):
    return (OP_SPIKE << 36) | (key & 0xFF)


def write_packet(target, lane, address, data):
    return (OP_WRITE << 36) | (target << 34) | (lane << 32) | address_bits(address) | (data & 0xFFFF)


def read_packet(target, lane, address):
    return (OP_READ << 36) | (target << 34) | (lane << 32) | address_bits(address)


class UndefinedSynapse(Exception):
    pass


class InvalidKey:
    """STATUS.invalid_key, which is not in link order.

    Packets leave the input register in link order, each on or after the edge that accepted it. A
    translated spike on an invalid entry sets the bit no earlier than three edges after its
    acceptance and no later than the response of a key table read behind it. A STATUS write
    clears the bit on the edge after it leaves, so before any later read samples it, and a set on
    that edge wins. A STATUS read samples the bit between its acceptance and the appearance of
    its response. A read predicts the bit only where every such timing gives one value.

    Each record is [serial, clear, low, high], with high None while unbounded.
    """

    def __init__(self):
        self.count = 0
        self.records = []

    def spike(self, edge):
        self.records.append([self.count, False, edge + SET_EDGES, None])
        self.count += 1

    def clear(self, edge):
        self.records.append([self.count, True, edge + 1, None])
        self.count += 1

    def bound(self, serial_limit, edge, key_read):
        """A response on this edge bounds the clears ahead of its read, and the spikes too for a key table read."""
        for record in self.records:
            if record[0] < serial_limit and (record[1] or key_read):
                record[3] = edge if record[3] is None else min(record[3], edge)

    def expected(self, serial_limit, accept_edge, visible_edge):
        """Bit of a STATUS read behind the first serial_limit records, or None where it is open."""
        clears = [record for record in self.records if record[1] and record[0] < serial_limit]
        last = clears[-1] if clears else None
        possible = False
        certain = False
        for serial, clear, low, high in self.records:
            if clear or serial >= serial_limit:
                continue
            latest = visible_edge if high is None else min(high, visible_edge)
            known = high is not None and high <= accept_edge
            if last is None or serial > last[0]:
                possible = possible or low <= latest
                certain = certain or known
            else:
                clear_latest = visible_edge if last[3] is None else min(last[3], visible_edge)
                possible = possible or max(low, last[2]) <= latest
                certain = certain or (known and low >= clear_latest)
        if certain:
            return 1
        return None if possible else 0

    def compact(self, serial_limit):
        """Drop the records that no read behind the first serial_limit records can tell apart."""
        clears = [record for record in self.records if record[1] and record[0] < serial_limit]
        if not clears:
            return
        last = clears[-1]
        kept = []
        for record in self.records:
            serial, clear, _, high = record
            if serial >= serial_limit or serial >= last[0]:
                kept.append(record)
            elif not clear and (high is None or high >= last[2]):
                kept.append(record)
        self.records = kept


class DlsRef:
    """Accumulators, memories and registers in link order.

    Events reach each accumulator in row order within a spike and in packet order on the
    link, and every add saturates, so sums that cross a bound come out exactly as the
    block must produce them. A tick drains the current slot with every event of the
    packets ahead of it, whatever the timing of the hardware.
    """

    def __init__(self, product=BASE):
        if product not in SYNAPSE_WORDS:
            raise ValueError(f"unknown product {product}")
        self.product = product
        self.words = SYNAPSE_WORDS[product]
        self.fuzzy = set()
        self.fault_bits = 0
        self.reset()

    # Reset and BIST
    def reset(self):
        self.acc = [[0] * NEURONS for _ in range(SLOTS)]
        self.key = [0] * KEY_WORDS
        self.syn = [[0] * self.words for _ in range(2)]
        self.known = [[0] * self.words for _ in range(2)]
        self.spike_en = True
        self.fb_en = True
        self.bad_opcode = False
        self.overflow = False
        self.ticks = 0
        self.invalid_key = InvalidKey()
        self.ready = False
        self.bist_active = False
        self.bist_ticks = 0
        self.fail = 0
        self.events = 0

    def bist_start(self):
        """A passing run leaves 0xAAAA in every synapse lane; a failing one leaves them undefined."""
        self.acc = [[0] * NEURONS for _ in range(SLOTS)]
        self.key = [0] * KEY_WORDS
        self.syn = [[BIST_PATTERN] * self.words for _ in range(2)]
        self.known = [[0 if self.fault_bits else 0xF] * self.words for _ in range(2)]
        self.bist_active = True
        self.bist_ticks = 0
        self.fail = self.fault_bits

    def bist_done(self):
        self.bist_active = False

    # Router packets
    def packet(self, word, edge=None):
        """Apply one packet accepted on an edge; return (expected, mask) for a read, else None.

        STATUS.invalid_key is left out of the mask, because its value depends on when the
        response appears (see InvalidKey.expected). Without the edge, a spike or clear may act on any edge.
        """
        opcode = field(word, 36, 4)
        if opcode == OP_NOP:
            return None
        if opcode == OP_SPIKE:
            self.spike(field(word, 0, 8), edge)
            return None
        target = field(word, 34, 2)
        lane = field(word, 32, 2)
        address = field(word, 24, 8)

        # Take bit 16 as synapse address bit 8 only on the derivative
        if self.words > 256 and target in (TARGET_SYN0, TARGET_SYN1):
            address |= field(word, 16, 1) << 8
        if opcode == OP_WRITE:
            self.write(target, lane, address, field(word, 0, 16), edge)
            return None
        if opcode == OP_READ:
            return self.read(target, lane, address)
        self.bad_opcode = True
        return None

    def spike(self, key, edge=None):
        entry = self.key[key]
        if not self.spike_en:
            return
        if not field(entry, 18, 1):
            self.invalid_key.spike(UNKNOWN_EDGE if edge is None else edge)
            return
        length = field(entry, 8, 10)
        base = field(entry, 0, 8)
        if self.words > 256:
            base |= field(entry, 19, 1) << 8
        for index in range(length):
            address, memory, half = synapse_place(index, base, self.words)
            if field(self.known[memory][address], 2 * half, 2) != 3:
                raise UndefinedSynapse(f"key {key} synapse {index} is not defined")
            synapse = field(self.syn[memory][address], 32 * half, 32)
            neuron = field(synapse, 16, 9)
            slot = (self.ticks + field(synapse, 25, 4)) % SLOTS
            if neuron in self.fuzzy:
                continue
            self.acc[slot][neuron] = saturate(self.acc[slot][neuron] + signed16(synapse))
        self.events += length

    def write(self, target, lane, address, data, edge=None):
        if target == TARGET_KEY:
            if lane < 2:
                self.key[address] = self.key[address] & ~(0xFFFF << 16 * lane) | data << 16 * lane
        elif target in (TARGET_SYN0, TARGET_SYN1):
            memory = target - 1
            self.syn[memory][address] = self.syn[memory][address] & ~(0xFFFF << 16 * lane) | data << 16 * lane
            self.known[memory][address] |= 1 << lane
        elif address == REG_CONTROL:
            self.spike_en = bool(data & 1)
            self.fb_en = bool(data & 2)
            if data & 0x100 and not self.bist_active:
                self.bist_start()
        elif address == REG_STATUS:
            if data & 0x1000:
                self.overflow = False
            if data & 0x2000:
                self.bad_opcode = False
            if data & INVALID_KEY:
                self.invalid_key.clear(UNKNOWN_EDGE if edge is None else edge)

    def read(self, target, lane, address):
        header = (OP_READ << 36) | (target << 34) | (lane << 32) | address_bits(address)
        data = 0
        mask = 0xFFFF
        if target == TARGET_KEY:
            data = field(self.key[address], 16 * lane, 16) if lane < 2 else 0
        elif target in (TARGET_SYN0, TARGET_SYN1):
            memory = target - 1
            data = field(self.syn[memory][address], 16 * lane, 16)
            if not self.known[memory][address] >> lane & 1:
                mask = 0
        elif address == REG_CONTROL:
            data = int(self.spike_en) | int(self.fb_en) << 1
            mask = 0x0103
        elif address == REG_STATUS:
            mask = 0
        elif address == REG_FAIL_LO:
            data = self.fail & 0xFFFF
            mask = 0 if self.bist_active else 0xFFFF
        elif address == REG_FAIL_HI:
            data = self.fail >> 16 & 0x7
            mask = 0 if self.bist_active else 0x0007
        elif address == REG_PRODUCT:
            data = int(self.product == DERIVATIVE)
        return header | data, (0xFFFFFF << 16) | mask

    # Ticks
    def tick(self):
        """Count one tick; return its drain as four lanes of 16 words, or a reason."""
        if not self.ready:
            return "ignored"
        if self.bist_active:
            self.bist_ticks += 1
            if self.bist_ticks > PENDING_LIMIT:
                self.overflow = True
                return "lost"
        slot = self.ticks % SLOTS
        lanes = [[0] * WORDS for _ in range(LANES)]
        for neuron in range(NEURONS):
            value = self.acc[slot][neuron] & 0xFFFF
            lanes[lane_of(neuron)][word_of(neuron)] |= value << bit_offset(neuron)
            self.acc[slot][neuron] = 0
        self.ticks += 1
        return lanes

    # Feedback
    def feedback(self, synapse, later):
        address = synapse >> 2
        memory = (synapse >> 1) & 1
        half = synapse & 1
        lane = 2 * half + 1
        if not self.fb_en or not self.known[memory][address] >> lane & 1:
            return
        shift = 32 * half + 25
        delay = field(self.syn[memory][address], shift, 4)
        delay = min(delay + 1, 15) if later else max(delay - 1, 0)
        self.syn[memory][address] = self.syn[memory][address] & ~(0xF << shift) | delay << shift

    def forget(self, target, lane, address):
        """Leave one synapse lane undefined until it is written again."""
        self.known[target - 1][address] &= ~(1 << lane)

    def word_mask(self, lane, word):
        """Mask of a drained word without the neurons whose timing is left open."""
        mask = (1 << 128) - 1
        for neuron in self.fuzzy:
            if lane_of(neuron) == lane and word_of(neuron) == word:
                mask &= ~(0xFFFF << bit_offset(neuron))
        return mask

"""Acamar-DLS reference model."""

SLOTS = 16
NEURONS = 512
LANES = 4
WORDS = 16
PENDING_LIMIT = 15
BIST_PATTERN = 0xAAAA_AAAA_AAAA_AAAA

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


def synapse_place(index, base):
    """Word address, memory and half of synapse `index` of a row."""
    return (base + index // 4) % 256, (index // 2) % 2, index % 2


def spike_packet(key):
    return (OP_SPIKE << 36) | (key & 0xFF)


def write_packet(target, lane, address, data):
    return (OP_WRITE << 36) | (target << 34) | (lane << 32) | (address << 24) | (data & 0xFFFF)


def read_packet(target, lane, address):
    return (OP_READ << 36) | (target << 34) | (lane << 32) | (address << 24)


class UndefinedSynapse(Exception):
    pass


class DlsRef:
    """Accumulators, memories and registers in link order.

    Events reach each accumulator in row order within a spike and in packet order on the
    link, and every add saturates, so sums that cross a bound come out exactly as the
    block must produce them. A tick drains the current slot with every event of the
    packets ahead of it, whatever the timing of the hardware.
    """

    def __init__(self):
        self.fuzzy = set()
        self.fault_bits = 0
        self.reset()

    # Reset and BIST
    def reset(self):
        self.acc = [[0] * NEURONS for _ in range(SLOTS)]
        self.key = [0] * 256
        self.syn = [[0] * 256 for _ in range(2)]
        self.known = [[0] * 256 for _ in range(2)]
        self.spike_en = True
        self.fb_en = True
        self.bad_opcode = False
        self.overflow = False
        self.ticks = 0
        self.ready = False
        self.bist_active = False
        self.bist_ticks = 0
        self.fail = 0
        self.events = 0

    def bist_start(self):
        """A passing run leaves 0xAAAA in every synapse lane; a failing one leaves them undefined."""
        self.acc = [[0] * NEURONS for _ in range(SLOTS)]
        self.key = [0] * 256
        self.syn = [[BIST_PATTERN] * 256 for _ in range(2)]
        self.known = [[0 if self.fault_bits else 0xF] * 256 for _ in range(2)]
        self.bist_active = True
        self.bist_ticks = 0
        self.fail = self.fault_bits

    def bist_done(self):
        self.bist_active = False

    # Router packets
    def packet(self, word):
        """Apply one accepted packet; return (expected, mask) for a read, else None."""
        opcode = field(word, 36, 4)
        if opcode == OP_NOP:
            return None
        if opcode == OP_SPIKE:
            self.spike(field(word, 0, 8))
            return None
        target = field(word, 34, 2)
        lane = field(word, 32, 2)
        address = field(word, 24, 8)
        if opcode == OP_WRITE:
            self.write(target, lane, address, field(word, 0, 16))
            return None
        if opcode == OP_READ:
            return self.read(target, lane, address)
        self.bad_opcode = True
        return None

    def spike(self, key):
        entry = self.key[key]
        if not self.spike_en or not field(entry, 18, 1):
            return
        length = field(entry, 8, 10)
        base = field(entry, 0, 8)
        for index in range(length):
            address, memory, half = synapse_place(index, base)
            if field(self.known[memory][address], 2 * half, 2) != 3:
                raise UndefinedSynapse(f"key {key} synapse {index} is not defined")
            synapse = field(self.syn[memory][address], 32 * half, 32)
            neuron = field(synapse, 16, 9)
            slot = (self.ticks + field(synapse, 25, 4)) % SLOTS
            if neuron in self.fuzzy:
                continue
            self.acc[slot][neuron] = saturate(self.acc[slot][neuron] + signed16(synapse))
        self.events += length

    def write(self, target, lane, address, data):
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

    def read(self, target, lane, address):
        header = (OP_READ << 36) | (target << 34) | (lane << 32) | (address << 24)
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

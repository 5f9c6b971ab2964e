# Bracketfungus-TXBF reference model

ELEMENTS = 16
BEAMS = 4
TEMPLATE_WORDS = 256
TABLE_ENTRIES = 256
TAIL_SAMPLES = 16
IDLE_CODE = 2
IDLE_CODE_WORD = 0x492492492492

CONTROL = 0x3000
FIRE_LENGTH = 0x3004
EVENTS = 0x3008
DWELL = 0x300C
BEAM = 0x3010
LEVEL = 0x3020
STATUS = 0x3040
TABLE = 0x2000

REGISTER_MASKS = {
    CONTROL: 0x00000003,
    FIRE_LENGTH: 0x0003FFFF,
    EVENTS: 0x00000003,
    DWELL: 0x0000000F,
    **{BEAM + 4 * b: 0x01FF00FF for b in range(BEAMS)},
    **{LEVEL + 4 * i: 0x00003FFF for i in range(5)},
}


class ModelError(Exception):
    pass


# Fixed-point arithmetic

def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat14(value):
    return max(-8192, min(8191, value))


# Datapath

def interpolate(sample, next_sample, phase):
    return sample + ((next_sample - sample) * phase >> 3)


def apodize(value, weight):
    return value * weight >> 4


def beam_sum(products):
    return sat14(sum(products))


def quantizer_step(x, code, error, count, levels, dwell, fire_over=False):
    """One sample of an element's quantizer; returns (code, error, count)."""
    v = sat14(x + error)

    # Compare against midpoints
    request = 0
    for i in range(4):
        midpoint = levels[i] + levels[i + 1]
        if midpoint < 0:
            request += 2 * v >= midpoint
        else:
            request += 2 * v > midpoint
    if fire_over:
        request = 2

    # Apply dwell and swing rules
    if count < dwell:
        new_code = code
    elif code == 0 and request == 4:
        new_code = 3
    elif code == 4 and request == 0:
        new_code = 1
    else:
        new_code = request

    new_error = sat14(v - levels[new_code])
    new_count = min(count + 1, 15) if new_code == code else 1
    return new_code, new_error, new_count


def element_beam_products(template, start, weight, samples):
    """Products p of one element-beam for fire samples 0 .. samples-1."""
    products = [0] * samples
    for t in range(start, min(samples, start + 8 * len(template))):
        m = t - start
        k = m >> 3
        s_k = template[k]
        s_next = template[k + 1] if k + 1 < len(template) else 0
        products[t] = apodize(interpolate(s_k, s_next, m & 7), weight)
    return products


def table_fields(entry):
    """(t_s, weight) of a delay table entry."""
    coarse = entry & 0x3FFF
    fine = (entry >> 16) & 0x7
    weight = (entry >> 24) & 0x3F
    return 8 * coarse + fine, weight


def fire_codes(templates, entries, levels, dwell, fire_length, trace=None):
    """Code words of one fire: FIRE_LENGTH + 1 + 16 samples.

    templates[b] is the sample list of beam b, entries[4 e + b] the table
    entry of element e and beam b. With trace a list, one list per element
    of (x, v, code, error, count) per sample is appended to it.
    """
    played = fire_length + 1
    samples = played + TAIL_SAMPLES
    words = [0] * samples
    for e in range(ELEMENTS):

        # Sum the four beams
        products = []
        for b in range(BEAMS):
            start, weight = table_fields(entries[4 * e + b])
            products.append(element_beam_products(templates[b], start, weight, played))
        x = [beam_sum(column) for column in zip(*products)]

        # Quantize from the fire origin
        code, error, count = IDLE_CODE, 0, 15
        element_trace = []
        for t in range(samples):
            x_t = x[t] if t < played else 0
            v = sat14(x_t + error)
            code, error, count = quantizer_step(
                x_t, code, error, count, levels, dwell, fire_over=t >= played)
            words[t] |= code << (3 * e)
            element_trace.append((x_t, v, code, error, count))
        if trace is not None:
            trace.append(element_trace)
    return words


# Block registers and memories

class Beamformer:
    """Register, memory and fire behaviour seen at the ports."""

    def __init__(self):
        self.templates = [[[None] * 4 for _ in range(TEMPLATE_WORDS)]
                          for _ in range(BEAMS)]
        self.tables = [[None] * TABLE_ENTRIES for _ in range(2)]
        self.registers = {address: 0 for address in REGISTER_MASKS}
        self.missed = 0
        self.active_table = 0
        self.event = 0
        self.swap_pending = False
        self.armed = False

        # A setup has run since the last fire
        self.settled = True
        self.setup_copy = None
        self.trace = None

    @property
    def enabled(self):
        return bool(self.registers[CONTROL] & 1)

    # Address decode

    @staticmethod
    def decode(address):
        if address < 0x2000:
            return "template", address >> 11, (address >> 3) & 0xFF, (address >> 2) & 1
        if address < 0x2800:
            return "table", (address - TABLE) >> 10, (address >> 2) & 0xFF, None
        if address in REGISTER_MASKS or address == STATUS:
            return "register", None, None, None
        return None, None, None, None

    @staticmethod
    def transfer_legal(address, size):
        return size == 2 and address & 3 == 0 and address <= 0xFFFF

    # AHB-Lite writes

    def write(self, address, data, size=2):
        """Returns True for an OKAY response."""
        data &= 0xFFFFFFFF
        if not self.transfer_legal(address, size):
            return False
        region, index, word, half = self.decode(address)
        if region is None:
            return False

        restart = True
        if region == "template":
            self.templates[index][word][2 * half] = signed(data, 12)
            self.templates[index][word][2 * half + 1] = signed(data >> 16, 12)
        elif region == "table":
            self.tables[index][word] = data
            restart = index == self.active_table
        elif address == STATUS:
            self.missed = 0
            restart = False
        elif address == CONTROL:
            was_enabled = self.enabled
            self.registers[CONTROL] = data & 1
            if data & 2:
                self.swap_pending = True
            if self.enabled and not was_enabled:
                self.event = 0
            if not self.enabled:
                self.armed = False
        else:
            self.registers[address] = data & REGISTER_MASKS[address]

        if restart:
            self.armed = False
        return True

    # AHB-Lite reads

    def read(self, address, size=2):
        """Returns (okay, data)."""
        if not self.transfer_legal(address, size):
            return False, 0
        region, index, word, half = self.decode(address)
        if region is None:
            return False, 0

        if region == "template":
            pair = self.templates[index][word][2 * half:2 * half + 2]
            if None in pair:
                raise ModelError(f"read of unwritten template word at {address:04x}")
            return True, (pair[0] & 0xFFFF) | (pair[1] & 0xFFFF) << 16
        if region == "table":
            entry = self.tables[index][word]
            if entry is None:
                raise ModelError(f"read of unwritten table entry at {address:04x}")
            return True, entry
        if address == STATUS:
            return True, self.status()
        if address == CONTROL:
            return True, self.registers[CONTROL] | self.swap_pending << 1
        return True, self.registers[address]

    def status(self):
        return (self.armed
                | self.active_table << 3
                | self.event << 8
                | self.missed << 16)

    # Setup and arming

    def wait_armed(self):
        """Setup as the block runs it before it sets ARMED."""
        if not self.enabled:
            raise ModelError("wait for ARMED while disabled")
        if self.swap_pending:
            self.active_table ^= 1
            self.event = 0
            self.swap_pending = False

        # Copy the event and registers
        entries = self.tables[self.active_table][64 * self.event:64 * self.event + 64]
        templates = [self.template_samples(b) for b in range(BEAMS)]
        levels = [signed(self.registers[LEVEL + 4 * i], 14) for i in range(5)]
        self.setup_copy = (templates, entries, levels,
                           self.registers[DWELL], self.registers[FIRE_LENGTH])
        self.armed = True
        self.settled = True

    def template_samples(self, beam):
        setting = self.registers[BEAM + 4 * beam]
        base = setting & 0xFF
        length = (setting >> 16) & 0x1FF
        samples = []
        for j in range(length):
            samples.extend(self.templates[beam][(base + j) % TEMPLATE_WORDS])
        return samples

    # Fire pulses

    def fire(self):
        """Code words of a fire from an armed block."""
        if not self.armed:
            raise ModelError("fire while not armed")

        # Refuse data the testbench never wrote
        templates, entries = self.setup_copy[:2]
        if None in entries:
            raise ModelError(f"unwritten entry in table {self.active_table} event {self.event}")
        for b in range(BEAMS):
            if None in templates[b]:
                raise ModelError(f"unwritten word in the template of beam {b}")

        self.trace = []
        words = fire_codes(*self.setup_copy, trace=self.trace)

        # Advance the event
        last_event = self.registers[EVENTS]
        self.event = self.event + 1 if self.event < last_event else 0
        self.armed = False
        self.settled = False
        return words

    def fire_ignored(self):
        if self.armed:
            raise ModelError("ignored fire while armed")
        self.missed = min(self.missed + 1, 0xFFFF)

import math
from dataclasses import dataclass, field

FRAME_WORDS = 512
PAYLOAD_END = 511
COUPLES = 8192
HEADER_TAG = 0xB8
MAX_FRAGMENT_WORDS = 509

CRC_POLY = 0x04C11DB7
CRC_PRESET = 0xFFFFFFFF

SCRAMBLER_LOAD = (1, 0, 0, 1, 0, 1, 0, 1, 0, 0, 0, 0, 0, 0, 0)

INTERLEAVER_STEP = 77
INTERLEAVER_OFFSETS = (1, 4121, 13, 4133)

RATE_CODES = (0, 1, 2, 3, 4)
BITS_PER_SYMBOL = (2, 3, 4, 4)
QPSK = 0
PSK8 = 1
APSK16 = 2

HEADER_SYMBOLS = 16
HEADER_SYNC = 0xF5A0
PILOT_SPACING = 1024
PILOT_SYMBOLS = 16
PREAMBLE = 0x1ACFFC1D5A3C96E1
PREAMBLE_SYMBOLS = 32
RAMP_SYMBOLS = 8
PLAIN_SYMBOL = (181, 181)
OFF_SYMBOL = (0, 0)

POINTS_8PSK = ((237, 98), (98, 237))
POINTS_16APSK = {(0, 0): (72, 72), (0, 1): (280, 75), (1, 1): (205, 205), (1, 0): (75, 280)}

ROLL_OFF = 0.20
PEAK_COEFFICIENT = 1900
SATURATION_GAIN = 8
COEFFICIENT_LIMITS = (-2048, 2047)
TAPS_RANGE = range(6, 13)
PHASES = 4
GAIN_ON = 64
SAMPLE_LIMIT = 2047

BUILD_NOTICE = 2200
LAUNCH_NOTICE = 12

BLOCK_ID = 0xB7A2
SAMPLE_BITS = 12
SIGN_BIT = 1 << (SAMPLE_BITS - 1)
TWOS_COMPLEMENT = 0
OFFSET_BINARY = 1

ID = 0x00
CONFIG = 0x01
CONT_MODCOD = 0x02
SF_LENGTH_LOW = 0x03
SF_LENGTH_HIGH = 0x04
STATUS = 0x05
COEF_COMMIT = 0x06
FRAME_COUNT = 0x07
PACKET_COUNT = 0x08
DAC_FORMAT = 0x09
COEF_BASE = 0x40

# address: name, writable bits, reset value
REGISTERS = {
    ID: ("ID", 0x0000, BLOCK_ID),
    CONFIG: ("CONFIG", 0x0000, None),
    CONT_MODCOD: ("CONT_MODCOD", 0x001F, 0),
    SF_LENGTH_LOW: ("SF_LENGTH_LOW", 0xFFFF, 0),
    SF_LENGTH_HIGH: ("SF_LENGTH_HIGH", 0x000F, 8),
    STATUS: ("STATUS", 0x0000, 0),
    COEF_COMMIT: ("COEF_COMMIT", 0x0003, 0),
    FRAME_COUNT: ("FRAME_COUNT", 0x0000, 0),
    PACKET_COUNT: ("PACKET_COUNT", 0x0000, 0),
    DAC_FORMAT: ("DAC_FORMAT", 0x0001, TWOS_COMPLEMENT),
}


class FrameError(ValueError):
    pass


@dataclass
class Fragment:
    traffic_class: int
    payload: list = field(default_factory=list)
    start: bool = True
    end: bool = True
    abort: bool = False
    valid_bytes: int = 4


# frame building

def fragment_header(fragment):
    if len(fragment.payload) > MAX_FRAGMENT_WORDS:
        raise FrameError("fragment longer than 509 words")
    if fragment.abort and not fragment.end:
        raise FrameError("abort without end")
    word = (int(fragment.start) << 31) | (int(fragment.end) << 30) | (int(fragment.abort) << 29)
    word |= (fragment.traffic_class & 3) << 27

    # the valid byte field stays zero where the receiver ignores it
    if fragment.end and not fragment.abort:
        word |= ((fragment.valid_bytes - 1) & 3) << 25

    return word | len(fragment.payload)


def frame_header(sequence):
    return (HEADER_TAG << 24) | ((sequence & 0xFF) << 16)


def crc32(words, register=CRC_PRESET):
    for word in words:
        for bit in range(31, -1, -1):
            feedback = ((register >> 31) ^ (word >> bit)) & 1
            register = (register << 1) & 0xFFFFFFFF
            if feedback:
                register ^= CRC_POLY
    return register


def frame_crc(words):
    return crc32(words) ^ 0xFFFFFFFF


def build_frame(sequence, fragments):
    words = [frame_header(sequence)]
    for fragment in fragments:
        words.append(fragment_header(fragment))
        words.extend(word & 0xFFFFFFFF for word in fragment.payload)
    if len(words) > PAYLOAD_END:
        raise FrameError("fragments overflow the frame")

    words.extend([0] * (PAYLOAD_END - len(words)))
    words.append(frame_crc(words))
    return words


def scrambler_bits(count=FRAME_WORDS * 32):
    stages = list(SCRAMBLER_LOAD)
    bits = []
    for _ in range(count):
        bit = stages[13] ^ stages[14]
        bits.append(bit)
        stages = [bit] + stages[:14]
    return bits


def scrambler_words():
    bits = scrambler_bits()
    words = []
    for index in range(FRAME_WORDS):
        word = 0
        for bit in bits[32 * index:32 * index + 32]:
            word = (word << 1) | bit
        words.append(word)
    return words


_SCRAMBLER_WORDS = scrambler_words()


def scramble(words):
    if len(words) != FRAME_WORDS:
        raise FrameError("a frame has 512 words")
    return [word ^ mask for word, mask in zip(words, _SCRAMBLER_WORDS)]


descramble = scramble


def parse_frame(stored):
    words = descramble(stored)
    if frame_crc(words[:PAYLOAD_END]) != words[PAYLOAD_END]:
        raise FrameError("crc mismatch")
    if words[0] >> 24 != HEADER_TAG or words[0] & 0xFFFF:
        raise FrameError("bad frame header")
    sequence = (words[0] >> 16) & 0xFF

    fragments = []
    position = 1
    while position < PAYLOAD_END and words[position] != 0:
        header = words[position]
        if header & 0x01FFFC00:
            raise FrameError("reserved fragment header bits set at word %d" % position)
        length = header & 0x3FF
        if position + 1 + length > PAYLOAD_END:
            raise FrameError("fragment at word %d runs past word 510" % position)
        end = bool(header >> 30 & 1)
        abort = bool(header >> 29 & 1)
        if abort and not end:
            raise FrameError("abort without end at word %d" % position)
        valid_bytes = (header >> 25 & 3) + 1 if end and not abort else 4
        fragments.append(Fragment(traffic_class=header >> 27 & 3,
                                  payload=words[position + 1:position + 1 + length],
                                  start=bool(header >> 31), end=end, abort=abort,
                                  valid_bytes=valid_bytes))
        position += 1 + length

    if any(words[position:PAYLOAD_END]):
        raise FrameError("nonzero word in the padding")
    return sequence, fragments


# turbo code

def interleave(step):
    return (INTERLEAVER_STEP * step + INTERLEAVER_OFFSETS[step % 4]) % COUPLES


INTERLEAVER = [interleave(step) for step in range(COUPLES)]


def frame_couples(words):
    couples = []
    for index in range(COUPLES):
        word = words[index // 16]
        shift = 31 - 2 * (index % 16)
        couples.append(((word >> shift) & 1, (word >> (shift - 1)) & 1))
    return couples


def encoder_step(state, a, b):
    s1 = state >> 3 & 1
    s2 = state >> 2 & 1
    s3 = state >> 1 & 1
    s4 = state & 1
    feedback = a ^ b ^ s3 ^ s4
    parity_y = feedback ^ s1 ^ s4
    parity_w = feedback ^ s2 ^ s4
    next_state = (feedback << 3) | ((s1 ^ b) << 2) | ((s2 ^ b) << 1) | s3
    return next_state, parity_y, parity_w


def encode(couples, state=0):
    parity_y = []
    parity_w = []
    for a, b in couples:
        state, y, w = encoder_step(state, a, b)
        parity_y.append(y)
        parity_w.append(w)
    return state, parity_y, parity_w


def interleaved_couples(couples):
    sequence = []
    for step in range(COUPLES):
        a, b = couples[INTERLEAVER[step]]
        sequence.append((b, a) if step % 2 else (a, b))
    return sequence


def circulation_state(final_state):
    x1 = final_state >> 3 & 1
    x2 = final_state >> 2 & 1
    x3 = final_state >> 1 & 1
    x4 = final_state & 1
    s1 = x2 ^ x3 ^ x4
    s2 = x1 ^ x3
    s3 = x2 ^ x4
    s4 = x1 ^ x3 ^ x4
    return (s1 << 3) | (s2 << 2) | (s3 << 1) | s4


def circulation_states(words):
    couples = frame_couples(words)
    final_1 = encode(couples)[0]
    final_2 = encode(interleaved_couples(couples))[0]
    return circulation_state(final_1), circulation_state(final_2)


@dataclass
class TurboOutput:
    couples: list
    parity_y1: list
    parity_w1: list
    parity_y2: list
    parity_w2: list
    start_states: tuple
    end_states: tuple


def turbo_encode(words, start_states=None):
    couples = frame_couples(words)
    second = interleaved_couples(couples)
    if start_states is None:
        start_states = (circulation_state(encode(couples)[0]),
                        circulation_state(encode(second)[0]))
    end_1, y1, w1 = encode(couples, start_states[0])
    end_2, y2, w2 = encode(second, start_states[1])
    return TurboOutput(couples, y1, w1, y2, w2, tuple(start_states), (end_1, end_2))


def kept_parity(rate_code, step):
    if rate_code > 4:
        rate_code = 4
    if rate_code == 0:
        return ("y1", "w1", "y2", "w2")
    if rate_code == 1:
        return ("y1", "y2")
    period = {2: 2, 3: 4, 4: 8}[rate_code]
    phase = step % period
    if phase == 0:
        return ("y1",)
    if phase == period // 2:
        return ("y2",)
    return ()


def coded_bits(turbo, rate_code):
    parity = {"y1": turbo.parity_y1, "w1": turbo.parity_w1,
              "y2": turbo.parity_y2, "w2": turbo.parity_w2}
    bits = []
    for step, (a, b) in enumerate(turbo.couples):
        bits.append(a)
        bits.append(b)
        for name in kept_parity(rate_code, step):
            bits.append(parity[name][step])
    return bits


# symbols

def modulation(modcod):
    return min(modcod >> 3 & 3, APSK16)


def rate_code(modcod):
    return min(modcod & 7, 4)


def bits_per_symbol(modcod):
    return BITS_PER_SYMBOL[modulation(modcod)]


def coded_bit_count(modcod):
    return sum(2 + len(kept_parity(rate_code(modcod), step)) for step in range(COUPLES))


def data_symbol_count(modcod):
    return -(-coded_bit_count(modcod) // bits_per_symbol(modcod))


def pilot_symbol_count(modcod):
    return PILOT_SYMBOLS * ((data_symbol_count(modcod) - 1) // PILOT_SPACING)


def frame_symbol_count(modcod):
    return HEADER_SYMBOLS + data_symbol_count(modcod) + pilot_symbol_count(modcod)


def frame_cycles(modcod):
    return PHASES * frame_symbol_count(modcod)


def minimum_notice(remaining_symbols, taps):
    return max(remaining_symbols + RAMP_SYMBOLS + 1, BUILD_NOTICE) + LAUNCH_NOTICE + -(-taps // 2)


def map_symbol(bits, kind):
    if kind == QPSK:
        i, q = PLAIN_SYMBOL
    elif kind == PSK8:
        i, q = POINTS_8PSK[bits[2]]
    else:
        i, q = POINTS_16APSK[(bits[2], bits[3])]
    return (-i if bits[0] else i, -q if bits[1] else q)


def bit_symbols(value, width):
    bits = [(value >> (width - 1 - index)) & 1 for index in range(width)]
    return [map_symbol(bits[index:index + 2], QPSK) for index in range(0, width, 2)]


def header_symbols(modcod):
    modcod &= 0x1F
    field_bits = (modcod << 11) | (((~modcod) & 0x1F) << 3) | 0b111
    return bit_symbols((HEADER_SYNC << 16) | field_bits, 32)


def preamble_symbols():
    return bit_symbols(PREAMBLE, 64)


def data_symbols(words, modcod, start_states=None):
    turbo = turbo_encode(words, start_states)
    bits = coded_bits(turbo, rate_code(modcod))
    width = bits_per_symbol(modcod)
    count = data_symbol_count(modcod)
    bits.extend([0] * (count * width - len(bits)))
    kind = modulation(modcod)
    return [map_symbol(bits[width * index:width * index + width], kind) for index in range(count)]


def frame_symbols(words, modcod, start_states=None):
    data = data_symbols(words, modcod, start_states)
    symbols = header_symbols(modcod)
    for index, symbol in enumerate(data):
        if index and index % PILOT_SPACING == 0:
            symbols.extend([PLAIN_SYMBOL] * PILOT_SYMBOLS)
        symbols.append(symbol)
    return symbols


# interpolator and output

def rrc(time, beta=ROLL_OFF):
    if time == 0:
        return 1 - beta + 4 * beta / math.pi
    if abs(abs(time) - 1 / (4 * beta)) < 1e-12:
        angle = math.pi / (4 * beta)
        return beta / math.sqrt(2) * ((1 + 2 / math.pi) * math.sin(angle)
                                      + (1 - 2 / math.pi) * math.cos(angle))
    numerator = math.sin(math.pi * time * (1 - beta)) + 4 * beta * time * math.cos(math.pi * time * (1 + beta))
    return numerator / (math.pi * time * (1 - (4 * beta * time) ** 2))


def coefficient_values(taps):
    return [PEAK_COEFFICIENT * rrc((index - 2 * taps) / PHASES) / rrc(0) for index in range(PHASES * taps)]


def coefficients(taps):
    return [math.floor(value + 0.5) for value in coefficient_values(taps)]


# the reference pulse at eight times its gain, clipped to the 12-bit register range
def saturating_coefficients(taps):
    low, high = COEFFICIENT_LIMITS
    return [max(low, min(high, SATURATION_GAIN * value)) for value in coefficients(taps)]


def filter_outputs(symbols, coefs):
    taps = len(coefs) // PHASES
    outputs = []
    for newest in range(len(symbols)):
        for phase in range(PHASES):
            total_i = 0
            total_q = 0
            for tap in range(taps):
                if newest - tap < 0:
                    break
                coefficient = coefs[PHASES * tap + phase]
                total_i += coefficient * symbols[newest - tap][0]
                total_q += coefficient * symbols[newest - tap][1]
            outputs.append((total_i, total_q))
    return outputs


def port_value(total, gain):
    value = (total * gain + (1 << 14)) >> 15
    return max(-SAMPLE_LIMIT, min(SAMPLE_LIMIT, value))


def ramp_up_gain(symbol, phase):
    return 2 * (PHASES * symbol + phase + 1)


def ramp_down_gain(symbol, phase):
    return 62 - 2 * (PHASES * symbol + phase)


def carrier_samples(coefs, body=(), ramp_down=True):
    symbols = [PLAIN_SYMBOL] * RAMP_SYMBOLS + preamble_symbols() + list(body)
    gains = [ramp_up_gain(r, p) for r in range(RAMP_SYMBOLS) for p in range(PHASES)]
    gains += [GAIN_ON] * (PHASES * (len(symbols) - RAMP_SYMBOLS))
    if ramp_down:
        symbols += [PLAIN_SYMBOL] * RAMP_SYMBOLS
        gains += [ramp_down_gain(r, p) for r in range(RAMP_SYMBOLS) for p in range(PHASES)]

    samples = []
    for (total_i, total_q), gain in zip(filter_outputs(symbols, coefs), gains):
        samples.append((port_value(total_i, gain), port_value(total_q, gain)))
    return samples


def burst_start(taps):
    return carrier_samples(coefficients(taps), ramp_down=False)


def saturated_start(taps):
    return carrier_samples(saturating_coefficients(taps), ramp_down=False)


def reference_sample_index(taps):
    return PHASES * RAMP_SYMBOLS + 2 * taps


# sample format at the port

def port_code(value, sample_format=TWOS_COMPLEMENT):
    code = twos_complement(value, SAMPLE_BITS)
    return code ^ SIGN_BIT if sample_format == OFFSET_BINARY else code


def port_sample(code, sample_format=TWOS_COMPLEMENT):
    if sample_format == OFFSET_BINARY:
        code ^= SIGN_BIT
    return code - (1 << SAMPLE_BITS) if code & SIGN_BIT else code


def port_codes(samples, sample_format=TWOS_COMPLEMENT):
    return [(port_code(i, sample_format), port_code(q, sample_format)) for i, q in samples]


# registers

def minimum_superframe(taps):
    return 25022 + taps // 2


def register_listed(address, taps):
    return address in REGISTERS or COEF_BASE <= address < COEF_BASE + PHASES * taps


# register values as the ring reads them, with the interface's refusals of writes and unlisted addresses
class RegisterFile:
    def __init__(self, taps):
        self.taps = taps
        self.reset()

    def reset(self):
        self.values = {address: reset for address, (name, mask, reset) in REGISTERS.items()}
        self.values[CONFIG] = self.taps
        self.staging = [0] * (PHASES * self.taps)
        self.commit_pending = False

    @property
    def sample_format(self):
        return self.values[DAC_FORMAT] & 1

    def read(self, address):
        if not register_listed(address, self.taps):
            return None
        if address >= COEF_BASE:
            value = self.staging[address - COEF_BASE]
            return value | 0xF000 if value & 0x800 else value
        if address == COEF_COMMIT:
            return int(self.commit_pending)
        return self.values[address]

    # returns True when the write is carried out, False when it is refused
    def write(self, address, data):
        data &= 0xFFFF
        if not register_listed(address, self.taps):
            return False
        if address >= COEF_BASE:
            if self.commit_pending:
                return False
            self.staging[address - COEF_BASE] = data & 0xFFF
            return True
        name, mask, reset = REGISTERS[address]
        if not mask:
            return False
        if address == SF_LENGTH_LOW and ((self.values[SF_LENGTH_HIGH] << 16) | data) < minimum_superframe(self.taps):
            return False
        if address == SF_LENGTH_HIGH and (((data & 0xF) << 16) | self.values[SF_LENGTH_LOW]) < minimum_superframe(self.taps):
            return False
        if address == COEF_COMMIT:
            if data & 2:
                self.commit_pending = False
            elif data & 1:
                self.commit_pending = True
            return True
        self.values[address] = data & mask
        return True


def twos_complement(value, width):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError("%d does not fit in %d bits" % (value, width))
    return value & ((1 << width) - 1)

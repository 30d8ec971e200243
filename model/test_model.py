import filecmp
import math
import os
import random
import sys
import tempfile
import traceback
import zlib

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import barnstaple_model as model
import make_cases

SPEC_SYMBOL_TABLE = {
    0x00: (24576, 368, 24960, 99840),
    0x03: (10240, 144, 10400, 41600),
    0x0A: (8192, 112, 8320, 33280),
    0x13: (5120, 64, 5200, 20800),
    0x14: (4608, 64, 4688, 18752),
}
SPEC_CODED_BITS = (49152, 32768, 24576, 20480, 18432)


def random_words(generator, count):
    return [generator.getrandbits(32) for _ in range(count)]


def random_frame(generator):
    return [generator.getrandbits(32) for _ in range(model.FRAME_WORDS)]


def bit_reverse(value, width):
    return int(format(value, "0%db" % width)[::-1], 2)


def state_bits(state):
    return np.array([state >> 3 & 1, state >> 2 & 1, state >> 1 & 1, state & 1])


# frame building

def test_crc_against_reflected_crc32():
    generator = random.Random(1)
    for length in (1, 2, 7, 511):
        words = random_words(generator, length)
        data = b"".join(word.to_bytes(4, "big") for word in words)

        # the unreflected crc equals the reflected one of bit-reversed bytes, read back reversed
        reflected = zlib.crc32(bytes(bit_reverse(byte, 8) for byte in data))
        assert model.frame_crc(words) == bit_reverse(reflected, 32)


def test_crc_residue():
    generator = random.Random(2)
    words = random_words(generator, 100)
    assert model.crc32(words + [model.frame_crc(words)]) == 0xC704DD7B


def test_scrambler_sequence():
    bits = model.scrambler_bits(64)
    data = bytes(int("".join(map(str, bits[index:index + 8])), 2) for index in range(0, 64, 8))

    # first bytes of the dvb-s energy dispersal sequence, which has the same polynomial and load
    assert data.hex() == "03f6083430b8a393"


def test_scrambler_period():
    stages = list(model.SCRAMBLER_LOAD)
    for step in range(1, 32768):
        stages = [stages[13] ^ stages[14]] + stages[:14]
        if stages == list(model.SCRAMBLER_LOAD):
            break
    assert step == 32767


def test_scramble_is_own_inverse():
    generator = random.Random(3)
    words = random_frame(generator)
    assert model.scramble(model.scramble(words)) == words
    assert model.scramble([0] * model.FRAME_WORDS)[0] == 0x03F60834


def test_fragment_header_fields():
    fragment = model.Fragment(3, [0] * 509, start=True, end=True, abort=False, valid_bytes=2)
    assert model.fragment_header(fragment) == 0x80000000 | 0x40000000 | (3 << 27) | (1 << 25) | 509
    aborted = model.Fragment(1, [], start=False, end=True, abort=True)
    assert model.fragment_header(aborted) == 0x40000000 | 0x20000000 | (1 << 27)
    assert model.frame_header(0x1A5) == 0xB8A50000


def test_frame_round_trip():
    generator = random.Random(4)
    for sequence in range(20):
        fragments = []
        space = 510
        while space >= 2 and generator.random() < 0.9:
            length = generator.randint(0, min(space - 1, 120))
            end = generator.random() < 0.6
            abort = end and generator.random() < 0.2
            fragment = model.Fragment(generator.randint(0, 3), random_words(generator, length),
                                      start=generator.random() < 0.5, end=end, abort=abort,
                                      valid_bytes=generator.randint(1, 4) if end and not abort else 4)
            if length == 0 and not fragment.end:
                fragment.end = True
                fragment.abort = True
                fragment.valid_bytes = 4
            fragments.append(fragment)
            space -= 1 + length
        stored = model.scramble(model.build_frame(sequence * 13, fragments))
        assert model.parse_frame(stored) == ((sequence * 13) & 0xFF, fragments)


def test_frame_full_and_overflow():
    full = [model.Fragment(0, [1] * 300), model.Fragment(1, [2] * 208)]
    words = model.build_frame(0, full)
    assert len(words) == 512 and words[510] == 2
    try:
        model.build_frame(0, full + [model.Fragment(2, [])])
    except model.FrameError:
        pass
    else:
        raise AssertionError("overflow accepted")


def test_corruption_detected():
    stored = make_cases.reference_frame()
    for word, bit in ((0, 31), (255, 0), (511, 17)):
        damaged = list(stored)
        damaged[word] ^= 1 << bit
        try:
            model.parse_frame(damaged)
        except model.FrameError:
            continue
        raise AssertionError("flip of word %d bit %d not detected" % (word, bit))


def test_reference_frame_layout():
    words = model.descramble(make_cases.reference_frame())
    assert words[0] == 0xB8000000
    sequence, fragments = model.parse_frame(make_cases.reference_frame())
    assert sequence == 0
    assert {fragment.traffic_class for fragment in fragments} == {0, 1, 2, 3}
    assert sum(fragment.abort for fragment in fragments) == 1
    assert any(fragment.start and not fragment.end for fragment in fragments)
    used = 1 + sum(1 + len(fragment.payload) for fragment in fragments)
    assert used < 511 and not any(words[used:511])


# turbo code

def test_interleaver_is_permutation():
    seen = bytearray(model.COUPLES)
    for step in range(model.COUPLES):
        seen[model.interleave(step)] += 1
    assert all(count == 1 for count in seen)
    assert sorted(model.INTERLEAVER) == list(range(model.COUPLES))


def test_encoder_equations():
    # rows give s1' s2' s3' s4' y w over the columns a b s1 s2 s3 s4
    table = np.array([
        [1, 1, 0, 0, 1, 1],
        [0, 1, 1, 0, 0, 0],
        [0, 1, 0, 1, 0, 0],
        [0, 0, 0, 0, 1, 0],
        [1, 1, 1, 0, 1, 0],
        [1, 1, 0, 1, 1, 0],
    ])
    for state in range(16):
        for a in (0, 1):
            for b in (0, 1):
                expected = table @ np.concatenate(([a, b], state_bits(state))) % 2
                next_state, y, w = model.encoder_step(state, a, b)
                assert list(expected) == list(state_bits(next_state)) + [y, w]


def test_zero_input_period():
    period = None
    for start in range(1, 16):
        state = start
        for step in range(1, 16):
            state = model.encoder_step(state, 0, 0)[0]
            if state == start:
                break
        assert state == start
        period = step if period is None else max(period, step)
    assert period == 15


def test_circulation_matrix_brute_force():
    zero_run = []
    for start in range(16):
        state = start
        for _ in range(model.COUPLES):
            state = model.encoder_step(state, 0, 0)[0]
        zero_run.append(state)

    # by linearity a start s circulates for zero-state final state x exactly when zero_run(s) ^ s == x
    for final_state in range(16):
        solutions = [start for start in range(16) if zero_run[start] ^ start == final_state]
        assert solutions == [model.circulation_state(final_state)]


def test_circulation_matrix_algebra():
    generator = np.zeros((4, 4), dtype=int)
    for column in range(4):
        generator[:, column] = state_bits(model.encoder_step(8 >> column, 0, 0)[0])
    power = generator
    for _ in range(13):
        power = power @ power % 2
    for final_state in range(16):
        circulation = state_bits(model.circulation_state(final_state))
        assert np.array_equal((power @ circulation + state_bits(final_state)) % 2, circulation)


def test_circulation_on_random_frames():
    generator = random.Random(5)
    for _ in range(6):
        words = random_frame(generator)
        turbo = model.turbo_encode(words)
        assert turbo.end_states == turbo.start_states


def test_circulation_state_unique():
    generator = random.Random(6)
    words = random_frame(generator)
    couples = model.frame_couples(words)
    expected = model.circulation_states(words)
    for index, sequence in enumerate((couples, model.interleaved_couples(couples))):
        circulating = [start for start in range(16) if model.encode(sequence, start)[0] == start]
        assert circulating == [expected[index]]


def test_reference_states():
    stored = make_cases.reference_frame()
    turbo = model.turbo_encode(stored)
    assert turbo.end_states == turbo.start_states == model.circulation_states(stored)


def test_couple_order():
    words = [0] * model.FRAME_WORDS
    words[1] = 0x40000001
    couples = model.frame_couples(words)
    assert couples[16] == (0, 1) and couples[31] == (0, 1)
    assert sum(a + b for a, b in couples) == 2


def test_second_encoder_input():
    generator = random.Random(7)
    couples = model.frame_couples(random_frame(generator))
    second = model.interleaved_couples(couples)
    for step in (0, 1, 2, 3, 8190, 8191):
        a, b = couples[(77 * step + (1, 4121, 13, 4133)[step % 4]) % 8192]
        assert second[step] == ((b, a) if step % 2 else (a, b))


def test_coded_bit_counts():
    generator = random.Random(8)
    turbo = model.turbo_encode(random_frame(generator))
    for code in range(8):
        bits = model.coded_bits(turbo, code)
        assert len(bits) == SPEC_CODED_BITS[min(code, 4)]
        assert len(bits) == model.coded_bit_count(code)


def test_puncturing_order():
    generator = random.Random(9)
    turbo = model.turbo_encode(random_frame(generator))
    bits = model.coded_bits(turbo, 0)
    for step in (0, 1, 4097):
        a, b = turbo.couples[step]
        assert bits[6 * step:6 * step + 6] == [a, b, turbo.parity_y1[step], turbo.parity_w1[step],
                                               turbo.parity_y2[step], turbo.parity_w2[step]]
    bits = model.coded_bits(turbo, 3)
    assert bits[:11] == [turbo.couples[0][0], turbo.couples[0][1], turbo.parity_y1[0],
                         turbo.couples[1][0], turbo.couples[1][1],
                         turbo.couples[2][0], turbo.couples[2][1], turbo.parity_y2[2],
                         turbo.couples[3][0], turbo.couples[3][1],
                         turbo.couples[4][0]]
    assert model.kept_parity(4, 4) == ("y2",) and model.kept_parity(4, 2) == ()
    assert model.kept_parity(2, 1) == ("y2",) and model.kept_parity(1, 5) == ("y1", "y2")


# symbols

def test_symbol_counts():
    for modcod, (data, pilots, symbols, cycles) in SPEC_SYMBOL_TABLE.items():
        assert model.data_symbol_count(modcod) == data
        assert model.pilot_symbol_count(modcod) == pilots
        assert model.frame_symbol_count(modcod) == symbols
        assert model.frame_cycles(modcod) == cycles


def test_reserved_codes():
    assert model.rate_code(0x07) == 4 and model.modulation(0x18) == model.APSK16
    assert model.data_symbol_count(0x1D) == model.data_symbol_count(0x14)


def test_constellation():
    expected = {
        model.QPSK: {(): (181, 181)},
        model.PSK8: {(0,): (237, 98), (1,): (98, 237)},
        model.APSK16: {(0, 0): (72, 72), (0, 1): (280, 75), (1, 1): (205, 205), (1, 0): (75, 280)},
    }
    for kind, points in expected.items():
        for other, (i, q) in points.items():
            for b0 in (0, 1):
                for b1 in (0, 1):
                    assert model.map_symbol([b0, b1] + list(other), kind) == (-i if b0 else i, -q if b1 else q)


def test_header_symbols():
    for modcod in range(32):
        symbols = model.header_symbols(modcod)
        assert len(symbols) == 16
        value = 0
        for i, q in symbols:
            assert abs(i) == 181 and abs(q) == 181
            value = (value << 2) | (int(i < 0) << 1) | int(q < 0)
        assert value >> 16 == 0xF5A0
        assert (value >> 11) & 0x1F == modcod and (value >> 8) & 7 == 0
        assert (value >> 3) & 0x1F == modcod ^ 0x1F and value & 7 == 7


def test_preamble_symbols():
    symbols = model.preamble_symbols()
    assert len(symbols) == 32
    assert symbols[:4] == [(181, 181), (181, -181), (-181, 181), (-181, 181)]


def test_frame_symbol_sequence():
    stored = make_cases.reference_frame()
    for modcod in (0x0A, 0x13):
        data = model.data_symbols(stored, modcod)
        symbols = model.frame_symbols(stored, modcod)
        assert len(symbols) == model.frame_symbol_count(modcod)
        assert symbols[:16] == model.header_symbols(modcod)
        assert symbols[16:16 + 1024] == data[:1024]
        assert symbols[16 + 1024:16 + 1040] == [model.PLAIN_SYMBOL] * 16
        assert symbols[-1] == data[-1]


def test_padding_bits_zero():
    stored = make_cases.reference_frame()
    turbo = model.turbo_encode(stored)
    bits = model.coded_bits(turbo, 3)
    symbols = model.data_symbols(stored, 0x0B)
    assert len(symbols) == 6827 and len(bits) == 20480
    assert symbols[-1] == model.map_symbol(bits[-2:] + [0], model.PSK8)


def test_case_symbols_match_model():
    stored = make_cases.reference_frame()
    states = model.circulation_states(stored)
    for modcod in make_cases.REFERENCE_MODCODS:
        path = os.path.join(make_cases.CASES_DIR, "frame_ref_mc%02x.hex" % modcod)
        with open(path) as handle:
            lines = handle.read().split("\n")
        assert lines[-1] == ""
        symbols = model.data_symbols(stored, modcod, states)
        assert len(lines) - 1 == len(symbols) == model.data_symbol_count(modcod)
        if modcod in SPEC_SYMBOL_TABLE:
            assert len(symbols) == SPEC_SYMBOL_TABLE[modcod][0]
        for line, (i, q) in zip(lines, symbols):
            fields = line.split(" ")
            assert len(fields) == 2 and all(len(text) == 3 for text in fields)
            assert [int(text, 16) for text in fields] == [i & 0x3FF, q & 0x3FF]


# interpolator and output

def test_rrc_special_points():
    quarter = 1 / (4 * model.ROLL_OFF)
    for time in (quarter, -quarter):
        limit = (model.rrc(time + 1e-6) + model.rrc(time - 1e-6)) / 2
        assert abs(model.rrc(time) - limit) < 1e-9
    assert abs(model.rrc(0) - model.rrc(1e-7)) < 1e-9
    assert math.isclose(model.rrc(0), 1 - 0.2 + 0.8 / math.pi)


def test_coefficients():
    reference = model.coefficients(12)
    for taps in model.TAPS_RANGE:
        coefs = model.coefficients(taps)
        values = model.coefficient_values(taps)
        assert len(coefs) == 4 * taps and coefs[2 * taps] == 1900
        assert all(-2048 <= value <= 2047 for value in coefs)

        # the rounding rule cannot matter because no value is near a half
        assert all(abs(value - math.floor(value) - 0.5) > 1e-3 for value in values)

        for offset in range(1, 2 * taps):
            assert coefs[2 * taps - offset] == coefs[2 * taps + offset]
        assert coefs == reference[2 * (12 - taps):2 * (12 - taps) + 4 * taps]


def test_polyphase_matches_convolution():
    generator = random.Random(10)
    for taps in (6, 9, 12):
        coefs = model.coefficients(taps)
        symbols = [(generator.randint(-280, 280), generator.randint(-280, 280)) for _ in range(40)]
        outputs = model.filter_outputs(symbols, coefs)
        for component in (0, 1):
            upsampled = np.zeros(4 * len(symbols), dtype=np.int64)
            upsampled[::4] = [symbol[component] for symbol in symbols]
            expected = np.convolve(upsampled, np.array(coefs, dtype=np.int64))[:4 * len(symbols)]
            assert [output[component] for output in outputs] == expected.tolist()


def test_rounding_and_saturation():
    assert model.port_value(256, 64) == 1
    assert model.port_value(255, 64) == 0
    assert model.port_value(-256, 64) == 0
    assert model.port_value(-257, 64) == -1
    assert model.port_value(2047 * 512 + 255, 64) == 2047
    assert model.port_value(2048 * 512, 64) == 2047
    assert model.port_value(-2048 * 512, 64) == -2047
    assert model.port_value(10 ** 7, 0) == 0


def test_ramp_gains():
    up = [model.ramp_up_gain(r, p) for r in range(8) for p in range(4)]
    down = [model.ramp_down_gain(r, p) for r in range(8) for p in range(4)]
    assert up == list(range(2, 65, 2))
    assert down == list(range(62, -1, -2))


def test_burst_start():
    for taps in model.TAPS_RANGE:
        coefs = model.coefficients(taps)
        samples = model.burst_start(taps)
        assert len(samples) == 160
        assert samples[0] == (model.port_value(coefs[0] * 181, 2),) * 2
        index = model.reference_sample_index(taps)
        assert index == 32 + 2 * taps

        # at the reference sample the first preamble symbol is weighted by the peak tap
        symbols = [model.PLAIN_SYMBOL] * 8 + model.preamble_symbols()
        newest, phase = divmod(index, 4)
        weights = {newest - tap: coefs[4 * tap + phase] for tap in range(taps) if newest - tap >= 0}
        assert weights[8] == 1900
        total = sum(weight * symbols[k][0] for k, weight in weights.items())
        assert samples[index][0] == model.port_value(total, 64)

        assert max(max(abs(i), abs(q)) for i, q in samples) < 2047


def test_reference_modcods():
    assert len(make_cases.REFERENCE_MODCODS) == 15
    assert {(model.modulation(modcod), model.rate_code(modcod)) for modcod in make_cases.REFERENCE_MODCODS} == \
        {(modulation, rate) for modulation in range(3) for rate in range(5)}
    for modcod in make_cases.REFERENCE_MODCODS:
        data = model.data_symbol_count(modcod)
        assert model.frame_symbol_count(modcod) == 16 + data + 16 * ((data - 1) // 1024)


def test_saturating_coefficients():
    low, high = model.COEFFICIENT_LIMITS
    for taps in model.TAPS_RANGE:
        reference = model.coefficients(taps)
        coefs = model.saturating_coefficients(taps)
        assert len(coefs) == 4 * taps
        assert all(low <= value <= high for value in coefs)
        assert low in coefs and high in coefs
        for value, plain in zip(coefs, reference):
            assert value == max(low, min(high, model.SATURATION_GAIN * plain))


def test_saturation_reached():
    generator = random.Random(11)
    points = [(sign_i * i, sign_q * q) for i, q in model.POINTS_16APSK.values() for sign_i in (1, -1) for sign_q in (1, -1)]
    body = [generator.choice(points) for _ in range(300)]
    for taps in model.TAPS_RANGE:
        samples = model.carrier_samples(model.saturating_coefficients(taps), body)
        for component in (0, 1):
            values = [sample[component] for sample in samples]
            assert values.count(model.SAMPLE_LIMIT) > 10 and values.count(-model.SAMPLE_LIMIT) > 10
        start = model.saturated_start(taps)
        assert start == samples[:160]
        assert any(abs(value) == model.SAMPLE_LIMIT for sample in start[32:] for value in sample)


def test_carrier_end():
    coefs = model.coefficients(8)
    samples = model.carrier_samples(coefs, [model.PLAIN_SYMBOL] * 20)
    assert len(samples) == 4 * (8 + 32 + 20 + 8)
    assert samples[-1] == (0, 0)


def test_minimum_notice():
    assert model.minimum_notice(0, 6) == 2215
    assert model.minimum_notice(0, 9) == 2217
    assert model.minimum_notice(2191, 12) == 2218
    assert model.minimum_notice(2192, 12) == 2219
    assert model.minimum_notice(4688, 11) == 4688 + 9 + 12 + 6


def test_cases_up_to_date():
    with tempfile.TemporaryDirectory() as directory:
        files = make_cases.write_cases(directory)
        names = sorted(list(files) + ["README.rst"])
        assert sorted(os.listdir(make_cases.CASES_DIR)) == names
        match, mismatch, errors = filecmp.cmpfiles(directory, make_cases.CASES_DIR, names, shallow=False)
        assert mismatch == [] and errors == [] and len(match) == len(names)


def test_case_formats():
    widths = {"coef_taps": (3,), "frame_ref_words": (8,), "frame_ref_state": (1,),
              "frame_ref_mc": (3, 3), "burst_start_taps": (3, 3), "coef_saturate_taps": (3,),
              "saturate_start_taps": (3, 3)}
    for name in os.listdir(make_cases.CASES_DIR):
        if not name.endswith(".hex"):
            continue
        prefix = [key for key in widths if name.startswith(key)]
        assert len(prefix) == 1, name
        with open(os.path.join(make_cases.CASES_DIR, name)) as handle:
            for line in handle.read().splitlines():
                fields = line.split(" ")
                assert tuple(len(text) for text in fields) == widths[prefix[0]], (name, line)
                assert all(set(text) <= set("0123456789abcdef") for text in fields), (name, line)


# registers and sample format

def test_register_map():
    assert model.BLOCK_ID == 0xB7A2
    registers = model.RegisterFile(6)
    assert registers.read(model.ID) == 0xB7A2 and registers.read(model.CONFIG) == 6
    assert registers.read(model.SF_LENGTH_HIGH) == 8 and registers.read(model.DAC_FORMAT) == 0
    listed = [address for address in range(256) if model.register_listed(address, 6)]
    assert listed == list(range(0x0A)) + list(range(0x40, 0x58))
    for address in (0x0A, 0x3F, 0x58, 0x80, 0xFF):
        assert registers.read(address) is None and not registers.write(address, 0x1234)
    for address in (model.ID, model.CONFIG, model.STATUS, model.FRAME_COUNT, model.PACKET_COUNT):
        before = registers.read(address)
        assert not registers.write(address, 0x1234) and registers.read(address) == before


def test_dac_format_register():
    registers = model.RegisterFile(8)
    assert registers.sample_format == model.TWOS_COMPLEMENT
    assert registers.write(model.DAC_FORMAT, 0xFFFF) and registers.read(model.DAC_FORMAT) == 0x0001
    assert registers.sample_format == model.OFFSET_BINARY
    assert registers.write(model.DAC_FORMAT, 0xFFFE) and registers.read(model.DAC_FORMAT) == 0x0000
    assert registers.write(model.DAC_FORMAT, 0x0001) and registers.read(model.DAC_FORMAT) == 0x0001

    # a core reset returns every register, the format included, to its reset value
    registers.write(model.CONT_MODCOD, 0x13)
    registers.reset()
    assert registers.read(model.DAC_FORMAT) == 0 and registers.read(model.CONT_MODCOD) == 0

    # a pending commit refuses staging writes and leaves the format writable
    registers.write(model.COEF_COMMIT, 1)
    assert not registers.write(model.COEF_BASE, 0x123)
    assert registers.write(model.DAC_FORMAT, 1) and registers.sample_format == model.OFFSET_BINARY


def test_sample_codes():
    assert model.port_code(0, model.OFFSET_BINARY) == 0x800
    assert model.port_code(-2047, model.OFFSET_BINARY) == 0x001
    assert model.port_code(2047, model.OFFSET_BINARY) == 0xFFF
    assert model.port_code(0) == 0x000 and model.port_code(-2047) == 0x801 and model.port_code(2047) == 0x7FF
    for value in range(-model.SAMPLE_LIMIT, model.SAMPLE_LIMIT + 1):
        plain = model.port_code(value)
        offset = model.port_code(value, model.OFFSET_BINARY)
        assert offset == plain ^ 0x800
        assert model.port_sample(plain) == model.port_sample(offset, model.OFFSET_BINARY) == value

        # offset binary keeps the order of the values
        assert offset == value + 2048


def test_offset_binary_carrier():
    coefs = model.coefficients(6)
    samples = model.carrier_samples(coefs, [model.PLAIN_SYMBOL] * 20)
    plain = model.port_codes(samples)
    offset = model.port_codes(samples, model.OFFSET_BINARY)
    assert all(a ^ 0x800 == b for pair_a, pair_b in zip(plain, offset) for a, b in zip(pair_a, pair_b))
    assert offset[-1] == (0x800, 0x800)
    clipped = model.port_codes(model.carrier_samples(model.saturating_coefficients(6), [(-280, 75), (280, -75)] * 40),
                               model.OFFSET_BINARY)
    codes = {code for pair in clipped for code in pair}
    assert 0xFFF in codes and 0x001 in codes and 0x000 not in codes


def run_all():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_") and callable(value)]
    failed = 0
    for name, test in tests:
        try:
            test()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc()
        else:
            print("ok   %s" % name)
    print("%d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(run_all())

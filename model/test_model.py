#!/usr/bin/env python3
import math
import os
import random
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import channelbill_model as model  # noqa: E402

SIZE = model.SIZE
TABLE = model.twiddle_table()


def as_complex(samples):
    return np.array([complex(re, im) for re, im in samples])


def one_channel_lines(samples, start=0):
    lines = [(1, 0, 0)] * start
    for i, sample in enumerate(samples):
        lines.append((1, int(i == 0), model.pack_sample(sample)))
    return lines


def cyclic_symbol(body, cp):
    return body[-cp:] + body


def random_body(rng, amplitude):
    return [(rng.randint(-amplitude, amplitude), rng.randint(-amplitude, amplitude))
            for _ in range(SIZE)]


def tone_body(frequency, amplitude):
    return [(model.round_half_up(amplitude * math.cos(2 * math.pi * frequency * i / SIZE)),
             model.round_half_up(amplitude * math.sin(2 * math.pi * frequency * i / SIZE)))
            for i in range(SIZE)]


# TRANSFORM AGAINST FLOATING POINT

def fft_error_bounds(trace, samples):
    """RMS and worst-case bin error in true units, from the pass shifts.

    Every pass rounds to half a step of its own output grid, and each later
    pass grows an error by 4 at worst and by 2 in RMS.
    Rounding half up on the untwiddled output u0 is biased by a quarter step
    and more, and the bias piles up in the bins of each sub-transform's DC, so
    it is carried as a separate term. Twiddles add a relative error below
    2^-14.5 a pass (entries, the 32767 clip and the rounded W3).
    """
    scaled = 0
    previous = 0
    rounding = 0
    bias_square = 0
    worst = 0
    widest = max(max(abs(re), abs(im)) for re, im in samples) * math.sqrt(2)
    for p, (shift, outputs) in enumerate(trace):
        scaled += shift
        growth = 4 ** (5 - p)
        rounding += growth * 4 ** scaled / 6
        worst += growth * (math.sqrt(2) / 2 * 2 ** scaled + 4 * widest * 3 / 32768)
        if shift:
            bias = math.sqrt(2) * 2 ** (previous - 1)
            bias_square += bias * bias * growth / 4
        previous = scaled
        widest = max(max(abs(re), abs(im)) for re, im in outputs) * math.sqrt(2) * 2 ** scaled
    power = float(np.mean(np.abs(np.fft.fft(as_complex(samples))) ** 2))
    twiddles = 6 * power / 2 ** 29
    return 1.5 * math.sqrt(rounding + twiddles + bias_square), worst


def check_fft(samples, table, order=model.digit_reverse):
    trace = []
    headroom = model.set_headroom(samples)
    _, exponent = model.fft(samples, headroom, table, trace)
    last = trace[-1][1]
    bins = as_complex([last[order(k)] for k in range(SIZE)]) * 2.0 ** exponent
    error = np.abs(bins - np.fft.fft(as_complex(samples)))
    rms_bound, max_bound = fft_error_bounds(trace, samples)
    rms = float(np.sqrt(np.mean(error ** 2)))
    worst = float(error.max())
    return rms <= rms_bound and worst <= max_bound, (rms, rms_bound, worst, max_bound)


def fft_inputs():
    rng = random.Random(11)
    inputs = [random_body(rng, amplitude) for amplitude in (1, 60, 2500, 20000, 32767)]
    inputs.append(tone_body(1234, 30000))
    inputs.append(tone_body(7, 90))
    inputs.append([(32767, -32768) if i < 3 else (0, 0) for i in range(SIZE)])
    return inputs


def test_fft_against_float():
    for samples in fft_inputs():
        good, detail = check_fft(samples, TABLE)
        assert good, detail


def test_fft_check_fails_on_swapped_twiddle_sign():
    swapped = model.twiddle_table([(c, -s) for c, s in model.twiddle_entries()])
    good, detail = check_fft(fft_inputs()[3], swapped)
    assert not good, detail


def test_bins_match_the_model_readout():
    samples = fft_inputs()[2]
    bins, exponent = model.fft(samples, model.set_headroom(samples), TABLE)
    trace = []
    model.fft(samples, model.set_headroom(samples), TABLE, trace)
    assert bins == [trace[-1][1][model.digit_reverse(k)] for k in range(SIZE)]
    assert exponent == sum(shift for shift, _ in trace)


# DIGIT REVERSAL

def check_digit_reversal(order):
    permutation = [order(k) for k in range(SIZE)]
    return (sorted(permutation) == list(range(SIZE))
            and all(order(order(k)) == k for k in range(SIZE))
            and order(1) == 1024 and order(4) == 256 and order(2) == 2048
            and order(0x123) == 0xC84)


def bit_reverse(k):
    return int(f"{k:012b}"[::-1], 2)


def test_digit_reversal():
    assert check_digit_reversal(model.digit_reverse)
    assert check_fft(fft_inputs()[3], TABLE, model.digit_reverse)[0]


def test_digit_reversal_check_fails_on_bit_reversal():
    assert not check_digit_reversal(bit_reverse)
    assert not check_fft(fft_inputs()[3], TABLE, bit_reverse)[0]


# RECEIVE WINDOW

def check_window(rising, falling, step):
    count = len(rising)
    return (all(up + down == 32768 for up, down in zip(rising, falling))
            and all(0 < w < 32768 for w in rising + falling)
            and all(b - a == step for a, b in zip(rising, rising[1:]))
            and all(abs(rising[n] + rising[count - 1 - n] - 32768) <= step
                    for n in range(count)))


def test_window_weights():
    for rolloff in range(32, 256, 32):
        rising, falling = model.window_weights(rolloff)
        assert check_window(rising, falling, model.WINDOW_STEP[rolloff // 32]), rolloff


def test_window_check_fails_on_wrong_weights():
    rising, falling = model.window_weights(96)
    assert not check_window(rising, [32767 - w for w in rising], 341)
    assert not check_window(*model.window_weights(128), 341)


def check_capture(samples, body, config):
    configs = [config] + [model.RESET_CONFIG] * 3
    result = model.front_end(one_channel_lines(samples, start=3), [(0, configs)])
    if len(result.captures) != 1:
        return False
    stored = result.captures[0].samples
    return all(abs(a[0] - b[0]) <= 1 and abs(a[1] - b[1]) <= 1
               for a, b in zip(stored, body))


def test_cyclic_symbol_passes_the_window():
    rng = random.Random(21)
    for cp, rolloff in ((96, 0), (192, 64), (640, 224), (256, 128)):
        body = random_body(rng, 32767)
        assert check_capture(cyclic_symbol(body, cp), body, model.ChannelConfig(1, cp, rolloff))


def test_capture_check_fails_on_a_broken_prefix():
    rng = random.Random(22)
    body = random_body(rng, 20000)
    samples = cyclic_symbol(body, 640)
    samples[500] = (samples[500][0] + 9000, samples[500][1])
    assert not check_capture(samples, body, model.ChannelConfig(1, 640, 224))


# SYMBOL NUMBERS AND CUTS

def check_numbering(lines, configs, captured, dropped, ignored):
    result = model.front_end(lines, [(0, configs)])
    return ([c.number for c in result.captures] == captured
            and result.dropped[0] == dropped and result.ignored[0] == ignored)


def test_cut_and_disabled_symbols_use_numbers():
    config = model.ChannelConfig(1, 96, 32)
    symbol = one_channel_lines([(5, -5)] * (SIZE + 96))
    cut = symbol[:SIZE + 95]
    lines = symbol + cut + symbol + symbol
    configs = [config] + [model.RESET_CONFIG] * 3
    assert check_numbering(lines, configs, [0, 2, 3], [1], [])
    disabled = [model.RESET_CONFIG] * 4
    assert check_numbering(symbol + symbol, disabled, [], [], [0, 1])


def test_numbering_check_fails_on_a_whole_symbol():
    config = model.ChannelConfig(1, 96, 32)
    symbol = one_channel_lines([(5, -5)] * (SIZE + 96))
    lines = symbol + symbol + symbol
    configs = [config] + [model.RESET_CONFIG] * 3
    assert not check_numbering(lines, configs, [0, 2], [1], [])


# COEFFICIENTS

def check_coefficient(a, b, c):
    """C times A must be 2^26 to within the seed error and one mantissa step."""
    product = complex(a, b) * model.coefficient_value(c)
    magnitude = abs(complex(a, b))
    step = 2.0 ** (c[2] - 2)
    return abs(product - 2 ** 26) <= 2 ** 26 * 2 ** -13 + 1.5 * step * magnitude


def coefficient_inputs():
    """Random estimates at every magnitude octave, and the exact powers of two
    where the mantissa reaches 8192 before it is clipped."""
    rng = random.Random(31)
    inputs = [(32767, 0), (-32768, -32768), (0, 3000), (2900, -2900), (12345, 6789),
              (2047, 0), (1448, 1448), (0, -1), (1, 1)]
    for j in range(16):
        for a, b in ((1 << j, 0), (-(1 << j), 0), (0, 1 << j), (0, -(1 << j))):
            if -32768 <= a <= 32767 and -32768 <= b <= 32767:
                inputs.append((a, b))
    while len(inputs) < 6000:
        bits = rng.randint(1, 15)
        a = rng.randint(-(1 << bits), (1 << bits) - 1)
        b = rng.randint(-(1 << bits), (1 << bits) - 1)
        if a or b:
            inputs.append((a, b))
    return inputs


def test_coefficient_times_estimate():
    exponents = set()
    for a, b in coefficient_inputs():
        c = model.coefficient(a, b)
        assert check_coefficient(a, b, c), (a, b)
        exponents.add(c[2])
    assert exponents == set(range(16))
    assert model.coefficient(0, 0) == (0, 0, 0)
    assert model.coefficient(1, 0) == (8191, 0, 15)
    assert model.coefficient(-1, 0) == (-8192, 0, 15)


def test_coefficient_check_fails_without_conjugate():
    a, b = 12345, 6789
    re, im, x = model.coefficient(a, b)
    assert not check_coefficient(a, b, (re, -im, x))


def test_coefficient_check_fails_on_a_fixed_scale():
    # the former 16-bit format at 2^26: right for large estimates only
    a, b = 1500, -700
    power = a * a + b * b
    fixed = (model.sat16(a * 2 ** 26 // power), model.sat16(-b * 2 ** 26 // power), 2)
    assert not check_coefficient(a, b, fixed)


# TIMING OFFSET

def cordic_bound(re, im):
    """Table rounding, the last residual angle, and one step of truncation a
    pass on the shifted vector (small sums are not scaled up)."""
    exact = [math.atan(2.0 ** -i) * (1 << 18) / (2 * math.pi) for i in range(18)]
    table = sum(abs(a - e) for a, e in zip(model.ATAN, exact))
    shift = max(0, max(abs(re), abs(im)).bit_length() - 30)
    length = math.hypot(re >> shift, im >> shift)
    truncation = 2 * 18 / length * (1 << 18) / (2 * math.pi)
    return table + exact[17] + truncation + 1


def check_cordic(re, im, atan=model.ATAN):
    offset = model.cordic_offset(re, im, atan)
    expected = -math.atan2(im, re) * (1 << 18) / (2 * math.pi)
    difference = (offset - expected + (1 << 17)) % (1 << 18) - (1 << 17)
    return abs(difference) <= cordic_bound(re, im)


def cordic_inputs():
    inputs = []
    for delay in (-30.0, -5.5, -3.25, -0.4, 0.0, 0.1, 2.5, 7.0, 31.75, 1024.0, 2000.0):
        angle = -2 * math.pi * delay / SIZE
        for scale in (1e3, 3e9, 4e14):
            inputs.append((round(scale * math.cos(angle)), round(scale * math.sin(angle))))
    inputs += [(-5, 0), (0, -7), (-(1 << 62), 1), (12, 12)]
    return inputs


def test_cordic_against_float_angle():
    for re, im in cordic_inputs():
        assert check_cordic(re, im), (re, im)
    assert model.cordic_offset(0, 0) is None


def test_cordic_check_fails_on_wrong_table():
    atan = list(model.ATAN)
    atan[3] -= 40
    assert not all(check_cordic(re, im, atan) for re, im in cordic_inputs())


# PROBE, END TO END

def probe_lines(seed, delay, symbols, cp=192, rolloff=64, amplitude=7000):
    k = np.arange(SIZE)
    ripple = 1 + 0.1 * np.cos(2 * np.pi * 4 * k / SIZE)
    response = ripple * np.exp(-2j * np.pi * k * delay / SIZE)
    signs = 1 - 2 * np.array(model.lfsr_bits(seed))
    wave = np.fft.ifft(signs * response)
    scale = amplitude / max(np.abs(wave.real).max(), np.abs(wave.imag).max())
    body = [(model.round_half_up(v.real * scale), model.round_half_up(v.imag * scale))
            for v in wave]
    lines = one_channel_lines(cyclic_symbol(body, cp)) * symbols
    configs = [model.ChannelConfig(1, cp, rolloff)] + [model.RESET_CONFIG] * 3
    return lines, configs


def check_probe(pairs, arm, delay):
    result = model.probe(pairs, arm)
    if not result.ended or result.averaged != arm.count:
        return False
    offset = model.to_signed(model.offset_word(result), 32)
    coefficients = model.update(result.average)
    return (abs(offset - 64 * delay) <= 3
            and all(c == (0, 0, 0) if (a, b) == (0, 0) else check_coefficient(a, b, c)
                    for (a, b), c in zip(result.average, coefficients)))


def test_probe_recovers_delay_and_inverse():
    for delay, seed in ((2.5, 0xACE1), (-3.25, 0x1D2F)):
        lines, configs = probe_lines(seed, delay, symbols=3)
        pairs = model.stream(model.front_end(lines, [(0, configs)]).captures, TABLE)
        arm = model.Arm(channel=0, first=0, count=3, seed=seed, shift=1)
        assert check_probe(pairs, arm, delay)


def test_probe_check_fails_on_wrong_seed():
    lines, configs = probe_lines(0xACE1, 2.5, symbols=2)
    pairs = model.stream(model.front_end(lines, [(0, configs)]).captures, TABLE)
    assert not check_probe(pairs, model.Arm(0, 0, 2, 0xACE2, 1), 2.5)


def test_probe_at_a_low_level():
    """Flat probe over 3,800 subcarriers with a 12 dB tilt at a symbol peak of
    48, where the transform is unscaled and the averaged estimate lies between
    about 500 and 2,250 on the used subcarriers."""
    seed, delay = 0x5A3C, 2.5
    k = np.arange(SIZE)
    frequency = np.where(k < SIZE // 2, k, k - SIZE)
    used = np.abs(frequency) < 1900
    gain = 10 ** (-12 * (frequency + 1900) / 3800 / 20)
    response = np.where(used, gain, 0) * np.exp(-2j * np.pi * k * delay / SIZE)
    signs = 1 - 2 * np.array(model.lfsr_bits(seed))
    wave = np.fft.ifft(signs * response)
    scale = 48 / max(np.abs(wave.real).max(), np.abs(wave.imag).max())
    body = [(model.round_half_up(v.real * scale), model.round_half_up(v.imag * scale))
            for v in wave]
    lines = one_channel_lines(cyclic_symbol(body, 192)) * 2
    configs = [model.ChannelConfig(1, 192, 64)] + [model.RESET_CONFIG] * 3
    pairs = model.stream(model.front_end(lines, [(0, configs)]).captures, TABLE)
    arm = model.Arm(channel=0, first=0, count=2, seed=seed, shift=1)
    result = model.probe(pairs, arm)
    magnitude = np.array([abs(complex(*a)) for a in result.average])
    assert result.exponent == 0
    assert magnitude[used].min() < 1000 and magnitude[used].max() < 2500
    assert check_probe(pairs, arm, delay)


def flat_probe_estimates(peak, seed=0x1D2F):
    signs = 1 - 2 * np.array(model.lfsr_bits(seed))
    wave = np.fft.ifft(signs.astype(complex))
    scale = peak / max(np.abs(wave.real).max(), np.abs(wave.imag).max())
    body = [(model.round_half_up(v.real * scale), model.round_half_up(v.imag * scale))
            for v in wave]
    bins, exponent = model.fft(body, model.set_headroom(body), TABLE)
    estimate = model.remove_pattern(bins, seed)
    return exponent, min(abs(complex(a, b)) for a, b in estimate)


def test_flat_probe_estimate_range():
    # one step of the block exponent halves the estimate, down to the old
    # clipping edge of the fixed 2^26 scale
    below, smallest_below = flat_probe_estimates(11136)
    above, smallest_above = flat_probe_estimates(11264)
    assert (below, above) == (6, 7)
    assert 4000 < smallest_below < 4100 and 2000 < smallest_above < 2048


# PROBE WINDOW AND EXPONENT ALIGNMENT

def window_stream():
    """Symbols 127 (before), 0, 1 and 3 (past) on channel 0, one on channel 1."""
    symbol = [(1000, -1000)] * SIZE
    return (model.symbol_pairs(0, 127, symbol, 9) + model.symbol_pairs(0, 0, symbol, 6)
            + model.symbol_pairs(1, 1, symbol, 9) + model.symbol_pairs(0, 1, symbol, 7)
            + model.symbol_pairs(0, 3, symbol, 3))


def check_average(pairs, arm, count, exponent, first_entry):
    result = model.probe(pairs, arm)
    return (result.ended and result.averaged == count and result.exponent == exponent
            and result.average[0] == first_entry)


def test_average_window_and_alignment():
    # Seed 1 starts with pattern bit 1, so entry 0 is negated to (-1000, 1000).
    # Symbol 0 is loaded at exponent 6, then halved to meet symbol 1 at 7.
    arm = model.Arm(channel=0, first=0, count=3, seed=1, shift=1)
    assert check_average(window_stream(), arm, 2, 7, (-750, 750))


def test_average_check_fails_on_wrong_alignment():
    arm = model.Arm(channel=0, first=0, count=3, seed=1, shift=1)
    assert not check_average(window_stream(), arm, 2, 7, (-1000, 1000))


# LFSR AND PACKETS

def lfsr_period(seed, taps):
    state = seed
    for steps in range(1, 1 << 17):
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 15)
        if state == seed:
            return steps
    return None


def check_lfsr(taps):
    bits = []
    state = 0xACE1
    for _ in range(64):
        bits.append(state & 1)
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 15)
    return lfsr_period(0xACE1, taps) == 65535 and bits == model.lfsr_bits(0xACE1, 64)


def test_lfsr_is_maximal():
    assert check_lfsr((0, 2, 3, 5))


def test_lfsr_check_fails_on_wrong_taps():
    assert not check_lfsr((0, 2, 3, 4))


def check_header(word):
    return model.parity(word) == 0 and (word >> 56) & 3 == 0 and (word >> 1) & 0x7F == 0


def test_packet_headers():
    config = model.ChannelConfig(1, 640, 224)
    for packet in model.twiddle_requests(TABLE) + model.config_requests(2, config):
        assert check_header(packet[0])
    arm = model.arm_request(model.Arm(2, 0, 2, 0xACE1, 1), tag=9)
    reply = model.response(arm)
    assert check_header(reply[0]) and model.split_header(reply[0])["tag"] == 9
    assert model.split_header(reply[0])["length"] == 0
    assert arm[1] == 0x1ACE10200


def test_header_check_fails_on_a_flipped_bit():
    word = model.request(7, 3, 0, 5)[0]
    assert not check_header(word ^ (1 << 40))


# COMMITTED CASES

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    return lines[0], [int(line, 16) for line in lines[1:]]


def load_case(name):
    case = {}
    for entry in sorted(os.listdir(os.path.join(CASES, name))):
        if entry.endswith(".hex"):
            case[entry[:-4]] = read_hex(os.path.join(CASES, name, entry))
    return case


def config_list(values):
    return [model.ChannelConfig(v >> 31, (v >> 16) & 0x3FF, v & 0xFF) for v in values]


def check_case(case, table):
    if any(first != "// generated by model/make_cases.py" for first, _ in case.values()):
        return False
    fe = case["fe"][1]
    lines = [((v >> 132) & 1, (v >> 128) & 15, v & ((1 << 128) - 1)) for v in fe]
    schedule = [(0, config_list(case["config"][1]))]
    if "config2" in case:
        schedule.append((case["config2_beat"][1][0], config_list(case["config2"][1])))
    frontend = model.front_end(lines, schedule)
    pairs = model.stream(frontend.captures, table)
    counts = [model.status_word0(len(frontend.dropped[c]), frontend.captured[c]) & 0xFFFFFFFF
              for c in range(model.CHANNELS)]
    good = (case["fe_len"][1] == [len(fe)] and case["bur_len"][1] == [len(pairs)]
            and case["bur"][1] == [(tag << 64) | data for tag, data in pairs]
            and case["counts"][1] == counts)
    if "arm" in case:
        channel, word = case["arm"][1]
        arm = model.Arm(channel, word & 127, (word >> 8) & 255, (word >> 16) & 0xFFFF,
                        (word >> 32) & 7)
        result = model.probe(pairs, arm)
        coefficients = model.update(result.average)
        good = good and case["coef"][1] == model.coefficient_words(coefficients)
        good = good and case["offset"][1] == [model.offset_word(result)]
        good = good and (case["status"][1][0] >> 14) & 31 == result.exponent
        good = good and case["coef_status"][1][0] == case["status"][1][0] ^ (3 << 11)
    return good


def test_committed_cases_match_the_model():
    table = read_hex(os.path.join(CASES, "twiddle.hex"))[1]
    assert table == TABLE
    for name in ("workload", "mixed", "window", "peaks", "probe", "probe_low"):
        assert check_case(load_case(name), table), name


def test_case_check_fails_on_a_changed_pair():
    case = load_case("probe")
    first, bur = case["bur"]
    case["bur"] = (first, bur[:100] + [bur[100] ^ 1] + bur[101:])
    assert not check_case(case, TABLE)


def main():
    failures = 0
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    for name, test in tests:
        try:
            test()
            print(f"PASS {name}")
        except Exception as error:
            failures += 1
            print(f"FAIL {name} {type(error).__name__} {error}")
    print(f"{len(tests) - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())

import math
from collections import namedtuple

SIZE = 4096
PAIRS = SIZE // 2
PASSES = 6
CHANNELS = 4

ChannelConfig = namedtuple("ChannelConfig", "enable cp rolloff")
Capture = namedtuple("Capture", "channel number samples headroom line")
FrontEnd = namedtuple("FrontEnd", "captures captured dropped ignored")
Arm = namedtuple("Arm", "channel first count seed shift")
Probe = namedtuple(
    "Probe", "armed ended average exponent averaged correlation summed")

RESET_CONFIG = ChannelConfig(0, 96, 0)


# INTEGER FUNCTIONS

def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def headroom(value):
    if value < 0:
        value = ~value
    return 15 - value.bit_length()


def set_headroom(samples):
    widest = 0
    for re, im in samples:
        widest |= (re if re >= 0 else ~re) | (im if im >= 0 else ~im)
    return min(3, 15 - widest.bit_length())


def round_half_up(value):
    return math.floor(value + 0.5)


# TWIDDLE TABLE

def twiddle_entries():
    entries = []
    for r in range(1024):
        angle = 2 * math.pi * r / SIZE
        cos = min(32767, round_half_up(32768 * math.cos(angle)))
        sin = min(32767, round_half_up(32768 * math.sin(angle)))
        entries.append((cos, sin))
    return entries


def twiddle_table(entries=None):
    if entries is None:
        entries = twiddle_entries()
    words = []
    for w in range(256):
        word = 0
        for k in range(4):
            cos, sin = entries[4 * w + k]
            word |= (((cos & 0xFFFF) << 16) | (sin & 0xFFFF)) << (32 * k)
        words.append(word)
    return words


def table_entries(table):
    entries = []
    for word in table:
        for k in range(4):
            entry = (word >> (32 * k)) & 0xFFFFFFFF
            entries.append((to_signed(entry >> 16, 16), to_signed(entry, 16)))
    return entries


def twiddle(m, entries):
    cos, sin = entries[m & 1023]
    if m < 1024:
        return (cos, -sin)
    return (-sin, -cos)


def product_q15(v, w):
    re = sat16((v[0] * w[0] - v[1] * w[1] + 16384) >> 15)
    im = sat16((v[0] * w[1] + v[1] * w[0] + 16384) >> 15)
    return (re, im)


# FRONT END

WINDOW_STEP = {1: 1024, 2: 512, 3: 341, 4: 256, 5: 205, 6: 171, 7: 146}


def window_weights(rolloff):
    if rolloff == 0:
        return [], []
    step = WINDOW_STEP[rolloff // 32]
    rising = [step // 2 + n * step for n in range(rolloff)]
    falling = [32768 - w for w in rising]
    return rising, falling


def weighted(sample, weight):
    return ((sample[0] * weight + 16384) >> 15,
            (sample[1] * weight + 16384) >> 15)


def unpack_sample(word):
    return (to_signed(word >> 16, 16), to_signed(word, 16))


def pack_sample(sample):
    return ((sample[0] & 0xFFFF) << 16) | (sample[1] & 0xFFFF)


def front_end(lines, schedule):
    """Capture every channel from fe lines (valid, start, data).

    schedule is a list of (line, configs), sorted by line, and an fe_start
    loads the last entry at or before its own line.
    """
    captures = []
    captured = [0] * CHANNELS
    dropped = [[] for _ in range(CHANNELS)]
    ignored = [[] for _ in range(CHANNELS)]
    next_number = [0] * CHANNELS
    symbol = [None] * CHANNELS
    entry = 0

    for index, (valid, start, data) in enumerate(lines):
        while entry + 1 < len(schedule) and schedule[entry + 1][0] <= index:
            entry += 1
        if not valid:
            continue

        for c in range(CHANNELS):
            sample = unpack_sample(data >> (32 * c))

            # symbol boundary
            if (start >> c) & 1:
                if symbol[c] is not None:
                    dropped[c].append(symbol[c]["number"])
                config = schedule[entry][1][c]
                number = next_number[c]
                next_number[c] = (number + 1) % 128
                if config.enable:
                    rising, falling = window_weights(config.rolloff)
                    symbol[c] = {
                        "number": number, "beat": 0, "cp": config.cp,
                        "rolloff": config.rolloff, "rising": rising,
                        "falling": falling, "buffer": [(0, 0)] * SIZE}
                else:
                    symbol[c] = None
                    ignored[c].append(number)

            current = symbol[c]
            if current is None:
                continue

            # beat placement
            i = current["beat"]
            cp = current["cp"]
            rolloff = current["rolloff"]
            buffer = current["buffer"]
            if cp - rolloff <= i < cp:
                n = i - (cp - rolloff)
                buffer[SIZE - rolloff + n] = weighted(sample, current["rising"][n])
            elif i >= cp:
                k = i - cp
                if k < SIZE - rolloff:
                    buffer[k] = sample
                else:
                    n = k - (SIZE - rolloff)
                    tail = buffer[k]
                    body = weighted(sample, current["falling"][n])
                    buffer[k] = (sat16(tail[0] + body[0]), sat16(tail[1] + body[1]))
            current["beat"] = i + 1

            if current["beat"] == cp + SIZE:
                captures.append(Capture(c, current["number"], buffer,
                                        set_headroom(buffer), index))
                captured[c] += 1
                symbol[c] = None

    return FrontEnd(captures, captured, dropped, ignored)


# TRANSFORM

def digit_reverse(k, digits=PASSES):
    result = 0
    for _ in range(digits):
        result = (result << 2) | (k & 3)
        k >>= 2
    return result


def fft(symbol, capture_headroom, table, trace=None):
    """Return (bins in natural order, block exponent).

    When trace is a list, one (shift, outputs) entry is appended per pass.
    """
    entries = table_entries(table)
    data = list(symbol)
    level = capture_headroom
    exponent = 0

    for p in range(PASSES):
        shift = max(0, 3 - level)
        exponent += shift
        half = 1 << (14 + shift)
        right = 15 + shift
        length = SIZE >> (2 * p)
        quarter = length >> 2
        out = [None] * SIZE

        for n in range(quarter):
            e = n << (2 * p)
            w1 = twiddle(e, entries)
            w2 = twiddle(2 * e, entries)
            w3 = product_q15(w1, w2)
            for base in range(n, SIZE, length):
                a0r, a0i = data[base]
                a1r, a1i = data[base + quarter]
                a2r, a2i = data[base + 2 * quarter]
                a3r, a3i = data[base + 3 * quarter]

                # radix-4 butterfly
                t0r, t0i = a0r + a2r, a0i + a2i
                t1r, t1i = a0r - a2r, a0i - a2i
                t2r, t2i = a1r + a3r, a1i + a3i
                t3r, t3i = a1r - a3r, a1i - a3i
                u0r, u0i = t0r + t2r, t0i + t2i
                u2r, u2i = t0r - t2r, t0i - t2i
                u1r, u1i = t1r + t3i, t1i - t3r
                u3r, u3i = t1r - t3i, t1i + t3r

                # twiddle and scale
                out[base] = (sat16((u0r * 32768 + half) >> right),
                             sat16((u0i * 32768 + half) >> right))
                out[base + quarter] = (
                    sat16((u1r * w1[0] - u1i * w1[1] + half) >> right),
                    sat16((u1r * w1[1] + u1i * w1[0] + half) >> right))
                out[base + 2 * quarter] = (
                    sat16((u2r * w2[0] - u2i * w2[1] + half) >> right),
                    sat16((u2r * w2[1] + u2i * w2[0] + half) >> right))
                out[base + 3 * quarter] = (
                    sat16((u3r * w3[0] - u3i * w3[1] + half) >> right),
                    sat16((u3r * w3[1] + u3i * w3[0] + half) >> right))

        if trace is not None:
            trace.append((shift, out))
        level = set_headroom(out)
        data = out

    bins = [data[digit_reverse(k)] for k in range(SIZE)]
    return bins, exponent


def group_outputs(p, group):
    """Output indices of pass p written by the eight butterflies of a group."""
    length = SIZE >> (2 * p)
    quarter = length >> 2
    indices = []
    for butterfly in range(8 * group, 8 * group + 8):
        block, n = divmod(butterfly, quarter)
        for j in range(4):
            indices.append(block * length + n + j * quarter)
    return indices


# SUBCARRIER STREAM

def make_tag(channel, first, last, exponent, number):
    return (channel << 14) | (first << 13) | (last << 12) | (exponent << 7) | number


def split_tag(tag):
    return {"channel": tag >> 14, "first": (tag >> 13) & 1,
            "last": (tag >> 12) & 1, "exponent": (tag >> 7) & 31,
            "number": tag & 127}


def symbol_pairs(channel, number, bins, exponent):
    pairs = []
    for i in range(PAIRS):
        tag = make_tag(channel, int(i == 0), int(i == PAIRS - 1), exponent, number)
        data = pack_sample(bins[2 * i]) | (pack_sample(bins[2 * i + 1]) << 32)
        pairs.append((tag, data))
    return pairs


def stream(captures, table):
    pairs = []
    for capture in captures:
        bins, exponent = fft(capture.samples, capture.headroom, table)
        pairs.extend(symbol_pairs(capture.channel, capture.number, bins, exponent))
    return pairs


def stream_symbols(pairs):
    """Group stream pairs back into (channel, number, exponent, bins)."""
    symbols = []
    for start in range(0, len(pairs), PAIRS):
        chunk = pairs[start:start + PAIRS]
        head = split_tag(chunk[0][0])
        bins = []
        for _, data in chunk:
            bins.append(unpack_sample(data))
            bins.append(unpack_sample(data >> 32))
        symbols.append((head["channel"], head["number"], head["exponent"], bins))
    return symbols


# PROBE ESTIMATOR

def lfsr_bits(seed, count=SIZE):
    state = seed
    bits = []
    for _ in range(count):
        bits.append(state & 1)
        feedback = (state ^ (state >> 2) ^ (state >> 3) ^ (state >> 5)) & 1
        state = (state >> 1) | (feedback << 15)
    return bits


def remove_pattern(bins, seed):
    estimate = []
    for sample, bit in zip(bins, lfsr_bits(seed)):
        if bit:
            estimate.append((sat16(-sample[0]), sat16(-sample[1])))
        else:
            estimate.append(sample)
    return estimate


def arm_word(arm):
    return arm.first | (arm.count << 8) | (arm.seed << 16) | (arm.shift << 32)


def probe(pairs, arm):
    """Run one armed probe over the stream, with its timing sums."""
    average = None
    exponent = 0
    averaged = 0
    sum_re = 0
    sum_im = 0
    armed = True

    for channel, number, symbol_exponent, bins in stream_symbols(pairs):
        if not armed:
            break
        if channel != arm.channel:
            continue
        d = (number - arm.first) % 128
        if d >= 64:
            continue
        if d >= arm.count:
            armed = False
            break
        estimate = remove_pattern(bins, arm.seed)

        # average
        if average is None:
            average = estimate
            exponent = symbol_exponent
        else:
            larger = max(exponent, symbol_exponent)
            old_shift = larger - exponent
            new_shift = larger - symbol_exponent
            merged = []
            for (ar, ai), (hr, hi) in zip(average, estimate):
                ar >>= old_shift
                ai >>= old_shift
                hr >>= new_shift
                hi >>= new_shift
                merged.append((ar + ((hr - ar) >> arm.shift),
                               ai + ((hi - ai) >> arm.shift)))
            average = merged
            exponent = larger
        averaged += 1

        # phase slope
        for k in range(SIZE - 1):
            h0r, h0i = estimate[k]
            h1r, h1i = estimate[k + 1]
            sum_re = to_signed(sum_re + h1r * h0r + h1i * h0i, 64)
            sum_im = to_signed(sum_im + h1i * h0r - h1r * h0i, 64)

        if d == arm.count - 1:
            armed = False

    return Probe(armed, not armed, average, exponent, averaged,
                 (sum_re, sum_im), averaged)


SEED = [(1 << 48) // ((1 << 31) + i * (1 << 25) + (1 << 24)) for i in range(64)]


def sat14(value):
    return max(-8192, min(8191, value))


def coefficient(a, b):
    """Return (re, im, x): mantissas and exponent of 2^26 conj(A) / |A|^2."""
    power = a * a + b * b
    if power == 0:
        return (0, 0, 0)
    zeros = 32 - power.bit_length()
    normal = power << zeros
    y = SEED[(normal >> 25) & 63]
    for _ in range(2):
        t = (normal * y) >> 32
        y = (y * ((1 << 17) - t)) >> 16
    right = 20 - (zeros + 1) // 2
    return (sat14((a * y) >> right), sat14((-b * y) >> right), zeros >> 1)


def coefficient_value(c):
    re, im, x = c
    return complex(re, im) * 2.0 ** (x - 2)


def coefficient_entry(c):
    re, im, x = c
    return ((re & 0x3FFF) << 18) | ((im & 0x3FFF) << 4) | x


def update(average):
    return [coefficient(a, b) for a, b in average]


def coefficient_words(coefficients):
    return [coefficient_entry(coefficients[2 * j])
            | (coefficient_entry(coefficients[2 * j + 1]) << 32)
            for j in range(len(coefficients) // 2)]


# TIMING ESTIMATOR

ATAN = [round_half_up(math.atan(2.0 ** -i) * (1 << 18) / (2 * math.pi))
        for i in range(18)]


def cordic_offset(re, im, atan=ATAN):
    """Offset in 1/64 sample, or None when the angle is undefined."""
    widest = max(abs(re), abs(im))
    shift = max(0, widest.bit_length() - 30)
    x = re >> shift
    y = im >> shift
    if x == 0 and y == 0:
        return None
    angle = 0
    if x < 0:
        x, y, angle = -x, -y, 1 << 17
    for i in range(18):
        if y >= 0:
            x, y, angle = x + (y >> i), y - (x >> i), angle + atan[i]
        else:
            x, y, angle = x - (y >> i), y + (x >> i), angle - atan[i]
    angle = ((angle + (1 << 17)) % (1 << 18)) - (1 << 17)
    return -angle


def offset_word(result):
    offset = None
    if result.ended and result.summed > 0:
        offset = cordic_offset(*result.correlation)
    if offset is None:
        return result.summed << 32
    return (offset & 0xFFFFFFFF) | (result.summed << 32) | (1 << 40)


# STATUS

def status_word0(dropped, captured, capture_idle=1, engine_idle=1):
    return (dropped & 0xFFFF) | ((captured & 0xFFFF) << 16) | \
        (capture_idle << 32) | (engine_idle << 33)


def status_word1(armed=0, channel=0, averaged=0, estimates_valid=0,
                 coefficients_valid=0, update_running=0, exponent=0, aborted=0):
    return (armed | (channel << 1) | (averaged << 3) | (estimates_valid << 11)
            | (coefficients_valid << 12) | (update_running << 13)
            | (exponent << 14) | (aborted << 19))


# PACKETS

OPCODE = {"config": 1, "twiddle": 2, "arm": 3, "update": 4,
          "coefficients": 5, "offset": 6, "status": 7, "abort": 15}
STATUS = {"OK": 0, "BAD_HEADER": 1, "BAD_LENGTH": 2, "BAD_OPCODE": 3,
          "BAD_VALUE": 4, "BUSY": 5, "NO_DATA": 6, "ABORTED": 7}
CONFIG_ADDRESS = {"enable": 0, "cp": 1, "rolloff": 2}


def parity(word):
    return bin(word).count("1") & 1


def header(opcode, channel=0, address=0, length=0, tag=0, status=0):
    word = ((opcode << 60) | (channel << 58) | (address << 40) | (length << 24)
            | (tag << 16) | (status << 8))
    return word | parity(word)


def split_header(word):
    return {"opcode": word >> 60, "channel": (word >> 58) & 3,
            "address": (word >> 40) & 0xFFFF, "length": (word >> 24) & 0xFFFF,
            "tag": (word >> 16) & 0xFF, "status": (word >> 8) & 15}


def request(opcode, channel=0, address=0, tag=0, data=()):
    return [header(opcode, channel, address, len(data), tag)] + list(data)


def response(request_words, status="OK", data=()):
    fields = split_header(request_words[0])
    return [header(fields["opcode"], fields["channel"], fields["address"],
                   len(data), fields["tag"], STATUS[status])] + list(data)


def config_requests(channel, config, tag=0):
    """Enable, prefix, then roll-off, an order that every reset state accepts."""
    return [request(1, channel, 0, tag, [config.enable]),
            request(1, channel, 1, tag, [config.cp]),
            request(1, channel, 2, tag, [config.rolloff])]


def twiddle_requests(table, words_per_packet=4, tag=0):
    packets = []
    for first in range(0, len(table), words_per_packet):
        data = []
        for word in table[first:first + words_per_packet]:
            data.append(word & ((1 << 64) - 1))
            data.append(word >> 64)
        packets.append(request(2, 0, first, tag, data))
    return packets


def arm_request(arm, tag=0):
    return request(3, arm.channel, 0, tag, [arm_word(arm)])


def coefficient_read_request(first, count, tag=0):
    return request(5, 0, 0, tag, [first | (count << 16)])

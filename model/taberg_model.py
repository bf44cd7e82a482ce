"""Bit-exact reference model of the Taberg-CE channel estimator.

Complex values are (I, Q) tuples of Python ints. The arithmetic below uses
integers only, and numpy appears only in the test input generation at the
end of the file.
"""

from collections import deque
from dataclasses import dataclass, field
import math


# number formats

def rnd(value, shift):
    if shift <= 0:
        return value << -shift
    return (value + (1 << (shift - 1))) >> shift


def sat(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return min(max(value, low), high)


def sat16(value):
    return sat(value, 16)


def sat18(value):
    return sat(value, 18)


def conj(a):
    return (a[0], -a[1])


def cmul(a, b):
    real = a[0] * b[0] - a[1] * b[1]
    imag = a[0] * b[1] + a[1] * b[0]
    return (sat16(rnd(real, 15)), sat16(rnd(imag, 15)))


def cmul_exact(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def to_unsigned(value, width):
    return value & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def bits(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# reciprocal

RECIP_TABLE = [((1 << 24) // (129 + 2 * idx) + 1) // 2 for idx in range(64)]


def recip(d):
    if not 1 <= d < (1 << 17):
        raise ValueError("reciprocal operand out of range: %d" % d)
    p = d.bit_length() - 1
    x = d << (17 - p)
    y0 = RECIP_TABLE[(x >> 11) & 63]
    u = (1 << 34) - x * y0
    u16 = rnd(u, 17)
    y1 = min(rnd(y0 * u16, 16), 65536)
    return y1, p


# gold sequence

GOLD_NC = 1600
GOLD_X1_TAPS = 0b1001
GOLD_X2_TAPS = 0b1111
GOLD_MASK = (1 << 31) - 1


def gold_sequence(seed, start, length):
    total = GOLD_NC + start + length
    x1 = [0] * (total + 31)
    x2 = [0] * (total + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (seed >> i) & 1
    for n in range(total):
        x1[n + 31] = x1[n + 3] ^ x1[n]
        x2[n + 31] = x2[n + 3] ^ x2[n + 2] ^ x2[n + 1] ^ x2[n]
    offset = GOLD_NC + start
    return [x1[offset + n] ^ x2[offset + n] for n in range(length)]


def parity(value):
    return bin(value).count("1") & 1


def gold_step_matrix(taps):
    # row i gives bit i of the next window as the parity of (window & row)
    rows = [1 << (i + 1) for i in range(30)]
    rows.append(taps)
    return rows


def gold_apply(rows, window):
    result = 0
    for i, row in enumerate(rows):
        if parity(window & row):
            result |= 1 << i
    return result


def gold_compose(second, first):
    rows = []
    for row in second:
        combined = 0
        for j in range(31):
            if (row >> j) & 1:
                combined ^= first[j]
        rows.append(combined)
    return rows


def gold_power(taps, steps):
    result = [1 << i for i in range(31)]
    square = gold_step_matrix(taps)
    while steps:
        if steps & 1:
            result = gold_compose(square, result)
        square = gold_compose(square, square)
        steps >>= 1
    return result


GOLD_X1_NC = gold_power(GOLD_X1_TAPS, GOLD_NC)
GOLD_X2_NC = gold_power(GOLD_X2_TAPS, GOLD_NC)
GOLD_X1_JUMP = [gold_power(GOLD_X1_TAPS, 12 << k) for k in range(9)]
GOLD_X2_JUMP = [gold_power(GOLD_X2_TAPS, 12 << k) for k in range(9)]
GOLD_X1_PAIR = gold_power(GOLD_X1_TAPS, 2)
GOLD_X2_PAIR = gold_power(GOLD_X2_TAPS, 2)


def gold_start_state(seed, first_prb):
    x1 = gold_apply(GOLD_X1_NC, 1)
    x2 = gold_apply(GOLD_X2_NC, seed & GOLD_MASK)
    for k in range(9):
        if (first_prb >> k) & 1:
            x1 = gold_apply(GOLD_X1_JUMP[k], x1)
            x2 = gold_apply(GOLD_X2_JUMP[k], x2)
    return x1, x2


def gold_state_direct(seed, n):
    total = GOLD_NC + n
    x1 = 1
    x2 = seed & GOLD_MASK
    for _ in range(total):
        x1 = (x1 >> 1) | ((parity(x1 & GOLD_X1_TAPS)) << 30)
        x2 = (x2 >> 1) | ((parity(x2 & GOLD_X2_TAPS)) << 30)
    return x1, x2


def gold_pilot_bits(seed, first_prb, prb_count):
    x1, x2 = gold_start_state(seed, first_prb)
    pairs = []
    for _ in range(6 * prb_count):
        c = x1 ^ x2
        pairs.append((c & 1, (c >> 1) & 1))
        x1 = gold_apply(GOLD_X1_PAIR, x1)
        x2 = gold_apply(GOLD_X2_PAIR, x2)
    return pairs


def dmrs_seed(slot, symbol, scrambling_id, scid=0):
    value = (1 << 17) * (14 * slot + symbol + 1) * (2 * scrambling_id + 1)
    return (value + 2 * scrambling_id + scid) % (1 << 31)


# beat layout

def pack_beat(values):
    data = 0
    for a, value in enumerate(values):
        word = to_unsigned(value[0], 16) | (to_unsigned(value[1], 16) << 16)
        data |= word << (32 * a)
    return data


def unpack_beat(data):
    values = []
    for a in range(4):
        word = (data >> (32 * a)) & 0xFFFFFFFF
        values.append((to_signed(word, 16), to_signed(word >> 16, 16)))
    return values


# descrambling

def descramble(y, c0, c1):
    a = 1 - 2 * c0
    b = 1 - 2 * c1
    # y = (-32768, -32768) can give +32768, so the result saturates
    real = sat16(rnd(a * y[0] + b * y[1], 1))
    imag = sat16(rnd(a * y[1] - b * y[0], 1))
    return (real, imag)


def descramble_beat(data, c0, c1):
    return pack_beat([descramble(y, c0, c1) for y in unpack_beat(data)])


def descramble_prb(received, pairs):
    # received: 12 beats of 4 antennas, pairs: 6 gold pairs of the PRB
    return [[descramble(y, *pairs[b // 2]) for y in received[b]] for b in range(12)]


# noise variance

def noise_sum(ls):
    total = 0
    for b in range(2, 12):
        for a in range(4):
            real = ls[b][a][0] - ls[b - 2][a][0]
            imag = ls[b][a][1] - ls[b - 2][a][1]
            total += real * real + imag * imag
    return total


def noise_variance(ls, shift):
    return min(65535, rnd(13 * noise_sum(ls), 10 + shift))


# covariance lags

def phasor_powers(phasor, count):
    powers = [(32767, 0)]
    for _ in range(1, count):
        powers.append(cmul(powers[-1], phasor))
    return powers


def kernel_terms(kernel, delay):
    return [cmul(k, e) for k, e in zip(kernel[:12], phasor_powers(delay, 12))]


def combine_terms(terms, powers):
    lags = []
    for first, second in zip(terms[0], terms[1]):
        real = powers[0] * first[0] + powers[1] * second[0]
        imag = powers[0] * first[1] + powers[1] * second[1]
        lags.append((sat18(rnd(real, 15)), sat18(rnd(imag, 15))))
    return lags


def lag_freq(kernels, delays, powers):
    return combine_terms([kernel_terms(kernels[t], delays[t]) for t in range(2)], powers)


def lag_time(dopplers, powers):
    return combine_terms([phasor_powers(dopplers[t], 14) for t in range(2)], powers)


def lag_at(lags, offset):
    if offset < 0:
        return conj(lags[-offset])
    return lags[offset]


# pilot and time matrices

def prb_matrix(lags, sigma2):
    r0 = lags[0][0]
    load = max(sigma2, max(r0, 0) >> 8, 1)
    matrix = [[lag_at(lags, 2 * (i - j)) for j in range(6)] for i in range(6)]
    for i in range(6):
        matrix[i][i] = (r0 + load, 0)
    return matrix


def prb_rhs(lags, k):
    return [lag_at(lags, 2 * i - k) for i in range(6)]


def time_matrix(lags, symbols):
    n = len(symbols)
    r0 = lags[0][0]
    load = max(max(r0, 0) >> 6, 1)
    matrix = [[lag_at(lags, symbols[i] - symbols[j]) for j in range(n)] for i in range(n)]
    for i in range(n):
        matrix[i][i] = (r0 + load, 0)
    return matrix


def time_rhs(lags, symbols, l):
    return [lag_at(lags, s - l) for s in symbols]


# LDL^H and solves

@dataclass
class Factor:
    d_min: int
    E: list
    L: list
    d: list
    y1: list
    p: list


@dataclass
class Solution:
    y: list
    z: list
    x: list


def ldl(matrix):
    n = len(matrix)
    # floor of 1 covers a negative R(0), which only a corrupt kernel gives
    d_min = max((matrix[0][0][0] >> 9) + 1, 1)
    E = [[(0, 0)] * n for _ in range(n)]
    L = [[(0, 0)] * n for _ in range(n)]
    d = [0] * n
    y1 = [0] * n
    p = [0] * n
    for j in range(n):
        for i in range(j, n):
            real = matrix[i][j][0] << 14
            imag = matrix[i][j][1] << 14
            for k in range(j):
                term = cmul_exact(E[i][k], conj(L[j][k]))
                real -= term[0]
                imag -= term[1]
            E[i][j] = (sat18(rnd(real, 14)), sat18(rnd(imag, 14)))
        d[j] = max(E[j][j][0], d_min)
        y1[j], p[j] = recip(d[j])
        for i in range(j + 1, n):
            L[i][j] = (sat18(rnd(E[i][j][0] * y1[j], p[j] + 2)),
                       sat18(rnd(E[i][j][1] * y1[j], p[j] + 2)))
    return Factor(d_min, E, L, d, y1, p)


def solve(factor, rhs):
    n = len(rhs)
    L = factor.L
    y = [(0, 0)] * n
    for i in range(n):
        real = rhs[i][0] << 14
        imag = rhs[i][1] << 14
        for k in range(i):
            term = cmul_exact(L[i][k], y[k])
            real -= term[0]
            imag -= term[1]
        y[i] = (sat18(rnd(real, 14)), sat18(rnd(imag, 14)))

    z = []
    for i in range(n):
        shift = factor.p[i] + 1
        z.append((sat18(rnd(y[i][0] * factor.y1[i], shift)),
                  sat18(rnd(y[i][1] * factor.y1[i], shift))))

    x = [(0, 0)] * n
    for i in range(n - 1, -1, -1):
        real = z[i][0] << 14
        imag = z[i][1] << 14
        for k in range(i + 1, n):
            term = cmul_exact(conj(L[k][i]), x[k])
            real -= term[0]
            imag -= term[1]
        x[i] = (sat18(rnd(real, 14)), sat18(rnd(imag, 14)))
    return Solution(y, z, x)


def solve_all(factor, rhs_list):
    return [solve(factor, rhs) for rhs in rhs_list]


# PRB weights

WEIGHT_ROWS = range(-1, 6)


@dataclass
class PrbSolve:
    matrix: list
    rhs: list
    factor: Factor
    solutions: list
    weights: list


def prb_weights(lags, sigma2):
    matrix = prb_matrix(lags, sigma2)
    rhs = [prb_rhs(lags, k) for k in WEIGHT_ROWS]
    factor = ldl(matrix)
    solutions = solve_all(factor, rhs)
    weights = []
    for solution in solutions:
        weights.extend((x[0], sat18(-x[1])) for x in solution.x)
    return PrbSolve(matrix, rhs, factor, solutions, weights)


def weight_row(weights, r):
    if r <= 5:
        base = (r + 1) * 6
        return weights[base:base + 6]
    base = (10 - r + 1) * 6
    source = weights[base:base + 6]
    return [(source[5 - i][0], sat18(-source[5 - i][1])) for i in range(6)]


def weight_rows(weights):
    return {r: weight_row(weights, r) for r in range(-1, 12)}


# time weights

@dataclass
class TimeSolve:
    matrix: list
    rhs: list
    factor: Factor
    solutions: list
    weights: list


def time_weights(lags, symbols):
    matrix = time_matrix(lags, symbols)
    rhs = [time_rhs(lags, symbols, l) for l in range(14)]
    factor = ldl(matrix)
    solutions = solve_all(factor, rhs)
    weights = []
    for solution in solutions:
        row = [(sat16(rnd(x[0], 1)), sat16(rnd(-x[1], 1))) for x in solution.x]
        row.extend([(0, 0)] * (4 - len(row)))
        weights.append(row)
    return TimeSolve(matrix, rhs, factor, solutions, weights)


# filter

def filter_prb(weights, ls):
    # result[g][k][a], estimates of layer g at subcarrier k on antenna a
    rows = weight_rows(weights)
    result = []
    for g in range(2):
        layer = []
        for k in range(12):
            row = rows[k - g]
            values = []
            for a in range(4):
                real = 0
                imag = 0
                for i in range(6):
                    term = cmul_exact(row[i], ls[2 * i + g][a])
                    real += term[0]
                    imag += term[1]
                values.append((sat16(rnd(real, 15)), sat16(rnd(imag, 15))))
            layer.append(values)
        result.append(layer)
    return result


# weight buffer and reorder buffer words

def weight_word(w):
    return to_unsigned(w[0], 18) | (to_unsigned(w[1], 18) << 18)


def weight_words(weights):
    return [weight_word(w) for w in weights]


def weight_address(weight_set, k, i):
    return weight_set * 42 + (k + 1) * 6 + i


def complex_word32(value):
    return to_unsigned(value[0], 16) | (to_unsigned(value[1], 16) << 16)


def time_weight_words(weights):
    # 28 words for addresses 84 to 111
    words = []
    for l in range(14):
        for half in range(2):
            low = complex_word32(weights[l][2 * half])
            high = complex_word32(weights[l][2 * half + 1])
            words.append(low | (high << 32))
    return words


def reorder_address(prb, layer, k, a):
    return 48 * prb + 24 * layer + 2 * k + (a >> 1)


def reorder_prb_words(estimates):
    # the 48 words of one PRB, relative to 48 x its place in the group
    words = [0] * 48
    for g in range(2):
        for k in range(12):
            for a in range(4):
                shift = 32 * (a & 1)
                words[reorder_address(0, g, k, a)] |= complex_word32(estimates[g][k][a]) << shift
    return words


def header_words(status, weights):
    # 30 words for addresses 192 to 221
    words = [status & ((1 << 64) - 1), status >> 64]
    for l in range(14):
        beat = pack_beat(weights[l])
        words.append(beat & ((1 << 64) - 1))
        words.append(beat >> 64)
    return words


def beat_from_words(low, high):
    return low | (high << 64)


# packets

PKT_SLOT = 1
PKT_KERNEL = 2
SLOT_PACKET_BEATS = 16


@dataclass
class SlotConfig:
    first_prb: int
    prb_count: int
    symbols: list
    classes: tuple = (0, 0)
    noise_shift: int = 0
    seeds: list = field(default_factory=lambda: [0, 0, 0, 0])
    powers: tuple = (0, 0)
    delays: tuple = ((32767, 0), (32767, 0))
    dopplers: tuple = ((32767, 0), (32767, 0))


def slot_packet(config):
    n = len(config.symbols)
    seeds = list(config.seeds) + [0] * (4 - len(config.seeds))
    symbols = list(config.symbols) + [0] * (4 - n)
    beat0 = PKT_SLOT
    beat0 |= config.first_prb << 4
    beat0 |= config.prb_count << 13
    beat0 |= n << 22
    beat0 |= config.classes[0] << 25
    beat0 |= config.classes[1] << 30
    for i in range(4):
        beat0 |= (symbols[i] & 15) << (35 + 4 * i)
    beat0 |= config.noise_shift << 51
    beat0 |= (seeds[0] & GOLD_MASK) << 64
    beat0 |= (seeds[1] & GOLD_MASK) << 96

    beat1 = seeds[2] & GOLD_MASK
    beat1 |= (seeds[3] & GOLD_MASK) << 32
    beat1 |= config.powers[0] << 64
    beat1 |= config.powers[1] << 80

    beat2 = 0
    phasors = [config.delays[0], config.delays[1], config.dopplers[0], config.dopplers[1]]
    for t, value in enumerate(phasors):
        beat2 |= complex_word32(value) << (32 * t)

    data = [beat0, beat1, beat2] + [0] * (SLOT_PACKET_BEATS - 3)
    return [(1, int(b == SLOT_PACKET_BEATS - 1), d) for b, d in enumerate(data)]


def parse_slot_packet(data):
    beat0, beat1, beat2 = data[0], data[1], data[2]
    n = bits(beat0, 24, 22)
    symbols = [bits(beat0, 38 + 4 * i, 35 + 4 * i) for i in range(4)][:n]
    seeds = [bits(beat0, 94, 64), bits(beat0, 126, 96), bits(beat1, 30, 0), bits(beat1, 62, 32)][:n]

    def phasor(t):
        word = bits(beat2, 32 * t + 31, 32 * t)
        return (to_signed(word, 16), to_signed(word >> 16, 16))

    return SlotConfig(
        first_prb=bits(beat0, 12, 4),
        prb_count=bits(beat0, 21, 13),
        symbols=symbols,
        classes=(bits(beat0, 29, 25), bits(beat0, 34, 30)),
        noise_shift=bits(beat0, 56, 51),
        seeds=seeds,
        powers=(bits(beat1, 78, 64), bits(beat1, 94, 80)),
        delays=(phasor(0), phasor(1)),
        dopplers=(phasor(2), phasor(3)),
    )


def kernel_packet(words, address=0):
    beats = [(1, 0, PKT_KERNEL | ((address & 255) << 4))]
    beats.extend((1, 0, w & ((1 << 64) - 1)) for w in words)
    last = beats[-1]
    beats[-1] = (last[0], 1, last[2])
    return beats


def pilot_beats(received):
    # received: one DMRS symbol, 12 beats per PRB, each 4 antennas of (I, Q)
    beats = [(0, 0, pack_beat(values)) for values in received]
    last = beats[-1]
    beats[-1] = (last[0], 1, last[2])
    return beats


def kernel_word(lag_even, lag_odd):
    return complex_word32(lag_even) | (complex_word32(lag_odd) << 32)


def slot_kernel_words(table, classes):
    # read order during slot packet beats 4 to 15, TRP 0 first
    return [table[8 * c + q] for c in classes for q in range(6)]


def words_to_lags(words):
    lags = []
    for word in words:
        for half in range(2):
            value = (word >> (32 * half)) & 0xFFFFFFFF
            lags.append((to_signed(value, 16), to_signed(value >> 16, 16)))
    return lags


def kernel_lags(table, cls):
    return words_to_lags(table[8 * cls:8 * cls + 6])


# slot header and egress beats

TUSER_HEADER = 1


def status_word(config, sequence, errors):
    n = len(config.symbols)
    word = config.first_prb
    word |= config.prb_count << 9
    word |= n << 18
    for i in range(n):
        word |= (config.symbols[i] & 15) << (21 + 4 * i)
    word |= (sequence & 255) << 37
    word |= (errors & 255) << 45
    return word


def header_beats(config, sequence, errors, weights):
    data = [status_word(config, sequence, errors)]
    data.extend(pack_beat(weights[l]) for l in range(14))
    return [(TUSER_HEADER | (index << 4), int(index == 14), d) for index, d in enumerate(data)]


def estimate_tuser(layer, symbol, k):
    return (layer << 1) | (symbol << 2) | (k << 4)


def prb_beats(estimates, symbol, group_last):
    beats = []
    for g in range(2):
        for k in range(12):
            last = int(group_last and g == 1 and k == 11)
            beats.append((estimate_tuser(g, symbol, k), last, pack_beat(estimates[g][k])))
    return beats


# one PRB of one DMRS symbol

@dataclass
class PrbResult:
    symbol: int
    prb: int
    ls: list
    sigma2: int
    solve: PrbSolve
    estimates: list


def process_prb(lags, received, pairs, shift, symbol=0, prb=0, solve_cache=None):
    ls = descramble_prb(received, pairs)
    sigma2 = noise_variance(ls, shift)
    if solve_cache is not None and sigma2 in solve_cache:
        result = solve_cache[sigma2]
    else:
        result = prb_weights(lags, sigma2)
        if solve_cache is not None:
            solve_cache[sigma2] = result
    estimates = filter_prb(result.weights, ls)
    return PrbResult(symbol, prb, ls, sigma2, result, estimates)


# stream model of the block

class Slot:
    def __init__(self, config, sequence, errors, kernel):
        self.config = config
        self.sequence = sequence
        self.errors = errors
        self.kernel_words = slot_kernel_words(kernel, config.classes)
        kernels = [words_to_lags(self.kernel_words[:6]), words_to_lags(self.kernel_words[6:])]
        self.lags_freq = lag_freq(kernels, config.delays, config.powers)
        self.lags_time = lag_time(config.dopplers, config.powers)
        self.time = time_weights(self.lags_time, config.symbols)
        self.pairs = [gold_pilot_bits(seed, config.first_prb, config.prb_count)
                      for seed in config.seeds]
        self.solve_cache = {}
        self.symbol = 0
        self.beat = 0
        self.received = []
        self.done = False
        self.beats = header_beats(config, sequence, errors, self.time.weights)

    def beats_per_symbol(self):
        return 12 * self.config.prb_count


class Block:
    """Beat-level model: feed() takes every beat that the block accepts.

    With auto_slot_credit set, a slot credit is free whenever fewer than two
    accepted slots still wait for pilot beats, which is when the block's
    filter has finished a slot in the model's own ordering. Without it, the
    caller reports each dm_slot_credit pulse through return_slot_credit().
    A slot packet that spent a credit and is then discarded returns it,
    which returned_slots counts.
    """

    def __init__(self, auto_slot_credit=True, trace=False):
        self.auto_slot_credit = auto_slot_credit
        self.trace = trace
        self.kernel = [0] * 256
        self.reset()

    def reset(self):
        # the kernel SRAM keeps its contents through a reset
        self.slots = deque()
        self.output = []
        self.records = []
        self.errors = 0
        self.sequence = 0
        self.slot_credits = 2
        self.returned_slots = 0
        self.discarded_slots = 0
        self.packet_beat = 0
        self.packet_kind = None
        self.packet_data = []
        self.packet_errors = 0
        self.kernel_address = 0

    def count_error(self):
        self.errors = min(self.errors + 1, 255)

    def credit_available(self):
        if self.auto_slot_credit:
            waiting = sum(1 for slot in self.slots if not slot.done)
            return waiting < 2
        return self.slot_credits > 0

    def return_slot_credit(self):
        self.slot_credits = min(self.slot_credits + 1, 2)

    def feed(self, cfg, last, data):
        start = len(self.output)
        if cfg:
            self.feed_config(last, data)
        else:
            self.feed_pilot(last, data)
        self.flush()
        return self.output[start:]

    def feed_config(self, last, data):
        if self.packet_beat == 0:
            packet_type = data & 15
            self.packet_data = []
            if packet_type == PKT_SLOT:
                if self.credit_available():
                    if not self.auto_slot_credit:
                        self.slot_credits -= 1
                    self.packet_kind = "slot"
                    self.packet_errors = self.errors
                else:
                    self.packet_kind = "drop"
                    self.discarded_slots += 1
                    self.count_error()
            elif packet_type == PKT_KERNEL:
                self.packet_kind = "kernel"
                self.kernel_address = (data >> 4) & 255
                if last:
                    self.count_error()
            else:
                self.packet_kind = "drop"
                self.count_error()
        elif self.packet_kind == "kernel":
            self.kernel[self.kernel_address] = data & ((1 << 64) - 1)
            self.kernel_address = (self.kernel_address + 1) & 255

        if self.packet_kind == "slot":
            self.packet_data.append(data)
            length = len(self.packet_data)
            if (last and length != SLOT_PACKET_BEATS) or (not last and length == SLOT_PACKET_BEATS):
                self.slot_lost()
            elif last:
                self.accept_slot()

        self.packet_beat = 0 if last else self.packet_beat + 1

    def slot_lost(self):
        # the block pulses dm_slot_credit for the credit that the packet spent
        self.packet_kind = "drop"
        self.count_error()
        self.returned_slots += 1

    def accept_slot(self):
        config = parse_slot_packet(self.packet_data)
        if not 1 <= len(config.symbols) <= 4 or config.prb_count == 0 or config.first_prb + config.prb_count > 273:
            self.slot_lost()
            return
        slot = Slot(config, self.sequence, self.packet_errors, self.kernel)
        self.sequence = (self.sequence + 1) & 255
        self.slots.append(slot)

    def feed_pilot(self, last, data):
        slot = next((s for s in self.slots if not s.done), None)
        if slot is None:
            self.count_error()
            return

        per_symbol = slot.beats_per_symbol()
        symbol_last = slot.beat == per_symbol - 1
        if bool(last) != symbol_last:
            self.count_error()

        slot.received.append(unpack_beat(data))
        slot.beat += 1
        if len(slot.received) == 12:
            self.finish_prb(slot)
        if symbol_last:
            slot.beat = 0
            slot.symbol += 1
            if slot.symbol == len(slot.config.symbols):
                slot.done = True

    def finish_prb(self, slot):
        config = slot.config
        index = slot.beat // 12 - 1
        prb = config.first_prb + index
        pairs = slot.pairs[slot.symbol][6 * index:6 * index + 6]
        result = process_prb(slot.lags_freq, slot.received, pairs, config.noise_shift,
                             slot.symbol, prb, slot.solve_cache)
        slot.received = []
        group_last = index % 4 == 3 or index == config.prb_count - 1
        slot.beats.extend(prb_beats(result.estimates, slot.symbol, group_last))
        if self.trace:
            self.records.append((slot.sequence, result))

    def flush(self):
        while self.slots:
            front = self.slots[0]
            self.output.extend(front.beats)
            front.beats = []
            if not front.done:
                break
            self.slots.popleft()


# kernel tables and test channels

SUBCARRIER_SPACING = 30e3
SYMBOL_TIME = 0.5e-3 / 14


def class_delay_spread(cls):
    if cls == 0:
        return 0.0
    return 10e-9 * 2.0 ** ((cls - 1) / 4)


def quantize_q15(value):
    real = int(round(32767 * value.real))
    imag = int(round(32767 * value.imag))
    return (sat16(real), sat16(imag))


def kernel_value(tau_rms, dk):
    return 1.0 / complex(1.0, 2 * math.pi * SUBCARRIER_SPACING * tau_rms * dk)


def kernel_table():
    # class 0 has no delay spread, so its kernel is flat
    words = []
    for cls in range(32):
        tau = class_delay_spread(cls)
        lags = [quantize_q15(kernel_value(tau, dk)) for dk in range(16)]
        words.extend(kernel_word(lags[2 * q], lags[2 * q + 1]) for q in range(8))
    return words


def delay_phasor(tau):
    return quantize_q15(complex(math.cos(2 * math.pi * SUBCARRIER_SPACING * tau),
                                -math.sin(2 * math.pi * SUBCARRIER_SPACING * tau)))


def doppler_phasor(nu):
    return quantize_q15(complex(math.cos(2 * math.pi * nu * SYMBOL_TIME),
                                math.sin(2 * math.pi * nu * SYMBOL_TIME)))


@dataclass
class Trp:
    delay: float = 0.0
    cls: int = 8
    power_db: float = 0.0
    doppler: float = 0.0


@dataclass
class SlotCase:
    config: SlotConfig
    received: list
    channel: object
    noise_power: float


def generate_slot(seed, first_prb, prb_count, symbols, trps, snr_db=None, rms=2 ** 11.5,
                  rays=48, slot_number=0, scrambling_id=0):
    """Received REs of one slot for two TRPs, plus the true channel in LS units.

    rms is that of each part of a received sample. With snr_db None the
    samples carry no noise beyond their rounding to integers.
    """
    import numpy as np

    rng = np.random.default_rng(seed)
    n = len(symbols)
    subcarriers = 12 * (first_prb + np.arange(prb_count))[:, None] + np.arange(12)[None, :]
    subcarriers = subcarriers.reshape(-1)

    total = 2.0 * rms * rms
    if snr_db is None:
        signal = total
        noise = 0.0
    else:
        ratio = 10.0 ** (snr_db / 10)
        signal = total * ratio / (1 + ratio)
        noise = total / (1 + ratio)
    shares = np.array([10.0 ** (t.power_db / 10) for t in trps])
    trp_power = signal * shares / shares.sum()

    # channel[symbol, layer, subcarrier, antenna], in received units
    channel = np.zeros((n, 2, subcarriers.size, 4), dtype=complex)
    for t, trp in enumerate(trps):
        tau_rms = class_delay_spread(trp.cls)
        for g in range(2):
            for a in range(4):
                excess = rng.exponential(tau_rms, rays) if tau_rms > 0 else np.zeros(rays)
                gains = (rng.standard_normal(rays) + 1j * rng.standard_normal(rays)) / np.sqrt(2 * rays)
                delays = trp.delay + excess
                response = np.exp(-2j * np.pi * SUBCARRIER_SPACING * np.outer(subcarriers, delays)) @ gains
                for s, l in enumerate(symbols):
                    rotation = np.exp(2j * np.pi * trp.doppler * SYMBOL_TIME * l)
                    channel[s, g, :, a] += np.sqrt(trp_power[t]) * rotation * response

    seeds = [dmrs_seed(slot_number, l, scrambling_id) for l in symbols]
    received = []
    for s in range(n):
        pairs = gold_pilot_bits(seeds[s], first_prb, prb_count)
        c = np.array([pairs[m] for m in range(6 * prb_count)])
        pilot = ((1 - 2 * c[:, 0]) + 1j * (1 - 2 * c[:, 1])) / np.sqrt(2)
        pilot = np.repeat(pilot, 2)
        layer = np.arange(subcarriers.size) % 2
        h = channel[s, layer, np.arange(subcarriers.size), :]
        y = h * pilot[:, None]
        if noise > 0:
            y = y + np.sqrt(noise / 2) * (rng.standard_normal(y.shape) + 1j * rng.standard_normal(y.shape))
        real = np.clip(np.round(y.real), -32768, 32767).astype(int)
        imag = np.clip(np.round(y.imag), -32768, 32767).astype(int)
        received.append([[(int(real[b, a]), int(imag[b, a])) for a in range(4)]
                         for b in range(subcarriers.size)])

    # powers and noise are in units of 2^s squared LS units, and LS is y / sqrt(2)
    ls_power = trp_power / 2
    largest = max(ls_power.max(), noise / 2)
    shift = 0
    while largest / 2 ** shift > 32767:
        shift += 1
    powers = tuple(int(min(32767, round(p / 2 ** shift))) for p in ls_power)

    config = SlotConfig(
        first_prb=first_prb,
        prb_count=prb_count,
        symbols=list(symbols),
        classes=(trps[0].cls, trps[1].cls),
        noise_shift=shift,
        seeds=seeds,
        powers=powers,
        delays=(delay_phasor(trps[0].delay), delay_phasor(trps[1].delay)),
        dopplers=(doppler_phasor(trps[0].doppler), doppler_phasor(trps[1].doppler)),
    )
    return SlotCase(config, received, channel / np.sqrt(2), noise / 2)


def slot_beats(test_slot):
    beats = slot_packet(test_slot.config)
    for symbol in test_slot.received:
        beats.extend(pilot_beats(symbol))
    return beats


# rank-deficient cases

def flat_kernel_case(seed=1, first_prb=0, prb_count=4, symbols=(2, 11)):
    # both TRPs in class 0 without noise give a pilot covariance of rank 2
    trps = [Trp(0.2e-6, 0, 0.0, 800.0), Trp(0.9e-6, 0, 0.0, -800.0)]
    return generate_slot(seed, first_prb, prb_count, list(symbols), trps, snr_db=None)


def doppler_tones_case(seed=1, first_prb=0, prb_count=4, symbols=(2, 7, 11)):
    # two pure tones over three or four DMRS symbols give a time matrix of rank 2
    trps = [Trp(0.3e-6, 6, 0.0, 1600.0), Trp(0.6e-6, 6, 0.0, -1600.0)]
    return generate_slot(seed, first_prb, prb_count, list(symbols), trps, snr_db=None)


# beat files

def write_beats(path, beats):
    # one beat a line: flag bits in hex, then 32 hex digits of data
    with open(path, "w") as handle:
        for flags, last, data in beats:
            handle.write("%02x %x %032x\n" % (flags, last, data))


def read_beats(path):
    beats = []
    with open(path) as handle:
        for line in handle:
            flags, last, data = line.split()
            beats.append((int(flags, 16), int(last, 16), int(data, 16)))
    return beats

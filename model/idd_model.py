from dataclasses import dataclass
import math

import numpy as np

# FRAME SIZES
CODE_BITS = 4096
USER_BITS = 3840
PARITY_GROUPS = 256
CHANNEL_GROUPS = 512
STEPS = 2048
DECODED_BEATS = 120

# NUMBER FORMATS
PM_MODULUS = 1024
BM_CLIP = 170
M2_MAX = 511
W_MAX = 127
SQUARE_SHIFT = 4
RELIABILITY_MAX = 63
EXT_MAX = 31
SURVIVOR_STEPS = 12
WINDOW_STEPS = 24
SISO_WINDOW = 32
SISO_INFINITY = 63


# CODE

def is_parity_position(k):
    return k % 16 == 15


def encode(user_bits):
    assert len(user_bits) == USER_BITS
    code = []
    parity = 0
    for i in range(PARITY_GROUPS):
        group = [int(bit) for bit in user_bits[15 * i:15 * i + 15]]
        for bit in group:
            parity ^= bit
        code.extend(group)
        code.append(parity)
    return code


def user_bits_of(code_bits):
    return [code_bits[k] for k in range(CODE_BITS) if not is_parity_position(k)]


def parity_failures(code_bits):
    failures = []
    previous_parity = 0
    for i in range(PARITY_GROUPS):
        check = 0
        for bit in code_bits[16 * i:16 * i + 15]:
            check ^= bit
        parity = code_bits[16 * i + 15]
        failures.append(check ^ parity ^ previous_parity)
        previous_parity = parity
    return failures


# QPP INTERLEAVER

def qpp(j):
    return (31 * j + 64 * j * j) % CHANNEL_GROUPS


def channel_index(code_index):
    j, b = divmod(code_index, 8)
    return 8 * qpp(j) + (b + 3) % 8


def interleave(code_values):
    channel = [None] * CODE_BITS
    for k in range(CODE_BITS):
        channel[channel_index(k)] = code_values[k]
    return channel


def deinterleave(channel_values):
    return [channel_values[channel_index(k)] for k in range(CODE_BITS)]


# CHANNEL

@dataclass
class Channel:
    g0: int
    g1: int
    a1: list    # predictor taps per pattern, multiples of 1/64
    a2: list
    sigma: list  # innovation standard deviation per pattern, sample units

    @property
    def patterns(self):
        return len(self.sigma)


@dataclass
class Coefficients:
    tap0: int
    tap1: int
    a1: list
    a2: list
    iv: list
    lv: list

    @property
    def patterns(self):
        return len(self.iv)

    def register_bytes(self):
        values = [self.tap0, self.tap1]
        for p in range(self.patterns):
            values += [self.a1[p], self.a2[p], self.iv[p], self.lv[p]]
        return [value & 0xFF for value in values]


def round_half_away(value):
    return int(math.copysign(math.floor(abs(value) + 0.5), value))


def derive_coefficients(channel):
    sigma_min = min(channel.sigma)
    a1 = [round_half_away(value * 64) for value in channel.a1]
    a2 = [round_half_away(value * 64) for value in channel.a2]
    iv = [min(255, max(1, round_half_away(4 / (2 * s * s) * 4096))) for s in channel.sigma]
    lv = [min(255, max(0, round_half_away(4 * math.log(s / sigma_min)))) for s in channel.sigma]
    for value in a1 + a2:
        assert -128 <= value <= 127
    return Coefficients(channel.g0, channel.g1, a1, a2, iv, lv)


def channel_samples(channel_bits, channel, noise):
    # Bits before the codeword count as 0 in the pattern, matching x(-1) = -1.
    samples = []
    branch = 0
    n1 = 0.0
    n2 = 0.0
    x_previous = -1
    for k, bit in enumerate(channel_bits):
        x = 2 * bit - 1
        branch = ((branch << 1) | bit) & 15
        pattern = branch % channel.patterns
        n = channel.a1[pattern] * n1 + channel.a2[pattern] * n2 + channel.sigma[pattern] * noise[k]
        samples.append(channel.g0 * x + channel.g1 * x_previous + n)
        n2 = n1
        n1 = n
        x_previous = x
    return samples


def quantize(values):
    return [min(127, max(-128, int(math.floor(value + 0.5)))) for value in values]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# BRANCH-METRIC UNIT

def sample_errors(y, tap0, tap1):
    errors = []
    for h in range(4):
        x_now = 2 * (h & 1) - 1
        x_before = 2 * (h >> 1) - 1
        errors.append(y - (tap0 * x_now + tap1 * x_before))
    return errors


def radix2_metric(coeffs, r, e_now, e_back1, e_back2):
    p = r % coeffs.patterns
    e0 = e_now[r & 3]
    e1 = e_back1[(r >> 1) & 3]
    e2 = e_back2[(r >> 2) & 3]
    prediction = coeffs.a1[p] * e1 + coeffs.a2[p] * e2
    predicted = (prediction + 32) >> 6
    w = min(W_MAX, max(-W_MAX, e0 - predicted))
    square = (w * w) >> SQUARE_SHIFT
    return min(M2_MAX, ((square * coeffs.iv[p]) >> (12 - SQUARE_SHIFT)) + coeffs.lv[p])


def apriori_cost(la, bit):
    if (la > 0 and bit == 0) or (la < 0 and bit == 1):
        return abs(la)
    return 0


def bmu_step(coeffs, y0, y1, la0, la1, history):
    # history holds e_h(2n-2) and e_h(2n-1), or None on the first step of a pass
    if history is None:
        history = ([0] * 4, [0] * 4)
    e_back2, e_back1 = history
    e_first = sample_errors(y0, coeffs.tap0, coeffs.tap1)
    e_second = sample_errors(y1, coeffs.tap0, coeffs.tap1)

    m_first = [radix2_metric(coeffs, r, e_first, e_back1, e_back2) for r in range(16)]
    m_second = [radix2_metric(coeffs, r, e_second, e_first, e_back1) for r in range(16)]

    totals = []
    for q in range(32):
        b_first = (q >> 1) & 1
        b_second = q & 1
        totals.append(m_first[q >> 1] + m_second[q & 15]
                      + apriori_cost(la0, b_first) + apriori_cost(la1, b_second))
    floor = min(totals)
    metrics = [min(BM_CLIP, total - floor) for total in totals]
    return metrics, (e_first, e_second)


def bmu_pass(coeffs, samples, apriori):
    metrics = []
    history = None
    for n in range(STEPS):
        step, history = bmu_step(coeffs, samples[2 * n], samples[2 * n + 1],
                                 apriori[2 * n], apriori[2 * n + 1], history)
        metrics.append(step)
    return metrics


# SOVA

def modular_less(a, b):
    return (a - b) % PM_MODULUS >= 512


def modular_argmin(values):
    winners = []
    for j, value in enumerate(values):
        smaller_than_earlier = all(modular_less(value, values[i]) for i in range(j))
        not_beaten_later = not any(modular_less(values[i], value) for i in range(j + 1, len(values)))
        if smaller_than_earlier and not_beaten_later:
            winners.append(j)
    assert len(winners) == 1, values
    return winners[0]


def scale_extrinsic(value):
    magnitude = (3 * abs(value) + 2) >> 2
    if value < 0:
        magnitude = -magnitude
    return min(EXT_MAX, max(-EXT_MAX, magnitude))


@dataclass
class SovaResult:
    hard: list
    reliability: list
    extrinsic: list
    decisions: list
    deltas: list
    ml_states: list

    def slots(self):
        return [slot_byte(self.extrinsic[k], self.hard[k]) for k in range(CODE_BITS)]

    def memory_words(self):
        return extrinsic_words(self.slots())


def sova(metrics, apriori, window_steps=WINDOW_STEPS):
    window = 2 * window_steps
    survivor_mask1 = (1 << (2 * SURVIVOR_STEPS)) - 1
    survivor_mask2 = (1 << (window - 2)) - 1

    # ACS and stage-1 survivor
    pm = [0] * 8
    sr1 = [0] * 8
    decisions = []
    deltas = []
    ml_states = []
    best = 0
    for n in range(STEPS):
        bm = metrics[n]
        new_pm = [0] * 8
        new_sr1 = [0] * 8
        step_decisions = [0] * 8
        step_deltas = []
        for s in range(8):
            candidates = [(pm[(j << 1) | (s >> 2)] + bm[(j << 3) | s]) % PM_MODULUS for j in range(4)]
            w = modular_argmin(candidates)
            new_pm[s] = candidates[w]
            step_decisions[s] = w
            step_deltas.append([min(RELIABILITY_MAX, (c - candidates[w]) % PM_MODULUS) for c in candidates])
            new_sr1[s] = ((sr1[(w << 1) | (s >> 2)] << 2) | w) & survivor_mask1
        pm = new_pm
        sr1 = new_sr1
        decisions.append(step_decisions)
        deltas.append(step_deltas)
        best = modular_argmin(pm)
        if n >= SURVIVOR_STEPS:
            ml_states.append((sr1[best] >> (2 * SURVIVOR_STEPS - 3)) & 7)

    # ML states of the last 12 steps
    tail = (sr1[best] << 3) | best
    for m in range(STEPS - SURVIVOR_STEPS, STEPS):
        ml_states.append((tail >> (CODE_BITS - 2 - 2 * m)) & 7)
    assert ml_states[-1] == best

    # Stage-2 survivor and reliability
    hard = [0] * CODE_BITS
    reliability = [0] * CODE_BITS
    sr2 = [0] * 8
    rel = [RELIABILITY_MAX] * window
    paths = None
    w = 0
    for m in range(STEPS):
        step_decisions = decisions[m]
        sm = ml_states[m]
        w = step_decisions[sm]
        paths = [(sr2[(j << 1) | (sm >> 2)] << 2) | j for j in range(4)]

        rel = rel[2:] + [RELIABILITY_MAX, RELIABILITY_MAX]
        for j in range(4):
            if j == w:
                continue
            delta = deltas[m][sm][j]
            differ = paths[j] ^ paths[w]
            for t in range(window):
                if (differ >> t) & 1:
                    index = window - 1 - t
                    rel[index] = min(rel[index], delta)

        for index in range(2):
            k = 2 * m - window - 1 + index
            if k >= 0:
                hard[k] = (paths[w] >> (window - 1 - index)) & 1
                reliability[k] = rel[index]

        sr2 = [((sr2[(step_decisions[s] << 1) | (s >> 2)] << 2) | step_decisions[s]) & survivor_mask2
               for s in range(8)]

    # Window drain
    last = 2 * (STEPS - 1)
    for index in range(2, window):
        k = last - window - 1 + index
        hard[k] = (paths[w] >> (window - 1 - index)) & 1
        reliability[k] = rel[index]

    # Last three bits from the final metrics
    for position in range(3):
        k = CODE_BITS - 3 + position
        shift = 2 - position
        hard[k] = (best >> shift) & 1
        value = RELIABILITY_MAX
        for s in range(8):
            if ((s >> shift) & 1) != hard[k]:
                value = min(value, (pm[s] - pm[best]) % PM_MODULUS)
        reliability[k] = value

    extrinsic = []
    for k in range(CODE_BITS):
        soft = reliability[k] if hard[k] else -reliability[k]
        extrinsic.append(scale_extrinsic(soft - apriori[k]))
    return SovaResult(hard, reliability, extrinsic, decisions, deltas, ml_states)


# SISO

@dataclass
class SisoResult:
    extrinsic: list
    posterior: list
    decisions: list


def siso(lam):
    g0 = [value if value > 0 else 0 for value in lam]
    g1 = [-value if value < 0 else 0 for value in lam]

    # Forward recursion, D before bit k
    forward = [SISO_INFINITY]
    for k in range(CODE_BITS):
        d = forward[-1]
        if is_parity_position(k):
            forward.append(d + g1[k] - g0[k])
        else:
            a0 = min(g0[k], d + g1[k])
            a1 = min(g1[k], d + g0[k])
            forward.append(a1 - a0)

    # Windowed backward recursion, B after bit k
    after = [0] * CODE_BITS
    for window in range(CODE_BITS // SISO_WINDOW):
        start = SISO_WINDOW * window
        b = 0
        for k in range(min(CODE_BITS, start + 2 * SISO_WINDOW) - 1, start - 1, -1):
            if k < start + SISO_WINDOW:
                after[k] = b
            if is_parity_position(k):
                b = b + g1[k] - g0[k]
            else:
                b0 = min(g0[k], g1[k] + b)
                b1 = min(g0[k] + b, g1[k])
                b = b1 - b0

    extrinsic = []
    posterior = []
    decisions = []
    for k in range(CODE_BITS):
        d = forward[k]
        b = after[k]
        assert abs(b) <= 62 and (k == 0 or abs(d) <= 62)
        if is_parity_position(k):
            x = -d - b
        else:
            x = min(0, d + b) - min(b, d)
        extrinsic.append(scale_extrinsic(x))
        posterior.append(lam[k] + x)
        if not is_parity_position(k):
            decisions.append(1 if lam[k] + x > 0 else 0)
    return SisoResult(extrinsic, posterior, decisions)


# MEMORY WORDS

def slot_byte(extrinsic, hard):
    return ((hard & 1) << 6) | (extrinsic & 0x3F)


def slot_extrinsic(byte):
    return signed(byte & 0x3F, 6)


def slot_hard(byte):
    return (byte >> 6) & 1


def pack_bytes(values):
    word = 0
    for i, value in enumerate(values):
        word |= (value & 0xFF) << (8 * i)
    return word


def sample_words(samples):
    return [pack_bytes(samples[8 * w:8 * w + 8]) for w in range(CHANNEL_GROUPS)]


def sample_beats(samples):
    return [pack_bytes(samples[4 * t:4 * t + 4]) for t in range(CODE_BITS // 4)]


def extrinsic_words(slots):
    return [pack_bytes(slots[8 * g:8 * g + 8]) for g in range(CHANNEL_GROUPS)]


def siso_words(slots):
    # Word j slot b is code bit 8j+b, found in group pi(j) at slot (b+3) mod 8.
    code_slots = deinterleave(slots)
    return [pack_bytes(code_slots[8 * j:8 * j + 8]) for j in range(CHANNEL_GROUPS)]


def decoded_beats(user_bits):
    beats = []
    for t in range(DECODED_BEATS):
        beat = 0
        for i in range(32):
            beat |= user_bits[32 * t + i] << i
        beats.append(beat)
    return beats


# DECODER

@dataclass
class DecodeTrace:
    apriori: list       # per SOVA pass, channel order
    metrics: list       # per SOVA pass, 2048 x 32
    sova: list          # per SOVA pass
    sova_slots: list    # per SOVA pass, extrinsic memory after the pass
    siso_input: list    # per SISO pass, code order, 4096 slot bytes
    siso: list          # per SISO pass
    decisions: list
    parity_count: int


def decode(samples, coeffs):
    apriori = [[0] * CODE_BITS]
    metrics = []
    sova_results = []
    sova_slots = []
    siso_input = []
    siso_results = []
    for iteration in range(2):
        la = apriori[iteration]
        step_metrics = bmu_pass(coeffs, samples, la)
        result = sova(step_metrics, la)
        slots = result.slots()
        code_slots = deinterleave(slots)
        siso_result = siso([slot_extrinsic(byte) for byte in code_slots])

        metrics.append(step_metrics)
        sova_results.append(result)
        sova_slots.append(slots)
        siso_input.append(code_slots)
        siso_results.append(siso_result)
        if iteration == 0:
            apriori.append(interleave(siso_result.extrinsic))

    sova2_hard = [slot_hard(byte) for byte in siso_input[1]]
    parity_count = sum(parity_failures(sova2_hard))
    return DecodeTrace(apriori, metrics, sova_results, sova_slots, siso_input, siso_results,
                       siso_results[1].decisions, parity_count)


# CODEWORD GENERATION

def make_codeword(channel, seed):
    rng = np.random.RandomState(seed)
    user = [int(bit) for bit in rng.randint(0, 2, USER_BITS)]
    noise = [float(value) for value in rng.standard_normal(CODE_BITS)]
    code = encode(user)
    channel_bits = interleave(code)
    samples = quantize(channel_samples(channel_bits, channel, noise))
    return user, channel_bits, samples

from fractions import Fraction
import math

import pytest

import idd_model as model

# DR-6 EVENT
# A block of ones competes with the all-zero ML path. A 1 outside the block costs
# ONE_OUTSIDE and every change of bit costs TRANSITION. Inside the block a 0 costs
# ZERO_IN_BLOCK, except on the last bit, where it costs ZERO_AT_END. The ML path
# then leads at every step boundary, so the stage-1 survivor stays on it, and the
# full block is the only competitor within DELTA.
TRANSITION = 32
ONE_OUTSIDE = 40
ZERO_IN_BLOCK = 1
ZERO_AT_END = 31
MERGE_STEP = 1000
BLOCK_END = 2 * MERGE_STEP - 2
BLOCK_LENGTH = 30
BLOCK_START = BLOCK_END - BLOCK_LENGTH + 1
DELTA = 2 * TRANSITION - ZERO_IN_BLOCK * (BLOCK_LENGTH - 1) - ZERO_AT_END


def bit_cost(k, previous, bit):
    inside = BLOCK_START <= k <= BLOCK_END
    cost = TRANSITION if bit != previous else 0
    if bit == 0 and inside:
        cost += ZERO_AT_END if k == BLOCK_END else ZERO_IN_BLOCK
    if bit == 1 and not inside:
        cost += ONE_OUTSIDE
    return cost


def block_metrics():
    metrics = []
    for n in range(model.STEPS):
        totals = []
        for q in range(32):
            b_previous = (q >> 2) & 1
            b_first = (q >> 1) & 1
            b_second = q & 1
            totals.append(bit_cost(2 * n, b_previous, b_first) + bit_cost(2 * n + 1, b_first, b_second))
        floor = min(totals)
        assert max(totals) - floor <= model.BM_CLIP
        metrics.append([total - floor for total in totals])
    return metrics


def test_reliability_window_covers_48_bits():
    metrics = block_metrics()
    apriori = [0] * model.CODE_BITS
    full = model.sova(metrics, apriori)
    short = model.sova(metrics, apriori, window_steps=12)

    assert DELTA == 4
    assert set(full.ml_states) == {0}
    assert full.hard == [0] * model.CODE_BITS
    assert short.hard == [0] * model.CODE_BITS

    # The event rejoins at step MERGE_STEP, so its oldest bits lie 25 to 30 bits back.
    old_bits = range(BLOCK_START, BLOCK_END - 23)
    assert len(old_bits) == BLOCK_LENGTH - 24
    for k in range(BLOCK_START, BLOCK_END + 1):
        assert full.reliability[k] == DELTA
        assert full.extrinsic[k] == -3
    for k in old_bits:
        assert short.reliability[k] > 8 * DELTA
        assert short.extrinsic[k] != full.extrinsic[k]

    outside = [k for k in range(model.CODE_BITS) if not BLOCK_START - 2 <= k <= BLOCK_END + 2]
    assert all(full.reliability[k] == model.RELIABILITY_MAX for k in outside)


# EXTRINSIC SCALING

def test_three_quarter_scaling_rounds_half_away_from_zero():
    assert model.scale_extrinsic(2) == 2
    assert model.scale_extrinsic(-2) == -2
    assert model.scale_extrinsic(6) == 5
    assert model.scale_extrinsic(-6) == -5
    assert model.scale_extrinsic(3) == 2
    assert model.scale_extrinsic(-1) == -1
    assert model.scale_extrinsic(0) == 0
    assert model.scale_extrinsic(42) == 31
    assert model.scale_extrinsic(-94) == -31
    for value in range(-94, 95):
        exact = Fraction(3 * value, 4)
        rounded = int(math.copysign(math.floor(abs(exact) + Fraction(1, 2)), value))
        assert model.scale_extrinsic(value) == max(-31, min(31, rounded))


# MODULAR COMPARE

def test_modular_argmin_picks_lowest_index_on_ties():
    assert model.modular_argmin([5, 3, 3, 9]) == 1
    assert model.modular_argmin([1020, 4, 1020, 8]) == 0
    assert model.modular_argmin([7, 7, 7, 7]) == 0
    assert model.modular_argmin([1000, 20, 1010, 5]) == 0
    assert model.modular_argmin([20, 1023, 5, 1023]) == 1


@pytest.mark.parametrize("patterns", [4, 8, 16])
def test_noise_free_samples_decode_without_errors(patterns):
    channel = model.Channel(48, 16, [0.0] * patterns, [0.0] * patterns, [10.0] * patterns)
    coeffs = model.derive_coefficients(channel)
    user = [(k * 7 + k // 5) % 3 % 2 for k in range(model.USER_BITS)]
    bits = model.interleave(model.encode(user))
    samples = model.quantize(model.channel_samples(bits, channel, [0.0] * model.CODE_BITS))
    metrics = model.bmu_pass(coeffs, samples, [0] * model.CODE_BITS)
    result = model.sova(metrics, [0] * model.CODE_BITS)
    assert result.hard == bits
    assert min(result.reliability) > 20

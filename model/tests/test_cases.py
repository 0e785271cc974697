import filecmp
import os

import pytest

import gen_cases
import idd_model as model

CASES = os.path.join(gen_cases.REPOSITORY, "tests", "cases")
NOMINAL_CODEWORDS = 7


def read_hex(name):
    with open(os.path.join(CASES, name)) as handle:
        return [int(line, 16) for line in handle.read().split()]


def read_index():
    with open(os.path.join(CASES, "index.txt")) as handle:
        rows = [line.split() for line in handle if line.strip()]
    return {int(row[0]): (row[1], int(row[2]), int(row[3])) for row in rows}


def read_coefficients(name):
    values = read_hex(f"coeffs_{name}.hex")
    patterns = (len(values) - 2) // 4
    fields = [values[2 + 4 * p:6 + 4 * p] for p in range(patterns)]
    return model.Coefficients(
        tap0=model.signed(values[0], 8),
        tap1=model.signed(values[1], 8),
        a1=[model.signed(field[0], 8) for field in fields],
        a2=[model.signed(field[1], 8) for field in fields],
        iv=[field[2] for field in fields],
        lv=[field[3] for field in fields],
    )


def read_samples(index):
    samples = []
    for beat in read_hex(f"cw{index}_samples.hex"):
        samples += [model.signed(beat >> (8 * i), 8) for i in range(4)]
    return samples


def unpack_slots(words):
    return [(word >> (8 * i)) & 0xFF for word in words for i in range(8)]


def unpack_metrics(bus):
    return [(bus >> (8 * q)) & 0xFF for q in range(32)]


# REPRODUCIBILITY

def test_generator_is_reproducible(tmp_path):
    gen_cases.generate(str(tmp_path))
    generated = sorted(os.listdir(tmp_path))
    assert generated == sorted(os.listdir(CASES))
    match, mismatch, errors = filecmp.cmpfiles(CASES, str(tmp_path), generated, shallow=False)
    assert mismatch == [] and errors == []


# FORMATS

def test_file_sizes():
    index = read_index()
    assert sorted(index) == list(range(12))
    assert [index[n][0] for n in range(12)] == ["A"] * 5 + ["B"] * 2 + ["A", "C", "D", "A", "A"]
    for name in ("A", "B", "C", "D"):
        assert len(read_hex(f"coeffs_{name}.hex")) == 2 + 4 * len(gen_cases.CHANNEL_A.sigma)
    for n in range(12):
        assert len(read_hex(f"cw{n}_samples.hex")) == 1024
        assert len(read_hex(f"cw{n}_decoded.hex")) == 120
        assert 0 <= read_hex(f"cw{n}_parity.hex")[0] <= 256
    assert read_coefficients("A") == model.derive_coefficients(gen_cases.CHANNEL_A)
    assert read_coefficients("B") == model.derive_coefficients(gen_cases.CHANNEL_B)
    assert read_coefficients("C") == gen_cases.COEFFICIENTS_C
    assert read_coefficients("D") == gen_cases.COEFFICIENTS_D


# ITERATION GAIN

def test_iteration_gain_on_committed_vectors():
    index = read_index()
    print()
    print("codeword set  sova1_errors  siso1_errors  siso2_errors  parity")
    sova1_total = 0
    siso2_total = 0
    for n in sorted(index):
        name, sova1_listed, siso2_listed = index[n]
        user, channel_bits, _ = gen_cases.make_codeword(n)
        trace = model.decode(read_samples(n), read_coefficients(name))

        sova1_errors = sum(a != b for a, b in zip(trace.sova[0].hard, channel_bits))
        siso1_errors = sum(a != b for a, b in zip(trace.siso[0].decisions, user))
        siso2_errors = sum(a != b for a, b in zip(trace.decisions, user))
        print(f"{n:8d} {name:>3s} {sova1_errors:13d} {siso1_errors:13d} {siso2_errors:13d} {trace.parity_count:7d}")

        assert (sova1_errors, siso2_errors) == (sova1_listed, siso2_listed)
        assert model.decoded_beats(trace.decisions) == read_hex(f"cw{n}_decoded.hex")
        assert [trace.parity_count] == read_hex(f"cw{n}_parity.hex")
        assert sova1_errors > 0

        # The marginal and stress codewords are not held to an iteration gain.
        if n < NOMINAL_CODEWORDS:
            assert siso2_errors < sova1_errors
            sova1_total += sova1_errors
            siso2_total += siso2_errors

    print(f"total {sova1_total} SOVA 1 errors, {siso2_total} SISO 2 errors")
    assert 2 * siso2_total < sova1_total


def test_set_b_samples_need_set_b():
    samples = read_samples(5)
    wrong = model.decode(samples, read_coefficients("A"))
    assert model.decoded_beats(wrong.decisions) != read_hex("cw5_decoded.hex")


# UNIT VECTORS

@pytest.mark.parametrize("number", [1, 2])
def test_unit_vectors_chain(number):
    bmu_in = read_hex(f"cw0_bmu{number}_in.hex")
    samples = []
    apriori = []
    for word in bmu_in:
        samples += [model.signed(word, 8), model.signed(word >> 8, 8)]
        apriori += [model.signed(word >> 16, 6), model.signed(word >> 22, 6)]
    assert samples == read_samples(0)
    if number == 1:
        assert apriori == [0] * model.CODE_BITS
    else:
        siso1_ext = [model.slot_extrinsic(byte) for byte in unpack_slots(read_hex("cw0_siso1_out.hex"))]
        assert apriori == model.interleave(siso1_ext)

    coeffs = read_coefficients("A")
    metrics = [unpack_metrics(bus) for bus in read_hex(f"cw0_bmu{number}_out.hex")]
    assert model.bmu_pass(coeffs, samples, apriori) == metrics

    sova_words = read_hex(f"cw0_sova{number}_out.hex")
    assert model.sova(metrics, apriori).memory_words() == sova_words

    siso_in = read_hex(f"cw0_siso{number}_in.hex")
    assert model.siso_words(unpack_slots(sova_words)) == siso_in
    code_slots = unpack_slots(siso_in)
    siso_result = model.siso([model.slot_extrinsic(byte) for byte in code_slots])
    expected = [model.pack_bytes([value & 0x3F for value in siso_result.extrinsic[8 * j:8 * j + 8]])
                for j in range(model.CHANNEL_GROUPS)]
    assert expected == read_hex(f"cw0_siso{number}_out.hex")

    if number == 2:
        hard = [model.slot_hard(byte) for byte in code_slots]
        assert [sum(model.parity_failures(hard))] == read_hex("cw0_parity.hex")
        assert model.decoded_beats(siso_result.decisions) == read_hex("cw0_decoded.hex")


# STRESS CODEWORDS

def booth_minus_two(value, position):
    padded = (value & 0xFF) << 1
    return (padded >> (2 * position)) & 7 == 4


def test_stress_sets_cover_every_booth_position():
    sets = (gen_cases.COEFFICIENTS_C, gen_cases.COEFFICIENTS_D)
    for taps in ("a1", "a2"):
        for p in range(4):
            for position in range(4):
                assert any(booth_minus_two(getattr(coeffs, taps)[p], position) for coeffs in sets), (taps, p, position)


def first_pass_extremes(samples, coeffs):
    # Largest whitened error before the clamp, errors with no bit set above the clamp but its
    # next one, and saturated m2
    widest = 0
    above = 0
    saturated = 0
    history = ([0] * 4, [0] * 4)
    for n in range(model.STEPS):
        errors = [model.sample_errors(samples[2 * n + i], coeffs.tap0, coeffs.tap1) for i in range(2)]
        rows = [history[0], history[1], errors[0], errors[1]]
        for i in range(2):
            for r in range(16):
                p = r % coeffs.patterns
                e0 = rows[i + 2][r & 3]
                e1 = rows[i + 1][(r >> 1) & 3]
                e2 = rows[i][(r >> 2) & 3]
                w = e0 - ((coeffs.a1[p] * e1 + coeffs.a2[p] * e2 + 32) >> 6)
                widest = max(widest, abs(w))
                above += model.W_MAX < abs(w) <= 2 * model.W_MAX + 1
                saturated += model.radix2_metric(coeffs, r, rows[i + 2], rows[i + 1], rows[i]) == model.M2_MAX
        history = (errors[0], errors[1])
    return widest, above, saturated


@pytest.mark.parametrize("number", [8, 9])
def test_stress_codewords_saturate(number):
    coeffs = read_coefficients(read_index()[number][0])
    samples = read_samples(number)
    widest, above, saturated = first_pass_extremes(samples, coeffs)
    assert widest > 2 * model.W_MAX + 1 and above > 0 and saturated > 0
    metrics = model.bmu_pass(coeffs, samples, [0] * model.CODE_BITS)
    assert any(model.BM_CLIP in step for step in metrics)


def test_marginal_codeword_ends_close():
    trace = model.decode(read_samples(7), read_coefficients("A"))
    for result in trace.sova:
        assert max(result.reliability[-3:]) < model.RELIABILITY_MAX

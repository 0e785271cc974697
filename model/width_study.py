#!/usr/bin/env python3
import multiprocessing
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gen_cases
import idd_model as model

# VARIANTS
# name: (clamp of w, bits dropped from w^2 before the inverse-variance product)
VARIANTS = {
    "w255_full": (255, 0),
    "w127_full": (127, 0),
    "w127_drop4": (127, 4),
    "w127_drop6": (127, 6),
    "w63_drop2": (63, 2),
}
NOISE_SCALES = (1.0, 1.12)
CODEWORDS = 24
SEED_BASE = 5000


def metric_variant(clamp, drop):
    def radix2_metric(coeffs, r, e_now, e_back1, e_back2):
        p = r % coeffs.patterns
        e0 = e_now[r & 3]
        e1 = e_back1[(r >> 1) & 3]
        e2 = e_back2[(r >> 2) & 3]
        predicted = (coeffs.a1[p] * e1 + coeffs.a2[p] * e2 + 32) >> 6
        w = min(clamp, max(-clamp, e0 - predicted))
        square = (w * w) >> drop
        return min(model.M2_MAX, ((square * coeffs.iv[p]) >> (12 - drop)) + coeffs.lv[p])
    return radix2_metric


def errors(job):
    name, scale, seed = job
    model.radix2_metric = metric_variant(*VARIANTS[name])
    base = gen_cases.CHANNEL_A
    channel = model.Channel(base.g0, base.g1, base.a1, base.a2, [s * scale for s in base.sigma])
    coeffs = model.derive_coefficients(channel)
    user, channel_bits, samples = model.make_codeword(channel, seed)
    trace = model.decode(samples, coeffs)
    sova1 = sum(a != b for a, b in zip(trace.sova[0].hard, channel_bits))
    siso2 = sum(a != b for a, b in zip(trace.decisions, user))
    return name, scale, sova1, siso2


def main():
    jobs = [(name, scale, SEED_BASE + n) for name in VARIANTS for scale in NOISE_SCALES
            for n in range(CODEWORDS)]
    with multiprocessing.Pool(int(os.environ.get("STUDY_PROCESSES", "4"))) as pool:
        results = pool.map(errors, jobs)
    totals = {}
    for name, scale, sova1, siso2 in results:
        entry = totals.setdefault((name, scale), [0, 0])
        entry[0] += sova1
        entry[1] += siso2
    print(f"{CODEWORDS} codewords of channel A per row")
    print(f"{'variant':<12} {'noise':>6} {'SOVA 1 bit errors':>18} {'SISO 2 bit errors':>18}")
    for name in VARIANTS:
        for scale in NOISE_SCALES:
            sova1, siso2 = totals[(name, scale)]
            print(f"{name:<12} {scale:>6.2f} {sova1:>18} {siso2:>18}")


if __name__ == "__main__":
    main()

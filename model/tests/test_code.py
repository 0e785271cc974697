import numpy as np

import idd_model as model


def random_user_bits(seed):
    return [int(bit) for bit in np.random.RandomState(seed).randint(0, 2, model.USER_BITS)]


def trellis_accepts(code_bits):
    state = 0
    for k, bit in enumerate(code_bits):
        if model.is_parity_position(k):
            if bit != state:
                return False
        else:
            state ^= bit
    return True


def test_codewords_satisfy_parity_chain():
    for seed in range(20):
        user = random_user_bits(seed)
        code = model.encode(user)
        assert len(code) == model.CODE_BITS
        assert model.user_bits_of(code) == user
        assert sum(model.parity_failures(code)) == 0
        assert trellis_accepts(code)


def test_all_zero_and_all_one_user_bits():
    for value in (0, 1):
        code = model.encode([value] * model.USER_BITS)
        assert sum(model.parity_failures(code)) == 0
        parities = [code[16 * i + 15] for i in range(model.PARITY_GROUPS)]
        assert parities == [value * ((i + 1) % 2) for i in range(model.PARITY_GROUPS)]


def test_single_bit_errors_break_one_or_two_checks():
    code = model.encode(random_user_bits(7))
    for group in (0, 1, 2, 100, 254, 255):
        for position in range(16 * group, 16 * group + 16):
            damaged = list(code)
            damaged[position] ^= 1
            failing = [i for i, fail in enumerate(model.parity_failures(damaged)) if fail]
            if not model.is_parity_position(position):
                assert failing == [group]
            elif group < model.PARITY_GROUPS - 1:
                assert failing == [group, group + 1]
            else:
                # The chain is not terminated, so the last parity bit has one check only.
                assert failing == [group]

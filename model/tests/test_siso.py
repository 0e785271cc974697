import numpy as np

import idd_model as model


def code_and_user(seed):
    user = [int(bit) for bit in np.random.RandomState(seed).randint(0, 2, model.USER_BITS)]
    return model.encode(user), user


def test_clean_input_gives_code_bits():
    code, user = code_and_user(3)
    lam = [20 if bit else -20 for bit in code]
    result = model.siso(lam)
    assert result.decisions == user
    for k in range(model.CODE_BITS):
        assert (result.extrinsic[k] > 0) == (code[k] == 1)


def test_one_weak_error_per_group_is_corrected():
    code, user = code_and_user(4)
    lam = [20 if bit else -20 for bit in code]
    for i in range(0, model.PARITY_GROUPS, 3):
        k = 16 * i + (5 * i) % 15
        lam[k] = -4 if code[k] else 4
    result = model.siso(lam)
    assert result.decisions == user


def test_recursions_stay_within_six_bits():
    # The SISO asserts |D|, |B| <= 62 on every bit, so random input exercises the bound.
    rng = np.random.RandomState(5)
    for _ in range(5):
        lam = [int(value) for value in rng.randint(-31, 32, model.CODE_BITS)]
        result = model.siso(lam)
        assert all(-31 <= value <= 31 for value in result.extrinsic)
        assert len(result.decisions) == model.USER_BITS

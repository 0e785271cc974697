import idd_model as model


def test_qpp_is_a_permutation():
    assert sorted(model.qpp(j) for j in range(512)) == list(range(512))


def test_qpp_keeps_parity_of_group():
    for j in range(512):
        assert model.qpp(j) % 2 == j % 2


def test_qpp_increments():
    for j in range(511):
        assert (model.qpp(j + 1) - model.qpp(j)) % 512 == (95 + 128 * j) % 512


def test_bit_map_is_a_permutation_with_rotation():
    positions = [model.channel_index(k) for k in range(model.CODE_BITS)]
    assert sorted(positions) == list(range(model.CODE_BITS))
    for k in range(model.CODE_BITS):
        j, b = divmod(k, 8)
        assert positions[k] // 8 == model.qpp(j)
        assert positions[k] % 8 == (b + 3) % 8


def test_interleave_round_trip():
    values = list(range(model.CODE_BITS))
    channel = model.interleave(values)
    assert model.deinterleave(channel) == values
    assert channel[model.channel_index(5)] == 5

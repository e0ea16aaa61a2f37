import icic_model as model
from icic_model import Carrier, KIND_AUX, KIND_DATA, KIND_NULL, KIND_PILOT


def branches(*values):
    return tuple(list(values) + [(0, 0)] * (model.BRANCHES - len(values)))


def carrier(kind=KIND_DATA, modulation=0, pilot_value=0, y=(), h=(), d=(), sym_start=0):
    return Carrier(branches(*y), branches(*h), branches(*d), sym_start, kind, pilot_value, modulation)


def blank(sym_start=0):
    return carrier(sym_start=sym_start)


def test_column_round_trip():
    original = carrier(kind=KIND_AUX, modulation=3, pilot_value=1, sym_start=1,
                       y=[(-512, 511)] * 4, h=[(-128, 127)] * 4, d=[(127, -128)] * 4)
    value = model.pack_column(original, 2)
    assert value >> 216 == 0
    assert model.unpack_column(value) == (original, 2)


def test_tie_takes_upper_point():
    # Z = 2^13 * 64 * 81 = 128 * (20 + 61) * 4096 on I and the negative on Q
    qam16 = carrier(modulation=1, h=[(64, 0)], y=[(81, -81)])
    qam64 = carrier(modulation=2, h=[(64, 0)], y=[(-118, 40)])
    qpsk = carrier(modulation=0, h=[(64, 0)], y=[(0, 0)])
    for segment, decision, word in (([qam16], (61, -20), 0x10D78288),
                                    ([qam64], (-49, 30), 0x10140C50),
                                    ([qpsk], (45, 45), 0x10000000)):
        result = model.process_segment(segment)
        assert result.decisions == [[decision]] * 3
        assert result.words == [word]


def test_zero_weight_feeds_back_nothing():
    # a faded data carrier would slice Z = 0 to (45, 45) and leak j410 * S into its neighbour
    faded = carrier(modulation=0, h=[(0, 0)], y=[(100, 100)], d=[(10, 0)])
    neighbour = carrier(modulation=0, h=[(1, 0)], y=[(3, 0)])
    result = model.process_segment([faded, neighbour])
    assert result.decisions == [[(0, 0), (45, 45)]] * 3
    assert result.z[1] == (24576, 0)
    assert result.words == [0, 0x00000600]


def test_output_rounding_and_saturation():
    # W = 1024, so soft = A / 2 rounded half away from zero
    odd_h = [(31, 7), (3, 2), (1, 0)]
    cases = (
        ([(1, 0)], 0x04FFC010),
        ([(-1, 0)], 0x04004FF0),
        ([(132, 0), (0, 0), (3, 0)], 0x04E327FF),
        ([(-132, 0), (0, 0), (-1, 0)], 0x041CE801),
    )
    for y, word in cases:
        assert model.process_segment([carrier(modulation=2, h=odd_h, y=y)]).words == [word]

    # largest Y over the smallest channel, and weight saturation
    tiny = carrier(modulation=0, h=[(0, 0), (0, 0), (0, 0), (0, -1)], y=[(0, 0), (0, 0), (0, 0), (-512, -512)])
    assert model.process_segment([tiny]).words == [0x008017FF]
    strong = carrier(modulation=0, h=[(127, 127)] * 4)
    assert model.process_segment([strong]).words[0] >> 24 == 255


def test_weak_pilot_feeds_back_known_value():
    # G_1[1] = j2, C_1[1] = -82, so Z[1] = -(-82 * -85) = -6970 once the pilot is fed back
    pilot = carrier(kind=KIND_PILOT, pilot_value=1, d=[(0, 2)])
    data = carrier(modulation=0, h=[(1, 0)])
    result = model.process_segment([pilot, data])
    assert result.decisions[0] == [(-85, 0), (45, 45)]
    assert result.decisions[1] == [(-85, 0), (-45, 45)]
    assert result.decisions[2] == [(-85, 0), (-45, 45)]
    assert result.z[1] == (-6970, 0)
    assert result.words == [0, 0x00000E4C]


def test_null_carrier_word_is_zero():
    null = carrier(kind=KIND_NULL, h=[(100, 0)], y=[(200, 0)])
    result = model.process_segment([null])
    assert result.words == [0]
    assert result.decisions == [[(0, 0)]] * 3


def test_segment_edges_cut_the_band():
    columns = [blank(sym_start=1)] + [blank() for _ in range(31)]
    columns[14] = carrier(modulation=0, h=[(1, 0)])
    columns[15] = carrier(kind=KIND_PILOT, pilot_value=0, h=[(1, 0)], d=[(1, 0)])
    columns[16] = carrier(kind=KIND_PILOT, pilot_value=1, h=[(1, 0)], d=[(1, 0)])
    columns[17] = carrier(modulation=0, h=[(1, 0)])
    result = model.run([model.pack_column(column) for column in columns], [(16, 16, 2)] * 4)

    # carrier 14 sees j3485 from pilot 15 and nothing from pilot 16 across the edge
    assert result.words[14:18] == [0x000DA000, 0, 0, 0x000DA000]
    assert result.words[:14] == [0] * 14
    assert result.words[18:] == [0] * 14
    assert result.decisions[14][2] == (45, 45)


def test_early_sym_start_fills_zeros():
    first = [carrier(h=[(16, 0)]) for _ in range(20)]
    second = [carrier(h=[(32, 0)]) for _ in range(32)]
    first[0] = first[0]._replace(sym_start=1)
    second[0] = second[0]._replace(sym_start=1)
    stream = [blank(), blank()] + first + second
    result = model.run([model.pack_column(column) for column in stream], [(16, 16, 2)] * 4)

    assert result.words == [0x01000000] * 16 + [0] * 16 + [0x04000000] * 32
    assert result.symbols == [(2, 0), (22, 32)]
    assert result.counts(len(stream)) == [54, 64, 2, 2, 1]


def test_configuration_set_follows_first_column():
    configs = [(16, 16, 2), (20, 17, 3), (16, 512, 1), (432, 433, 13)]
    stream = []
    for config_set, length in ((1, 57), (0, 32), (2, 512)):
        stream += [model.pack_column(blank(sym_start=1), config_set)]
        stream += [model.pack_column(blank(), 3)] * (length - 1)
    result = model.run(stream, configs)
    assert result.symbols == [(0, 0), (57, 57), (89, 89)]
    assert result.counts(len(stream)) == [601, 601, 3, 0, 0]


def test_outer_tie_at_largest_weight():
    # W = 2^17 puts the 16QAM threshold 128 * 81 * W above 2^30; the decision reaches
    # the neighbours through C_1 = j131200 and C_-1 = -j131200
    neighbour = carrier(modulation=0, h=[(64, 0)], y=[(5, -3)])
    strongest = carrier(modulation=1, h=[(-128, -128)] * 4, y=[(324, 0)] * 4, d=[(50, 0)])
    result = model.process_segment([neighbour, strongest, neighbour])
    assert result.w[1] == 1 << 17
    assert result.z[1] == (-128 * 81 << 17, 128 * 81 << 17)
    assert [decisions[1] for decisions in result.decisions] == [(-20, 61)] * 3
    assert result.z[0] == (-5381760, -4196864)
    assert result.z[2] == (10624640, 1051136)
    assert result.words == [0x10FC0FAE, 0xFF288D78, 0x100100A2]

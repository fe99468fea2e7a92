# Hand-checked values for the reference model

import numpy as np
import pytest

import amaryllis_model as model


def flat(value, size):
    return np.full((size, size), value, dtype=np.int64)


def run(command, window_value=500, source_value=500):
    return model.evaluate_block(command, flat(window_value, 48), flat(source_value, 16))


def offsets(result):
    fields = model.decode_result(result.result_word())
    return [(p["dx"], p["dy"]) for p in fields["precisions"]], [p["cost"] for p in fields["precisions"]]


# Predictor rounding

@pytest.mark.parametrize("shift, tie", [(6, 32), (4, 8), (3, 4), (2, 2)])
def test_rounding_tie_goes_towards_zero(shift, tie):
    assert model.round_mv(tie, shift) == 0
    assert model.round_mv(-tie, shift) == 0
    assert model.round_mv(3 * tie, shift) == 1
    assert model.round_mv(-3 * tie, shift) == -1


@pytest.mark.parametrize("shift, tie", [(6, 32), (4, 8), (3, 4), (2, 2)])
def test_rounding_just_past_tie(shift, tie):
    assert model.round_mv(tie + 1, shift) == 1
    assert model.round_mv(-tie - 1, shift) == -1


def test_exp_golomb_lengths():
    expected = {0: 1, 1: 3, -1: 3, 2: 5, -2: 5, 3: 5, -3: 5, 4: 7, -4: 7, 7: 7, 8: 9}
    for difference, length in expected.items():
        assert model.exp_golomb_length(difference) == length


# Filters

def test_filter_rows_sum_to_64():
    for coefficients in list(model.LUMA_8TAP.values()) + list(model.HALF_6TAP.values()):
        assert sum(coefficients) == 64


@pytest.mark.parametrize("precision, positions", [(2, (10, 12, 14, 70, 118)),
                                                  (3, (12, 13, 14, 15, 40, 115))])
def test_flat_window_predicts_itself(precision, positions):
    window = flat(700, 48)
    for x in positions:
        for y in positions:
            prediction = model.predict(window, x, y, model.filter_for(precision))
            assert (prediction == 700).all()


def literal_prediction(window, x, y, filters, i, j):
    xi, fx, yi, fy = x >> 2, x & 3, y >> 2, y & 3

    def horizontal(row):
        if fx == 0:
            return int(window[row][xi + j]) << 4
        return sum(c * int(window[row][xi + j + t - 3]) for t, c in enumerate(filters[fx]) if c) >> 2

    if fy == 0:
        value = horizontal(yi + i)
    else:
        value = sum(c * horizontal(yi + i + t - 3) for t, c in enumerate(filters[fy]) if c) >> 6
    return min(1023, max(0, (value + 8) >> 4))


def test_prediction_follows_the_formula_sample_by_sample():
    window = np.random.default_rng(7).integers(0, 1024, size=(48, 48))
    for precision, positions in ((2, (10, 12, 14, 118)), (3, (12, 13, 14, 15, 99, 115))):
        filters = model.filter_for(precision)
        for x in positions:
            for y in positions:
                prediction = model.predict(window, x, y, filters)
                for i, j in ((0, 0), (5, 11), (15, 15), (15, 0)):
                    assert prediction[i, j] == literal_prediction(window, x, y, filters, i, j)


@pytest.mark.parametrize("lowered, expected", [(0, 33247), (78, 32760)])
def test_eight_tap_sum_near_its_peak_predicts_1023(lowered, expected):
    # 1023 under the phase 2 taps' equal signs and 0 under unequal ones gives the largest P,
    # and one centre sample lowered by 78 gives the lowest P whose vertical sum with its
    # rounding constant passes 2^21
    taps = np.array(model.LUMA_8TAP[2])
    window = flat(500, 48)
    window[17:25, 20:28] = np.where(np.outer(taps, taps) > 0, 1023, 0)
    window[20, 23] -= lowered
    x, y = 4 * 18 + 2, 4 * 15 + 2
    assert model.intermediate(window, x, y, model.LUMA_8TAP)[5, 5] == expected
    assert model.predict(window, x, y, model.LUMA_8TAP)[5, 5] == 1023
    assert literal_prediction(window, x, y, model.LUMA_8TAP, 5, 5) == 1023


def test_flat_window_gives_zero_satd():
    result = run(model.Command(0, 0, 0, 0, 0, 0, lam=0, position=5))
    assert all(candidate.satd == [0, 0, 0, 0] for candidate in result.candidates)


def test_constant_residual_satd():
    # A constant residual of 3 has only the DC term, 64 * 3, per quadrant
    result = run(model.Command(0, 0, 0, 0, 0, 0, lam=0, position=0), source_value=503)
    assert result.candidates[0].satd == [48, 48, 48, 48]


# Window placement

def test_window_placement():
    assert model.start_in_window(0) == 64
    assert model.start_in_window(-32) == 32
    assert model.start_in_window(31) == 95
    assert model.four_sample_centre(-32) == 32
    assert model.four_sample_centre(31) == 96
    # a start of -8 quarter samples is a rounding tie and goes towards zero
    assert model.four_sample_centre(-8) == 64
    assert model.four_sample_centre(8) == 64


# Search

def test_equal_costs_keep_the_first_candidate():
    # Flat data and lambda 0 make every cost 0, so each precision keeps (-1, -1)
    result = run(model.Command(0, 0, 0, 0, 0, 0, lam=0, position=9))
    vectors, costs = offsets(result)
    assert vectors == [(-16, -16), (-20, -20), (-22, -22), (-23, -23)]
    assert costs == [0, 0, 0, 0]
    assert [best.sequence for best in result.block_best] == [0, 9, 18, 27]


def test_clamp_at_low_extreme():
    # Start 8.0 samples into the window, predictor pulling up and left
    command = model.Command(-32, -32, -220, -220, -220, -220, lam=10, position=0)
    result = run(command)
    vectors, costs = offsets(result)
    assert vectors == [(-16, -16), (-20, -20), (-22, -22), (-20, -20)]
    assert costs == [20, 60, 20, 100]
    quarter = result.candidates[27:]
    assert all((candidate.x, candidate.y) == (12, 12) for candidate in quarter)
    assert result.clamps() == (True, False, True, False)


def test_clamp_at_high_extreme():
    # Start 23.75 samples into the window, predictor pulling down and right
    command = model.Command(31, 31, 220, 220, 220, 220, lam=10, position=0)
    result = run(command)
    vectors, costs = offsets(result)
    assert vectors == [(17, 17), (21, 21), (23, 23), (20, 20)]
    assert costs == [20, 60, 20, 140]
    quarter = result.candidates[27:]
    assert all((candidate.x, candidate.y) == (115, 115) for candidate in quarter)
    assert result.clamps() == (False, True, False, True)


# Formats

def test_command_round_trip():
    command = model.Command(-2048, 2047, -8192, 8191, 5, -7, lam=1023, position=63)
    assert model.Command.decode(command.encode()) == command


def test_table_addresses():
    command = model.Command(0, 0, 0, 0, 0, 0, lam=0, position=(3 << 3) | 5)
    addresses = [address for address, _ in run(command).table_entries()]
    # block row 3, column 5: units 16 * 6 + 10, + 1, 16 * 7 + 10, + 1
    assert addresses[:4] == [106, 107, 122, 123]
    assert addresses[12:] == [0x300 | unit for unit in (106, 107, 122, 123)]


# Revision B

def test_revision_b_keeps_the_smaller_rate_term():
    # The interface's example: lambda 4, candidate 3 of SATD 92 and length 12 against candidate 7
    # of SATD 100 and length 10, both costing 140
    earlier = model.Candidate(sequence=12, x=0, y=0, clamped_x=0, clamped_y=0, satd=[23, 23, 23, 23],
                              length=12, block_cost=140, quadrant_costs=[71] * 4)
    later = model.Candidate(sequence=16, x=0, y=0, clamped_x=0, clamped_y=0, satd=[25, 25, 25, 25],
                            length=10, block_cost=140, quadrant_costs=[65] * 4)
    for revision, winner in (("A", earlier), ("B", later)):
        key = model.TIE_KEYS[revision]
        assert min((earlier, later), key=lambda c: (c.block_cost, key(c, 4))) is winner


def test_revision_b_with_lambda_zero_keeps_the_earlier():
    # Flat data and lambda 0: every cost is 0, and every rate term is 0 too
    command = model.Command(0, 0, 36, -52, 0, 0, lam=0, position=9)
    result_a = model.evaluate_block(command, flat(500, 48), flat(500, 16))
    result_b = model.evaluate_block(command, flat(500, 48), flat(500, 16), revision="B")
    assert [best.sequence for best in result_b.block_best] == [0, 9, 18, 27]
    assert result_b.result_word() == result_a.result_word()
    assert result_b.table_entries() == result_a.table_entries()


def test_revision_b_on_equal_rate_keeps_the_earlier():
    # Flat data with lambda 10: the cost is the rate, so equal costs have equal rate terms
    command = model.Command(0, 0, 0, 0, 0, 0, lam=10, position=9)
    result_b = model.evaluate_block(command, flat(500, 48), flat(500, 16), revision="B")
    quarter = result_b.candidates[27:]
    best = result_b.block_best[3]
    tied = [candidate.sequence for candidate in quarter if candidate.block_cost == best.cost]
    assert best.sequence == min(tied)


def test_clamp_flag_reads_zero_in_revision_a():
    command = model.Command(-32, -32, -220, -220, -220, -220, lam=10, position=0)
    result_a = run(command)
    result_b = model.evaluate_block(command, flat(500, 48), flat(500, 16), revision="B")
    assert result_a.clamps() == result_b.clamps() == (True, False, True, False)
    assert not result_a.clamp_flag() and result_b.clamp_flag()
    assert model.status_value(busy=0, clamp_flag=True, enable=1, revision="A") == 0x4
    assert model.status_value(busy=0, clamp_flag=True, enable=1, revision="B") == 0x6


def test_clamp_at_a_bound_is_no_clamp():
    # 12 is the quarter range's lower bound itself
    assert model.clamp(12, 12, 115) == (12, 0)
    assert model.clamp(11, 12, 115) == (12, -1)
    assert model.clamp(115, 12, 115) == (115, 0)
    assert model.clamp(116, 12, 115) == (115, 1)
    command = model.Command(0, 0, 0, 0, 0, 0, lam=0, position=0)
    assert not model.evaluate_block(command, flat(500, 48), flat(500, 16), revision="B").clamp_flag()

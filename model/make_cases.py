#!/usr/bin/env python3
"""Writes the testbench vectors in tests/cases from the reference model.

Each file is read by the testbench with $readmemh as 160-bit words. Word 0 is
a header, and block n occupies the 256 words from 256 * (n + 1), laid out as
in RECORD below. Every block is checked here for the property that its test
needs, so a file that exists always tests what its comments say.
"""

import argparse
import pathlib

import numpy as np

import amaryllis_model as model

HEADER_MAGIC = 0x414D4331
TRAILER_MAGIC = 0x424C4B00
STRIDE = 256
RECORD = {"command": 0, "window": 1, "source": 145, "result": 161,
          "entries": 162, "flags": 178, "trailer": 179, "result_b": 180, "entries_b": 181}


class Case:
    def __init__(self, note, command, window, source):
        self.note = note
        self.command = command
        self.window = np.asarray(window, dtype=np.int64)
        self.source = np.asarray(source, dtype=np.int64)
        self.result = model.evaluate_block(command, self.window, self.source)
        self.result_b = model.evaluate_block(command, self.window, self.source, revision="B")

    def outputs(self, **variant):
        result = model.evaluate_block(self.command, self.window, self.source, **variant)
        return result.result_word(), result.table_entries()

    def differs_under(self, **variant):
        return self.outputs(**variant) != (self.result.result_word(), self.result.table_entries())

    def revisions_differ(self):
        return ((self.result.result_word(), self.result.table_entries())
                != (self.result_b.result_word(), self.result_b.table_entries()))

    def differs_in_b_under(self, tie_key):
        variant = model.evaluate_block(self.command, self.window, self.source, tie_key=tie_key)
        return (variant.result_word(), variant.table_entries()) != (self.result_b.result_word(),
                                                                    self.result_b.table_entries())

    def assert_unsaturated(self):
        # The bench never depends on how a saturated block cost would compare
        worst = max(candidate.block_cost for candidate in self.result.candidates + self.result_b.candidates)
        assert worst < model.BLOCK_COST_MAX, (self.note, worst)


# Picture content

def smooth_texture(rng, size=model.WINDOW_SIZE, low=60, high=960, passes=3):
    field = rng.normal(size=(size + 8, size + 8))
    kernel = np.array([1, 4, 6, 4, 1], dtype=float) / 16
    for _ in range(passes):
        field = np.apply_along_axis(lambda row: np.convolve(row, kernel, mode="same"), 0, field)
        field = np.apply_along_axis(lambda row: np.convolve(row, kernel, mode="same"), 1, field)
    field = field[4:4 + size, 4:4 + size]
    field += 0.08 * rng.normal(size=field.shape) * field.std()
    field = (field - field.min()) / (field.max() - field.min())
    return np.rint(low + field * (high - low)).astype(np.int64)


def source_at(rng, window, x, y, noise=6):
    block = model.predict(window, x, y, model.LUMA_8TAP)
    block = block + rng.integers(-noise, noise + 1, size=block.shape)
    return np.clip(block, 0, model.SAMPLE_MAX)


def start_for(window_position, tile):
    """Absolute start, in quarter samples, that lands at window_position (32 to 95)."""
    return window_position + 64 * tile - 64


def textured_case(rng, note, position, start_x, start_y, lam, true_shift=24,
                  pred_a=None, pred_b=None, noise=6):
    window = smooth_texture(rng)
    true_x = int(np.clip(model.start_in_window(start_x) + rng.integers(-true_shift, true_shift + 1), 12, 115))
    true_y = int(np.clip(model.start_in_window(start_y) + rng.integers(-true_shift, true_shift + 1), 12, 115))
    source = source_at(rng, window, true_x, true_y, noise)
    if pred_a is None:
        pred_a = (4 * start_x + int(rng.integers(-120, 121)), 4 * start_y + int(rng.integers(-120, 121)))
    if pred_b is None:
        pred_b = (int(rng.integers(-8000, 8001)), int(rng.integers(-8000, 8001)))
    command = model.Command(start_x, start_y, *pred_a, *pred_b, lam=lam, position=position)
    return Case(note, command, window, source)


# Stream: ordinary traffic, no clamp anywhere

def stream_cases(rng, count, first_position):
    cases = []
    lambdas = [0, 4, 9, 16, 25, 40, 64, 100, 150, 1023]
    while len(cases) < count:
        tile_x, tile_y = rng.integers(-30, 31, size=2)
        start_x = start_for(int(rng.integers(40, 88)), int(tile_x))
        start_y = start_for(int(rng.integers(40, 88)), int(tile_y))
        lam = lambdas[len(cases) % len(lambdas)]
        case = textured_case(rng, f"stream, lambda {lam}", first_position + len(cases),
                             start_x, start_y, lam)
        if not any(case.result.clamps()):
            case.assert_unsaturated()
            cases.append(case)
    return cases


# Window extremes (design review O1)

def quarter_clamp(low, high):
    return model.CLAMP[:3] + ((low, high),)


def extreme_cases(rng, first_position):
    # Starts 8.0 or 23.75 samples into the window, with the picture match two samples past the
    # quarter clamp, so that a range one off on either side changes the result
    window_start = {"low": 32, "high": 95}
    target = {"low": 8, "high": 120}
    wrong_ranges = {"low": [quarter_clamp(13, 115)],
                    "high": [quarter_clamp(12, 114), quarter_clamp(12, 116)]}
    wanted = [("x", "low", None), ("x", "high", None), ("y", None, "low"),
              ("y", None, "high"), ("x and y", "low", "low"), ("x and y", "high", "high")]
    cases = []
    for axes, side_x, side_y in wanted:
        expected = (side_x == "low", side_x == "high", side_y == "low", side_y == "high")
        side = side_x or side_y
        for _ in range(400):
            window_x = window_start[side_x] if side_x else int(rng.integers(40, 88))
            window_y = window_start[side_y] if side_y else int(rng.integers(40, 88))
            start_x = start_for(window_x, int(rng.integers(-20, 21)))
            start_y = start_for(window_y, int(rng.integers(-20, 21)))
            target_x = target[side_x] if side_x else window_x
            target_y = target[side_y] if side_y else window_y
            window = smooth_texture(rng)
            source = source_at(rng, window, target_x, target_y)
            pred_a = (4 * (target_x - model.window_offset(start_x)), 4 * (target_y - model.window_offset(start_y)))
            command = model.Command(start_x, start_y, *pred_a, 8000, -8000,
                                    lam=int(rng.integers(1, 30)), position=first_position + len(cases))
            case = Case(f"clamp, {axes} {side}", command, window, source)
            if case.result.clamps() == expected and all(
                    case.differs_under(clamp_ranges=ranges) for ranges in wrong_ranges[side]):
                case.assert_unsaturated()
                cases.append(case)
                break
        else:
            raise RuntimeError(f"no case clamps at {axes} {side}")
    return cases


# Predictor rounding ties (design review O2)

def tie_rounding(sign):
    """The specified rounding, except that exact ties of one sign go away from zero."""
    def rounding(value, shift):
        half = 1 << (shift - 1)
        is_tie = value % (1 << shift) == half
        if is_tie and (value >= 0) == (sign > 0):
            return (value + half) >> shift if value >= 0 else -((-value + half) >> shift)
        return model.round_mv(value, shift)
    return rounding


def rounding_tie_cases(rng, first_position):
    cases = []
    for precision, shift in enumerate(model.ROUNDING_SHIFT):
        for _ in range(400):
            start_x = start_for(int(rng.integers(44, 84)), int(rng.integers(4, 28)))
            start_y = start_for(int(rng.integers(44, 84)), int(rng.integers(-28, -4)))
            lam = int(rng.integers(20, 200))
            draft = textured_case(rng, "", first_position + len(cases), start_x, start_y, lam,
                                  pred_b=(8000, 8000))
            best = draft.result.block_best[precision].candidate
            units_x = (4 * (best.x - draft.result.offset_x)) >> shift
            units_y = (4 * (best.y - draft.result.offset_y)) >> shift
            half = 1 << (shift - 1)
            command = draft.command
            command.pred_a_x = units_x * (1 << shift) + half
            command.pred_a_y = units_y * (1 << shift) + half
            if command.pred_a_x < 0 or command.pred_a_y >= 0:
                continue
            case = Case(f"{model.PRECISIONS[precision]} rounding ties: predictor A x {command.pred_a_x} "
                        f"(positive), y {command.pred_a_y} (negative)", command, draft.window, draft.source)
            if case.differs_under(rounding=tie_rounding(+1)) and case.differs_under(rounding=tie_rounding(-1)):
                case.assert_unsaturated()
                cases.append(case)
                break
        else:
            raise RuntimeError(f"no discriminating tie at shift {shift}")
    return cases


# Equal-cost last candidate across a lambda change (design review O4)

def last_candidate_tie(case):
    quarter = case.result.block_best[3]
    last = case.result.candidates[35]
    return last.block_cost == quarter.cost and quarter.sequence < 35


def later_wins(candidate, lam):
    return (-candidate.sequence,)


def lambda_pair_cases(rng, first_position, pairs=2):
    cases = []
    for _ in range(pairs):
        for _ in range(2000):
            start_x = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
            start_y = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
            level = int(rng.integers(100, 900))
            spread = 40
            pred_a = (4 * start_x + int(rng.integers(-spread, spread + 1)), 4 * start_y + int(rng.integers(-spread, spread + 1)))
            pred_b = (4 * start_x + int(rng.integers(-spread, spread + 1)), 4 * start_y + int(rng.integers(-spread, spread + 1)))
            command = model.Command(start_x, start_y, *pred_a, *pred_b, lam=5, position=first_position + len(cases))
            case = Case("lambda 5, last candidate ties with the best", command,
                        np.full((48, 48), level), np.full((16, 16), level))
            if last_candidate_tie(case) and case.differs_under(tie_key=later_wins):
                break
        else:
            raise RuntimeError("no lambda 5 block with a tied last candidate")
        cases.append(case)

        level = int(rng.integers(100, 900))
        command = model.Command(start_x + 37, start_y - 21, pred_b[0] - 100, pred_b[1] + 50, *pred_a,
                                lam=0, position=first_position + len(cases))
        case = Case("lambda 0 after lambda 5, every candidate ties", command,
                    np.full((48, 48), level), np.full((16, 16), level + 3))
        assert last_candidate_tie(case) and case.differs_under(tie_key=later_wins)
        cases.append(case)
    return cases


# Equal costs across precisions (design review L4)

def equal_precision_costs(case):
    costs = [best.cost for best in case.result.block_best]
    return len(set(costs)) < len(costs)


def cross_precision_cases(rng, first_position):
    cases = []

    # Flat data and lambda 0: every cost is 0
    command = model.Command(start_for(60, 3), start_for(71, -2), 0, 0, 0, 0, lam=0, position=first_position)
    cases.append(Case("flat, lambda 0: all costs 0 in every precision", command,
                      np.full((48, 48), 512), np.full((16, 16), 512)))

    # Flat data with a constant residual: the SATD is 192 everywhere and the rate decides
    for _ in range(4000):
        start_x = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        start_y = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        pred_a = (4 * start_x + int(rng.integers(-60, 61)), 4 * start_y + int(rng.integers(-60, 61)))
        command = model.Command(start_x, start_y, *pred_a, -8000, 8000, lam=7, position=first_position + 1)
        case = Case("flat with residual 3, lambda 7: equal costs in two or more precisions",
                    command, np.full((48, 48), 300), np.full((16, 16), 303))
        if equal_precision_costs(case):
            cases.append(case)
            break
    else:
        raise RuntimeError("no flat block with equal costs across precisions")

    # Texture: a lambda chosen so that two precisions tie with different SATD and length
    for _ in range(300):
        start_x = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        start_y = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        draft = textured_case(rng, "", first_position + 2, start_x, start_y, lam=8, noise=20)
        found = None
        bests = draft.result.block_best
        for p in range(4):
            for q in range(p + 1, 4):
                satd_p = sum(bests[p].candidate.satd)
                satd_q = sum(bests[q].candidate.satd)
                length_step = bests[q].candidate.length - bests[p].candidate.length
                if length_step and (satd_p - satd_q) % length_step == 0:
                    lam = (satd_p - satd_q) // length_step
                    if 1 <= lam <= 1023:
                        found = lam
        if found is None:
            continue
        command = draft.command
        command.lam = found
        case = Case(f"texture, lambda {found}: two precisions tie with different SATD and length",
                    command, draft.window, draft.source)
        bests = case.result.block_best
        ties = [(p, q) for p in range(4) for q in range(p + 1, 4)
                if bests[p].cost == bests[q].cost and bests[p].candidate.length != bests[q].candidate.length]
        if ties:
            case.assert_unsaturated()
            cases.append(case)
            break
    else:
        raise RuntimeError("no textured cross-precision tie")
    return cases


# Filter trees: the source is the exact prediction of one candidate

def picture(kind, rng):
    size = model.WINDOW_SIZE
    row, column = np.mgrid[0:size, 0:size]
    if kind == "uniform noise":
        return rng.integers(0, model.SAMPLE_MAX + 1, size=(size, size))
    if kind == "samples 0 and 1023 in a texture":
        # Pure 0 and 1023 noise lets the four-sample costs saturate, so half the samples stay texture
        extremes = model.SAMPLE_MAX * rng.integers(0, 2, size=(size, size))
        return np.where(rng.random((size, size)) < 0.5, extremes, smooth_texture(rng))
    # A clean checkerboard ties phase 1 with phase 3, so the squares carry a little noise
    dark = rng.integers(0, 24, size=(size, size))
    bright = rng.integers(model.SAMPLE_MAX - 23, model.SAMPLE_MAX + 1, size=(size, size))
    return np.where((row + column) & 1, bright, dark)


def exact_match(case, precision, phase_x, phase_y):
    """The precision's best costs 0, no other candidate of it ties, and it sits at the phases.
    Any error in that prediction then raises its cost to at least 2 and shows in the result."""
    best = case.result.block_best[precision]
    ties = [candidate for candidate in case.result.candidates[9 * precision:9 * precision + 9]
            if candidate.block_cost == best.cost]
    return (best.cost == 0 and len(ties) == 1
            and (best.candidate.x & 3, best.candidate.y & 3) == (phase_x, phase_y))


def filter_cases(rng, first_position):
    wanted = [(3, phase_x, phase_y) for phase_y in range(4) for phase_x in range(4) if phase_x or phase_y]
    wanted += [(2, 2, 0), (2, 0, 2), (2, 2, 2)]
    kinds = ["uniform noise", "samples 0 and 1023 in a texture", "checkerboard near 0 and 1023"]
    cases = []
    for kind in kinds:
        for precision, phase_x, phase_y in wanted:
            for _ in range(400):
                start_x = start_for(int(rng.integers(40, 88)), int(rng.integers(-20, 21)))
                start_y = start_for(int(rng.integers(40, 88)), int(rng.integers(-20, 21)))
                centre_x = model.four_sample_centre(start_x) + int(rng.integers(-3, 4))
                centre_y = model.four_sample_centre(start_y) + int(rng.integers(-3, 4))
                true_x = centre_x - (centre_x & 3) + phase_x
                true_y = centre_y - (centre_y & 3) + phase_y
                window = picture(kind, rng)
                source = model.predict(window, true_x, true_y, model.filter_for(precision))
                pred_a = (4 * (true_x - model.window_offset(start_x)), 4 * (true_y - model.window_offset(start_y)))
                command = model.Command(start_x, start_y, *pred_a, -8000, 8000, lam=0,
                                        position=first_position + len(cases))
                case = Case(f"{kind}, exact {model.PRECISIONS[precision]} match at phases "
                            f"({phase_x}, {phase_y})", command, window, source)
                worst = max(candidate.block_cost for candidate in case.result.candidates)
                if (exact_match(case, precision, phase_x, phase_y) and not any(case.result.clamps())
                        and worst < model.BLOCK_COST_MAX):
                    cases.append(case)
                    break
            else:
                raise RuntimeError(f"no exact {kind} match at precision {precision}, phases ({phase_x}, {phase_y})")
    cases += peak_sum_cases(first_position + len(cases))
    return cases


# 8-tap sum at phases (2, 2) near the top of its range

# The sign pattern gives the largest P of the 8-tap filter, 33247. With its rounding constant
# the vertical sum then passes 2^21, so a 22-bit signed sum would wrap, and 32760 is the
# lowest P at which it does.
PEAK_SUM = 33247
EDGE_SUM = 32760
PEAK_SEED = 2202


def sign_pattern():
    """1023 where the two phase 2 taps have the same sign, 0 where they differ."""
    taps = np.array(model.LUMA_8TAP[2])
    return np.where(np.outer(taps, taps) > 0, model.SAMPLE_MAX, 0)


def peak_sum_case(rng, position, start_x, start_y, target_x, target_y, row, column, wanted):
    """An exact quarter match at (target_x, target_y) whose output (row, column) has P = wanted.
    The sign pattern fills that sample's 8x8 support and a smooth texture the rest of the window."""
    first_row = (target_y >> 2) + row - 3
    first_column = (target_x >> 2) + column - 3
    centre = (first_row + 3, first_column + 3)
    for _ in range(200):
        window = smooth_texture(rng)
        window[first_row:first_row + 8, first_column:first_column + 8] = sign_pattern()
        while model.intermediate(window, target_x, target_y, model.LUMA_8TAP)[row, column] > wanted:
            window[centre] -= 1
        source = model.predict(window, target_x, target_y, model.LUMA_8TAP)
        pred_a = (4 * (target_x - model.window_offset(start_x)), 4 * (target_y - model.window_offset(start_y)))
        command = model.Command(start_x, start_y, *pred_a, -8000, 8000, lam=0, position=position)
        case = Case(f"exact quarter match at phases (2, 2), ({target_x}, {target_y}), with P = {wanted} at "
                    f"output ({row}, {column}): sign pattern at window rows {first_row} to {first_row + 7}, "
                    f"columns {first_column} to {first_column + 7}, centre sample {window[centre]}",
                    command, window, source)
        best = case.result.block_best[3].candidate
        if exact_match(case, 3, 2, 2) and (best.x, best.y) == (target_x, target_y):
            break
    else:
        raise RuntimeError(f"no smooth field makes ({target_x}, {target_y}) the quarter best")

    support_sum = model.intermediate(window, target_x, target_y, model.LUMA_8TAP)[row, column]
    assert support_sum == wanted, (case.note, support_sum)
    assert source[row, column] == model.SAMPLE_MAX
    assert case.result.block_best[3].cost == 0 and case.result_b.block_best[3].cost == 0
    assert case.result_b.block_best[3].candidate.sequence == best.sequence
    assert not any(case.result.clamps())
    case.assert_unsaturated()
    return case


def peak_sum_cases(first_position):
    # These blocks draw from a fixed generator of their own, so the shared one's sequence
    # and every other case stay the same
    rng = np.random.default_rng(PEAK_SEED)

    # The four-sample centre lies half a sample from the target in each component, so the
    # integer search ends next to it, the half search can reach it and the quarter search
    # starts from it.
    blocks = (
        # start in the window x, y; target minus four-sample centre x, y; output row, column; P
        (45, 83, 2, -2, 6, 9, EDGE_SUM),
        (77, 58, -2, 2, 11, 4, PEAK_SUM),
    )
    cases = []
    for window_x, window_y, offset_x, offset_y, row, column, wanted in blocks:
        start_x = start_for(window_x, 6)
        start_y = start_for(window_y, -9)
        target_x = model.four_sample_centre(start_x) + offset_x
        target_y = model.four_sample_centre(start_y) + offset_y
        cases.append(peak_sum_case(rng, first_position + len(cases), start_x, start_y,
                                   target_x, target_y, row, column, wanted))
    return cases


# Table ordering: two blocks for one position, and a neighbour in the same banks

def table_cases(rng, position):
    while True:
        start_x = start_for(int(rng.integers(44, 84)), 5)
        start_y = start_for(int(rng.integers(44, 84)), -7)
        first = textured_case(rng, f"table, position {position}, first block", position, start_x, start_y, 30)
        second = textured_case(rng, f"table, position {position}, second block", position, start_x + 3, start_y - 5, 60)
        entries_first = dict(first.result.table_entries())
        entries_second = dict(second.result.table_entries())
        if all(entries_first[address] != entries_second[address] for address in entries_first):
            break
    neighbour = textured_case(rng, f"table, position {position + 1}, same banks", position + 1,
                              start_x - 9, start_y + 2, 12)
    return [first, second, neighbour]


# Revision B tie-break: equal block costs with different rate terms

def wrong_tie_rules():
    """Tie rules that a faulty Revision B could follow, each with the case property that shows it."""
    return {
        "the earlier candidate (Revision A)": lambda candidate, lam: (candidate.sequence,),
        "the larger rate term": lambda candidate, lam: (-lam * candidate.length, candidate.sequence),
        "the shorter length whatever lambda": lambda candidate, lam: (candidate.length, candidate.sequence),
        "the smaller rate term, then the later": lambda candidate, lam: (lam * candidate.length, -candidate.sequence),
    }


def rate_tie_at(case, precision):
    """Precision's block best in B is a later candidate that ties an earlier one in cost with a
    smaller rate term, and both revisions agree on every earlier precision."""
    a, b = case.result, case.result_b
    if any(a.block_best[p].sequence != b.block_best[p].sequence for p in range(precision)):
        return False
    best_a, best_b = a.block_best[precision], b.block_best[precision]
    lam = case.command.lam
    return (best_a.cost == best_b.cost and best_b.sequence > best_a.sequence
            and lam * best_b.candidate.length < lam * best_a.candidate.length)


def rate_tie_case(rng, precision, position, last_sequence=None):
    """A textured block with a lambda tuned so that, in the precision, a later candidate with a
    smaller rate term ties the best in cost (the later one being last_sequence if given)."""
    rules = wrong_tie_rules()
    wanted_rules = ["the earlier candidate (Revision A)", "the larger rate term"]
    for _ in range(6000):
        start_x = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        start_y = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        draft = textured_case(rng, "", position, start_x, start_y, lam=int(rng.integers(1, 12)),
                              true_shift=12, noise=20)
        candidates = draft.result.candidates[9 * precision:9 * precision + 9]
        lambdas = set()
        for earlier in candidates:
            for later in candidates:
                if last_sequence is not None and later.sequence != last_sequence:
                    continue
                steps = earlier.length - later.length
                gain = sum(later.satd) - sum(earlier.satd)
                if later.sequence > earlier.sequence and steps > 0 and gain > 0 and gain % steps == 0:
                    lambdas.add(gain // steps)
        for lam in sorted(value for value in lambdas if 1 <= value <= 1023):
            command = draft.command
            command.lam = lam
            case = Case(f"{model.PRECISIONS[precision]} tie: lambda {lam}, a later candidate with a smaller "
                        f"rate term ties the best", command, draft.window, draft.source)
            best = case.result_b.block_best[precision]
            if (rate_tie_at(case, precision) and not any(case.result.clamps() + case.result_b.clamps())
                    and (last_sequence is None or best.sequence == last_sequence)
                    and all(case.differs_in_b_under(rules[name]) for name in wanted_rules)):
                case.assert_unsaturated()
                return case
    raise RuntimeError(f"no rate-term tie in {model.PRECISIONS[precision]} precision")


def flat_lambda_zero_case(position, start_x, start_y, level, note):
    """Lambda 0 on flat data: every candidate ties, and predictor A sits on the last candidate, so
    the last compare would go the other way under any rule that looks at the length."""
    probe = model.Command(start_x, start_y, 0, 0, 0, 0, lam=0, position=position)
    flat = Case("", probe, np.full((48, 48), level), np.full((16, 16), level + 2))
    last = flat.result_b.candidates[35]
    absolute_x = last.x - flat.result_b.offset_x
    absolute_y = last.y - flat.result_b.offset_y
    command = model.Command(start_x, start_y, 4 * absolute_x, 4 * absolute_y, -8000, 8000, lam=0, position=position)
    case = Case(note, command, np.full((48, 48), level), np.full((16, 16), level + 2))
    quarter = case.result_b.candidates[27:]
    assert not case.revisions_differ() and case.result_b.block_best[3].sequence == 27
    assert last.block_cost == case.result_b.block_best[3].cost
    assert all(candidate.length > case.result_b.candidates[35].length for candidate in quarter[:-1])
    assert case.differs_in_b_under(wrong_tie_rules()["the shorter length whatever lambda"])
    return case


def tie_break_cases(rng, first_position):
    cases = []
    rules = wrong_tie_rules()

    for precision in range(4):
        cases.append(rate_tie_case(rng, precision, first_position + len(cases)))

    cases.append(flat_lambda_zero_case(first_position + len(cases), start_for(52, -6), start_for(77, 9),
                                       int(rng.integers(100, 900)),
                                       "lambda 0, flat: every candidate ties with a rate term of 0"))

    # equal rate terms too: flat data and lambda 9, so the shortest candidates tie on both
    for _ in range(2000):
        start_x = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        start_y = start_for(int(rng.integers(44, 84)), int(rng.integers(-20, 21)))
        pred_a = (4 * start_x + int(rng.integers(-400, 401)), 4 * start_y + int(rng.integers(-400, 401)))
        command = model.Command(start_x, start_y, *pred_a, 8000, -8000, lam=9, position=first_position + len(cases))
        case = Case("lambda 9, flat: candidates of equal cost and equal rate term, the earlier stays", command,
                    np.full((48, 48), 400), np.full((16, 16), 396))
        if case.differs_in_b_under(rules["the smaller rate term, then the later"]):
            cases.append(case)
            break
    else:
        raise RuntimeError("no flat block with equal rate terms at the best")

    # Back to back, the first block decides a tie in its last compare, which runs while the second
    # block's first candidate waits. A lambda taken from the wrong block changes that compare.
    tuned = rate_tie_case(rng, 3, first_position + len(cases), last_sequence=35)
    tuned.note = f"quarter tie at the last candidate, lambda {tuned.command.lam}, followed by lambda 0"
    cases.append(tuned)
    cases.append(flat_lambda_zero_case(first_position + len(cases), start_for(70, 3), start_for(41, -12),
                                       int(rng.integers(100, 900)), "lambda 0 after a tuned lambda"))
    cases.append(flat_lambda_zero_case(first_position + len(cases), start_for(47, 11), start_for(83, 2),
                                       int(rng.integers(100, 900)),
                                       "lambda 0, the last candidate ties and is the shortest, followed by a tuned lambda"))
    tuned = rate_tie_case(rng, 3, first_position + len(cases), last_sequence=35)
    tuned.note = f"quarter tie at the last candidate, lambda {tuned.command.lam}, after lambda 0"
    cases.append(tuned)
    return cases


# Output

def write_cases(path, cases, title):
    lines = ["// Written by model/make_cases.py from the reference model. Regenerate rather than edit.",
             f"// {title}",
             "@0",
             f"{(STRIDE << 48) | (len(cases) << 32) | HEADER_MAGIC:040x}"]
    for index, case in enumerate(cases):
        result = case.result
        words = {
            "command": [case.command.encode()],
            "window": model.window_beats(case.window),
            "source": model.source_beats(case.source),
            "result": [result.result_word()],
            "entries": [(address << 64) | entry for address, entry in result.table_entries()],
            "flags": [sum(bit << n for n, bit in enumerate(result.clamps() + case.result_b.clamps()))],
            "trailer": [TRAILER_MAGIC | (index & 0xFF)],
            "result_b": [case.result_b.result_word()],
            "entries_b": [(address << 64) | entry for address, entry in case.result_b.table_entries()],
        }
        lines.append(f"// block {index}: {case.note}")
        for name, offset in RECORD.items():
            lines.append(f"@{STRIDE * (index + 1) + offset:x}")
            lines += [f"{word:040x}" for word in words[name]]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", default=pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases",
                        type=pathlib.Path)
    parser.add_argument("--seed", type=int, default=2024)
    arguments = parser.parse_args()
    rng = np.random.default_rng(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)

    # Positions differ between and within files, so table entries never collide in a run
    write_cases(arguments.out / "stream.hex", stream_cases(rng, 16, 0),
                "Ordinary blocks, starts 10 to 21.75 samples into the window, no clamp")
    corners = extreme_cases(rng, 16)
    corners += rounding_tie_cases(rng, 16 + len(corners))
    corners += lambda_pair_cases(rng, 16 + len(corners))
    corners += cross_precision_cases(rng, 16 + len(corners))
    write_cases(arguments.out / "corners.hex", corners,
                "Window extremes, predictor rounding ties, lambda 5 and 0 pairs, equal costs across precisions")
    write_cases(arguments.out / "table.hex", table_cases(rng, 48),
                "Two blocks for one position and a neighbour in the same table banks")
    write_cases(arguments.out / "filters.hex", filter_cases(rng, 0),
                "Exact matches at every phase of both filter sets on noise, extreme and checkerboard pictures, "
                "and at 8-tap phases (2, 2) with P at 32760 and 33247")
    write_cases(arguments.out / "revision_b.hex", tie_break_cases(rng, 0),
                "Revision B tie-break: equal costs with different rate terms in every precision, lambda 0, "
                "equal rate terms, and lambda 5 and 0 back to back")


if __name__ == "__main__":
    main()

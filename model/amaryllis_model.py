"""Bit-exact reference model of Amaryllis-FME at its ports.

It decodes the command, places the window, searches four precisions of nine
candidates and packs the result record and the sixteen cost table entries.
Every value here is what the ports show, so the testbench compares bit for bit.
"""

from dataclasses import dataclass, field

import numpy as np

# Search order and geometry
PRECISIONS = ("four-sample", "integer", "half", "quarter")
STEP = (16, 4, 2, 1)
ROUNDING_SHIFT = (6, 4, 3, 2)
CLAMP = ((0, 128), (0, 128), (10, 118), (12, 115))
OFFSETS = ((-1, -1), (0, -1), (1, -1),
           (-1, 0), (0, 0), (1, 0),
           (-1, 1), (0, 1), (1, 1))

WINDOW_SIZE = 48
BLOCK_SIZE = 16
WINDOW_BEATS = 144
SOURCE_BEATS = 16
SAMPLE_MAX = 1023
BLOCK_COST_MAX = 262143

# Luma interpolation filter coefficients, taps at -3 to +4, by quarter phase.
# ITU-T H.266, section 8.5.6.3.2 (luma interpolation filter coefficients):
# the 8-tap rows at 1/16 positions 4, 8 and 12, and the hpelIfIdx = 1 row at
# position 8, the 6-tap smoothing filter used for half precision.
LUMA_8TAP = {
    1: (-1, 4, -10, 58, 17, -5, 1, 0),
    2: (-1, 4, -11, 40, 40, -11, 4, -1),
    3: (0, 1, -5, 17, 58, -10, 4, -1),
}
HALF_6TAP = {
    2: (0, 3, 9, 20, 20, 9, 3, 0),
}

# Sylvester order; the sum of magnitudes does not depend on the row order
HADAMARD_8 = np.array([[1]], dtype=np.int64)
for _ in range(3):
    HADAMARD_8 = np.block([[HADAMARD_8, HADAMARD_8], [HADAMARD_8, -HADAMARD_8]])


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_field(value, bits):
    assert -(1 << (bits - 1)) <= value < (1 << (bits - 1)), (value, bits)
    return value & ((1 << bits) - 1)


# Command

@dataclass
class Command:
    start_x: int
    start_y: int
    pred_a_x: int
    pred_a_y: int
    pred_b_x: int
    pred_b_y: int
    lam: int
    position: int

    def encode(self):
        word = to_field(self.start_x, 12)
        word |= to_field(self.start_y, 12) << 12
        word |= to_field(self.pred_a_x, 14) << 24
        word |= to_field(self.pred_a_y, 14) << 38
        word |= to_field(self.pred_b_x, 14) << 52
        word |= to_field(self.pred_b_y, 14) << 66
        assert 0 <= self.lam <= 1023 and 0 <= self.position <= 63
        word |= self.lam << 80
        word |= self.position << 90
        return word

    @classmethod
    def decode(cls, word):
        return cls(start_x=to_signed(word, 12),
                   start_y=to_signed(word >> 12, 12),
                   pred_a_x=to_signed(word >> 24, 14),
                   pred_a_y=to_signed(word >> 38, 14),
                   pred_b_x=to_signed(word >> 52, 14),
                   pred_b_y=to_signed(word >> 66, 14),
                   lam=(word >> 80) & 0x3FF,
                   position=(word >> 90) & 0x3F)


# Window placement, all in quarter samples unless named otherwise

def tile_origin(start):
    """Integer part of the start, rounded to a multiple of 16 samples."""
    integer_part = start >> 2
    return ((integer_part + 8) >> 4) * 16


def window_offset(start):
    """Window coordinate minus absolute coordinate, in quarter samples."""
    return -4 * (tile_origin(start) - 16)


def start_in_window(start):
    return start + window_offset(start)


def four_sample_centre(start):
    """The start rounded to a multiple of 16 quarter samples, in window coordinates."""
    centre = ((start + 8 - (1 if start >= 0 else 0)) >> 4) << 4
    return centre + window_offset(start)


# Prediction

def filter_for(precision):
    return HALF_6TAP if precision == 2 else LUMA_8TAP


def _taps(coefficients):
    return [(t - 3, c) for t, c in enumerate(coefficients) if c != 0]


def predict(window, x, y, filters):
    """16x16 prediction at window position (x, y) in quarter samples."""
    return np.clip((intermediate(window, x, y, filters) + 8) >> 4, 0, SAMPLE_MAX)


def intermediate(window, x, y, filters):
    """P(i, j) of the 16x16 prediction, before its rounding and clip to 10 bits."""
    xi, fx = x >> 2, x & 3
    yi, fy = y >> 2, y & 3
    vertical_taps = _taps(filters[fy]) if fy else [(0, 1)]
    first_row = yi + vertical_taps[0][0]
    last_row = yi + BLOCK_SIZE - 1 + vertical_taps[-1][0]
    assert 0 <= first_row and last_row < WINDOW_SIZE, "rows outside the window"
    rows = window[first_row:last_row + 1]

    # horizontal pass, H(r, j)
    if fx == 0:
        assert 0 <= xi and xi + BLOCK_SIZE <= WINDOW_SIZE, "columns outside the window"
        horizontal = rows[:, xi:xi + BLOCK_SIZE] << 4
    else:
        horizontal = np.zeros((rows.shape[0], BLOCK_SIZE), dtype=np.int64)
        for shift, coefficient in _taps(filters[fx]):
            first = xi + shift
            assert 0 <= first and first + BLOCK_SIZE <= WINDOW_SIZE, "columns outside the window"
            horizontal += coefficient * rows[:, first:first + BLOCK_SIZE]
        horizontal >>= 2

    # vertical pass, P(i, j)
    if fy == 0:
        vertical = horizontal
    else:
        vertical = np.zeros((BLOCK_SIZE, BLOCK_SIZE), dtype=np.int64)
        for shift, coefficient in vertical_taps:
            first = yi + shift - first_row
            vertical += coefficient * horizontal[first:first + BLOCK_SIZE]
        vertical >>= 6

    return vertical


# Distortion

def quadrant_satd(source, prediction):
    """SATD of each 8x8 quadrant in the order top-left, top-right, bottom-left, bottom-right."""
    residual = source.astype(np.int64) - prediction
    result = []
    for quadrant in range(4):
        row, column = 8 * (quadrant >> 1), 8 * (quadrant & 1)
        block = residual[row:row + 8, column:column + 8]
        transformed = HADAMARD_8 @ block @ HADAMARD_8
        result.append(int((np.abs(transformed).sum() + 2) >> 2))
    return result


# Rate

def round_mv(value, shift):
    """Motion vector rounding of ITU-T H.266, section 8.5.2.14: a tie rounds towards zero."""
    return (value + (1 << (shift - 1)) - (1 if value >= 0 else 0)) >> shift


def exp_golomb_length(difference):
    """Length of the signed Exp-Golomb code of one vector-difference component."""
    code_number = 2 * difference - 1 if difference > 0 else -2 * difference
    return 2 * ((code_number + 1).bit_length() - 1) + 1


def vector_difference_length(vector_x, vector_y, command, precision, rounding=round_mv):
    """Smaller length over the two predictors. Vectors are absolute, in quarter samples."""
    shift = ROUNDING_SHIFT[precision]
    units_x = (4 * vector_x) >> shift
    units_y = (4 * vector_y) >> shift
    lengths = []
    for pred_x, pred_y in ((command.pred_a_x, command.pred_a_y),
                           (command.pred_b_x, command.pred_b_y)):
        lengths.append(exp_golomb_length(units_x - rounding(pred_x, shift))
                       + exp_golomb_length(units_y - rounding(pred_y, shift)))
    return min(lengths)


# Search

@dataclass
class Candidate:
    sequence: int
    x: int
    y: int
    clamped_x: int
    clamped_y: int
    satd: list
    length: int
    block_cost: int
    quadrant_costs: list


@dataclass
class Best:
    cost: int
    sequence: int
    candidate: Candidate
    tie: tuple = ()


@dataclass
class BlockResult:
    command: Command
    revision: str
    offset_x: int
    offset_y: int
    candidates: list = field(default_factory=list)
    block_best: list = field(default_factory=list)
    quadrant_best: list = field(default_factory=list)

    def result_word(self):
        # We compare full costs in the trackers and saturate only the record. The cases stay
        # below the saturation, so the bench does not rest on this reading.
        word = self.command.position
        for precision, best in enumerate(self.block_best):
            base = 6 + 30 * precision
            word |= to_field(best.candidate.x - self.offset_x - self.command.start_x, 6) << base
            word |= to_field(best.candidate.y - self.offset_y - self.command.start_y, 6) << (base + 6)
            word |= min(best.cost, BLOCK_COST_MAX) << (base + 12)
        return word

    def table_entries(self):
        """The sixteen (address, entry) pairs that the block leaves in the table."""
        row, column = self.command.position >> 3, self.command.position & 7
        entries = []
        for precision in range(4):
            for quadrant in range(4):
                best = self.quadrant_best[precision][quadrant]
                unit = 16 * (2 * row + (quadrant >> 1)) + 2 * column + (quadrant & 1)
                entry = best.cost
                entry |= to_field(best.candidate.x - self.offset_x, 13) << 18
                entry |= to_field(best.candidate.y - self.offset_y, 13) << 31
                entry |= best.candidate.length << 44
                entries.append(((precision << 8) | unit, entry))
        return entries

    def clamps(self):
        """Which window edges clamped a candidate: (x low, x high, y low, y high)."""
        flags = [False] * 4
        for candidate in self.candidates:
            flags[0] |= candidate.clamped_x < 0
            flags[1] |= candidate.clamped_x > 0
            flags[2] |= candidate.clamped_y < 0
            flags[3] |= candidate.clamped_y > 0
        return tuple(flags)

    def clamp_flag(self):
        """Status bit 1 after this block, in a run from reset where no earlier block clamped."""
        return self.revision == "B" and any(self.clamps())


def clamp(value, low, high):
    """The clamped value and the side it was clamped on (-1, 0 or 1)."""
    if value < low:
        return low, -1
    if value > high:
        return high, 1
    return value, 0


# Tie-break on equal cost, as the part of the tracker key after the cost. Revision A keeps the
# earlier candidate. Revision B keeps the smaller rate term (lambda times length), then the earlier.
TIE_KEYS = {
    "A": lambda candidate, lam: (candidate.sequence,),
    "B": lambda candidate, lam: (lam * candidate.length, candidate.sequence),
}


def evaluate_block(command, window, source, revision="A", rounding=round_mv, tie_key=None, clamp_ranges=CLAMP):
    """Run the whole search. rounding, tie_key and clamp_ranges exist only so that
    the case generator can show that a case tells the specified rule from a wrong one."""
    if tie_key is None:
        tie_key = TIE_KEYS[revision]
    window = np.asarray(window, dtype=np.int64)
    source = np.asarray(source, dtype=np.int64)
    assert window.shape == (WINDOW_SIZE, WINDOW_SIZE) and source.shape == (BLOCK_SIZE, BLOCK_SIZE)

    result = BlockResult(command=command, revision=revision,
                         offset_x=window_offset(command.start_x),
                         offset_y=window_offset(command.start_y))
    centre_x = four_sample_centre(command.start_x)
    centre_y = four_sample_centre(command.start_y)

    for precision in range(4):
        low, high = clamp_ranges[precision]
        trackers = [None] * 5
        for index, (dx, dy) in enumerate(OFFSETS):
            x, clamped_x = clamp(centre_x + STEP[precision] * dx, low, high)
            y, clamped_y = clamp(centre_y + STEP[precision] * dy, low, high)
            prediction = predict(window, x, y, filter_for(precision))
            satd = quadrant_satd(source, prediction)
            length = vector_difference_length(x - result.offset_x, y - result.offset_y,
                                              command, precision, rounding)
            rate = command.lam * length
            candidate = Candidate(sequence=9 * precision + index, x=x, y=y,
                                  clamped_x=clamped_x, clamped_y=clamped_y,
                                  satd=satd, length=length,
                                  block_cost=sum(satd) + rate,
                                  quadrant_costs=[s + rate for s in satd])
            result.candidates.append(candidate)

            costs = [candidate.block_cost] + candidate.quadrant_costs
            tie = tie_key(candidate, command.lam)
            for tracker, cost in enumerate(costs):
                best = trackers[tracker]
                if best is None or (cost, tie) < (best.cost, best.tie):
                    trackers[tracker] = Best(cost=cost, sequence=candidate.sequence, candidate=candidate, tie=tie)

        result.block_best.append(trackers[0])
        result.quadrant_best.append(trackers[1:])
        centre_x, centre_y = trackers[0].candidate.x, trackers[0].candidate.y

    return result


# Port formats

def window_beats(window):
    beats = []
    for beat in range(WINDOW_BEATS):
        row, first = beat // 3, 16 * (beat % 3)
        beats.append(pack_samples(window[row][first:first + 16]))
    return beats


def source_beats(source):
    return [pack_samples(source[row]) for row in range(SOURCE_BEATS)]


def pack_samples(samples):
    word = 0
    for index, sample in enumerate(samples):
        sample = int(sample)
        assert 0 <= sample <= SAMPLE_MAX
        word |= sample << (10 * index)
    return word


def decode_result(word):
    fields = {"position": word & 0x3F, "precisions": []}
    for precision in range(4):
        base = 6 + 30 * precision
        fields["precisions"].append({
            "dx": to_signed(word >> base, 6),
            "dy": to_signed(word >> (base + 6), 6),
            "cost": (word >> (base + 12)) & 0x3FFFF,
        })
    return fields


# Ring status register

def status_value(busy, clamp_flag, enable, revision="A"):
    """Register 0x02. The clamp flag is sticky until a core reset and reads 0 in Revision A."""
    flag = bool(clamp_flag) and revision == "B"
    return int(bool(busy)) | (int(flag) << 1) | (int(bool(enable)) << 2)

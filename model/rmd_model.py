#!/usr/bin/env python3
"""Bit-exact reference model of the intra rough-mode-decision pre-selector."""

import os
import sys
from collections import namedtuple

CTU_SIZE = 16
MODE_COUNT = 35
PLANAR = 0
DC = 1
LIST_LENGTH = 8
RECORD_WORDS = 12
PU_COUNT = 21
CTU_WORDS = PU_COUNT * RECORD_WORDS
FILL_WORD = 0xFC000000
MAX_QP = 51
MAX_WIDTH = 51
LAMBDA_BITS = 12
CHAIN_BITS = 630
WIDTH_LSB = 624

ANGLE = (None, None, 32, 26, 21, 17, 13, 9, 5, 2, 0, -2, -5, -9, -13, -17,
         -21, -26, -32, -26, -21, -17, -13, -9, -5, -2, 0, 2, 5, 9, 13, 17,
         21, 26, 32)
INVERSE_ANGLE = {11: -4096, 12: -1638, 13: -910, 14: -630, 15: -482,
                 16: -390, 17: -315, 18: -256, 19: -315, 20: -390, 21: -482,
                 22: -630, 23: -910, 24: -1638, 25: -4096}

Config = namedtuple("Config", "lambdas width")
PuShape = namedtuple("PuShape", "size index x0 y0 n")
PuDetail = namedtuple("PuDetail", "pu corner above left source satds mpms "
                                  "candidates costs entries words")
CtuResult = namedtuple("CtuResult", "frame cx cy qp lam width words best "
                                    "left_column above_row details")


# PU geometry

def _pu_shapes():
    shapes = [PuShape(0, 0, 0, 0, 16)]
    for i in range(4):
        shapes.append(PuShape(1, i, 8 * (i & 1), 8 * (i >> 1), 8))
    for j in range(16):
        column = (j & 1) + 2 * ((j >> 2) & 1)
        row = ((j >> 1) & 1) + 2 * ((j >> 3) & 1)
        shapes.append(PuShape(2, j, 4 * column, 4 * row, 4))
    return tuple(shapes)


PU_SHAPES = _pu_shapes()

# 16x16 PUs 2 to 4 read map entries, so they follow the 8x8 PUs
PROCESS_ORDER = (0, 1) + tuple(range(5, 21)) + (2, 3, 4)


def z_index(u, v):
    return (u & 1) + 2 * (v & 1) + 4 * ((u >> 1) & 1) + 8 * ((v >> 1) & 1)


def map_pu(column, row):
    """PU number of the 8x8 PU at best-mode map entry (column, row)."""
    return 5 + z_index(column, row)


def map_dependencies(pu):
    """PUs of the same CTU whose map entries the MPMs of pu read."""
    shape = PU_SHAPES[pu]
    needed = []
    if shape.x0 > 0:
        needed.append(map_pu((shape.x0 - 1) >> 2, shape.y0 >> 2))
    if shape.y0 > 0:
        needed.append(map_pu(shape.x0 >> 2, (shape.y0 - 1) >> 2))
    return tuple(needed)


# Processing schedule of each part

# Idle issue cycles that the sequencer puts between a PU and one that reads
# its map entry, and the cycles by which the entry must be final before that
# PU ranks its first cost
DEP_GAP = 4

Step = namedtuple("Step", "pus gap")
PuTiming = namedtuple("PuTiming", "start first_rank last")

# Two lanes: two 8x8 PUs of one anti-diagonal in a step where the diagonal
# allows, and a gap before the first step of every diagonal after the first
TWO_LANE_STEPS = ((0,), (1,), (5,), (7, 6), (13, 8), (9,), (15, 14), (11, 10),
                  (16, 17), (12,), (19, 18), (20,), (2,), (3,), (4,))
TWO_LANE_GAP_STEPS = (3, 4, 6, 8, 10, 11)


def two_lane_schedule():
    return [Step(pus, DEP_GAP if number in TWO_LANE_GAP_STEPS else 0)
            for number, pus in enumerate(TWO_LANE_STEPS)]


def one_lane_schedule(gap=DEP_GAP, gap_diagonals=(1, 6),
                      ascending_diagonals=()):
    """Steps of the one-lane part: one PU each, diagonals swept x descending.

    The arguments give the faulty orders that the unit tests must reject.
    """
    steps = [Step((0,), 0), Step((1,), 0)]
    for diagonal in range(7):
        columns = range(max(0, diagonal - 3), min(diagonal, 3) + 1)
        if diagonal not in ascending_diagonals:
            columns = reversed(columns)
        before = gap if diagonal in gap_diagonals else 0
        for column in columns:
            steps.append(Step((map_pu(column, diagonal - column),), before))
            before = 0
    steps += [Step((pu,), 0) for pu in (2, 3, 4)]
    return steps


def schedule(lanes):
    return two_lane_schedule() if lanes == 2 else one_lane_schedule()


def cycles_per_mode(n, lanes):
    """Issue cycles of one mode of a PU with block side n."""
    return max(1, n * n // (16 * lanes))


def issue_times(steps, lanes):
    """Issue cycle of the first operation, the first ranked cost and the last
    operation of every PU, counted from the CTU's first issue.

    Planar takes two passes per tile, so its cost is ranked with the second
    pass of its last tile. Ranking follows issue by the same latency for every
    operation, so issue cycles compare as rank cycles do.
    """
    cycle = 0
    times = {}
    for step in steps:
        cycle += step.gap
        length = 0
        for pu in step.pus:
            per_mode = cycles_per_mode(PU_SHAPES[pu].n, lanes)
            length = max(length, (MODE_COUNT + 1) * per_mode)
            times[pu] = PuTiming(cycle, cycle + 2 * per_mode - 1,
                                 cycle + (MODE_COUNT + 1) * per_mode - 1)
        cycle += length
    return times


def schedule_cycles(steps, lanes):
    """Issue cycles of one CTU, gaps included."""
    times = issue_times(steps, lanes)
    return max(timing.last for timing in times.values()) + 1


def mpm_margins(steps, lanes):
    """Cycles from each map entry becoming final to the first ranked cost of
    each PU that reads it, keyed (writer, reader).

    An entry is final in the cycle after its PU's last cost is ranked. A PU
    read before its writer has run gives a negative margin.
    """
    times = issue_times(steps, lanes)
    margins = {}
    for pu, timing in times.items():
        for writer in map_dependencies(pu):
            margins[(writer, pu)] = timing.first_rank - (times[writer].last
                                                         + 1)
    return margins


# Source banks of each part

def source_location(lanes, slot, row, column):
    """(bank, address) of word column (0 to 3) of CTU row (0 to 15)."""
    if lanes == 2:
        bank = (row + 4 * (column & 1) + 2 * (column >> 1)) % 8
        return bank, slot * 8 + (row >> 3) * 4 + column
    return (row + column) % 4, slot * 16 + row


def window_slots(lanes):
    return 16 * lanes


def source_banks(lanes):
    return 4 * lanes


# References

def available(width, cx, cy, pu, x, y, height=None):
    """True when CTU-relative sample (x, y) precedes PU pu of CTU (cx, cy).

    The block never knows the picture height. With height given, samples
    below the picture are unavailable, as in H.265.
    """
    frame_x = CTU_SIZE * cx + x
    frame_y = CTU_SIZE * cy + y
    if frame_x < 0 or frame_y < 0 or frame_x >= CTU_SIZE * width:
        return False
    if height is not None and frame_y >= height:
        return False
    row = frame_y // CTU_SIZE
    column = frame_x // CTU_SIZE
    if row != cy:
        return row < cy
    if column != cx:
        return column < cx
    shape = PU_SHAPES[pu]
    return z_index(x >> 2, y >> 2) < z_index(shape.x0 >> 2, shape.y0 >> 2)


def substitute(corner, above, left):
    """Fill unavailable (None) references as in H.265 clause 8.4.4.2.2."""
    size = len(left)
    scan = list(reversed(left)) + [corner] + list(above)
    present = [sample for sample in scan if sample is not None]
    if not present:
        return 128, [128] * len(above), [128] * size
    if scan[0] is None:
        scan[0] = present[0]
    for position in range(1, len(scan)):
        if scan[position] is None:
            scan[position] = scan[position - 1]
    return scan[size], scan[size + 1:], scan[size - 1::-1]


def references(frame, width, cx, cy, pu, height=None):
    """Substituted (corner, above, left) of PU pu; frame is [Y][X]."""
    shape = PU_SHAPES[pu]
    x0, y0, n = shape.x0, shape.y0, shape.n

    def fetch(x, y):
        if not available(width, cx, cy, pu, x, y, height):
            return None
        return frame[CTU_SIZE * cy + y][CTU_SIZE * cx + x]

    corner = fetch(x0 - 1, y0 - 1)
    above = [fetch(x0 + x, y0 - 1) for x in range(2 * n)]
    left = [fetch(x0 - 1, y0 + y) for y in range(2 * n)]
    return substitute(corner, above, left)


def pad_picture(picture):
    """Rows of a picture completed to whole CTU rows by repeating its last row.

    This is what the source sends when the picture ends inside a CTU row.
    """
    rows = [list(row) for row in picture]
    while len(rows) % CTU_SIZE:
        rows.append(list(rows[-1]))
    return rows


def inside_picture(cy, pu, height):
    """True when PU pu of a CTU in row cy lies wholly above picture row height."""
    shape = PU_SHAPES[pu]
    return CTU_SIZE * cy + shape.y0 + shape.n <= height


# Predictors

def boundary_positions(n, mode):
    """Position u(i) on the boundary of each entry ref[i], vertical modes."""
    angle = ANGLE[mode]
    positions = {i: i for i in range(2 * n + 1)}
    lowest = (n * angle) >> 5
    if angle < 0 and lowest < -1:
        for i in range(lowest, 0):
            positions[i] = -((i * INVERSE_ANGLE[mode] + 128) >> 8)
    return positions


def angular_taps(n, mode):
    """Taps (ua, ub, f) of each sample, taps[y][x], as boundary positions.

    A position u stands for S(u) of the vertical procedure. For horizontal
    modes the positions are already exchanged (negated) and the block is
    already transposed, so S is always read with above at u > 0.
    """
    angle = ANGLE[mode]
    positions = boundary_positions(n, mode)
    taps = [[None] * n for _ in range(n)]
    for y in range(n):
        t = (y + 1) * angle
        d = t >> 5
        f = t & 31
        for x in range(n):
            ua = positions[x + d + 1]
            ub = ua
            if f:
                ub = positions[x + d + 2]
            taps[y][x] = (ua, ub, f)
    if mode >= 18:
        return taps
    return [[(-taps[x][y][0], -taps[x][y][1], taps[x][y][2])
             for x in range(n)] for y in range(n)]


def _flat_taps(n, mode):
    offset = 2 * n
    return tuple((ua + offset, ub + offset, f)
                 for row in angular_taps(n, mode) for ua, ub, f in row)


_TAPS = {}


def _taps(n, mode):
    key = (n, mode)
    if key not in _TAPS:
        _TAPS[key] = _flat_taps(n, mode)
    return _TAPS[key]


def boundary_line(corner, above, left):
    """S(u) for u = -2N to 2N, at index u + 2N."""
    return list(reversed(left)) + [corner] + list(above)


def _predict_flat(line, above, left, n, mode):
    if mode == PLANAR:
        shift = n.bit_length()
        right = above[n]
        bottom = left[n]
        return [((n - 1 - x) * left[y] + (x + 1) * right
                 + (n - 1 - y) * above[x] + (y + 1) * bottom + n) >> shift
                for y in range(n) for x in range(n)]
    if mode == DC:
        shift = n.bit_length()
        value = (sum(above[:n]) + sum(left[:n]) + n) >> shift
        return [value] * (n * n)
    return [line[ia] + ((f * (line[ib] - line[ia]) + 16) >> 5)
            for ia, ib, f in _taps(n, mode)]


def predict(corner, above, left, n, mode):
    """Predicted block pred[y][x] of size n for mode (0 to 34)."""
    line = boundary_line(corner, above, left)
    flat = _predict_flat(line, above, left, n, mode)
    return [flat[y * n:(y + 1) * n] for y in range(n)]


# SATD

def _block_rows(n):
    rows = []
    for block_y in range(0, n, 4):
        for block_x in range(0, n, 4):
            rows.append(tuple((block_y + r) * n + block_x for r in range(4)))
    return tuple(rows)


_BLOCK_ROWS = {n: _block_rows(n) for n in (4, 8, 16)}


def _satd_flat(residual, n):
    total = 0
    for first, second, third, fourth in _BLOCK_ROWS[n]:
        rows = []
        for start in (first, second, third, fourth):
            a, b, c, d = residual[start:start + 4]
            s0 = a + b
            s1 = a - b
            s2 = c + d
            s3 = c - d
            rows.append((s0 + s2, s1 + s3, s0 - s2, s1 - s3))
        r0, r1, r2, r3 = rows
        for column in range(4):
            a = r0[column]
            b = r1[column]
            c = r2[column]
            d = r3[column]
            s0 = a + b
            s1 = a - b
            s2 = c + d
            s3 = c - d
            total += (abs(s0 + s2) + abs(s1 + s3)
                      + abs(s0 - s2) + abs(s1 - s3))
    return total


def satd(src, pred):
    """Sum of absolute 4x4 Hadamard coefficients of src - pred ([y][x])."""
    n = len(src)
    residual = [s - p for src_row, pred_row in zip(src, pred)
                for s, p in zip(src_row, pred_row)]
    return _satd_flat(residual, n)


def mode_satds(source, corner, above, left, n):
    """SATD of every mode for a flat (row-major) source block."""
    line = boundary_line(corner, above, left)
    satds = []
    for mode in range(MODE_COUNT):
        pred = _predict_flat(line, above, left, n, mode)
        satds.append(_satd_flat([s - p for s, p in zip(source, pred)], n))
    return satds


# MPMs and cost

def mpm_from_candidates(a, b):
    if a == b:
        if a < 2:
            return (PLANAR, DC, 26)
        return (a, 2 + ((a + 29) % 32), 2 + ((a - 2 + 1) % 32))
    if PLANAR not in (a, b):
        third = PLANAR
    elif DC not in (a, b):
        third = DC
    else:
        third = 26
    return (a, b, third)


def mpm_candidates(x0, y0, best, left_column, above_row):
    """Candidates A at (x0-1, y0) and B at (x0, y0-1).

    best[row][column] is the current CTU's map, left_column the left CTU's
    map column 3 and above_row the line buffer's mode bytes (map row 3 of the
    CTU above); either is None at the frame border.
    """
    if x0 > 0:
        a = best[y0 >> 2][(x0 - 1) >> 2]
    elif left_column is None:
        a = DC
    else:
        a = left_column[y0 >> 2]
    if y0 > 0:
        b = best[(y0 - 1) >> 2][x0 >> 2]
    elif above_row is None:
        b = DC
    else:
        b = above_row[x0 >> 2]
    if a is None or b is None:
        raise ValueError("PU at (%d, %d) reads a map entry that is not final"
                         % (x0, y0))
    return a, b


def mode_bits(mode, mpms):
    if mode == mpms[0]:
        return 2
    if mode in mpms:
        return 3
    return 6


def lambda_cost(lmbda, bits):
    return (lmbda * bits + 8) >> 4


def rank(satds, mpms, lmbda):
    """Costs of all modes and the PU's list (8 to 11 modes)."""
    costs = [satds[mode] + lambda_cost(lmbda, mode_bits(mode, mpms))
             for mode in range(MODE_COUNT)]
    order = sorted(range(MODE_COUNT), key=lambda mode: (costs[mode], mode))
    entries = order[:LIST_LENGTH]
    entries += [mode for mode in mpms if mode not in entries]
    return costs, entries


def record_words(shape, mpms, entries, costs):
    words = [(shape.size << 30) | (shape.index << 26) | (len(entries) << 22)
             | (mpms[0] << 16) | (mpms[1] << 10) | (mpms[2] << 4)]
    for mode in entries:
        tag = mpms.index(mode) + 1 if mode in mpms else 0
        words.append((mode << 26) | (tag << 24) | costs[mode])
    words += [FILL_WORD] * (RECORD_WORDS - len(words))
    return words


# CTU

def source_block(frame, cx, cy, shape):
    top = CTU_SIZE * cy + shape.y0
    start = CTU_SIZE * cx + shape.x0
    return [sample for y in range(shape.n)
            for sample in frame[top + y][start:start + shape.n]]


def process_ctu(frame, width, cx, cy, qp, lambdas, left_column, above_row,
                keep_details=False, order=PROCESS_ORDER):
    """Result words (252) and the best-mode map best[row][column] of a CTU.

    order is the order in which the PUs are ranked. The words do not depend
    on it as long as every PU follows the PUs whose map entries it reads.
    """
    lam = lambdas[min(qp, MAX_QP)]
    best = [[None] * 4 for _ in range(4)]
    records = [None] * PU_COUNT
    details = {} if keep_details else None

    for pu in order:
        shape = PU_SHAPES[pu]
        corner, above, left = references(frame, width, cx, cy, pu)
        source = source_block(frame, cx, cy, shape)
        satds = mode_satds(source, corner, above, left, shape.n)

        candidates = mpm_candidates(shape.x0, shape.y0, best, left_column,
                                    above_row)
        mpms = mpm_from_candidates(*candidates)
        costs, entries = rank(satds, mpms, lam)
        if shape.size == 2:
            best[shape.y0 >> 2][shape.x0 >> 2] = entries[0]
        records[pu] = record_words(shape, mpms, entries, costs)
        if keep_details:
            details[pu] = PuDetail(pu, corner, above, left, source, satds,
                                   mpms, candidates, costs, entries,
                                   records[pu])

    words = [word for record in records for word in record]
    return words, best, details


# Stream

def _beat_fields(beat):
    sof, qp, data = beat[0], beat[1], beat[2]
    take = bool(beat[3]) if len(beat) > 3 else False
    return bool(sof), qp & 0x3F, data, take


def split_ctus(beats):
    """Group accepted beats into CTUs (sof, qp, take, rows, first beat)."""
    ctus = []
    started = False
    current = None
    for number, beat in enumerate(beats):
        sof, qp, data, take = _beat_fields(beat)
        row = [(data >> (8 * x)) & 0xFF for x in range(CTU_SIZE)]
        if current is None:
            # Beats before the first src_sof are dropped
            if not started and not sof:
                if take:
                    raise ValueError("beat %d takes a configuration but is "
                                     "dropped" % number)
                continue
            started = True
            if take and not sof:
                raise ValueError("beat %d takes a configuration but does not "
                                 "start a frame" % number)
            current = {"sof": sof, "qp": qp, "take": take, "rows": [row],
                       "beat": number}
        else:
            if take:
                raise ValueError("beat %d takes a configuration inside a CTU"
                                 % number)
            current["rows"].append(row)
        if len(current["rows"]) == CTU_SIZE:
            ctus.append(current)
            current = None
    return ctus


def _as_config(config):
    if isinstance(config, dict):
        return Config(list(config["lambdas"]), config["width"])
    lambdas, width = config
    return Config(list(lambdas), width)


def run_stream(beats, configs, keep_details_for=None, order=PROCESS_ORDER):
    """CtuResult of every complete CTU, in arrival order."""
    configs = [_as_config(config) for config in configs]
    live = None
    next_config = 0
    frame_number = -1
    frame = None
    maps = {}
    cx = cy = 0
    width = 1
    results = []

    for number, ctu in enumerate(split_ctus(beats)):
        if ctu["take"] or live is None:
            if next_config >= len(configs):
                raise ValueError("CTU %d needs configuration %d, only %d given"
                                 % (number, next_config, len(configs)))
            live = configs[next_config]
            next_config += 1
            if not 1 <= live.width <= MAX_WIDTH:
                raise ValueError("width %d outside 1 to %d" % (live.width,
                                                             MAX_WIDTH))

        # Position
        if ctu["sof"]:
            frame_number += 1
            width = live.width
            frame = []
            maps = {}
            cx = cy = 0
        else:
            cx += 1
            if cx == width:
                cx = 0
                cy += 1
        while len(frame) < CTU_SIZE * (cy + 1):
            frame.append([None] * (CTU_SIZE * width))
        for y, row in enumerate(ctu["rows"]):
            frame[CTU_SIZE * cy + y][CTU_SIZE * cx:CTU_SIZE * (cx + 1)] = row

        # Line buffer and left-column register
        left_column = None
        if cx > 0:
            left_column = [maps[(cx - 1, cy)][row][3] for row in range(4)]
        above_row = list(maps[(cx, cy - 1)][3]) if cy > 0 else None

        keep = keep_details_for is not None and number == keep_details_for
        words, best, details = process_ctu(frame, width, cx, cy, ctu["qp"],
                                           live.lambdas, left_column,
                                           above_row, keep, order)
        maps[(cx, cy)] = best
        lam = live.lambdas[min(ctu["qp"], MAX_QP)]
        results.append(CtuResult(frame_number, cx, cy, ctu["qp"], lam, width,
                                 words, best, left_column, above_row,
                                 details))
    return results


def process_stream(beats, configs):
    """Result words of a beat stream.

    beats are (sof, qp, data) or (sof, qp, data, take) tuples; take marks a
    frame-first beat before which the next entry of configs becomes live,
    and the first frame takes configs[0] in any case.
    """
    return [word for result in run_stream(beats, configs)
            for word in result.words]


# Case files

def chain_value(config):
    config = _as_config(config)
    if not 0 <= config.width < (1 << (CHAIN_BITS - WIDTH_LSB)):
        raise ValueError("width %d does not fit its field" % config.width)
    value = config.width << WIDTH_LSB
    for q, lmbda in enumerate(config.lambdas):
        if not 0 <= lmbda < (1 << LAMBDA_BITS):
            raise ValueError("lambda[%d] = %d is not 12 bits" % (q, lmbda))
        value |= lmbda << (LAMBDA_BITS * q)
    return value


def config_from_chain(value):
    lambdas = [(value >> (LAMBDA_BITS * q)) & 0xFFF for q in range(MAX_QP + 1)]
    return Config(lambdas, (value >> WIDTH_LSB) & 0x3F)


def beat_value(sof, qp, data, take=False):
    return (int(take) << 135) | (int(sof) << 134) | ((qp & 0x3F) << 128) | data


def beat_from_value(value):
    return ((value >> 134) & 1, (value >> 128) & 0x3F,
            value & ((1 << 128) - 1), (value >> 135) & 1)


def read_hex(path):
    values = []
    with open(path) as handle:
        for line in handle:
            line = line.split("//")[0].strip()
            if line:
                values.append(int(line, 16))
    return values


def read_case(case_dir):
    beats = [beat_from_value(value)
             for value in read_hex(os.path.join(case_dir, "beats.hex"))]
    configs = [config_from_chain(value)
               for value in read_hex(os.path.join(case_dir, "config.hex"))]
    expected = read_hex(os.path.join(case_dir, "expected.hex"))
    return beats, configs, expected


# Trace

SIZE_NAMES = ("32x32", "16x16", "8x8")


def _format_row(values):
    return " ".join("%3d" % value for value in values)


def describe_word(word, header=False):
    if header:
        return ("size %d index %d count %d MPM %d %d %d"
                % (word >> 30, (word >> 26) & 15, (word >> 22) & 15,
                   (word >> 16) & 63, (word >> 10) & 63, (word >> 4) & 63))
    if word == FILL_WORD:
        return "fill"
    return ("mode %d tag %d cost %d"
            % (word >> 26, (word >> 24) & 3, word & 0x7FFFF))


def trace(case_dir, ctu_index, pu, mode=None, out=sys.stdout):
    beats, configs, expected = read_case(case_dir)
    results = run_stream(beats, configs, keep_details_for=ctu_index)
    if not 0 <= ctu_index < len(results):
        raise SystemExit("CTU %d not in case (%d CTUs)"
                         % (ctu_index, len(results)))
    result = results[ctu_index]
    detail = result.details[pu]
    shape = PU_SHAPES[pu]
    n = shape.n
    if mode is None:
        mode = detail.entries[0]
    write = out.write

    write("case %s, CTU %d: frame %d, position (%d, %d), width %d, QP %d, "
          "lambda %d\n" % (os.path.basename(os.path.normpath(case_dir)),
                           ctu_index, result.frame, result.cx, result.cy,
                           result.width, result.qp, result.lam))
    write("PU %d: %s index %d at (%d, %d), N = %d\n"
          % (pu, SIZE_NAMES[shape.size], shape.index, shape.x0, shape.y0, n))
    write("left-column register %s, line-buffer modes %s\n"
          % (result.left_column, result.above_row))

    write("\nreferences (after substitution)\n")
    write("  corner %d\n" % detail.corner)
    write("  above  %s\n" % _format_row(detail.above))
    write("  left   %s\n" % _format_row(detail.left))

    write("\nsource\n")
    for y in range(n):
        write("  %s\n" % _format_row(detail.source[y * n:(y + 1) * n]))
    write("\nprediction, mode %d\n" % mode)
    for row in predict(detail.corner, detail.above, detail.left, n, mode):
        write("  %s\n" % _format_row(row))

    write("\nMPM candidates A %d, B %d, MPMs %d %d %d\n"
          % (detail.candidates + detail.mpms))
    write("\nmode   SATD  bits    cost  rank\n")
    order = sorted(range(MODE_COUNT),
                   key=lambda item: (detail.costs[item], item))
    for item in range(MODE_COUNT):
        write("%4d %6d %5d %7d %5d\n"
              % (item, detail.satds[item], mode_bits(item, detail.mpms),
                 detail.costs[item], order.index(item)))

    write("\nrecord words (model, expected.hex)\n")
    base = CTU_WORDS * ctu_index + RECORD_WORDS * pu
    mismatches = 0
    for offset, word in enumerate(detail.words):
        position = base + offset
        if position < len(expected):
            other = "%08x" % expected[position]
            flag = "" if expected[position] == word else "  MISMATCH"
            mismatches += expected[position] != word
        else:
            other = "--------"
            flag = "  missing"
        write("  %2d  %08x  %s  %s%s\n"
              % (offset, word, other, describe_word(word, offset == 0), flag))
    return mismatches


def main(argv):
    if len(argv) < 4 or argv[1] != "trace":
        sys.stderr.write("usage: %s trace CASE_DIR CTU_INDEX PU [MODE]\n"
                         % argv[0])
        return 2
    mode = int(argv[5]) if len(argv) > 5 else None
    mismatches = trace(argv[2], int(argv[3]), int(argv[4]), mode)
    return 1 if mismatches else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))

"""Unit tests of the reference model, from hand-worked cases."""

import importlib.util
import os
import random
import sys
from fractions import Fraction

import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import gen_cases  # noqa: E402
import rmd_model as model  # noqa: E402

MODEL_PATH = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                          "rmd_model.py")

ABOVE = [10, 20, 30, 40, 50, 60, 70, 80]
LEFT = [12, 14, 16, 18, 20, 22, 24, 26]


def positional_frame(width, rows):
    # Sample value 1000*Y + X, so every reference shows where it came from
    return [[1000 * y + x for x in range(16 * width)]
            for y in range(16 * rows)]


# PU geometry

def test_pu_table():
    assert model.PU_SHAPES[0] == (0, 0, 0, 0, 16)
    assert model.PU_SHAPES[2] == (1, 1, 8, 0, 8)
    assert model.PU_SHAPES[4] == (1, 3, 8, 8, 8)
    assert model.PU_SHAPES[5 + 6] == (2, 6, 8, 4, 4)
    assert model.PU_SHAPES[5 + 9] == (2, 9, 4, 8, 4)
    assert model.PU_SHAPES[20] == (2, 15, 12, 12, 4)


# Availability and substitution

def test_nothing_available_gives_128():
    frame = positional_frame(2, 2)
    corner, above, left = model.references(frame, 2, 0, 0, 0)
    assert corner == 128
    assert above == [128] * 32
    assert left == [128] * 32


def test_first_row_takes_left_column():
    frame = positional_frame(2, 2)
    corner, above, left = model.references(frame, 2, 1, 0, 0)
    assert left[:16] == [1000 * y + 15 for y in range(16)]
    assert left[16:] == [15015] * 16
    assert corner == 15
    assert above == [15] * 32


def test_last_column_loses_above_right():
    frame = positional_frame(2, 2)
    corner, above, left = model.references(frame, 2, 1, 1, 0)
    assert corner == 15015
    assert above[:16] == [15016 + x for x in range(16)]
    assert above[16:] == [15031] * 16
    assert left[:16] == [1000 * (16 + y) + 15 for y in range(16)]
    assert left[16:] == [31015] * 16


def test_first_column_takes_above_row():
    frame = positional_frame(2, 2)
    corner, above, left = model.references(frame, 2, 0, 1, 0)
    assert above == [15000 + x for x in range(32)]
    assert corner == 15000
    assert left == [15000] * 32


def test_units_inside_the_ctu():
    frame = positional_frame(2, 2)
    # 8x8 PU 3 at (4, 4): unit (2, 0) and units (0, 2), (0, 3) come later
    corner, above, left = model.references(frame, 2, 1, 1, 5 + 3)
    assert corner == 19019
    assert above == [19020, 19021, 19022, 19023] + [19023] * 4
    assert left == [20019, 21019, 22019, 23019] + [23019] * 4

    # 8x8 PU 2 at (0, 4): left-below lies in the left CTU and precedes
    corner, above, left = model.references(frame, 2, 1, 0, 5 + 2)
    assert corner == 3015
    assert above == [3016 + x for x in range(8)]
    assert left == [1000 * (4 + y) + 15 for y in range(8)]


def test_frame_width_one():
    frame = positional_frame(1, 2)
    # PU 2 (16x16 index 1) at (8, 0) of CTU (0, 1)
    corner, above, left = model.references(frame, 1, 0, 1, 2)
    assert corner == 15007
    assert above == [15008 + x for x in range(8)] + [15015] * 8
    assert left == [1000 * (16 + y) + 7 for y in range(8)] + [23007] * 8


def test_width_51_right_border():
    frame = positional_frame(51, 2)
    corner, above, left = model.references(frame, 51, 50, 1, 0)
    assert above[15] == 15815
    assert above[16:] == [15815] * 16
    corner, above, left = model.references(frame, 51, 49, 1, 0)
    assert above[16:] == [15800 + x for x in range(16)]


def test_substitution_scan():
    assert model.substitute(None, [None, 5, None, None],
                            [None, None, 7, None]) == (7, [7, 5, 5, 5],
                                                       [7, 7, 7, 7])
    assert model.substitute(None, [1, 2, 3, 4], [None] * 4) == (
        1, [1, 2, 3, 4], [1, 1, 1, 1])
    assert model.substitute(9, [None] * 4, [3, 4, None, None]) == (
        9, [9, 9, 9, 9], [3, 4, 4, 4])


# Predictors

def test_planar_4x4():
    pred = model.predict(0, ABOVE, LEFT, 4, model.PLANAR)
    assert pred == [[17, 26, 34, 43],
                    [19, 26, 33, 40],
                    [21, 27, 32, 38],
                    [23, 27, 31, 35]]


def test_dc_without_edge_filter():
    assert model.predict(0, ABOVE, LEFT, 4, model.DC) == [[20] * 4] * 4
    above = [100] * 8 + [0] * 8
    left = [51] * 8 + [0] * 8
    # (800 + 408 + 8) >> 4 = 76
    assert model.predict(0, above, left, 8, model.DC) == [[76] * 8] * 8


def test_pure_directions():
    assert model.predict(5, ABOVE, LEFT, 4, 26) == [ABOVE[:4]] * 4
    assert model.predict(5, ABOVE, LEFT, 4, 10) == [[value] * 4
                                                    for value in LEFT[:4]]
    assert model.predict(5, ABOVE, LEFT, 4, 34) == [
        ABOVE[y + 1:y + 5] for y in range(4)]
    assert model.predict(5, ABOVE, LEFT, 4, 2) == [
        [LEFT[x + y + 1] for x in range(4)] for y in range(4)]
    assert model.predict(5, ABOVE, LEFT, 4, 18) == [
        [5, 10, 20, 30], [12, 5, 10, 20], [14, 12, 5, 10], [16, 14, 12, 5]]


def test_fractional_angle():
    assert model.predict(5, ABOVE, LEFT, 4, 27) == [
        [11, 21, 31, 41], [11, 21, 31, 41],
        [12, 22, 32, 42], [13, 23, 33, 43]]


def test_second_tap_inside_projection():
    # Mode 22 at N = 16, sample (0, 15): a = ref[-6] at u = -15 and
    # b = ref[-5] at u = -12, three positions apart, and b stays the entry
    # next to a
    above = [200 - 3 * x for x in range(32)]
    left = [8 * y for y in range(32)]
    assert model.angular_taps(16, 22)[15][0] == (-15, -12, 16)
    # a = p[-1][14] = 112, b = p[-1][11] = 88: 112 + ((16*-24 + 16) >> 5)
    assert model.predict(77, above, left, 16, 22)[15][0] == 100

    # Horizontal twin: mode 14 with above and left exchanged, transposed
    assert model.angular_taps(16, 14)[0][15] == (15, 12, 16)
    assert model.predict(77, left, above, 16, 14)[0][15] == 100


def test_second_tap_at_the_corner():
    # Mode 24 at N = 16, sample (0, 6): a = ref[-1] at u = -6, b = corner
    assert model.angular_taps(16, 24)[6][0] == (-6, 0, 29)
    above = [100] * 32
    left = [10 * y for y in range(32)]
    # a = p[-1][5] = 50, b = 200: 50 + ((29*150 + 16) >> 5) = 186
    assert model.predict(200, above, left, 16, 24)[6][0] == 186

    # The same at N = 4, mode 23 at (0, 3) and its twin mode 13 at (3, 0)
    assert model.angular_taps(4, 23)[3][0] == (-4, 0, 28)
    left = [10 * y for y in range(8)]
    above = [90] * 8
    assert model.predict(200, above, left, 4, 23)[3][0] == 179
    assert model.predict(200, left, above, 4, 13)[0][3] == 179


def plain_angular(corner, above, left, n, mode):
    # H.265 clause 8.4.4.2.6 without filters
    angle = model.ANGLE[mode]
    vertical = mode >= 18
    main, side = (above, left) if vertical else (left, above)
    ref = {i: ([corner] + main)[i] for i in range(2 * n + 1)}
    if angle < 0 and (n * angle) >> 5 < -1:
        inverse = model.INVERSE_ANGLE[mode]
        for i in range((n * angle) >> 5, 0):
            ref[i] = side[((i * inverse + 128) >> 8) - 1]
    block = [[0] * n for _ in range(n)]
    for y in range(n):
        index = ((y + 1) * angle) >> 5
        fraction = ((y + 1) * angle) & 31
        for x in range(n):
            if fraction:
                value = ((32 - fraction) * ref[x + index + 1]
                         + fraction * ref[x + index + 2] + 16) >> 5
            else:
                value = ref[x + index + 1]
            if vertical:
                block[y][x] = value
            else:
                block[x][y] = value
    return block


def literal_angular(corner, above, left, n, mode):
    # The specified procedure step by step, reading p[x][y] through p()
    angle = model.ANGLE[mode]
    vertical = mode >= 18

    def p(x, y):
        if not vertical:
            x, y = y, x
        if y == -1:
            return corner if x == -1 else above[x]
        return left[y]

    ref = {i: p(i - 1, -1) for i in range(2 * n + 1)}
    if angle < 0 and (n * angle) >> 5 < -1:
        for i in range((n * angle) >> 5, 0):
            m = (i * model.INVERSE_ANGLE[mode] + 128) >> 8
            ref[i] = p(-1, m - 1)
    block = [[0] * n for _ in range(n)]
    for y in range(n):
        t = (y + 1) * angle
        d = t >> 5
        f = t & 31
        for x in range(n):
            a = ref[x + d + 1]
            b = ref[x + d + 2] if f else a
            value = a + ((f * (b - a) + 16) >> 5)
            if vertical:
                block[y][x] = value
            else:
                block[x][y] = value
    return block


def test_angular_follows_the_procedure():
    generator = random.Random(9)
    for n in (4, 8, 16):
        corner = generator.randrange(256)
        above = [generator.randrange(256) for _ in range(2 * n)]
        left = [generator.randrange(256) for _ in range(2 * n)]
        for mode in range(2, 35):
            assert model.predict(corner, above, left, n, mode) == \
                literal_angular(corner, above, left, n, mode), (n, mode)


def test_angular_matches_clause():
    generator = random.Random(5)
    for n in (4, 8, 16):
        for _ in range(3):
            corner = generator.randrange(256)
            above = [generator.randrange(256) for _ in range(2 * n)]
            left = [generator.randrange(256) for _ in range(2 * n)]
            for mode in range(2, 35):
                assert model.predict(corner, above, left, n, mode) == \
                    plain_angular(corner, above, left, n, mode), (n, mode)


def test_tile_taps_fit_the_window():
    # Each half of the lanes predicts 4 rows by 4 columns and reads its taps
    # from a window of 8 consecutive reference entries
    for n in (4, 8, 16):
        for mode in range(2, 35):
            angle = model.ANGLE[mode]
            for row0 in range(0, n, 4):
                for column0 in range(0, n, 4):
                    entries = set()
                    for y in range(row0, row0 + 4):
                        t = (y + 1) * angle
                        for x in range(column0, column0 + 4):
                            entries.add(x + (t >> 5) + 1)
                            if t & 31:
                                entries.add(x + (t >> 5) + 2)
                    assert max(entries) - min(entries) < 8, (n, mode, row0)


# Pictures that end inside a CTU row

def test_repeated_rows_equal_substitution_below_the_picture():
    generator = random.Random(13)
    width, height = 3, 24
    picture = [[generator.randrange(256) for _ in range(16 * width)]
               for _ in range(height)]
    padded = model.pad_picture(picture)
    assert len(padded) == 32 and padded[31] == picture[23]
    inside = 0
    for cx in range(width):
        for pu in range(21):
            if model.inside_picture(1, pu, height):
                inside += 1
                assert model.references(padded, width, cx, 1, pu) == \
                    model.references(padded, width, cx, 1, pu, height), \
                    (cx, pu)
    assert inside == 3 * 10

    # Rows of zeros below the picture give other references
    zeros = picture + [[0] * (16 * width) for _ in range(8)]
    assert any(model.references(zeros, width, cx, 1, pu)
               != model.references(zeros, width, cx, 1, pu, height)
               for cx in range(width) for pu in range(21)
               if model.inside_picture(1, pu, height))


# SATD

def test_satd_known_residuals():
    zero = [[0] * 4 for _ in range(4)]
    assert model.satd([[1] * 4 for _ in range(4)], zero) == 16
    src = [[0] * 4 for _ in range(4)]
    src[2][1] = 5
    assert model.satd(src, zero) == 80
    checker = [[(-1) ** (x + y) for x in range(4)] for y in range(4)]
    assert model.satd(checker, zero) == 16
    assert model.satd([[10] * 8 for _ in range(8)],
                      [[0] * 8 for _ in range(8)]) == 640
    # Blocks are aligned: a step between blocks costs only their DC terms
    step = [[100 if x < 4 else 0 for x in range(8)] for y in range(8)]
    assert model.satd(step, [[0] * 8 for _ in range(8)]) == 3200


def test_satd_bound():
    src = [[255 if (x ^ y) & 1 else 0 for x in range(16)] for y in range(16)]
    pred = [[255 - value for value in row] for row in src]
    assert model.satd(src, pred) <= 261120


# Cost and ranking

def test_cost_rounding():
    assert model.lambda_cost(31, 3) == 6
    assert model.lambda_cost(17, 2) == 2
    assert model.lambda_cost(24, 3) == 5
    assert model.lambda_cost(0, 6) == 0


def test_rate_term_at_and_below_a_half():
    # (lambda, bits): fraction of lambda * bits / 16 just below a half
    for lmbda, bits, rounded in ((19, 2, 2), (13, 3, 2), (9, 6, 3),
                                 (3, 2, 0), (1, 6, 0)):
        assert (lmbda * bits) % 16 in (6, 7)
        assert model.lambda_cost(lmbda, bits) == rounded == \
            (lmbda * bits) >> 4
    # Exactly a half rounds up
    for lmbda, bits, rounded in ((12, 2, 2), (4, 2, 1), (8, 3, 2),
                                 (24, 3, 5), (12, 6, 5), (4, 6, 2)):
        assert (lmbda * bits) % 16 == 8
        assert model.lambda_cost(lmbda, bits) == rounded == \
            ((lmbda * bits) >> 4) + 1
    # Half up over every table entry
    for bits in (2, 3, 6):
        for lmbda in range(4096):
            assert model.lambda_cost(lmbda, bits) == int(
                Fraction(lmbda * bits, 16) + Fraction(1, 2)), (lmbda, bits)


def test_rate_term_at_lambda_4095():
    assert [model.lambda_cost(4095, bits) for bits in (2, 3, 6)] == [
        512, 768, 1536]
    # Truncation gave 511, 767 and 1535, and 512 needs a tenth bit
    assert [(4095 * bits) >> 4 for bits in (2, 3, 6)] == [511, 767, 1535]
    mpms = (10, 18, 0)
    costs, entries = model.rank([1000] * 35, mpms, 4095)
    assert costs[10] == 1512
    assert costs[18] == costs[0] == 1768
    assert costs[1] == costs[34] == 2536
    assert entries == [10, 0, 18, 1, 2, 3, 4, 5]


def test_cost_fits_19_bits():
    largest = 261120 + model.lambda_cost(4095, 6)
    assert largest == 262656
    assert 1 << 18 <= largest < 1 << 19
    costs, entries = model.rank([261120] * 35, (10, 18, 0), 4095)
    assert max(costs) == largest
    words = model.record_words(model.PU_SHAPES[0], (10, 18, 0), entries,
                               costs)
    assert words[8] == (5 << 26) | largest
    assert all((word >> 19) & 31 == 0 for word in words[1:9])


def test_ties_by_mode_number():
    satds = [100] * 35
    costs, entries = model.rank(satds, (0, 1, 26), 0)
    assert entries == [0, 1, 2, 3, 4, 5, 6, 7, 26]
    costs, entries = model.rank(satds, (0, 1, 26), 16)
    assert entries == [0, 1, 26, 2, 3, 4, 5, 6]
    costs, entries = model.rank(satds, (10, 18, 0), 16)
    assert entries == [10, 0, 18, 1, 2, 3, 4, 5]
    assert costs[10] == 102 and costs[0] == 103 and costs[1] == 106


def test_record_with_appended_mpms():
    satds = [1000 - 10 * mode for mode in range(35)]
    mpms = (0, 1, 26)
    costs, entries = model.rank(satds, mpms, 0)
    assert entries == [34, 33, 32, 31, 30, 29, 28, 27, 0, 1, 26]
    words = model.record_words(model.PU_SHAPES[7], mpms, entries, costs)
    assert words[0] == (2 << 30) | (2 << 26) | (11 << 22) | (1 << 10) | (
        26 << 4)
    assert words[1] == (34 << 26) | 660
    assert words[9] == (1 << 24) | 1000
    assert words[10] == (1 << 26) | (2 << 24) | 990
    assert words[11] == (26 << 26) | (3 << 24) | 740

    costs, entries = model.rank(satds, (34, 33, 3), 16)
    words = model.record_words(model.PU_SHAPES[0], (34, 33, 3), entries,
                               costs)
    assert words[0] >> 22 == 9
    assert words[1] == (34 << 26) | (1 << 24) | 662
    assert words[9] == (3 << 26) | (3 << 24) | 973
    assert words[10:] == [0xFC000000] * 2


# MPMs

def test_mpm_rules():
    assert model.mpm_from_candidates(1, 1) == (0, 1, 26)
    assert model.mpm_from_candidates(0, 0) == (0, 1, 26)
    assert model.mpm_from_candidates(26, 26) == (26, 25, 27)
    assert model.mpm_from_candidates(2, 2) == (2, 33, 3)
    assert model.mpm_from_candidates(34, 34) == (34, 33, 3)
    assert model.mpm_from_candidates(10, 18) == (10, 18, 0)
    assert model.mpm_from_candidates(0, 26) == (0, 26, 1)
    assert model.mpm_from_candidates(0, 1) == (0, 1, 26)
    assert model.mpm_from_candidates(1, 0) == (1, 0, 26)


def test_mpm_candidates_at_borders():
    best = [[20 + 4 * row + column for column in range(4)] for row in range(4)]
    # Frame corner: both DC
    assert model.mpm_candidates(0, 0, best, None, None) == (1, 1)
    # Left CTU column 3, line-buffer modes
    left_column = [2, 3, 4, 5]
    above_row = [6, 7, 8, 9]
    assert model.mpm_candidates(0, 8, best, left_column, above_row) == (4, 24)
    assert model.mpm_candidates(12, 0, best, left_column, above_row) == (22, 9)
    assert model.mpm_candidates(4, 12, best, left_column, above_row) == (32,
                                                                        29)


def test_design_review_o1():
    # 16x16 PU at luma (16, 0): PU 2, 16x16 index 1, map column 2 row 0
    shape = model.PU_SHAPES[2]
    assert (shape.size, shape.index, shape.x0, shape.y0) == (1, 1, 8, 0)

    best = [[5] * 4 for _ in range(4)]
    best[0][1] = 10
    best[1][1] = 26
    above_row = [3, 4, 18, 18]
    left_column = [7, 7, 7, 7]

    a, b = model.mpm_candidates(shape.x0, shape.y0, best, left_column,
                                above_row)
    assert (a, b) == (10, 18)
    specified = model.mpm_from_candidates(a, b)
    assert specified == (10, 18, 0)

    # B as DC above the CTU edge, as the clause reads
    clause = model.mpm_from_candidates(a, model.DC)
    assert clause == (10, 1, 0)

    # Rejected positions (x-1, y+h-1) and (x+w-1, y-1)
    rejected = model.mpm_from_candidates(
        best[(shape.y0 + shape.n - 1) >> 2][(shape.x0 - 1) >> 2],
        above_row[(shape.x0 + shape.n - 1) >> 2])
    assert rejected == (26, 18, 0)

    assert len({specified, clause, rejected}) == 3



# Schedules of both parts

def one_lane_map_order():
    return [(model.PU_SHAPES[step.pus[0]].x0 >> 2,
             model.PU_SHAPES[step.pus[0]].y0 >> 2)
            for step in model.one_lane_schedule()[2:18]]


def schedule_faults(steps, lanes):
    """Every way in which a schedule breaks the MPM order, as text."""
    faults = []
    position = {pu: number for number, step in enumerate(steps)
                for pu in step.pus}
    if sorted(position) != list(range(model.PU_COUNT)):
        faults.append("PUs %s" % sorted(position))
    for pu, number in sorted(position.items()):
        for writer in model.map_dependencies(pu):
            if position[writer] >= number:
                faults.append("PU %d runs before or with PU %d, whose map "
                              "entry it reads" % (pu, writer))
            elif position[writer] == number - 1 and \
                    steps[number].gap < model.DEP_GAP:
                faults.append("PU %d follows PU %d, whose map entry it "
                              "reads, with a gap of %d"
                              % (pu, writer, steps[number].gap))
    for (writer, reader), margin in sorted(
            model.mpm_margins(steps, lanes).items()):
        if margin < model.DEP_GAP:
            faults.append("PU %d ranks its first cost %d cycles after PU "
                          "%d's map entry is final" % (reader, margin, writer))
    return faults


def test_one_lane_order():
    assert one_lane_map_order() == [
        (0, 0), (1, 0), (0, 1), (2, 0), (1, 1), (0, 2), (3, 0), (2, 1),
        (1, 2), (0, 3), (3, 1), (2, 2), (1, 3), (3, 2), (2, 3), (3, 3)]
    steps = model.one_lane_schedule()
    assert [step.pus[0] for step in steps[:2]] == [0, 1]
    assert [step.pus[0] for step in steps[18:]] == [2, 3, 4]
    assert [number for number, step in enumerate(steps) if step.gap] == \
        [3, 17]
    assert all(step.gap in (0, model.DEP_GAP) for step in steps)


def test_map_dependencies():
    assert model.map_dependencies(0) == model.map_dependencies(1) == ()
    assert model.map_dependencies(2) == (model.map_pu(1, 0),)
    assert model.map_dependencies(3) == (model.map_pu(0, 1),)
    assert model.map_dependencies(4) == (model.map_pu(1, 2),
                                         model.map_pu(2, 1))
    assert model.map_dependencies(model.map_pu(3, 3)) == (
        model.map_pu(2, 3), model.map_pu(3, 2))
    assert model.map_dependencies(model.map_pu(0, 2)) == (
        model.map_pu(0, 1),)


def test_mirrored_sweep_also_keeps_the_order():
    # Every diagonal x ascending is the mirror image and holds as well; only
    # a mix of directions puts a PU right after its neighbour
    mirrored = model.one_lane_schedule(ascending_diagonals=range(7))
    assert schedule_faults(mirrored, 1) == []


@pytest.mark.parametrize("lanes", (1, 2))
def test_schedule_keeps_the_mpm_order(lanes):
    assert schedule_faults(model.schedule(lanes), lanes) == []
    assert min(model.mpm_margins(model.schedule(lanes), lanes).values()) \
        == model.DEP_GAP + 1


def test_worked_case_of_the_last_diagonal():
    # (3,3) reads (2,3) and (3,2), both on diagonal 5, and follows (2,3)
    steps = model.one_lane_schedule()
    times = model.issue_times(steps, 1)
    last, previous, other = (model.map_pu(3, 3), model.map_pu(2, 3),
                             model.map_pu(3, 2))
    assert times[last].start == times[previous].last + 1 + model.DEP_GAP
    margins = model.mpm_margins(steps, 1)
    assert margins[(previous, last)] == model.DEP_GAP + 1
    assert margins[(other, last)] == model.DEP_GAP + 1 + 36

    # Without the gap the entry is final one cycle before it is needed
    bare = model.one_lane_schedule(gap_diagonals=(1,))
    assert model.mpm_margins(bare, 1)[(previous, last)] == 1


BAD_SCHEDULES = [
    ("diagonal %d swept x ascending" % diagonal,
     dict(ascending_diagonals=(diagonal,))) for diagonal in range(1, 6)
] + [
    ("no gap before diagonal 1", dict(gap_diagonals=(6,))),
    ("no gap before diagonal 6", dict(gap_diagonals=(1,))),
    ("gaps of one cycle", dict(gap=1)),
]


@pytest.mark.parametrize("label,arguments", BAD_SCHEDULES)
def test_bad_schedules_are_caught(label, arguments):
    assert schedule_faults(model.one_lane_schedule(**arguments), 1), label


def test_swapped_step_is_caught():
    steps = model.one_lane_schedule()
    steps[3], steps[4] = steps[4], steps[3]
    steps[2], steps[3] = steps[3], steps[2]
    assert any("before or with" in fault
               for fault in schedule_faults(steps, 1))


def test_schedule_cycles():
    # 36 mode slots of 16, 4 and 1 cycles, and two gaps
    assert model.schedule_cycles(model.one_lane_schedule(), 1) == \
        36 * (16 + 4 + 16 + 3 * 4) + 2 * model.DEP_GAP == 1736
    # 36 mode slots of 8, 2 and 1 cycles, ten wavefront slots, six gaps
    assert model.schedule_cycles(model.two_lane_schedule(), 2) == \
        36 * (8 + 2 + 10 + 3 * 2) + 6 * model.DEP_GAP == 960
    # 720p30 at 78 MHz
    assert 78000000 // (40 * 45 // 2 * 30) == 2888


@pytest.mark.parametrize("lanes", (1, 2))
def test_schedule_order_gives_the_same_words(lanes):
    beats, configs, expected = model.read_case(os.path.join(CASES_DIR,
                                                            "borders"))
    order = [pu for step in model.schedule(lanes) for pu in step.pus]
    assert model.process_stream(beats, configs) == expected
    words = [word for result in model.run_stream(beats, configs,
                                                 order=order)
             for word in result.words]
    assert words == expected


def test_order_that_reads_early_is_refused():
    beats, configs, expected = model.read_case(os.path.join(CASES_DIR,
                                                            "narrow"))
    order = [pu for step in model.one_lane_schedule() for pu in step.pus]
    order.remove(model.map_pu(3, 3))
    order.insert(order.index(model.map_pu(2, 3)), model.map_pu(3, 3))
    with pytest.raises(ValueError, match="not final"):
        model.run_stream(beats, configs, order=order)


def test_workload_shows_every_early_map_read():
    # A map entry read before it is final still holds the previous CTU's
    # mode at that position. For every pair of PUs in which one reads the
    # other's entry, the workload has CTUs where that old mode changes the
    # reader's MPMs, and with them its header word.
    beats, configs, expected = model.read_case(os.path.join(CASES_DIR,
                                                            "workload"))
    results = model.run_stream(beats, configs)
    pairs = [(writer, reader) for reader in range(model.PU_COUNT)
             for writer in model.map_dependencies(reader)]
    assert len(pairs) == 28
    shown = dict.fromkeys(pairs, 0)
    for previous, current in zip(results, results[1:]):
        for writer, reader in pairs:
            place = model.PU_SHAPES[writer]
            shape = model.PU_SHAPES[reader]
            early = [row[:] for row in current.best]
            early[place.y0 >> 2][place.x0 >> 2] = \
                previous.best[place.y0 >> 2][place.x0 >> 2]
            arguments = (shape.x0, shape.y0)
            final = model.mpm_from_candidates(*model.mpm_candidates(
                *arguments, current.best, current.left_column,
                current.above_row))
            stale = model.mpm_from_candidates(*model.mpm_candidates(
                *arguments, early, current.left_column, current.above_row))
            shown[(writer, reader)] += final != stale
    assert min(shown.values()) >= 10, shown


# Source banks of both parts

def words_of_ctu():
    return [(row, column) for row in range(16) for column in range(4)]


def bank_faults(lanes, location):
    faults = []
    slots = model.window_slots(lanes)
    banks = model.source_banks(lanes)
    places = set()
    for slot in range(slots):
        for row, column in words_of_ctu():
            bank, address = location(lanes, slot, row, column)
            if not (0 <= bank < banks and 0 <= address < 256):
                faults.append("slot %d word (%d, %d) at bank %d address %d"
                              % (slot, row, column, bank, address))
            places.add((bank, address))
    if len(places) != slots * 64:
        faults.append("%d words share a place" % (slots * 64 - len(places)))

    def spread(words, label):
        used = [location(lanes, 0, row, column)[0] for row, column in words]
        if len(set(used)) != len(used):
            faults.append("%s reads banks %s" % (label, used))

    for row in range(16):
        spread([(row, column) for column in range(4)], "beat %d" % row)
    if lanes == 1:
        for block_row in range(4):
            for column in range(4):
                block = [(4 * block_row + row, column) for row in range(4)]
                spread(block, "block (%d, %d)" % (block_row, column))
                # The transposed block at (column, block_row) holds these
                # same four words
                spread(list(reversed(block)),
                       "transposed block (%d, %d)" % (column, block_row))
    else:
        for tile_row in range(4):
            for pair in range(2):
                spread([(4 * tile_row + row, 2 * pair + half)
                        for row in range(4) for half in range(2)],
                       "4x8 tile (%d, %d)" % (tile_row, pair))
        for tile_row in range(2):
            for column in range(4):
                spread([(8 * tile_row + row, column) for row in range(8)],
                       "8x4 tile (%d, %d)" % (tile_row, column))
    return faults


@pytest.mark.parametrize("lanes", (1, 2))
def test_source_banks(lanes):
    assert bank_faults(lanes, model.source_location) == []


def test_one_lane_bank_mapping():
    assert model.window_slots(1) == 16 and model.source_banks(1) == 4
    assert model.source_location(1, 15, 15, 3) == (2, 255)
    assert model.source_location(1, 3, 6, 1) == (3, 54)
    # A column of four rows, as a left reference read, spans all banks
    assert {model.source_location(1, 0, 9 + row, 2)[0]
            for row in range(4)} == {0, 1, 2, 3}


BAD_MAPPINGS = [
    ("bank from the row only",
     lambda lanes, slot, row, column: (row % 4, slot * 16 + 4 * column
                                       + row // 4)),
    ("bank from the column only",
     lambda lanes, slot, row, column: (column, slot * 16 + row)),
    ("17 words a slot",
     lambda lanes, slot, row, column: ((row + column) % 4, slot * 17 + row)),
    ("rows 8 apart share an address",
     lambda lanes, slot, row, column: ((row + column) % 4,
                                       slot * 16 + (row & 7))),
]


@pytest.mark.parametrize("label,location", BAD_MAPPINGS)
def test_bad_mappings_are_caught(label, location):
    assert bank_faults(1, location), label


# Stream

def gradient_data(level, slope):
    return sum(((level + slope * x) & 0xFF) << (8 * x) for x in range(16))


def make_stream(ctus, seed=11):
    generator = random.Random(seed)
    beats = []
    for number, kind in enumerate(ctus):
        qp = 20 + number
        for row in range(16):
            if kind == "flat":
                data = gradient_data(90, 0)
            elif kind == "ramp":
                data = gradient_data(10 * row, 7)
            else:
                data = generator.getrandbits(128)
            first = number == 0 and row == 0
            beats.append((first, qp, data, first))
    return beats


def lambdas(scale):
    return [min(4095, scale * (q + 1)) for q in range(52)]


CONFIG = model.Config(lambdas(12), 2)
STREAM_KINDS = ("noise", "ramp", "flat", "noise")


def test_stream_words_and_records():
    words = model.process_stream(make_stream(STREAM_KINDS), [CONFIG])
    assert len(words) == 4 * model.CTU_WORDS
    for ctu in range(4):
        for pu, shape in enumerate(model.PU_SHAPES):
            record = words[model.CTU_WORDS * ctu + 12 * pu:][:12]
            header = record[0]
            count = (header >> 22) & 15
            assert header >> 30 == shape.size
            assert (header >> 26) & 15 == shape.index
            assert header & 15 == 0
            assert 8 <= count <= 11
            mpms = [(header >> shift) & 63 for shift in (16, 10, 4)]
            modes = [word >> 26 for word in record[1:count + 1]]
            costs = [word & 0x7FFFF for word in record[1:count + 1]]
            assert len(set(modes)) == count
            assert set(mpms) <= set(modes)
            assert costs[:8] == sorted(costs[:8])
            assert all(word & (31 << 19) == 0 for word in record[1:count + 1])
            assert record[count + 1:] == [0xFC000000] * (11 - count)


def test_stream_ignores_late_sof_and_qp_and_drops_leading_beats():
    clean = make_stream(STREAM_KINDS)
    noisy = [(0, 63, 0x1234, 0)] * 3
    for number, (sof, qp, data, take) in enumerate(clean):
        if number % 16:
            sof, qp = number % 3 == 0, 63
        noisy.append((sof, qp, data, take))
    assert model.process_stream(noisy, [CONFIG]) == model.process_stream(
        clean, [CONFIG])


def test_qp_above_51_taken_as_51():
    table = [0] * 51 + [4095]
    beats = [(sof, 51, data, take)
             for sof, qp, data, take in make_stream(("noise",))]
    high = [(sof, 60, data, take) for sof, qp, data, take in beats]
    reference = model.process_stream(beats, [(table, 1)])
    assert model.process_stream(high, [(table, 1)]) == reference
    low = [(sof, 50, data, take) for sof, qp, data, take in beats]
    assert model.process_stream(low, [(table, 1)]) != reference


def test_configuration_taken_at_marked_frame():
    one = make_stream(("noise", "ramp"))
    two = [(sof, qp, data, sof) for sof, qp, data, take in one]
    first = model.Config(lambdas(12), 2)
    second = model.Config(lambdas(40), 1)
    words = model.process_stream(one + two, [first, second])
    assert words[:2 * 252] == model.process_stream(one, [first])
    assert words[2 * 252:] == model.process_stream(two, [second])
    # Without the mark the second frame keeps the first configuration
    unmarked = [(sof, qp, data, 0) for sof, qp, data, take in two]
    words = model.process_stream(one + unmarked, [first, second])
    assert words[2 * 252:] == model.process_stream(one, [first])


def test_chain_round_trip():
    config = model.Config([(37 * q) % 4096 for q in range(51)] + [4095], 51)
    value = model.chain_value(config)
    assert value >> 630 == 0
    assert (value >> 624) == 51
    assert value & 0xFFF == 0
    assert model.config_from_chain(value) == config
    beat = model.beat_value(1, 63, (1 << 128) - 1, 1)
    assert beat >> 136 == 0
    assert model.beat_from_value(beat) == (1, 63, (1 << 128) - 1, 1)


# Seeded faults

def mutant(old, new):
    with open(MODEL_PATH) as handle:
        source = handle.read()
    assert source.count(old) == 1, "fault site not found: %r" % old
    spec = importlib.util.spec_from_loader("rmd_model_mutant", loader=None)
    copy = importlib.util.module_from_spec(spec)
    exec(compile(source.replace(old, new), MODEL_PATH, "exec"),
         copy.__dict__)
    return copy


FAULTS = [
    ("key=lambda mode: (costs[mode], mode)",
     "key=lambda mode: (costs[mode], -mode)"),
    ("ub = positions[x + d + 2]", "ub = positions[x + d + 1]"),
    ("positions[i] = -((i * INVERSE_ANGLE[mode] + 128) >> 8)",
     "positions[i] = -((i * INVERSE_ANGLE[mode]) >> 8)"),
    ("left_column = [maps[(cx - 1, cy)][row][3] for row in range(4)]",
     "left_column = [maps[(cx - 1, cy)][row][0] for row in range(4)]"),
    ("return (lmbda * bits + 8) >> 4", "return (lmbda * bits) >> 4"),
]


@pytest.fixture(scope="module")
def fault_case():
    case = gen_cases.core_reset()
    return case, model.process_stream(case.beats, case.configs)


@pytest.mark.parametrize("old,new", FAULTS)
def test_seeded_fault_changes_words(fault_case, old, new):
    case, words = fault_case
    copy = mutant(old, new)
    assert copy.process_stream(case.beats, case.configs) != words


# Case files

def test_case_files_round_trip(tmp_path):
    case = gen_cases.narrow()
    case.write(str(tmp_path))
    directory = tmp_path / "narrow"
    for name in ("beats.hex", "config.hex", "expected.hex", "counts.hex"):
        with open(directory / name) as handle:
            assert handle.readline().rstrip("\n") == gen_cases.HEADER
    beats, configs, expected = model.read_case(str(directory))
    counts = model.read_hex(str(directory / "counts.hex"))
    assert counts == [len(beats), 1, 6 * 252, 1, 0, 0]
    assert beats[0][0] == 1 and beats[0][3] == 1
    assert not any(beat[3] for beat in beats[1:])
    assert configs[0].width == 1
    assert model.process_stream(beats, configs) == expected


def test_generation_is_deterministic():
    first = gen_cases.ring_reset()
    second = gen_cases.ring_reset()
    assert first.beats == second.beats
    assert first.configs == second.configs


CASES_DIR = os.path.join(os.path.dirname(MODEL_PATH), os.pardir, "tests",
                         "cases")
CASE_NAMES = sorted(name for name in os.listdir(CASES_DIR)
                    if os.path.isdir(os.path.join(CASES_DIR, name)))


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_files_are_current(name):
    beats, configs, expected = model.read_case(os.path.join(CASES_DIR, name))
    assert model.process_stream(beats, configs) == expected


# Rounded rate term against release 1.0's truncation

@pytest.fixture(scope="module")
def rounding_case():
    return gen_cases.rounding()


def test_rounding_case_ranks_differently_under_truncation(rounding_case):
    case = rounding_case
    truncating = gen_cases.truncating_model()
    assert len(case.flips) == 6
    assert truncating.process_stream(case.beats, case.configs) != \
        model.process_stream(case.beats, case.configs)

    for ctu, pu, rounded_mode, truncated_mode in case.flips:
        result = model.run_stream(case.beats, case.configs,
                                  keep_details_for=ctu)[ctu]
        detail = result.details[pu]
        entries = truncating.rank(detail.satds, detail.mpms, result.lam)[1]
        assert entries != detail.entries
        assert detail.entries.index(rounded_mode) < \
            detail.entries.index(truncated_mode)
        assert entries.index(truncated_mode) < entries.index(rounded_mode)
        if ctu:
            assert abs(detail.satds[rounded_mode]
                       - detail.satds[truncated_mode]) == 2


def test_rounding_case_flat_ctu(rounding_case):
    # CTU 0, PU 7 at (0, 4): A is DC left of the frame, B the planar above
    case = rounding_case
    result = model.run_stream(case.beats, case.configs,
                              keep_details_for=0)[0]
    detail = result.details[7]
    assert result.lam == 8
    assert detail.mpms == (model.DC, model.PLANAR, 26)
    assert set(detail.satds) == {0}
    assert detail.costs[:2] == [2, 1] and detail.costs[26] == 2
    assert detail.entries[:3] == [model.DC, model.PLANAR, 26]
    costs, entries = gen_cases.truncating_model().rank(
        detail.satds, detail.mpms, 8)
    assert costs[:2] == [1, 1] and costs[26] == 1
    assert entries[:3] == [model.PLANAR, model.DC, 26]


def test_lambda_max_case_costs_one_more_than_truncated():
    beats, configs, expected = model.read_case(os.path.join(CASES_DIR,
                                                            "lambda_max"))
    assert {lmbda for config in configs for lmbda in config.lambdas} == {
        4095}
    truncated = gen_cases.truncating_model().process_stream(beats, configs)
    tags = set()
    for start in range(0, len(expected), model.RECORD_WORDS):
        count = (expected[start] >> 22) & 15
        for offset in range(1, count + 1):
            word = expected[start + offset]
            assert word == truncated[start + offset] + 1
            tags.add((word >> 24) & 3)
    assert tags == {0, 1, 2, 3}

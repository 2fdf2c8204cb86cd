import math
import pathlib

import numpy as np
import pytest

import ifd_model
import make_cases
import reference
import signals


def rank_one_sums(vector, count):
    sums = [[0, 0] for _ in ifd_model.ENTRIES]
    for n in range(count):
        ifd_model.accumulate(sums, vector, n == 0)
    return sums


def matrix_from(values):
    return [[(int(values[i][j].real), int(values[i][j].imag)) for j in range(8)] for i in range(8)]


# LOAD AND ACCUMULATION
def test_hermitian_load():
    rng = np.random.default_rng(3)
    sums = [[0, 0] for _ in ifd_model.ENTRIES]
    for n in range(300):
        samples = [tuple(int(v) for v in rng.integers(-900, 900, 2)) for _ in range(8)]
        ifd_model.accumulate(sums, samples, n == 0)
    exponent = ifd_model.block_exponent(sums)
    matrix = ifd_model.load_matrix(sums, exponent)
    largest = max(max(abs(real), abs(imag)) for row in matrix for real, imag in row)
    assert 2 ** 18 <= largest <= 2 ** 19
    for i in range(8):
        assert matrix[i][i][1] == 0
        for j in range(8):
            assert matrix[j][i] == (matrix[i][j][0], -matrix[i][j][1])


def test_first_vector_writes_and_sums_saturate():
    sums = [[123, 456] for _ in ifd_model.ENTRIES]
    corner = [(-2048, -2048)] * 8
    assert not ifd_model.accumulate(sums, corner, True)
    assert sums[0] == [2 ** 23, 0]
    clipped = False
    for _ in range(300):
        clipped |= ifd_model.accumulate(sums, corner, False)
    assert clipped
    assert sums[0] == [2 ** 31 - 1, 0]


def test_exponent_range():
    assert ifd_model.block_exponent([[-(2 ** 31), 0]] + [[0, 0]] * 35) == 13
    assert ifd_model.block_exponent([[1, 0]] + [[0, 0]] * 35) == -18
    assert ifd_model.block_exponent([[0, 0]] * 36) == 0


# ROTATIONS
def test_rank_one_gives_one_large_eigenvalue():
    vector = [(700, -300), (-250, 410), (90, 60), (-30, 20), (5, -8), (12, 0), (-2, 3), (400, 400)]
    sums = rank_one_sums(vector, 256)
    matrix = ifd_model.load_matrix(sums, ifd_model.block_exponent(sums))
    expected, _ = reference.reference_decomposition(matrix)
    work, vectors = ifd_model.decompose(matrix)
    values = sorted(ifd_model.eigenvalues(work), reverse=True)
    assert abs(values[0] - expected[0]) <= 2 ** -15 * expected[0] + 32
    assert all(abs(value) <= ifd_model.FLOOR_DEFAULT // 2 for value in values[1:])


def test_known_two_by_two_rotation():
    values = np.zeros((8, 8), dtype=complex)
    values[0, 0], values[1, 1] = 300000, 100000
    values[0, 1] = 60000 + 80000j
    values[1, 0] = np.conj(values[0, 1])
    matrix = matrix_from(values)
    rotation = ifd_model.rotation_parameters(matrix, 0, 1)
    c, s, u_r, u_i, v_r, v_i = rotation.coefficients
    theta = 0.5 * math.atan(2 * 100000 / (100000 - 300000))
    phase = math.atan2(80000, 60000)
    one = 2 ** ifd_model.COEFFICIENT_FRACTION
    resolution = one * math.atan(2 ** -(ifd_model.ANGLE_STEPS - 1)) + 4
    assert abs(c - one * math.cos(theta)) < resolution
    assert abs(s - one * math.sin(theta)) < resolution
    assert abs(u_r - one * math.sin(theta) * math.cos(phase)) < resolution
    assert abs(v_i - one * math.cos(theta) * math.sin(phase)) < resolution
    vectors = ifd_model.identity()
    ifd_model.run_turn(matrix, vectors, [(0, 1)])
    exact = np.linalg.eigvalsh(values[:2, :2])
    assert abs(matrix[0][1][0]) + abs(matrix[0][1][1]) < 200
    assert sorted(ifd_model.eigenvalues(matrix)[:2]) == pytest.approx(sorted(exact), abs=64)


def test_zero_off_diagonal_is_skipped():
    assert ifd_model.phase_vectoring(0, 0)[0] >> 2 == 0
    for real in range(-6, 7):
        for imag in range(-6, 7):
            if (real, imag) != (0, 0):
                assert ifd_model.phase_vectoring(real, imag)[0] >> 2 > 0
    values = np.diag([5000, 3000, 0, 0, 7, 1, 2, 9]).astype(complex)
    matrix = matrix_from(values)
    work, vectors = ifd_model.decompose(matrix)
    assert work == matrix_from(values)
    assert vectors == ifd_model.identity()


def test_turns_cover_each_pair_once_a_sweep():
    assert [len(ifd_model.turn_schedule(units, 6)) for units in (1, 2, 3, 4)] == [168, 84, 56, 42]
    assert ifd_model.step_pairs(0) == [(0, 7), (1, 6), (2, 5), (3, 4)]
    assert ifd_model.step_pairs(1) == [(0, 1), (2, 7), (3, 6), (4, 5)]
    for units in (1, 2, 3, 4):
        for turn in ifd_model.turn_schedule(units, 6):
            indices = [index for pair in turn for index in pair]
            assert len(indices) == len(set(indices))
    assert sorted(ifd_model.pair_list(1)) == [(p, q) for p in range(8) for q in range(p + 1, 8)]


def test_spread_carriers_converge_at_sweeps():
    real, imag = signals.spread_sources(signals.SPREAD_CASE_SEED, signals.SPREAD_CASE_SOURCES, 1024)
    sums, clipped = signals.window_sums(real, imag)
    exponent = ifd_model.block_exponent(sums)
    matrix = ifd_model.load_matrix(sums, exponent)
    assert (exponent, clipped) == (9, False)
    assert matrix[0][0] == (354300, 0) and matrix[0][7] == (-182229, -202410) and matrix[7][7] == (252591, 0)
    expected, _ = reference.reference_decomposition(matrix)
    allowed = 2 ** -15 * expected[0] + 32
    for units in (1, 2, 3, 4):
        for sweeps, within in ((ifd_model.SWEEPS - 1, False), (ifd_model.SWEEPS, True)):
            work, vectors = ifd_model.decompose([row[:] for row in matrix], units, sweeps)
            values = ifd_model.eigenvalues(work)
            error = np.abs(np.sort(values)[::-1] - expected).max()
            assert (error <= allowed) == within
            flagged = ifd_model.excess_test(values, vectors, 6, 0x40, ifd_model.FLOOR_DEFAULT)[2]
            assert flagged == ([] if within else [6])


# EXCESS TEST AND WORDS
def test_sort_ties_and_floor_test():
    values = [5, 100, 5, -3, 100, 0, 40, 2]
    assert ifd_model.sort_ranks(values) == [1, 4, 6, 0, 2, 7, 5, 3]
    vectors = ifd_model.identity()
    ranks, beams, flagged = ifd_model.excess_test(values, vectors, 1, 0x40, 10)
    assert beams == list(range(8))
    assert flagged == [1]
    ranks, beams, flagged = ifd_model.excess_test(values, vectors, 7, 0x10, 0)
    assert flagged == []


def test_report_word_layout():
    word = ifd_model.report_word(channel=23, rank=6, beam=5, exponent=-18, value=-2, saturated=True, sequence=4095)
    assert word == 0x003FFFFFFFFD75D7
    assert ifd_model.report_fields(word) == {"channel": 23, "rank": 6, "beam": 5, "exponent": -18, "eigenvalue": -2,
                                             "saturated": 1, "sequence": 4095, "zero": 0}
    assert ifd_model.report_word(0, 0, 0, 0, 1, False, 0) == 1 << 17
    assert ifd_model.report_word(0, 0, 0, 1, 0, False, 0) == 1 << 11


def test_tag_checks():
    block = ifd_model.Block(4)
    block.write(ifd_model.CONTROL, 0x3)
    samples = [(1, 0)] * 8
    for tag in (30, 7, 8, 10, 24, 11, 0):
        block.vector(ifd_model.vector_word(tag, samples))
    assert block.range_count == 2
    assert block.sequence_count == 2
    assert block.channels[10].count == 1
    assert block.read(ifd_model.STATUS) == 0x3
    assert block.read(ifd_model.STATUS) == 0


# RESPIN
def test_skip_threshold_follows_rot_mag_q():
    for real, imag, magnitude in ((32 * 154, 32 * 21, 8191), (32 * 155, -32 * 12, 8192)):
        values = np.diag([300000, 0, 0, 0, 0, 0, 0, 300000]).astype(complex)
        values[0, 7], values[7, 0] = complex(real, imag), complex(real, -imag)
        matrix = matrix_from(values)
        assert ifd_model.rotation_parameters(matrix, 0, 7).magnitude == magnitude
        assert not ifd_model.rotation_parameters(matrix, 0, 7).skip
        assert ifd_model.rotation_parameters(matrix, 0, 7, skip_enable=True).skip == (magnitude < 2 ** 13)
        work, vectors = ifd_model.decompose(matrix_from(values), rot_units=1, skip_enable=True)
        assert (work == matrix) == (magnitude < 2 ** 13)


def saturating_rounds(block, rounds):
    corner = [(-2048, -2048)] * 8
    quiet = [(0, 0)] * 8
    for n in range(rounds):
        for tag in range(24):
            block.vector(ifd_model.vector_word(tag, corner if tag == 0 else quiet))


def test_overflow_flag_sets_clears_and_resets():
    block = ifd_model.Block(1, respin=True)
    block.write(ifd_model.CONTROL, 0x3)
    saturating_rounds(block, 255)
    assert block.read(ifd_model.STATUS) == 0
    saturating_rounds(block, 1)
    assert block.read(ifd_model.STATUS) == ifd_model.STATUS_OVERFLOW
    assert block.read(ifd_model.STATUS) == 0
    saturating_rounds(block, 1)
    block.core_reset()
    assert block.read(ifd_model.STATUS) == 0


def test_respin_option_off_is_the_base():
    samples = [(300, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (0, 0), (3, 1)]
    results = []
    for respin, control in ((False, 0x3), (False, 0x13), (True, 0x3), (True, 0x13)):
        block = ifd_model.Block(1, respin=respin)
        block.write(ifd_model.CONTROL, control)
        for n in range(ifd_model.nmin(1)):
            block.vector(ifd_model.vector_word(0, samples))
        results.append((block.decompositions[0].values, block.decompositions[0].skipped,
                        block.read(ifd_model.CONFIG) >> 8))
    rotations = sum(len(turn) for turn in ifd_model.turn_schedule(1, ifd_model.SWEEPS))
    assert results[0] == results[1]
    assert results[2][:2] == results[0][:2]
    assert results[3][0] != results[0][0] and results[3][1] == rotations
    assert [revision for _, _, revision in results] == [1, 1, 1, 1]


# GENERATED FILES
def test_fast_window_sums_match_the_lanes():
    rng = np.random.default_rng(5)
    real = rng.integers(-2048, 2048, (1000, 8))
    imag = rng.integers(-2048, 2048, (1000, 8))
    for scale in (1, 16):
        fast, clipped = signals.window_sums(real // scale, imag // scale)
        sums = [[0, 0] for _ in ifd_model.ENTRIES]
        lane_clipped = False
        for n, samples in enumerate(signals.sample_lists(real // scale, imag // scale)):
            lane_clipped |= ifd_model.accumulate(sums, samples, n == 0)
        assert fast == sums
        assert clipped == lane_clipped == (scale == 1)


def test_committed_cases_are_current(tmp_path):
    cases = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
    rot_units = int((cases / "workload.hdr").read_text().split()[4], 16)
    for make in make_cases.CASES:
        case = make(rot_units)
        block = make_cases.write_case(case, rot_units, tmp_path)
        assert make_cases.check(case, block) == []
        for suffix in ("hdr", "reg", "vec", "rpt", "dia", "cnt"):
            name = f"{case.name}.{suffix}"
            assert (tmp_path / name).read_text() == (cases / name).read_text(), name

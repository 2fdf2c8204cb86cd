#!/usr/bin/env python3
import argparse
import math
import pathlib
import sys
import zlib

import numpy as np

import ifd_model
import signals
from ifd_model import CHANNELS, BEAMS

CASE_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


class Case:
    def __init__(self, name, vectors, repeats, writes, reporting, windows=CHANNELS):
        self.name = name
        self.vectors = vectors
        self.repeats = repeats
        self.writes = writes
        self.reporting = reporting              # channels that must report, where the case fixes them
        self.windows = windows


def case_rng(name, rot_units):
    return np.random.default_rng(zlib.crc32(f"{name}/{rot_units}".encode()))


def distinct_count(length, smallest, even=False):
    # fewest distinct vectors per channel, at least smallest, that repeat into one window
    for count in range(smallest, length + 1):
        if length % count == 0 and (count % 2 == 0 or not even):
            return count
    return length


def control_word(k, enable=1):
    return enable | (k << 1)


def interleave(per_channel, order=range(CHANNELS)):
    # per_channel[ch] is a (real, imag) pair of arrays of shape (count, 8)
    count = per_channel[0][0].shape[0]
    words = []
    for n in range(count):
        for channel in order:
            real, imag = per_channel[channel]
            samples = list(zip(map(int, real[n]), map(int, imag[n])))
            words.append(ifd_model.vector_word(channel, samples))
    return words


def unclipped(samples, peak=2000):
    # scaled so that no sample clips, because clipping adds eigenvalues of its own
    largest = max(np.abs(samples.real).max(), np.abs(samples.imag).max())
    return samples * (peak / largest) if largest > peak else samples


def carrier_channel(rng, count, carriers, noise_rms, wanted_db, interferer_db):
    samples = signals.complex_gaussian(rng, (count, BEAMS), noise_rms)
    beams = rng.choice(BEAMS, size=carriers, replace=False)
    for index, beam in enumerate(beams):
        level = wanted_db if index == 0 else interferer_db
        samples += signals.carrier(rng, count, int(beam), noise_rms * 10 ** (rng.uniform(*level) / 20))
    return signals.quantize(unclipped(samples))


# CASES
def workload(rot_units):
    rng = case_rng("workload", rot_units)
    length = ifd_model.nmin(rot_units)
    count = distinct_count(length, 128)
    carriers = rng.permutation([1] * 8 + [2] * 10 + [3] * 6)
    per_channel = [carrier_channel(rng, count, int(carriers[ch]), rng.uniform(6, 20), (25, 35), (13, 20))
                   for ch in range(CHANNELS)]
    writes = [(ifd_model.WINDOW, length), (ifd_model.THRESHOLD, 0x40), (ifd_model.CONTROL, control_word(1))]
    expected = {ch for ch in range(CHANNELS) if carriers[ch] > 1}
    return Case("workload", interleave(per_channel), length // count, writes, expected)


def saturation(rot_units):
    rng = case_rng("saturation", rot_units)
    length = 4096
    count = 64
    per_channel = []
    for ch in range(CHANNELS):
        if ch < 8:
            # constant-envelope carriers stay strong without clipping at the inputs
            samples = signals.complex_gaussian(rng, (count, BEAMS), 40)
            for index, beam in enumerate(rng.choice(BEAMS, size=int(rng.integers(1, 4)), replace=False)):
                amplitude = rng.uniform(1000, 1500) if index == 0 else rng.uniform(150, 400)
                phases = np.exp(2j * np.pi * rng.uniform(size=count))
                samples += amplitude * phases[:, None] * signals.steering(rng, int(beam))[None, :]
            real, imag = signals.quantize(unclipped(samples))
        elif ch < 12:
            # one beam near full scale, the others quiet
            samples = signals.complex_gaussian(rng, (count, BEAMS), 60)
            samples[:, ch % BEAMS] = signals.complex_gaussian(rng, count, 1400)
            real, imag = signals.quantize(samples)
        else:
            real, imag = carrier_channel(rng, count, int(rng.integers(1, 4)), 20, (20, 28), (10, 16))
        per_channel.append((real, imag))
    writes = [(ifd_model.WINDOW, length), (ifd_model.THRESHOLD, 0x40), (ifd_model.CONTROL, control_word(1))]
    return Case("saturation", interleave(per_channel), length // count, writes, None)


def paired_pattern(rng, count, active, rms):
    # Beams of one group take turns in time, and the two beams of a pair cancel over each
    # pair of vectors, so every off-diagonal sum is exactly zero.
    real = np.zeros((count, BEAMS), dtype=np.int64)
    imag = np.zeros((count, BEAMS), dtype=np.int64)
    groups = [(0, 1), (2, 3), (4, 5), (6, 7)]
    for n in range(0, count, 2):
        first, second = groups[(n // 2) % 4]
        for beam, sign in ((first, 1), (second, -1)):
            if beam not in active:
                continue
            value = signals.complex_gaussian(rng, 1, rms[beam])[0]
            sample_real = int(np.clip(round(value.real), -2047, 2047))
            sample_imag = int(np.clip(round(value.imag), -2047, 2047))
            real[n, beam], imag[n, beam] = sample_real, sample_imag
            real[n + 1, beam], imag[n + 1, beam] = sign * sample_real, sign * sample_imag
    return real, imag


def zero_offdiag(rot_units):
    rng = case_rng("zero_offdiag", rot_units)
    length = ifd_model.nmin(rot_units)
    count = distinct_count(length, 100, even=True)
    per_channel = []
    for ch in range(CHANNELS):
        if ch == 0:
            real = np.zeros((count, BEAMS), dtype=np.int64)
            per_channel.append((real, real.copy()))
        elif ch < 8:
            active = set(rng.choice(BEAMS, size=int(rng.integers(3, 9)), replace=False).tolist())
            rms = 10 ** rng.uniform(1.0, 2.7, BEAMS)
            real, imag = paired_pattern(rng, count, active, rms)
            if ch == 7:
                # beam 5 repeats beam 4 with the pair's sign, so two eigenvalues are equal
                active |= {4, 5}
                real, imag = paired_pattern(rng, count, active, rms)
                real[:, 5], imag[:, 5] = real[:, 4], imag[:, 4]
                real[1::2, 5], imag[1::2, 5] = -real[1::2, 4], -imag[1::2, 4]
            per_channel.append((real, imag))
        elif ch < 16:
            real, imag = carrier_channel(rng, count, int(rng.integers(1, 3)), rng.uniform(5, 15), (20, 30), (12, 18))
            dead = rng.choice(BEAMS, size=int(rng.integers(1, 5)), replace=False)
            real[:, dead], imag[:, dead] = 0, 0
            per_channel.append((real, imag))
        else:
            # a full block on even vectors and uncorrelated beams on odd ones
            block = rng.choice(BEAMS, size=4, replace=False)
            real, imag = carrier_channel(rng, count, 2, rng.uniform(5, 15), (20, 30), (12, 18))
            rest = [beam for beam in range(BEAMS) if beam not in block]
            real[1::2, :], imag[1::2, :] = 0, 0
            real[::2, rest], imag[::2, rest] = 0, 0
            for index, beam in enumerate(rest):
                rows = np.arange(1 + 2 * index, count, 8) if count >= 8 else np.array([], dtype=int)
                value = signals.quantize(signals.complex_gaussian(rng, rows.size, 10 ** rng.uniform(1.5, 2.5)))
                real[rows, beam], imag[rows, beam] = value
            per_channel.append((real, imag))
    writes = [(ifd_model.WINDOW, length), (ifd_model.THRESHOLD, 0x40), (ifd_model.CONTROL, control_word(1))]
    return Case("zero_offdiag", interleave(per_channel), length // count, writes, None)


def single_carrier(rot_units):
    rng = case_rng("single_carrier", rot_units)
    length = ifd_model.nmin(rot_units)
    count = distinct_count(length, 128)
    per_channel = []
    for ch in range(CHANNELS):
        carrier_rms = rng.uniform(300, 500)
        noise_rms = 0.0 if ch == 0 else carrier_rms * 10 ** (-(30 + 40 * ch / (CHANNELS - 1)) / 20)
        samples = signals.carrier(rng, count, ch % BEAMS, carrier_rms)
        if noise_rms > 0:
            samples += signals.complex_gaussian(rng, (count, BEAMS), noise_rms)
        per_channel.append(signals.quantize(unclipped(samples)))
    writes = [(ifd_model.WINDOW, length), (ifd_model.CONTROL, control_word(1))]
    return Case("single_carrier", interleave(per_channel), length // count, writes, set())


def tag_errors(rot_units):
    rng = case_rng("tag_errors", rot_units)
    length = ifd_model.nmin(rot_units)
    count = distinct_count(length, 128)
    per_channel = [carrier_channel(rng, count, int(rng.integers(1, 4)), rng.uniform(6, 20), (25, 35), (13, 20))
                   for ch in range(CHANNELS)]
    start = 5
    base_order = [(start + n) % CHANNELS for n in range(CHANNELS)]
    words = [ifd_model.vector_word(tag, [(tag, -tag)] * BEAMS) for tag in (24, 31)]
    for n in range(count):
        order = list(base_order)
        if n % 9 == 4 or n == count - 1:
            position = int(rng.integers(0, CHANNELS - 1))
            order[position], order[position + 1] = order[position + 1], order[position]
        if n % 13 == 7:
            moved = order.pop(int(rng.integers(0, CHANNELS - 1)))
            order.append(moved)
        for position, channel in enumerate(order):
            if n % 5 == 2 and position == 11:
                words.append(ifd_model.vector_word(int(rng.integers(24, 32)), [(1, 1)] * BEAMS))
            real, imag = per_channel[channel]
            samples = list(zip(map(int, real[n]), map(int, imag[n])))
            words.append(ifd_model.vector_word(channel, samples))
    writes = [(ifd_model.WINDOW, length), (ifd_model.THRESHOLD, 0x40), (ifd_model.CONTROL, control_word(1))]
    return Case("tag_errors", words, length // count, writes, None)


# Seven carriers flag ranks 5 and 6 at K = 5, six flag rank 5 alone, and fewer flag none. The counts
# reach 11 reports at channel 9 and 16 more at channel 20, where the bench stalls the report link.
HIGH_K_CARRIERS = [7, 6, 4, 7, 7, 5, 6, 7, 3, 6, 7, 7, 6, 4, 7, 7, 6, 7, 5, 7, 7, 6, 4, 7]


def high_k(rot_units):
    rng = case_rng("high_k", rot_units)
    length = ifd_model.nmin(rot_units)
    count = distinct_count(length, 128)
    per_channel = [carrier_channel(rng, count, HIGH_K_CARRIERS[ch], rng.uniform(6, 20), (25, 35), (13, 20))
                   for ch in range(CHANNELS)]
    writes = [(ifd_model.WINDOW, length), (ifd_model.THRESHOLD, 0x40), (ifd_model.CONTROL, control_word(5))]
    expected = {ch for ch in range(CHANNELS) if HIGH_K_CARRIERS[ch] > 5}
    return Case("high_k", interleave(per_channel), length // count, writes, expected)


# Six sources 6 dB apart with steering vectors over every beam, on channel 0 alone. One sweep fewer
# leaves rank 6 near 220 and reports it, while its exact eigenvalue is 3.5.
SPREAD_WINDOW = 1024
SPREAD_K = 6


def spread_carriers(rot_units):
    real, imag = signals.spread_sources(signals.SPREAD_CASE_SEED, signals.SPREAD_CASE_SOURCES, SPREAD_WINDOW)
    writes = [(ifd_model.WINDOW, SPREAD_WINDOW), (ifd_model.CONTROL, control_word(SPREAD_K))]
    return Case("spread_carriers", interleave([(real, imag)], order=[0]), 1, writes, set(), windows=1)


CASES = [workload, saturation, zero_offdiag, single_carrier, tag_errors, high_k, spread_carriers]


# RESPIN CASES
# The skip cases hold exact matrices: with 32 distinct vectors a channel, each sent 32 times, every
# sum is 32 times a sum of squares, and a largest sum in [2^18, 2^19) loads with exponent 0.
SKIP_WINDOW = 1024
SKIP_DISTINCT = 32
SKIP_DIAGONAL = 300000
SKIP_THRESHOLD = 0x10                   # M = 1.0
SKIP_FLOOR = 297000                     # between D - |a| and D for the threshold channels

# channel: beams p and q, diagonals, a_pq in A units, rot_mag_q of the first rotation of (p, q)
SKIP_MATRICES = {
    0: (0, 1, 300000, 300000, (120000, 0), None),
    1: (0, 7, SKIP_DIAGONAL, SKIP_DIAGONAL, (32 * 154, 32 * 21), 8191),
    2: (0, 7, SKIP_DIAGONAL, SKIP_DIAGONAL, (32 * 155, -32 * 12), 8192),
    3: (2, 5, SKIP_DIAGONAL, SKIP_DIAGONAL, (-32 * 119, -32 * 100), 8191),
    4: (2, 5, SKIP_DIAGONAL, SKIP_DIAGONAL, (-32 * 119, 32 * 100), 8192),
}


def squares(value):
    terms = []
    while value > 0:
        root = math.isqrt(value)
        terms.append(root)
        value -= root * root
    return terms


def exact_pair(p, q, diagonal_p, diagonal_q, cross):
    # Vectors whose sums are exactly the given entries of beams p and q, and zero elsewhere
    rows = []
    for part, value in enumerate(cross):
        sign = 1 if value >= 0 else -1
        for root in squares(abs(value)):
            row = {p: (root, 0) if part == 0 else (0, root), q: (sign * root, 0)}
            rows.append(row)
    used = sum(root * root for value in cross for root in squares(abs(value)))
    for beam, diagonal in ((p, diagonal_p), (q, diagonal_q)):
        terms = squares(diagonal - used)
        for n in range(0, len(terms), 2):
            pair = terms[n:n + 2] + [0]
            rows.append({beam: (pair[0], pair[1])})
    real = np.zeros((SKIP_DISTINCT, BEAMS), dtype=np.int64)
    imag = np.zeros((SKIP_DISTINCT, BEAMS), dtype=np.int64)
    if len(rows) > SKIP_DISTINCT:
        raise ValueError(f"pair ({p}, {q}) needs {len(rows)} vectors")
    for n, row in enumerate(rows):
        for beam, (i, q_part) in row.items():
            real[n, beam], imag[n, beam] = i, q_part
    return real, imag


def rotation_skip(rot_units, skip):
    rng = case_rng("rotation_skip", rot_units)
    repeats = SKIP_WINDOW // SKIP_DISTINCT
    per_channel = []
    for ch in range(CHANNELS):
        if ch in SKIP_MATRICES:
            p, q, diagonal_p, diagonal_q, cross, _ = SKIP_MATRICES[ch]
            per_channel.append(exact_pair(p, q, diagonal_p // repeats, diagonal_q // repeats,
                                          tuple(value // repeats for value in cross)))
        else:
            carriers = int(rng.integers(2, 5))
            per_channel.append(carrier_channel(rng, SKIP_DISTINCT, carriers, rng.uniform(6, 20), (25, 30), (22, 28)))
    control = control_word(1) | (0x10 if skip else 0)
    writes = [(ifd_model.WINDOW, SKIP_WINDOW), (ifd_model.THRESHOLD, SKIP_THRESHOLD),
              (ifd_model.FLOOR, SKIP_FLOOR), (ifd_model.CONTROL, control)]
    name = "skip_set" if skip else "skip_clear"
    return Case(name, interleave(per_channel), repeats, writes, None)


def skip_clear(rot_units):
    return rotation_skip(rot_units, False)


def skip_set(rot_units):
    return rotation_skip(rot_units, True)


RESPIN_CASES = [skip_clear, skip_set]


# FILES
def run_block(case, rot_units, respin=False):
    block = ifd_model.Block(rot_units, respin=respin)
    for address, data in case.writes:
        block.write(address, data)
    for _ in range(case.repeats):
        for word in case.vectors:
            block.vector(word)
    block.read(ifd_model.DIAG_HEAD)
    return block


def write_words(path, words, digits):
    path.write_text("".join(f"{word:0{digits}x}\n" for word in words))


def write_case(case, rot_units, directory, respin=False):
    block = run_block(case, rot_units, respin)
    header = [len(case.vectors), case.repeats, len(case.writes), len(block.reports), rot_units]
    write_words(directory / f"{case.name}.hdr", header, 8)
    write_words(directory / f"{case.name}.reg", [address << 32 | data for address, data in case.writes], 10)
    write_words(directory / f"{case.name}.vec", case.vectors, 50)
    write_words(directory / f"{case.name}.rpt", block.reports, 16)
    write_words(directory / f"{case.name}.dia", block.diag_latched, 8)
    write_words(directory / f"{case.name}.cnt", block.counters(), 8)
    return block


def check(case, block):
    # the properties each case was made to have
    problems = []
    reported = {ifd_model.report_fields(word)["channel"] for word in block.reports}
    if case.reporting is not None and reported != case.reporting:
        problems.append(f"reports from {sorted(reported)}, expected {sorted(case.reporting)}")
    if len(block.decompositions) != case.windows:
        problems.append(f"{len(block.decompositions)} windows closed")
    by_channel = {result.snapshot.channel: result for result in block.decompositions}
    if case.name == "saturation":
        saturated = {ch for ch, result in by_channel.items() if result.snapshot.saturated}
        if saturated != set(range(12)):
            problems.append(f"saturated channels {sorted(saturated)}")
    if case.name == "zero_offdiag":
        turns = ifd_model.turn_schedule(block.rot_units, block.sweeps)
        rotations = sum(len(turn) for turn in turns)
        for ch in range(8):
            if by_channel[ch].skipped != rotations:
                problems.append(f"channel {ch} skipped {by_channel[ch].skipped} of {rotations} rotations")
    if case.name == "tag_errors" and not (block.range_count and block.sequence_count):
        problems.append("no tag errors")
    if case.name == "high_k":
        for ch, result in by_channel.items():
            wanted = [rank for rank in (5, 6) if rank < HIGH_K_CARRIERS[ch]]
            if result.flagged != wanted:
                problems.append(f"channel {ch} flags ranks {result.flagged}, expected {wanted}")
    if case.name == "spread_carriers" and block.decompositions:
        fewer = ifd_model.process_snapshot(block.decompositions[0].snapshot, block.rot_units, SPREAD_K, 0x40,
                                           ifd_model.FLOOR_DEFAULT, block.sweeps - 1)
        if fewer.flagged != [6]:
            problems.append(f"with {block.sweeps - 1} sweeps the case flags ranks {fewer.flagged}, expected [6]")
    if case.name in ("skip_clear", "skip_set"):
        problems += check_skip(case, by_channel)
    return problems


def check_skip(case, by_channel):
    problems = []
    for ch, (p, q, diagonal_p, diagonal_q, cross, magnitude) in SKIP_MATRICES.items():
        result = by_channel[ch]
        matrix = ifd_model.load_matrix(result.snapshot.sums, result.snapshot.exponent)
        loaded = (matrix[p][p][0], matrix[q][q][0], matrix[p][q])
        if loaded != (diagonal_p, diagonal_q, cross):
            problems.append(f"channel {ch} loads {loaded}")
        first = ifd_model.rotation_parameters(matrix, p, q)
        if magnitude is not None and first.magnitude != magnitude:
            problems.append(f"channel {ch} has rot_mag_q {first.magnitude}, expected {magnitude}")
        skipped = case.name == "skip_set" and first.magnitude < ifd_model.SKIP_LIMIT
        if bool(result.flagged) != skipped:
            problems.append(f"channel {ch} flags ranks {result.flagged} with its rotation {'' if skipped else 'not '}skipped")
    return problems


def summary(case, block):
    saturated = sum(result.snapshot.saturated for result in block.decompositions)
    skipped = sum(result.skipped for result in block.decompositions)
    order = [result.snapshot.channel for result in block.decompositions]
    reported = sorted({ifd_model.report_fields(word)["channel"] for word in block.reports})
    lines = [f"{case.name}: {len(case.vectors)} vectors x {case.repeats}, {len(block.decompositions)} windows, "
             f"{len(block.reports)} reports from channels {reported}, {saturated} saturated",
             f"  counters {block.counters()}, {skipped} rotations skipped, closing order {order}"]
    return "\n".join(lines)


def compare_skip(blocks):
    # The two skip cases hold the same vectors, so every difference comes from CONTROL[4]
    clear, set_ = blocks["skip_clear"], blocks["skip_set"]
    if clear.decompositions[0].snapshot.sums != set_.decompositions[0].snapshot.sums:
        return ["the skip cases hold different vectors"]
    by_channel = []
    for block in (clear, set_):
        reports = {}
        for word in block.reports:
            reports.setdefault(ifd_model.report_fields(word)["channel"], []).append(word)
        by_channel.append(reports)
    differ = sorted(ch for ch in range(CHANNELS) if by_channel[0].get(ch) != by_channel[1].get(ch))
    print(f"skip cases: reports differ in channels {differ}, diagnostic window "
          f"{'differs' if clear.diag_latched != set_.diag_latched else 'equal'}")
    problems = []
    if len([ch for ch in differ if ch not in SKIP_MATRICES]) < 4:
        problems.append(f"reports of the carrier channels differ only in {differ}")
    if clear.diag_latched == set_.diag_latched:
        problems.append("the diagnostic windows are equal")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("rot_units", nargs="?", type=int, default=4, choices=[1, 2, 3, 4])
    parser.add_argument("--out", type=pathlib.Path, default=CASE_DIR)
    parser.add_argument("--respin", action="store_true",
                        help="model the respin, and add its cases")
    arguments = parser.parse_args()
    arguments.out.mkdir(parents=True, exist_ok=True)
    failed = False
    blocks = {}
    for make in CASES + (RESPIN_CASES if arguments.respin else []):
        case = make(arguments.rot_units)
        block = write_case(case, arguments.rot_units, arguments.out, arguments.respin)
        blocks[case.name] = block
        print(summary(case, block))
        problems = check(case, block)
        for problem in problems:
            print(f"  FAILED {problem}")
        failed |= bool(problems)
    if arguments.respin:
        problems = compare_skip(blocks)
        for problem in problems:
            print(f"  FAILED {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

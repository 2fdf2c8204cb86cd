#!/usr/bin/env python3
import argparse
import math
import sys

import numpy as np

import ifd_model
import reference
import signals

SWEEP_RANGE = range(3, 8)
SPREAD_WINDOW = 1024
RESET_THRESHOLD = 0x40                  # M = 4.0


# TEST SET
def window_length(rng):
    return int(rng.choice([256, 512, 1024, 2048, 4096]))


def safe_rms(length):
    # largest per-beam rms magnitude that keeps a diagonal sum below 2^31
    return math.sqrt(2 ** 31 / length)


def full_rank(rng):
    length = window_length(rng)
    mixing = signals.complex_gaussian(rng, (8, 8), 1.0)
    samples = signals.complex_gaussian(rng, (length, 8), 1.0) @ mixing.T
    samples *= rng.uniform(0.05, 0.6) * safe_rms(length) / np.sqrt(np.mean(np.abs(samples) ** 2, axis=0)).max()
    return samples


def carriers(rng, count):
    length = window_length(rng)
    noise_rms = rng.uniform(2, 40)
    samples = signals.complex_gaussian(rng, (length, 8), noise_rms)
    for _ in range(count):
        rms = noise_rms * 10 ** (rng.uniform(10, 60) / 20)
        samples += signals.carrier(rng, length, int(rng.integers(8)), rms)
    peak = np.sqrt(np.mean(np.abs(samples) ** 2, axis=0)).max()
    if peak > 0.7 * safe_rms(length):
        samples *= 0.7 * safe_rms(length) / peak
    return samples


def near_degenerate(rng):
    length = 4096
    samples = signals.complex_gaussian(rng, (length, 8), rng.uniform(20, 300))
    if rng.uniform() < 0.5:
        samples += signals.carrier(rng, length, int(rng.integers(8)), rng.uniform(20, 200))
    return samples


def saturated(rng):
    length = 4096
    samples = signals.complex_gaussian(rng, (length, 8), rng.uniform(100, 400))
    for _ in range(int(rng.integers(1, 4))):
        samples += signals.carrier(rng, length, int(rng.integers(8)), rng.uniform(800, 2500))
    return samples


def equal_carriers(rng):
    length = window_length(rng)
    noise_rms = rng.uniform(2, 40)
    samples = signals.complex_gaussian(rng, (length, 8), noise_rms)
    rms = noise_rms * 10 ** (rng.uniform(20, 50) / 20)
    for beam in rng.choice(8, size=int(rng.integers(2, 4)), replace=False):
        samples += signals.carrier(rng, length, int(beam), rms * 10 ** (rng.uniform(-0.1, 0.1) / 20))
    peak = np.sqrt(np.mean(np.abs(samples) ** 2, axis=0)).max()
    if peak > 0.7 * safe_rms(length):
        samples *= 0.7 * safe_rms(length) / peak
    return samples


def strong_flat(rng):
    # one carrier of nearly equal gain on every beam just below the clip of a 4,096-vector
    # window, so its eigenvalue is close to eight times the largest entry
    length = 4096
    gains = rng.uniform(0.9, 1.0, 8) * np.exp(2j * np.pi * rng.uniform(size=8))
    symbols = np.exp(2j * np.pi * rng.uniform(size=length)) * rng.uniform(0.8, 0.99) * safe_rms(length)
    samples = symbols[:, None] * gains[None, :]
    return samples + signals.complex_gaussian(rng, (length, 8), rng.uniform(0, 8))


def full_scale(rng):
    # corner samples of random sign on every beam, the worst saturation
    length = 4096
    signs = rng.choice([-1, 1], size=(length, 8)) + 1j * rng.choice([-1, 1], size=(length, 8))
    common = rng.choice([-1, 1], size=(length, 1))
    mix = rng.uniform(0, 1)
    samples = np.where(rng.uniform(size=(length, 1)) < mix, common * (1 + 1j), signs) * 2048
    return samples


def zero_rows(rng):
    samples = full_rank(rng) if rng.uniform() < 0.5 else carriers(rng, int(rng.integers(1, 3)))
    dead = rng.choice(8, size=int(rng.integers(1, 6)), replace=False)
    samples[:, dead] = 0
    return samples


def rank_one_exact(rng):
    # one integer vector repeated, so the window sum is exactly rank one
    length = window_length(rng)
    amplitude = 10 ** rng.uniform(0.3, math.log10(0.9 * safe_rms(length)))
    vector = signals.carrier(rng, 1, int(rng.integers(8)), amplitude)
    peak = np.abs(vector).max() * math.sqrt(2)
    if peak > safe_rms(length):
        vector *= safe_rms(length) / peak
    real, imag = signals.quantize(vector)
    return np.repeat(real, length, axis=0), np.repeat(imag, length, axis=0)


def spread_carriers(rng, index):
    # K = 7 at most, because CONTROL holds three bits of K
    sources = 4 + index % 5
    real, imag = signals.spread_sources(int(rng.integers(1 << 32)), sources, SPREAD_WINDOW)
    return (real, imag), min(sources, 7)


def test_set(seed, size, rank_one, spread):
    rng = np.random.default_rng(seed)
    kinds = [
        ("full rank", full_rank, size),
        ("rank one", lambda r: carriers(r, 1), size),
        ("rank two", lambda r: carriers(r, 2), size),
        ("near degenerate", near_degenerate, size // 2),
        ("saturated", saturated, size // 2),
        ("equal carriers", equal_carriers, size // 2),
        ("strong flat", strong_flat, size // 2),
        ("full scale", full_scale, size // 4),
        ("zero rows", zero_rows, size // 2),
        ("rank one exact", rank_one_exact, rank_one),
    ]
    cases = []
    for kind, make, count in kinds:
        for _ in range(count):
            made = make(rng)
            real, imag = made if isinstance(made, tuple) else signals.quantize(made)
            sums, clipped = signals.window_sums(real, imag)
            exponent = ifd_model.block_exponent(sums)
            cases.append((kind, ifd_model.load_matrix(sums, exponent), clipped, None))

    # spread carriers, the bench case first
    spread_made = [(signals.spread_sources(signals.SPREAD_CASE_SEED, signals.SPREAD_CASE_SOURCES, SPREAD_WINDOW),
                    signals.SPREAD_CASE_SOURCES)]
    spread_made += [spread_carriers(rng, index) for index in range(spread)]
    for (real, imag), wanted in spread_made:
        sums, clipped = signals.window_sums(real, imag)
        exponent = ifd_model.block_exponent(sums)
        cases.append(("spread carriers", ifd_model.load_matrix(sums, exponent), clipped, wanted))
    return cases


# FIXED-POINT RUNS
def fixed_results(matrix, rot_units, sweep_counts):
    results = {}
    if 28 % rot_units == 0:
        # Every sweep ends on a turn boundary here, so one run gives every sweep count. With three
        # units the last turn of a shorter list is not full, and each count needs its own run.
        turns_per_sweep = 28 // rot_units

        def observe(turn, work, vectors, rotations):
            sweeps = (turn + 1) // turns_per_sweep
            if (turn + 1) % turns_per_sweep == 0 and sweeps in sweep_counts:
                values = ifd_model.eigenvalues(work)
                beams = [ifd_model.beam_of(vectors, column) for column in range(8)]
                results[sweeps] = (values, beams)
        ifd_model.decompose([row[:] for row in matrix], rot_units, max(sweep_counts), observe)
        return results
    for sweeps in sweep_counts:
        work, vectors = ifd_model.decompose([row[:] for row in matrix], rot_units, sweeps)
        results[sweeps] = (ifd_model.eigenvalues(work), [ifd_model.beam_of(vectors, column) for column in range(8)])
    return results


def tolerance(reference_values):
    return 2 ** -15 * np.abs(reference_values).max() + 32


def clear_beams(reference_values, reference_vectors):
    # ranks whose eigenvalue and largest eigenvector component are both well separated
    scale = max(np.abs(reference_values).max(), 1.0)
    clear = {}
    for rank in range(8):
        gaps = [abs(reference_values[rank] - reference_values[other]) for other in range(8) if other != rank]
        if min(gaps) < 2 ** -6 * scale:
            continue
        magnitude = np.sort(np.abs(reference_vectors[:, rank]) ** 2)
        if magnitude[-1] - magnitude[-2] < 0.02:
            continue
        clear[rank] = int(np.argmax(np.abs(reference_vectors[:, rank])))
    return clear


def flagged_ranks(sorted_values, k):
    floor = max(sorted_values[7], ifd_model.FLOOR_DEFAULT)
    return [rank for rank in range(k, 7) if 16 * sorted_values[rank] > RESET_THRESHOLD * floor]


def evaluate(cases, rot_units, sweep_counts):
    summary = {sweeps: {"pass": 0, "worst": 0.0, "worst_ratio": 0.0, "beams": 0, "agree": 0, "kinds": {},
                        "decided": 0, "decisions_differ": 0}
               for sweeps in sweep_counts}
    residue = []
    for kind, matrix, clipped, wanted in cases:
        reference_values, reference_vectors = reference.reference_decomposition(matrix)
        allowed = tolerance(reference_values)
        clear = clear_beams(reference_values, reference_vectors)
        for sweeps, (values, beams) in fixed_results(matrix, rot_units, sweep_counts).items():
            ranks = ifd_model.sort_ranks(values)
            fixed_sorted = np.array([values[column] for column in ranks], dtype=float)
            error = np.abs(fixed_sorted - reference_values).max()
            entry = summary[sweeps]
            entry["pass"] += error <= allowed
            entry["worst"] = max(entry["worst"], error)
            entry["worst_ratio"] = max(entry["worst_ratio"], error / allowed)
            failed = entry["kinds"].setdefault(kind, [0, 0, 0.0])
            failed[0] += error > allowed
            failed[1] += 1
            failed[2] = max(failed[2], error / allowed)
            for rank, beam in clear.items():
                entry["beams"] += 1
                entry["agree"] += beams[ranks[rank]] == beam
            if wanted is not None:
                entry["decided"] += 1
                entry["decisions_differ"] += flagged_ranks(fixed_sorted, wanted) != \
                    flagged_ranks(reference_values, wanted)
            if kind == "rank one exact" and sweeps == ifd_model.SWEEPS:
                residue.extend(fixed_sorted[1:])
    return summary, residue


def double_precision(cases, rot_units):
    below = {sweeps: 0 for sweeps in SWEEP_RANGE}
    worst = {sweeps: 0.0 for sweeps in SWEEP_RANGE}
    turns_per_sweep = len(ifd_model.turn_schedule(rot_units, 1))
    for _, matrix, _, _ in cases:
        reference_values, _ = reference.reference_decomposition(matrix)
        allowed = tolerance(reference_values)
        trace = max(abs(np.trace(reference.complex_matrix(matrix)).real), 1.0)

        def observe(turn, work, vectors):
            sweeps = (turn + 1) // turns_per_sweep
            if (turn + 1) % turns_per_sweep == 0 and sweeps in below:
                below[sweeps] += reference.off_diagonal_norm(work) < 2 ** -21 * trace
                values = np.sort(np.real(np.diag(work)))[::-1]
                worst[sweeps] = max(worst[sweeps], np.abs(values - reference_values).max() / allowed)
        reference.double_jacobi(matrix, rot_units, max(SWEEP_RANGE), observe)
    return below, worst


# PRECISION VARIANTS
def gain(steps):
    return math.prod(math.sqrt(1 + 2 ** (-2 * i)) for i in range(steps))


def set_precision(angle_steps, coefficient_fraction, rounding):
    ifd_model.ANGLE_STEPS = angle_steps
    ifd_model.COEFFICIENT_FRACTION = coefficient_fraction
    ifd_model.GENERATOR_ROUNDING = rounding
    ifd_model.G0 = round(2 ** 24 / (gain(ifd_model.PHASE_STEPS) * gain(angle_steps)))
    ifd_model.G1 = round(2 ** 24 / gain(angle_steps))


def variants(cases):
    hard = [case for case in cases if case[0] != "rank one exact"]
    print(f"\nprecision variants, {len(hard)} covariances without the noise-free ones")
    print(f"{'generator':>9} {'angle steps':>11} {'coefficient bits':>16} {'ROT_UNITS':>9} "
          + " ".join(f"{'worst/tol at ' + str(s):>15}" for s in (5, 6, 7)))
    for rounding, angle_steps, coefficient_fraction in ((False, 12, 18), (True, 12, 18), (False, 12, 20),
                                                         (True, 12, 20), (True, 16, 20)):
        set_precision(angle_steps, coefficient_fraction, rounding)
        for rot_units in (3, 4):
            summary = evaluate(hard, rot_units, [5, 6, 7])[0]
            ratios = " ".join(f"{summary[s]['worst_ratio']:>15.3f}" for s in (5, 6, 7))
            print(f"{'rnd_i' if rounding else 'shift':>9} {angle_steps:>11} {coefficient_fraction + 2:>16} "
                  f"{rot_units:>9} {ratios}")
    set_precision(12, 20, True)


# REPORT
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--size", type=int, default=40, help="cases of each main kind")
    parser.add_argument("--rank-one", type=int, default=400, help="noise-free rank-one cases")
    parser.add_argument("--spread", type=int, default=160, help="spread-carrier cases besides the first")
    parser.add_argument("--variants", action="store_true", help="only compare angle steps and coefficient widths")
    arguments = parser.parse_args()

    cases = test_set(arguments.seed, arguments.size, arguments.rank_one, arguments.spread)
    if arguments.variants:
        variants(cases)
        return 0
    print(f"test set: {len(cases)} covariances, {sum(case[2] for case in cases)} of them saturated")

    below, worst = double_precision([case for case in cases if case[0] != "rank one exact"], 4)
    print("\ndouble-precision Jacobi, same order, four units")
    print(f"{'sweeps':>6} {'off-norm < 2^-21 trace':>24} {'worst error / tolerance':>24}")
    for sweeps in SWEEP_RANGE:
        print(f"{sweeps:>6} {below[sweeps]:>24} {worst[sweeps]:>24.3g}")

    summaries = {}
    residues = {}
    for rot_units in (4, 1, 2, 3):
        summaries[rot_units], residues[rot_units] = evaluate(cases, rot_units, list(SWEEP_RANGE))

    print("\nfixed point against eigh of the loaded matrix, four units")
    print(f"{'sweeps':>6} {'pass':>9} {'worst (LSB)':>12} {'worst / tolerance':>18} {'beams agree':>12} "
          f"{'decisions differ':>17}")
    for sweeps in SWEEP_RANGE:
        entry = summaries[4][sweeps]
        print(f"{sweeps:>6} {entry['pass']:>4}/{len(cases):<4} {entry['worst']:>12.1f} {entry['worst_ratio']:>18.3f} "
              f"{entry['agree']:>6}/{entry['beams']:<5} {entry['decisions_differ']:>8}/{entry['decided']:<8}")

    print("\nevery ROT_UNITS: cases within tolerance, worst / tolerance, decisions differing from eigh's")
    print(f"{'sweeps':>6} " + " ".join(f"{'ROT_UNITS ' + str(units):>24}" for units in (1, 2, 3, 4)))
    chosen = None
    for sweeps in SWEEP_RANGE:
        cells = []
        for rot_units in (1, 2, 3, 4):
            entry = summaries[rot_units][sweeps]
            cells.append(f"{entry['pass']:>4}/{len(cases):<4}{entry['worst_ratio']:>8.3f}{entry['decisions_differ']:>4}")
        print(f"{sweeps:>6} " + " ".join(f"{cell:>24}" for cell in cells))
        if chosen is None and all(summaries[units][sweeps]["pass"] == len(cases) for units in (1, 2, 3, 4)):
            chosen = sweeps
    for sweeps in SWEEP_RANGE:
        for rot_units in (1, 2, 3, 4):
            failing = {kind: f"{count[0]}/{count[1]}" for kind, count in summaries[rot_units][sweeps]["kinds"].items()
                       if count[0]}
            if failing:
                print(f"  failing at {sweeps} sweeps, ROT_UNITS {rot_units}: {failing}")
    print(f"smallest sweep count within tolerance at every ROT_UNITS: {chosen} (model constant {ifd_model.SWEEPS})")

    print("\nworst error / tolerance by kind, worst over ROT_UNITS 1 to 4")
    print(f"{'kind':<16} {'cases':>5} " + " ".join(f"{str(sweeps) + ' sweeps':>9}" for sweeps in SWEEP_RANGE))
    for kind, count in summaries[4][ifd_model.SWEEPS]["kinds"].items():
        ratios = [max(summaries[units][sweeps]["kinds"][kind][2] for units in (1, 2, 3, 4)) for sweeps in SWEEP_RANGE]
        print(f"{kind:<16} {count[1]:>5} " + " ".join(f"{ratio:>9.3f}" for ratio in ratios))

    print(f"\nbeams at SWEEPS = {ifd_model.SWEEPS}")
    for rot_units in (1, 2, 3, 4):
        entry = summaries[rot_units][ifd_model.SWEEPS]
        print(f"  ROT_UNITS {rot_units}: {entry['agree']}/{entry['beams']} agree")

    print(f"\nnoise-free rank-one residue at SWEEPS = {ifd_model.SWEEPS}")
    floor_default = None
    if all(residues.values()):
        for rot_units in (1, 2, 3, 4):
            print(f"  ROT_UNITS {rot_units}: {min(residues[rot_units]):.0f} to {max(residues[rot_units]):.0f} LSB")
        worst_residue = max(abs(value) for values in residues.values() for value in values)
        floor_default = math.ceil(2 * worst_residue)
        print(f"FLOOR_DEFAULT = 2 x {worst_residue:.0f} = {floor_default} (model constant {ifd_model.FLOOR_DEFAULT})")
    else:
        print("  no noise-free rank-one cases, so FLOOR_DEFAULT is not checked")

    print("\nchannel_cycles = 12 + NTURNS x 44 + 120")
    print(f"{'ROT_UNITS':>9} {'NTURNS':>7} {'channel_cycles':>15} {'x ROT_UNITS':>12} {'limit':>6}")
    for rot_units in (1, 2, 3, 4):
        turns = len(ifd_model.turn_schedule(rot_units, ifd_model.SWEEPS))
        cycles = ifd_model.channel_cycles(rot_units)
        print(f"{rot_units:>9} {turns:>7} {cycles:>15} {cycles * rot_units:>12} {8800:>6}")

    return 0 if chosen == ifd_model.SWEEPS and floor_default == ifd_model.FLOOR_DEFAULT else 1


if __name__ == "__main__":
    sys.exit(main())

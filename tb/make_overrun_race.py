#!/usr/bin/env python3
import argparse
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ifd_model  # noqa: E402
import make_cases  # noqa: E402

NAME = "overrun_race"
FIRST = 0                           # A0
SECOND = 1                          # A1
RACED = 2                           # B
FOLDERS = {1: ROOT / "tests" / "cases", 2: ROOT / "tests" / "cases" / "units_2", 4: ROOT / "tests" / "cases" / "units_4"}
WRITES = [(ifd_model.WINDOW, None), (ifd_model.THRESHOLD, 0), (ifd_model.FLOOR, 0), (ifd_model.CONTROL, 0x01)]


# VECTORS
# A round of A0, A1 and B interleaved, then B's second window alone, about 18 dB louder than its first so
# that its exponent differs.
def race_vectors(rot_units):
    rng = make_cases.case_rng(NAME, rot_units)
    length = ifd_model.nmin(rot_units)
    round_channels = {}
    for channel, noise in ((FIRST, 12.0), (SECOND, 8.0), (RACED, 6.0)):
        round_channels[channel] = make_cases.carrier_channel(rng, length, 2, noise, (25, 30), (15, 20))
    words = make_cases.interleave(round_channels, (FIRST, SECOND, RACED))
    real, imag = make_cases.carrier_channel(rng, length, 3, 48.0, (25, 30), (15, 20))
    for n in range(length):
        words.append(ifd_model.vector_word(RACED, list(zip(map(int, real[n]), map(int, imag[n])))))
    return words


def writes(rot_units):
    return [(address, ifd_model.nmin(rot_units) if data is None else data) for address, data in WRITES]


# MODEL
# The block model decomposes every window alone, in the order of closing, which is the outcome without an
# overrun. The bench derives the overrun outcome from it.
def run_model(rot_units):
    block = ifd_model.Block(rot_units, sweeps=ifd_model.SWEEPS)
    for address, data in writes(rot_units):
        block.write(address, data)
    for word in race_vectors(rot_units):
        block.vector(word)
    block.read(ifd_model.DIAG_HEAD)
    return block


def window_words(result):
    snapshot = result.snapshot
    words = [ifd_model.diag_head_word(snapshot.channel, snapshot.exponent, snapshot.saturated, 1, snapshot.sequence)]
    for column in result.ranks:
        words.append(ifd_model.diag_rank_word(result.values[column], result.beams[column], column))
    return words


def check(block):
    problems = []
    order = [(result.snapshot.channel, result.snapshot.sequence) for result in block.decompositions]
    if order != [(FIRST, 0), (SECOND, 0), (RACED, 0), (RACED, 1)]:
        problems.append(f"windows close in the order {order}")
        return problems
    for result in block.decompositions:
        name = f"channel {result.snapshot.channel} window {result.snapshot.sequence}"
        if result.snapshot.saturated:
            problems.append(f"{name} saturates")
        if result.flagged != list(range(7)):
            problems.append(f"{name} flags ranks {result.flagged}, expected 0 to 6")
    first, second = block.decompositions[2:]
    if first.snapshot.exponent == second.snapshot.exponent:
        problems.append(f"both windows of channel {RACED} have exponent {first.snapshot.exponent}")
    if block.overrun_count or block.range_count or block.drop_count:
        problems.append(f"counters {block.counters()}")
    return problems


# FILES
def write_files(rot_units, directory):
    block = run_model(rot_units)
    vectors = race_vectors(rot_units)
    header = [len(vectors), 1, len(WRITES), len(block.reports), rot_units]
    directory.mkdir(parents=True, exist_ok=True)
    make_cases.write_words(directory / f"{NAME}.hdr", header, 8)
    make_cases.write_words(directory / f"{NAME}.reg", [address << 32 | data for address, data in writes(rot_units)], 10)
    make_cases.write_words(directory / f"{NAME}.vec", vectors, 50)
    make_cases.write_words(directory / f"{NAME}.rpt", block.reports, 16)
    make_cases.write_words(directory / f"{NAME}.dia", block.diag_latched, 8)
    make_cases.write_words(directory / f"{NAME}.cnt", block.counters(), 8)
    make_cases.write_words(directory / f"{NAME}.win",
                           [word for result in block.decompositions for word in window_words(result)], 8)
    exponents = [result.snapshot.exponent for result in block.decompositions]
    print(f"{NAME} at {rot_units} units, {block.sweeps} sweeps: {len(vectors)} vectors, {len(block.reports)} reports, "
          f"exponents {exponents}, counters {block.counters()} in {directory}")
    return check(block)


def main():
    parser = argparse.ArgumentParser(description="expected words of the overrun race run")
    parser.add_argument("--units", type=int, choices=[1, 2, 3, 4], help="one unit count only")
    parser.add_argument("--out", type=pathlib.Path, help="folder for the one unit count")
    arguments = parser.parse_args()
    if arguments.out is not None and arguments.units is None:
        parser.error("--out needs --units")
    if arguments.out is None and arguments.units is not None and arguments.units not in FOLDERS:
        parser.error(f"{arguments.units} units have no case folder, so --out is needed")
    units = [arguments.units] if arguments.units else sorted(FOLDERS)
    failed = False
    for rot_units in units:
        problems = write_files(rot_units, arguments.out or FOLDERS[rot_units])
        for problem in problems:
            print(f"  FAILED {problem}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
import argparse
import multiprocessing
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import ifd_model  # noqa: E402

BENCH = ROOT / "tb" / "ifd_tb.sv"
CHANNELS = (5, 14)
DISTINCT = 8
PEAK = 1000
UNITS = (1, 2, 3, 4)
SEARCH_UNITS = 2
CONTROL_WORD = 0x0F                                 # enable, K = 7
ROW_SIGNS = 0x2AAAAB000000
MASK46 = (1 << 46) - 1


# BENCH GENERATOR
# The same 32-bit linear congruential generator as the bench's run_probe.
def lcg(state):
    return (state * 1664525 + 1013904223) & 0xFFFFFFFF


def probe_vectors(seed):
    state = seed
    vectors = []
    for _ in range(DISTINCT):
        samples = []
        for _ in range(ifd_model.BEAMS):
            parts = []
            for _ in range(2):
                state = lcg(state)
                parts.append(((state >> 8) % (2 * PEAK + 1)) - PEAK)
            samples.append(tuple(parts))
        vectors.append(samples)
    return vectors


# DIGIT PRODUCTS AS THE ROTATION UNIT FORMS THEM
def digits(value):
    bits = (value & ((1 << 22) - 1)) << 1
    result = []
    for k in range(11):
        b0 = (bits >> (2 * k)) & 1
        b1 = (bits >> (2 * k + 1)) & 1
        b2 = (bits >> (2 * k + 2)) & 1
        one = b1 ^ b0
        two = (b2 & (1 - b1) & (1 - b0)) | ((1 - b2) & b1 & b0)
        result.append((b2, two, one))
    return result


def negated(digit_list):
    return [(1 - negative, two, one) for negative, two, one in digit_list]


def digit_product(digit_list, operand, fault=None):
    operand &= 0xFFFFFF
    sign = operand >> 23
    acc = ROW_SIGNS
    for k, (negative, two, one) in enumerate(digit_list):
        multiple = 0
        if two:
            multiple |= (operand << 1) & 0x1FFFFFF
        if one:
            multiple |= operand | (sign << 24)
        row = (~multiple & 0x1FFFFFF) if negative else multiple
        term = ((row & 0xFFFFFF) | ((1 - (row >> 24)) << 24)) << (2 * k)
        acc = (acc + term) & MASK46
        if fault == "row_bit" and k == 3:
            acc ^= 1 << 2
        if not (fault == "correction" and k == 2):
            acc = (acc + (negative << (2 * k))) & MASK46
    return acc - (1 << 46) if acc >> 45 else acc


def rotate_faulty(fault):
    def rotate(x, y, coefficients, conjugate):
        c, s, u_r, u_i, v_r, v_i = coefficients
        if conjugate:
            u_i, v_i = -u_i, -v_i
        x_r, x_i = x
        y_r, y_i = y
        k = ifd_model.COEFFICIENT_FRACTION
        c_x_im = digit_product(digits(c), x_i, "row_bit" if fault == "row_bit" else None)
        negative_u_re_y_im = digit_product(negated(digits(u_r)), y_i,
                                           "correction" if fault == "correction" else None)
        new_x = (ifd_model.sat24(ifd_model.rnd(c * x_r - u_r * y_r + u_i * y_i, k)),
                 ifd_model.sat24(ifd_model.rnd(c_x_im + negative_u_re_y_im - u_i * y_r, k)))
        new_y = (ifd_model.sat24(ifd_model.rnd(s * x_r + v_r * y_r - v_i * y_i, k)),
                 ifd_model.sat24(ifd_model.rnd(s * x_i + v_r * y_i + v_i * y_r, k)))
        return new_x, new_y
    return rotate


# FAULTS
# Each moves one product by a few units below the rounding point, so it reaches a result only near a
# rounding boundary: bit 2 of the sum after row 3 of c x_im inverted, and the correction of a negative
# digit 2 lost in -u_r y_im.
FAULTS = ("row_bit", "correction")
EXACT = ifd_model.rotate_elements


def diag_window(seed, units, fault=None, channel=0):
    ifd_model.rotate_elements = EXACT if fault is None else rotate_faulty(fault)
    try:
        block = ifd_model.Block(units)
        block.write(ifd_model.CONTROL, CONTROL_WORD)
        vectors = probe_vectors(seed)
        for n in range(ifd_model.nmin(units)):
            block.vector(ifd_model.vector_word(channel, vectors[n % DISTINCT]))
        block.read(ifd_model.DIAG_HEAD)
        return list(block.diag_latched), len(block.reports)
    finally:
        ifd_model.rotate_elements = EXACT


def self_test():
    # the exact digit product is the plain product, and each fault moves it by a few units
    state = 12345
    for _ in range(2000):
        state = lcg(state)
        value = (state >> 4) - (1 << 21) if state >> 31 else state >> 10
        value = max(min(value, (1 << 21) - 1), -(1 << 21))
        state = lcg(state)
        operand = ((state >> 8) & 0xFFFFFF) - (1 << 23)
        if digit_product(digits(value), operand) != value * operand:
            sys.exit(f"digit product of {value} and {operand} is wrong")
        if digit_product(negated(digits(value)), operand) != -value * operand:
            sys.exit(f"negated digit product of {value} and {operand} is wrong")
        if abs(digit_product(digits(value), operand, "row_bit") - value * operand) != 4:
            sys.exit("the row fault does not move the product by 4")


def exposes(job):
    seed, fault = job
    exact, reports = diag_window(seed, SEARCH_UNITS)
    if reports:
        return seed, False
    return seed, diag_window(seed, SEARCH_UNITS, fault)[0] != exact


def find_seed(fault, first, tries, pool):
    for seed, hit in pool.imap(exposes, [(seed, fault) for seed in range(first, first + tries)], chunksize=4):
        if hit:
            return seed
    return None


def main():
    parser = argparse.ArgumentParser(description="seeds and expected diagnostic windows of the rounding probe")
    parser.add_argument("--first", type=int, default=1)
    parser.add_argument("--tries", type=int, default=4000)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--write", action="store_true", help="write the table into tb/ifd_tb.sv")
    args = parser.parse_args()
    self_test()

    # one probe channel for each fault, searched at the unit count of the partition's draw
    probes = []
    with multiprocessing.Pool(args.jobs) as pool:
        for channel, fault in zip(CHANNELS, FAULTS):
            seed = find_seed(fault, args.first, args.tries, pool)
            if seed is None:
                sys.exit(f"no seed of {args.tries} exposes {fault} at {SEARCH_UNITS} units")
            print(f"channel {channel}: seed {seed} exposes {fault} at {SEARCH_UNITS} units")
            probes.append((channel, seed))

    # the checked seed must stay exposed, and nothing may be reported at any unit count
    for (channel, seed), fault in zip(probes, FAULTS):
        if not exposes((seed, fault))[1]:
            sys.exit(f"seed {seed} no longer exposes {fault}")

    lines = ["  // PROBE TABLE (written by tb/make_probe.py)",
             f"  localparam int PROBES = {len(probes)};",
             "  localparam logic [4:0] PROBE_CHANNEL [0:PROBES-1] = '{"
             + ", ".join(f"5'd{channel}" for channel, _ in probes) + "};",
             "  localparam logic [31:0] PROBE_SEED [0:PROBES-1] = '{"
             + ", ".join(f"32'd{seed}" for _, seed in probes) + "};",
             "  localparam logic [31:0] PROBE_DIAG [0:PROBES-1][1:4][0:8] = '{"]
    blocks = []
    for channel, seed in probes:
        rows = []
        for units in UNITS:
            words, reports = diag_window(seed, units, channel=channel)
            if reports:
                sys.exit(f"seed {seed} reports at {units} units with K = 7")
            rows.append("      '{" + ", ".join(f"32'h{w:08X}" for w in words) + "}")
        blocks.append("    '{\n" + ",\n".join(rows) + "\n    }")
    lines.append(",\n".join(blocks))
    lines.append("  };")
    lines.append("  // END OF PROBE TABLE")
    table = "\n".join(lines)
    print(table)
    if args.write:
        text = BENCH.read_text()
        start = text.index("  // PROBE TABLE")
        end = text.index("  // END OF PROBE TABLE") + len("  // END OF PROBE TABLE")
        BENCH.write_text(text[:start] + table + text[end:])


if __name__ == "__main__":
    main()

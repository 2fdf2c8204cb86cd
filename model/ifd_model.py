CHANNELS = 24
BEAMS = 8
ENTRIES = [(i, j) for i in range(BEAMS) for j in range(i, BEAMS)]
ENTRY_INDEX = {pair: e for e, pair in enumerate(ENTRIES)}

# SPECIFICATION CONSTANTS
SWEEPS = 5
FLOOR_DEFAULT = 22
REVISION = 0x01
WINDOW_MAX = 4096
PHASE_STEPS = 18
ANGLE_STEPS = 12
G0 = 6186701                # 2^24 / (K18 K12)
G1 = 10188014               # 2^24 / K12
GENERATOR_FRACTION = 24
COEFFICIENT_FRACTION = 20
GENERATOR_ROUNDING = True
XK_GAIN = 107922            # K18 x 2^16
V_ONE = 1 << 22
TURN_CYCLES = 44
LOAD_CYCLES = 12
TAIL_CYCLES = 120           # budget until the array states its own tail

# REGISTER ADDRESSES
CONTROL = 0x00
WINDOW = 0x01
THRESHOLD = 0x02
FLOOR = 0x03
STATUS = 0x04
TAG_RANGE_COUNT = 0x05
TAG_SEQUENCE_COUNT = 0x06
DROP_COUNT = 0x07
OVERRUN_COUNT = 0x08
CONFIG = 0x09
CHANNEL_CYCLES = 0x0A
DIAG_HEAD = 0x10
DIAG_RANK0 = 0x11

STATUS_TAG_RANGE = 1 << 0
STATUS_TAG_SEQUENCE = 1 << 1
STATUS_DROP = 1 << 2
STATUS_OVERRUN = 1 << 3
STATUS_SATURATED = 1 << 4
STATUS_OVERFLOW = 1 << 5    # respin

SKIP_LIMIT = 1 << 13        # respin: rot_mag_q below this is skipped while CONTROL[4] is set


# ARITHMETIC
def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return min(max(value, low), high)


def sat24(value):
    return saturate(value, 24)


def rnd(value, k):
    if k == 0:
        return value
    return (value + (1 << (k - 1))) >> k


def generator_shift(value, i):
    return rnd(value, i) if GENERATOR_ROUNDING else value >> i


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def fits(value, bits, name):
    # A register of the datapath never wraps in the model. An overflow is a fault of the
    # stated width and stops the run.
    if not -(1 << (bits - 1)) <= value < (1 << (bits - 1)):
        raise OverflowError(f"{name} = {value} does not fit {bits} bits")
    return value


def nmin(rot_units):
    return -(-1024 // rot_units)


# INGEST
def vector_word(tag, samples):
    word = (tag & 0x1F) << 192
    for beam, (i, q) in enumerate(samples):
        word |= ((i & 0xFFF) | ((q & 0xFFF) << 12)) << (24 * beam)
    return word


def vector_fields(word):
    tag = (word >> 192) & 0x1F
    samples = []
    for beam in range(BEAMS):
        field = (word >> (24 * beam)) & 0xFFFFFF
        samples.append((signed(field, 12), signed(field >> 12, 12)))
    return tag, samples


# ACCUMULATOR
def product(xi, xj):
    ii, qi = xi
    ij, qj = xj
    return ii * ij + qi * qj, qi * ij - ii * qj


def accumulate(sums, samples, first):
    # returns True when a sum was written saturated
    clipped = False
    for e, (i, j) in enumerate(ENTRIES):
        real, imag = product(samples[i], samples[j])
        if first:
            sums[e] = [real, imag]
            continue
        for part, term in enumerate((real, imag)):
            total = sums[e][part] + term
            written = saturate(total, 32)
            clipped |= written != total
            sums[e][part] = written
    return clipped


# SNAPSHOT
def block_exponent(sums):
    largest = max(max(abs(real), abs(imag)) for real, imag in sums)
    if largest == 0:
        return 0
    return largest.bit_length() - 1 - 18


def scale(value, exponent):
    if exponent > 0:
        return rnd(value, exponent)
    return value << -exponent


# JACOBI LOAD
def load_matrix(sums, exponent):
    matrix = [[(0, 0)] * BEAMS for _ in range(BEAMS)]
    for e, (i, j) in enumerate(ENTRIES):
        real = fits(scale(sums[e][0], exponent), 24, "load")
        imag = fits(scale(sums[e][1], exponent), 24, "load")
        if i == j:
            matrix[i][i] = (real, 0)
        else:
            matrix[i][j] = (real, imag)
            matrix[j][i] = (real, -imag)
    return matrix


def identity():
    return [[(V_ONE if row == col else 0, 0) for col in range(BEAMS)] for row in range(BEAMS)]


# PAIR ORDER AND TURNS
def step_pairs(step):
    position = [0] + [1 + ((m - 1 + step) % 7) for m in range(1, 8)]
    pairs = []
    for m in range(4):
        p, q = position[m], position[7 - m]
        pairs.append((min(p, q), max(p, q)))
    return pairs


def pair_list(sweeps):
    return [pair for _ in range(sweeps) for step in range(7) for pair in step_pairs(step)]


def turn_schedule(rot_units, sweeps):
    waiting = pair_list(sweeps)
    turns = []
    while waiting:
        taken = []
        used = set()
        for pair in waiting:
            if len(taken) == rot_units:
                break
            if used.isdisjoint(pair):
                taken.append(pair)
                used.update(pair)
        for pair in taken:
            waiting.remove(pair)
        turns.append(taken)
    return turns


# ROTATION PARAMETERS
def phase_vectoring(real, imag):
    x, y = 4 * real, 4 * imag
    quadrant = 0
    if real < 0 and imag >= 0:
        x, y, quadrant = 4 * imag, -4 * real, 1
    elif real < 0 and imag < 0:
        x, y, quadrant = -4 * imag, 4 * real, -1
    directions = []
    for i in range(PHASE_STEPS):
        sigma = 1 if y >= 0 else -1
        x, y = x + sigma * (y >> i), y - sigma * (x >> i)
        fits(x, 28, "phase x")
        fits(y, 28, "phase y")
        directions.append(sigma)
    return x, quadrant, directions


def angle_vectoring(difference, magnitude):
    xk = fits((difference * XK_GAIN) >> 14, 32, "XK")
    negative = 1 if difference < 0 else 0
    x, y = abs(xk), 2 * magnitude
    directions = []
    for i in range(ANGLE_STEPS):
        d = 1 if y >= 0 else -1
        for _ in range(2):
            x, y = x + d * (y >> i), y - d * (x >> i)
            fits(x, 32, "angle x")
            fits(y, 32, "angle y")
        directions.append(d)
    return negative, directions


def phase_generator(quadrant, directions):
    x, y = (G0, 0) if quadrant == 0 else (0, quadrant * G0)
    for i, sigma in enumerate(directions):
        x, y = x - sigma * generator_shift(y, i), y + sigma * generator_shift(x, i)
        fits(x, 26, "phase generator")
        fits(y, 26, "phase generator")
    return x, y


def angle_generator(negative, directions, start):
    x, y = start, 0
    for i, d in enumerate(directions):
        tau = (1 - 2 * negative) * d
        x, y = x - tau * generator_shift(y, i), y + tau * generator_shift(x, i)
        fits(x, 26, "angle generator")
        fits(y, 26, "angle generator")
    return x, y


class Rotation:
    def __init__(self, p, q, magnitude, coefficients):
        self.p = p
        self.q = q
        self.magnitude = magnitude                  # rot_mag_q
        self.skip = coefficients is None            # rot_skip_q
        self.coefficients = coefficients            # c, s, u_r, u_i, v_r, v_i


def rotation_parameters(matrix, p, q, skip_enable=False):
    real, imag = matrix[p][q]
    r, quadrant, phase_directions = phase_vectoring(real, imag)
    magnitude = fits(r >> 2, 26, "rot_mag_q")
    if magnitude == 0 or (skip_enable and magnitude < SKIP_LIMIT):
        return Rotation(p, q, magnitude, None)

    difference = fits(matrix[q][q][0] - matrix[p][p][0], 25, "X")
    negative, angle_directions = angle_vectoring(difference, r)

    phase_cos, phase_sin = phase_generator(quadrant, phase_directions)
    c, s = angle_generator(negative, angle_directions, G1)
    v_r, u_r = angle_generator(negative, angle_directions, phase_cos)
    v_i, u_i = angle_generator(negative, angle_directions, phase_sin)
    shift = GENERATOR_FRACTION - COEFFICIENT_FRACTION
    coefficients = tuple(fits(rnd(value, shift), COEFFICIENT_FRACTION + 2, "coefficient")
                         for value in (c, s, u_r, u_i, v_r, v_i))
    return Rotation(p, q, magnitude, coefficients)


# ELEMENT UPDATE
def rotate_elements(x, y, coefficients, conjugate):
    c, s, u_r, u_i, v_r, v_i = coefficients
    if conjugate:
        u_i, v_i = -u_i, -v_i
    x_r, x_i = x
    y_r, y_i = y
    k = COEFFICIENT_FRACTION
    new_x = (sat24(rnd(c * x_r - u_r * y_r + u_i * y_i, k)),
             sat24(rnd(c * x_i - u_r * y_i - u_i * y_r, k)))
    new_y = (sat24(rnd(s * x_r + v_r * y_r - v_i * y_i, k)),
             sat24(rnd(s * x_i + v_r * y_i + v_i * y_r, k)))
    return new_x, new_y


def row_pass(matrix, rotations):
    for rotation in rotations:
        if rotation.skip:
            continue
        p, q = rotation.p, rotation.q
        for k in range(BEAMS):
            matrix[p][k], matrix[q][k] = rotate_elements(matrix[p][k], matrix[q][k], rotation.coefficients, False)


def column_pass(matrix, rotations):
    for rotation in rotations:
        if rotation.skip:
            continue
        p, q = rotation.p, rotation.q
        for k in range(BEAMS):
            matrix[k][p], matrix[k][q] = rotate_elements(matrix[k][p], matrix[k][q], rotation.coefficients, True)


def run_turn(matrix, vectors, pairs, skip_enable=False):
    rotations = [rotation_parameters(matrix, p, q, skip_enable) for p, q in pairs]
    row_pass(matrix, rotations)
    column_pass(matrix, rotations)
    column_pass(vectors, rotations)
    return rotations


def decompose(matrix, rot_units=4, sweeps=SWEEPS, observe=None, skip_enable=False):
    # observe(turn, matrix, vectors, rotations) sees the state after every turn
    vectors = identity()
    for turn, pairs in enumerate(turn_schedule(rot_units, sweeps)):
        rotations = run_turn(matrix, vectors, pairs, skip_enable)
        if observe is not None:
            observe(turn, matrix, vectors, rotations)
    return matrix, vectors


def eigenvalues(matrix):
    return [matrix[j][j][0] for j in range(BEAMS)]


# EXCESS TEST
def sort_ranks(values):
    return sorted(range(BEAMS), key=lambda column: (-values[column], column))


def beam_of(vectors, column):
    best, best_mag = 0, -1
    for row in range(BEAMS):
        real, imag = vectors[row][column]
        mag = (real >> 10) ** 2 + (imag >> 10) ** 2
        if mag > best_mag:
            best, best_mag = row, mag
    return best


def excess_test(values, vectors, k, threshold, floor_minimum):
    ranks = sort_ranks(values)
    beams = [beam_of(vectors, column) for column in range(BEAMS)]
    floor = max(values[ranks[7]], floor_minimum)
    flagged = [rank for rank in range(k, 7) if 16 * values[ranks[rank]] > threshold * floor]
    return ranks, beams, flagged


# REPORT AND DIAGNOSTIC WORDS
def report_word(channel, rank, beam, exponent, value, saturated, sequence):
    return (channel & 0x1F) \
        | (rank & 0x7) << 5 \
        | (beam & 0x7) << 8 \
        | (exponent & 0x3F) << 11 \
        | (value & 0xFFFFFF) << 17 \
        | (int(saturated) & 1) << 41 \
        | (sequence & 0xFFF) << 42


def report_fields(word):
    return {
        "channel": word & 0x1F,
        "rank": (word >> 5) & 0x7,
        "beam": (word >> 8) & 0x7,
        "exponent": signed(word >> 11, 6),
        "eigenvalue": signed(word >> 17, 24),
        "saturated": (word >> 41) & 1,
        "sequence": (word >> 42) & 0xFFF,
        "zero": word >> 54,
    }


def diag_head_word(channel, exponent, saturated, valid, sequence):
    return (channel & 0x1F) \
        | (exponent & 0x3F) << 5 \
        | (int(saturated) & 1) << 11 \
        | (int(valid) & 1) << 12 \
        | (sequence & 0xFFF) << 16


def diag_rank_word(value, beam, column):
    return (value & 0xFFFFFF) | (beam & 0x7) << 24 | (column & 0x7) << 27


# CHANNEL PROCESSING
class Snapshot:
    def __init__(self, channel, sums, exponent, saturated, sequence):
        self.channel = channel
        self.sums = [list(entry) for entry in sums]
        self.exponent = exponent
        self.saturated = saturated
        self.sequence = sequence


class Decomposition:
    def __init__(self, snapshot, values, vectors, ranks, beams, flagged, reports, skipped):
        self.snapshot = snapshot
        self.skipped = skipped
        self.values = values
        self.vectors = vectors
        self.ranks = ranks
        self.beams = beams
        self.flagged = flagged
        self.reports = reports


def process_snapshot(snapshot, rot_units, k, threshold, floor_minimum, sweeps=SWEEPS, skip_enable=False):
    matrix = load_matrix(snapshot.sums, snapshot.exponent)
    skipped = []
    matrix, vectors = decompose(matrix, rot_units, sweeps,
                                lambda turn, work, vectors, rotations: skipped.extend(r.skip for r in rotations),
                                skip_enable)
    values = eigenvalues(matrix)
    ranks, beams, flagged = excess_test(values, vectors, k, threshold, floor_minimum)
    reports = []
    for rank in flagged:
        column = ranks[rank]
        reports.append(report_word(snapshot.channel, rank, beams[column], snapshot.exponent,
                                   values[column], snapshot.saturated, snapshot.sequence))
    return Decomposition(snapshot, values, vectors, ranks, beams, flagged, reports, sum(skipped))


def channel_cycles(rot_units, sweeps=SWEEPS, tail=TAIL_CYCLES):
    return LOAD_CYCLES + len(turn_schedule(rot_units, sweeps)) * TURN_CYCLES + tail


# BLOCK
class Channel:
    def __init__(self):
        self.count = 0
        self.length = 0
        self.sums = [[0, 0] for _ in ENTRIES]
        self.saturated = False
        self.windows = 0


class Block:
    """Register map, ingest, accumulation and the decomposition of every closed window, in
    the order of closing. Timing, back-pressure and the report FIFO's drops are not modeled.
    With respin set, CONTROL[4] enables the rotation skip and STATUS[5] records lane overflows."""

    def __init__(self, rot_units=4, sweeps=SWEEPS, respin=False):
        self.rot_units = rot_units
        self.sweeps = sweeps
        self.respin = respin
        self.core_reset()

    def core_reset(self):
        self.enable = 0
        self.k = 1
        self.control_reserved = 0
        self.window = nmin(self.rot_units)
        self.threshold = 0x40
        self.floor = FLOOR_DEFAULT
        self.status = 0
        self.range_count = 0
        self.sequence_count = 0
        self.drop_count = 0
        self.overrun_count = 0
        self.reference = None
        self.channels = [Channel() for _ in range(CHANNELS)]
        self.decompositions = []
        self.reports = []
        self.diag_latched = [0] * 9

    # registers
    def write(self, address, data):
        if address == CONTROL:
            self.enable = data & 1
            self.k = (data >> 1) & 0x7
            self.control_reserved = (data >> 4) & 0xF
            if not self.enable:
                for channel in self.channels:
                    channel.count = 0
        elif address == WINDOW:
            self.window = min(max(data & 0x1FFF, nmin(self.rot_units)), WINDOW_MAX)
        elif address == THRESHOLD:
            self.threshold = data & 0xFFFF
        elif address == FLOOR:
            self.floor = data & 0xFFFFFF
        elif address == TAG_RANGE_COUNT:
            self.range_count = 0
        elif address == TAG_SEQUENCE_COUNT:
            self.sequence_count = 0
        elif address == DROP_COUNT:
            self.drop_count = 0
        elif address == OVERRUN_COUNT:
            self.overrun_count = 0

    def read(self, address):
        if address == CONTROL:
            return self.enable | self.k << 1 | self.control_reserved << 4
        if address == WINDOW:
            return self.window
        if address == THRESHOLD:
            return self.threshold
        if address == FLOOR:
            return self.floor
        if address == STATUS:
            value, self.status = self.status, 0
            return value
        if address == TAG_RANGE_COUNT:
            return self.range_count
        if address == TAG_SEQUENCE_COUNT:
            return self.sequence_count
        if address == DROP_COUNT:
            return self.drop_count
        if address == OVERRUN_COUNT:
            return self.overrun_count
        if address == CONFIG:
            return self.rot_units | self.sweeps << 4 | REVISION << 8
        if address == CHANNEL_CYCLES:
            return min(channel_cycles(self.rot_units, self.sweeps), 0xFFFF) if self.decompositions else 0
        if address == DIAG_HEAD:
            self.diag_latched = self.diag_words()
            return self.diag_latched[0]
        if DIAG_RANK0 <= address < DIAG_RANK0 + 8:
            return self.diag_latched[1 + address - DIAG_RANK0]
        return 0

    def diag_words(self):
        if not self.decompositions:
            return [0] * 9
        last = self.decompositions[-1]
        snapshot = last.snapshot
        words = [diag_head_word(snapshot.channel, snapshot.exponent, snapshot.saturated, 1, snapshot.sequence)]
        for column in last.ranks:
            words.append(diag_rank_word(last.values[column], last.beams[column], column))
        return words

    # vectors
    def vector(self, word):
        tag, samples = vector_fields(word)
        if tag >= CHANNELS:
            self.range_count = min(self.range_count + 1, 0xFFFF)
            self.status |= STATUS_TAG_RANGE
            return
        if self.reference is not None and tag != (self.reference + 1) % CHANNELS:
            self.sequence_count = min(self.sequence_count + 1, 0xFFFF)
            self.status |= STATUS_TAG_SEQUENCE
        self.reference = tag
        if self.enable:
            self.accumulate(tag, samples)

    def accumulate(self, tag, samples):
        channel = self.channels[tag]
        first = channel.count == 0
        if first:
            channel.length = self.window
            channel.saturated = False
        clipped = accumulate(channel.sums, samples, first)
        channel.saturated |= clipped
        if clipped and self.respin:
            self.status |= STATUS_OVERFLOW
        channel.count += 1
        if channel.count == channel.length:
            channel.count = 0
            self.close_window(tag)

    def close_window(self, tag):
        channel = self.channels[tag]
        snapshot = Snapshot(tag, channel.sums, block_exponent(channel.sums), channel.saturated,
                            channel.windows % 4096)
        channel.windows += 1
        if snapshot.saturated:
            self.status |= STATUS_SATURATED
        skip_enable = self.respin and bool(self.control_reserved & 1)
        result = process_snapshot(snapshot, self.rot_units, self.k, self.threshold, self.floor, self.sweeps,
                                  skip_enable)
        self.decompositions.append(result)
        self.reports.extend(result.reports)

    def counters(self):
        return [self.range_count, self.sequence_count, self.drop_count, self.overrun_count, self.status]

# Feldkirch-DPD reference model

import math

COLUMNS = 16
ROWS = 253
BLOCK_SAMPLES = 256
TAPS = 4
ERROR_COLUMN = 0
BANDS = 2

OPERAND_WIDTH = 20
CORDIC_WIDTH = 28
GUARD_BITS = 4
SOLUTION_WIDTH = 22
COEFFICIENT_WIDTH = 18
COEFFICIENT_ONE = 1 << 15

KINV1 = 159188
KINV2 = 96667
SCALE_ONE = 1 << 16

# configuration registers
SCALE_ADDRESS = 0x01
STEP_ADDRESS = 0x02
FLOOR_ADDRESS = 0x03
SETTLE_ADDRESS = 0x04
CONTROL_ADDRESS = 0x05

SCALE_RESET = 65208
STEP_RESET = 1
FLOOR_RESET = 256
SETTLE_RESET = 256


def rnd(value, shift):
    """Round value / 2^shift to nearest, ties away from zero."""
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((half - value) >> shift)


def sat(value, width):
    high = (1 << (width - 1)) - 1
    if value > high:
        return high
    if value < -high - 1:
        return -high - 1
    return value


def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def cordic_gain(iterations):
    return math.prod(math.sqrt(1.0 + 2.0 ** (-2 * i)) for i in range(iterations))


def prescale_factor(scale):
    """G, in units of 2^-18, from the scale register beta in units of 2^-16."""
    return rnd(scale * KINV1, 16)


def bypass_scale(scale):
    """GB, the pre-scale factor of a bypassed row, in units of 2^-18."""
    return scale * 4


# stream fields

def unpack_sample(beat):
    """Return ((x, e) of band A, (x, e) of band B), each a complex pair (I, Q)."""
    fields = [signed(beat >> (16 * k), 16) for k in range(8)]
    return tuple(((fields[4 * b], fields[4 * b + 1]), (fields[4 * b + 2], fields[4 * b + 3]))
                 for b in range(BANDS))


def pack_sample(band_a, band_b):
    """Pack ((xI, xQ, eI, eQ) of band A, same of band B) into a 128-bit sample beat."""
    beat = 0
    for k, value in enumerate(tuple(band_a) + tuple(band_b)):
        beat |= (value & 0xFFFF) << (16 * k)
    return beat


# regressors

def sample_terms(x, x_other):
    """The four regressor terms of one sample for one band, as (I, Q) pairs."""
    xi, xq = x
    oi, oq = x_other
    p2 = rnd(xi * xi + xq * xq, 15)
    p2_other = rnd(oi * oi + oq * oq, 15)
    p4 = rnd(p2 * p2, 15)
    return (
        (rnd(xi, 3), rnd(xq, 3)),
        (sat(rnd(xi * p2, 18), OPERAND_WIDTH), sat(rnd(xq * p2, 18), OPERAND_WIDTH)),
        (sat(rnd(xi * p2_other, 18), OPERAND_WIDTH), sat(rnd(xq * p2_other, 18), OPERAND_WIDTH)),
        (sat(rnd(xi * p4, 18), OPERAND_WIDTH), sat(rnd(xq * p4, 18), OPERAND_WIDTH)),
    )


def regressor_rows(beats):
    """Rows of both bands: rows[band][r] = (regressors of columns 1 to 16, error regressor)."""
    if len(beats) != BLOCK_SAMPLES:
        raise ValueError(f"a block has {BLOCK_SAMPLES} sample beats, not {len(beats)}")
    samples = [unpack_sample(beat) for beat in beats]
    rows = []
    for band in range(BANDS):
        other = 1 - band
        terms = [sample_terms(sample[band][0], sample[other][0]) for sample in samples]
        band_rows = []
        for r in range(ROWS):
            n = r + TAPS - 1
            regressors = tuple(terms[n - (j % TAPS)][j // TAPS] for j in range(COLUMNS))
            ei, eq = samples[n][band][1]
            band_rows.append((regressors, (rnd(ei, 3), rnd(eq, 3))))
        rows.append(band_rows)
    return rows


# CORDIC

def vectoring(a, b, iterations):
    """Drive b towards zero; return (a, b, direction bits), bit i for stage i."""
    bits = 0
    for i in range(iterations):
        if b >= 0:
            bits |= 1 << i
            a, b = a + (b >> i), b - (a >> i)
        else:
            a, b = a - (b >> i), b + (a >> i)
    return a, b, bits


def rotation(a, b, bits, iterations):
    for i in range(iterations):
        if bits >> i & 1:
            a, b = a + (b >> i), b - (a >> i)
        else:
            a, b = a - (b >> i), b + (a >> i)
    return a, b


def rotation_pair(a1, b1, a2, b2, bits, iterations):
    """CORDIC B and C, which share the direction bits."""
    for i in range(iterations):
        if bits >> i & 1:
            a1, b1, a2, b2 = a1 + (b1 >> i), b1 - (a1 >> i), a2 + (b2 >> i), b2 - (a2 >> i)
        else:
            a1, b1, a2, b2 = a1 - (b1 >> i), b1 + (a1 >> i), a2 - (b2 >> i), b2 + (a2 >> i)
    return a1, b1, a2, b2


def quadrant(x):
    xi, xq = x
    if xi >= 0:
        return 0
    return 1 if xq >= 0 else 2


def prerotate(q, x):
    xi, xq = x
    if q == 0:
        return xi, xq
    if q == 1:
        return xq, -xi
    return -xq, xi


def check_headroom(*values):
    # The formats keep every CORDIC result below 2^22, so a larger one is a fault, not a wrap.
    limit = 1 << (CORDIC_WIDTH - 2)
    for value in values:
        if not -limit <= value < limit:
            raise OverflowError(f"CORDIC value {value} outside the {CORDIC_WIDTH}-bit headroom")


# rotation cells

def boundary_cell(x, stored, first, prescale, iterations):
    """Return (phi, theta, element) of boundary cell (i, i)."""
    n = iterations
    q = quadrant(x)
    a, b = prerotate(q, (x[0] << GUARD_BITS, x[1] << GUARD_BITS))
    magnitude, _, sigma = vectoring(a, b, n)
    s = 0 if first else stored[0]
    pivot, _, tau = vectoring(rnd(s * prescale, 18 - GUARD_BITS), magnitude, n)
    check_headroom(magnitude, pivot)
    bypass = int(x == (0, 0) and s == 0)
    phi = bypass << (n + 2) | q << n | sigma
    return phi, tau, (sat(rnd(pivot, GUARD_BITS), OPERAND_WIDTH), 0)


def internal_cell(x, stored, first, phi, theta, prescale, bypass_prescale, iterations):
    """Return (element, forwarded x) of internal or error-column cell (i, j)."""
    n = iterations
    bypass = phi >> (n + 2) & 1
    q = phi >> n & 3
    si, sq = (0, 0) if first else stored
    if bypass:
        # The stages add nothing, so the element is only scaled and x passes exactly.
        gi = rnd(si * bypass_prescale, 18 - GUARD_BITS)
        gq = rnd(sq * bypass_prescale, 18 - GUARD_BITS)
        return (sat(rnd(gi, GUARD_BITS), OPERAND_WIDTH), sat(rnd(gq, GUARD_BITS), OPERAND_WIDTH)), x
    xr, xi = prerotate(q, (x[0] << GUARD_BITS, x[1] << GUARD_BITS))
    if xr or xi:
        xr, xi = rotation(xr, xi, phi & ((1 << n) - 1), n)
    gi = rnd(si * prescale, 18 - GUARD_BITS)
    gq = rnd(sq * prescale, 18 - GUARD_BITS)
    ab, bb, ac, bc = rotation_pair(gi, xr, gq, xi, theta, n)
    check_headroom(xr, xi, ab, bb, ac, bc)
    element = (sat(rnd(ab, GUARD_BITS), OPERAND_WIDTH), sat(rnd(ac, GUARD_BITS), OPERAND_WIDTH))
    forwarded = (sat(rnd(bb * KINV2, 18 + GUARD_BITS), OPERAND_WIDTH),
                 sat(rnd(bc * KINV2, 18 + GUARD_BITS), OPERAND_WIDTH))
    return element, forwarded


def factor_band(rows, scale, iterations, band=0, trace=None):
    """Rotate a band's rows into a zero factor.

    Returns factor[i][j] (1-based row i, column j, error column 0) as (I, Q)
    pairs. With a trace list, every operation is appended to it as a dict.
    """
    prescale = prescale_factor(scale)
    bypass_prescale = bypass_scale(scale)
    factor = [[(0, 0)] * (COLUMNS + 1) for _ in range(COLUMNS + 1)]
    for r, (regressors, error) in enumerate(rows):
        first = r == 0
        x = [error] + list(regressors)
        for i in range(1, COLUMNS + 1):
            stored = factor[i][i]
            phi, theta, element = boundary_cell(x[i], stored, first, prescale, iterations)
            factor[i][i] = element
            if trace is not None:
                trace.append(dict(band=band, row=r, i=i, j=i, boundary=True, first=first,
                                  x=x[i], stored=stored, phi=phi, theta=theta,
                                  element=element, forwarded=None))
            for j in list(range(i + 1, COLUMNS + 1)) + [ERROR_COLUMN]:
                stored = factor[i][j]
                element, forwarded = internal_cell(x[j], stored, first, phi, theta,
                                                   prescale, bypass_prescale, iterations)
                if trace is not None:
                    trace.append(dict(band=band, row=r, i=i, j=j, boundary=False, first=first,
                                      x=x[j], stored=stored, phi=phi, theta=theta,
                                      element=element, forwarded=forwarded))
                factor[i][j] = element
                x[j] = forwarded
    return factor


# back-substitution and coefficient step

def back_substitute(factor, floor_register):
    """Solve R w = z; return (w[1..16] as (I, Q) pairs, pivot flags)."""
    floor = max(floor_register, 1)
    solution = [(0, 0)] * (COLUMNS + 1)
    flags = 0
    for i in range(COLUMNS, 0, -1):
        pivot = factor[i][i][0]
        if pivot < floor:
            flags |= 1 << (i - 1)
            continue
        zi, zq = factor[i][ERROR_COLUMN]
        acc_i = zi << 16
        acc_q = zq << 16
        for j in range(i + 1, COLUMNS + 1):
            ri, rq = factor[i][j]
            wi, wq = solution[j]
            acc_i -= ri * wi - rq * wq
            acc_q -= ri * wq + rq * wi
        if not (-(1 << 47) <= acc_i < (1 << 47) and -(1 << 47) <= acc_q < (1 << 47)):
            raise OverflowError("back-substitution sum outside 48 bits")
        lead = pivot.bit_length() - 1
        reciprocal = (1 << 39) // (pivot << (19 - lead))
        solution[i] = tuple(sat(rnd(sat(acc >> lead, 24) * reciprocal, 20), SOLUTION_WIDTH)
                            for acc in (acc_i, acc_q))
    return solution[1:], flags


def step_coefficients(coefficients, solution, step):
    """Return (new coefficients, saturated) for one band."""
    updated = []
    saturated = False
    for (ci, cq), (wi, wq) in zip(coefficients, solution):
        pair = []
        for c, w in ((ci, wi), (cq, wq)):
            total = c + rnd(w, 1 + step)
            clamped = sat(total, COEFFICIENT_WIDTH)
            saturated |= clamped != total
            pair.append(clamped)
        updated.append(tuple(pair))
    return updated, saturated


def reset_set():
    return [[(COEFFICIENT_ONE, 0)] + [(0, 0)] * (COLUMNS - 1) for _ in range(BANDS)]


# output stream

def coefficient_beat(band, index, value):
    ci, cq = value
    mask = (1 << COEFFICIENT_WIDTH) - 1
    data = (ci & mask) | (cq & mask) << 18 | index << 36 | band << 40
    return (0, 0, data)


def status_beat(flags_a, flags_b, dropped, sequence, reset, saturated):
    data = flags_a | flags_b << 16 | min(dropped, 0xFFFF) << 32 | (sequence & 0xFF) << 48 \
        | int(reset) << 56 | int(saturated) << 57
    return (1, 1, data)


def operation_tile(band, i, j):
    """Tile and bank word of element (i, j) of a band, error column j = 0."""
    if j == ERROR_COLUMN:
        tile = (i - 1) // 2
        local_index = 17 + i - 2 * tile - 1
    else:
        tile = j - 1 if j <= 8 else 16 - j
        local_index = i - 1 if j == tile + 1 else tile + 1 + i - 1
    return tile, 19 * band + local_index


def trace_block(beats, iterations=16, scale=SCALE_RESET):
    """Every rotation of one block, in row order, for comparing a tile.

    Each entry holds band, row (capture row r, 0 to 252), i, j (0 is the error
    column), tile, address (bank word), boundary, first, x (input), stored
    (element read), phi and theta (direction words of row i), element
    (written), forwarded (x passed on, None for a boundary).
    """
    trace = []
    rows = regressor_rows(beats)
    for band in range(BANDS):
        factor_band(rows[band], scale, iterations, band, trace)
    for entry in trace:
        entry["tile"], entry["address"] = operation_tile(entry["band"], entry["i"], entry["j"])
    trace.sort(key=lambda entry: (entry["row"], entry["band"], entry["i"]))
    return trace


class Engine:
    """The block as seen at its ports: registers, coefficient store and updates."""

    def __init__(self, iterations=16):
        if not 14 <= iterations <= 18:
            raise ValueError("CORDIC iterations must be 14 to 18")
        self.iterations = iterations
        self.factors = None
        self.solutions = None
        self._reset_registers()
        self.coefficients = reset_set()
        self.sequence = 0

    def _reset_registers(self):
        self.scale = SCALE_RESET
        self.step = STEP_RESET
        self.floor = FLOOR_RESET
        self.settle = SETTLE_RESET
        self.continuous = 0

    def reset(self):
        """State after rst_n; returns the beats of update 0, the reset set."""
        self._reset_registers()
        self.sequence = 0
        return self.reset_coefficients(0)

    def write_register(self, address, value):
        """Apply one configuration beat (address tdata[7:0], value tdata[63:32])."""
        if address == SCALE_ADDRESS:
            self.scale = min(value & 0x1FFFF, SCALE_ONE)
        elif address == STEP_ADDRESS:
            self.step = value & 0xF
        elif address == FLOOR_ADDRESS:
            self.floor = value & 0xFFFFF
        elif address == SETTLE_ADDRESS:
            self.settle = value & 0xFFFF
        elif address == CONTROL_ADDRESS:
            self.continuous = value >> 1 & 1

    def reset_coefficients(self, dropped):
        self.coefficients = reset_set()
        return self._update((0, 0), dropped, reset=True, saturated=False)

    def process_block(self, beats, dropped):
        """Capture one block of 256 sample beats; returns its 33 update beats."""
        rows = regressor_rows(beats)
        self.factors = []
        self.solutions = []
        flags = []
        saturated = False
        for band in range(BANDS):
            factor = factor_band(rows[band], self.scale, self.iterations, band)
            solution, band_flags = back_substitute(factor, self.floor)
            self.coefficients[band], band_saturated = step_coefficients(
                self.coefficients[band], solution, self.step)
            self.factors.append(factor)
            self.solutions.append(solution)
            flags.append(band_flags)
            saturated |= band_saturated
        return self._update(flags, dropped, reset=False, saturated=saturated)

    def trace_block(self, beats):
        return trace_block(beats, self.iterations, self.scale)

    def _update(self, flags, dropped, reset, saturated):
        beats = [coefficient_beat(band, index, value)
                 for band in range(BANDS)
                 for index, value in enumerate(self.coefficients[band])]
        beats.append(status_beat(flags[0], flags[1], dropped, self.sequence, reset, saturated))
        self.sequence = (self.sequence + 1) & 0xFF
        return beats

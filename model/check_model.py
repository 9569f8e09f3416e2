# Feldkirch-DPD model checks

import argparse
import math
import os
import random
import sys
import time

# Pin the floating-point library to one thread, since these checks gain nothing from more.
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dpd_model as model  # noqa: E402
import schedule  # noqa: E402

ITERATIONS = 16


class CheckFailure(Exception):
    pass


def require(condition, message):
    if not condition:
        raise CheckFailure(message)


def report(message):
    print(f"    {message}", flush=True)


# stimulus

def quantize(values):
    """Complex floats to 16-bit stream integers (I, Q), clipped."""
    def component(v):
        return int(min(max(round(v * 32768), -32768), 32767))
    return [(component(v.real), component(v.imag)) for v in values]


def sample_beats(x_a, e_a, x_b, e_b):
    beats = []
    for n in range(model.BLOCK_SAMPLES):
        beats.append(model.pack_sample(x_a[n] + e_a[n], x_b[n] + e_b[n]))
    return beats


def stream_values(pairs):
    return np.array([complex(i, q) for i, q in pairs]) / 32768


def random_signal(generator, amplitude):
    size = model.BLOCK_SAMPLES
    return (generator.normal(size=size) + 1j * generator.normal(size=size)) * amplitude / math.sqrt(2)


def float_basis(x, x_other):
    """Regressors of columns 1 to 16 in floating point, same order as the model."""
    terms = (x, x * np.abs(x) ** 2, x * np.abs(x_other) ** 2, x * np.abs(x) ** 4)
    basis = np.zeros((len(x), model.COLUMNS), complex)
    for t, term in enumerate(terms):
        for m in range(model.TAPS):
            basis[m:, model.TAPS * t + m] = term[:len(x) - m]
    return basis


# floating-point reference

def effective_beta(scale, iterations):
    """The scale that one row applies to R: the pre-scale G times the CORDIC gain."""
    return model.prescale_factor(scale) * model.cordic_gain(iterations) / 2 ** 18


def float_least_squares(rows, scale, iterations, columns, forgetting_power=2):
    """Weighted least squares of one band over the given columns (0-based).

    Returns (R, z, w) with R upper triangular and a real positive diagonal.
    """
    x = np.array([[complex(*value) for value in regressors] for regressors, _ in rows]) / 4096
    e = np.array([complex(*error) for _, error in rows]) / 4096
    beta = effective_beta(scale, iterations)
    weights = np.sqrt(beta ** (forgetting_power * np.arange(len(rows) - 1, -1, -1)))
    q, r = np.linalg.qr(weights[:, None] * x[:, columns])
    phase = np.diag(r) / np.abs(np.diag(r))
    r = r / phase[:, None]
    z = (q.conj().T @ (weights * e)) / phase
    return r, z, np.linalg.solve(r, z)


def fixed_factor(factor, columns, iterations):
    """The model's R and z over the given columns, in real units of r."""
    scale = 4096 * model.cordic_gain(iterations) ** 2
    size = len(columns)
    r = np.zeros((size, size), complex)
    z = np.zeros(size, complex)
    for a, i in enumerate(columns):
        for b, j in enumerate(columns):
            if b >= a:
                r[a, b] = complex(*factor[i + 1][j + 1]) / scale
        z[a] = complex(*factor[i + 1][model.ERROR_COLUMN]) / scale
    return r, z


def element_bound(row, scale, iterations):
    """Worst-case error of a stored element of factor row i, in stored LSB.

    In one pass each CORDIC stage truncates its two shifted operands by less
    than one LSB, and the later stages grow that by at most K, so with the
    rounded pre-scale a pass adds less than sqrt(2) (N + 1) K to an element.
    The forwarded x of every row above carries the same error after the
    post-scale, plus its own rounding (K^2 / sqrt(2) in stored units).
    Errors of earlier rows decay by beta a row.
    """
    gain = model.cordic_gain(iterations)
    per_row = math.sqrt(2) * ((iterations + 1) * gain + gain * gain / 2)
    return row * per_row / (1 - effective_beta(scale, iterations))


def back_substitution_bound(factor, solution, flags):
    """Worst-case distance of the fixed-point solution from an exact solve of its R w = z.

    Per row: the reciprocal has 20 significant bits, the shift acc >>> e
    truncates at most 2^e, and the rounding to 16 fraction bits adds half an
    LSB; each error then spreads through r_ij / r_ii to the rows above.
    """
    bound = [0.0] * (model.COLUMNS + 1)
    for i in range(model.COLUMNS, 0, -1):
        if flags >> (i - 1) & 1:
            continue
        pivot = factor[i][i][0]
        lead = pivot.bit_length() - 1
        w = complex(*solution[i - 1]) / 2 ** 16
        spread = sum(abs(complex(*factor[i][j])) / pivot * bound[j] for j in range(i + 1, model.COLUMNS + 1))
        bound[i] = (abs(w) * 2 ** -19 + 2 ** lead / pivot / 2 ** 16 + 2 ** -17) * math.sqrt(2) + spread
    return bound[1:]


def exact_solution(factor, flags):
    """Exact solve of the stored R w = z in floating point, skipping flagged rows."""
    w = [0j] * (model.COLUMNS + 1)
    for i in range(model.COLUMNS, 0, -1):
        if flags >> (i - 1) & 1:
            continue
        total = complex(*factor[i][model.ERROR_COLUMN])
        total -= sum(complex(*factor[i][j]) * w[j] for j in range(i + 1, model.COLUMNS + 1))
        w[i] = total / factor[i][i][0]
    return w[1:]


def compare_band(rows, factor, solution, flags, scale, iterations, columns, forgetting_power):
    """Check one band's factor and solution against the floating-point reference."""
    r_float, z_float, w_float = float_least_squares(rows, scale, iterations, columns, forgetting_power)
    r_fixed, z_fixed = fixed_factor(factor, columns, iterations)
    unit = 4096 * model.cordic_gain(iterations) ** 2
    worst = 0.0
    for a, i in enumerate(columns):
        limit = element_bound(a + 1, scale, iterations)
        errors = np.abs(np.append(r_fixed[a, a:] - r_float[a, a:], z_fixed[a] - z_float[a])) * unit
        require(errors.max() <= limit,
                f"row {i + 1}: element error {errors.max():.0f} LSB above the bound {limit:.0f}")
        worst = max(worst, errors.max() / limit)

    # check the back-substitution against an exact solve of the stored factor
    exact = exact_solution(factor, flags)
    bounds = back_substitution_bound(factor, solution, flags)
    for j in range(model.COLUMNS):
        difference = abs(complex(*solution[j]) / 2 ** 16 - exact[j])
        if abs(exact[j]) < 31:
            require(difference <= bounds[j] + 1e-12,
                    f"w{j + 1}: {difference:.2e} from the exact solve, bound {bounds[j]:.2e}")

    # measure how much of the weighted error each solution removes
    x = np.array([[complex(*value) for value in regressors] for regressors, _ in rows]) / 4096
    e = np.array([complex(*error) for _, error in rows]) / 4096
    weights = np.sqrt(effective_beta(scale, iterations) ** (2 * np.arange(len(rows) - 1, -1, -1)))
    w_fixed = np.array([complex(*solution[j]) for j in columns]) / 2 ** 16
    energy = np.linalg.norm(weights * e)
    left_fixed = np.linalg.norm(weights * (e - x[:, columns] @ w_fixed)) / energy
    left_float = np.linalg.norm(weights * (e - x[:, columns] @ w_float)) / energy
    return worst, left_fixed, left_float


# checks

def check_schedule(broken):
    for n in schedule.ITERATIONS:
        if broken:
            offsets = schedule.list_schedule(n)
        else:
            _, _, offsets = schedule.lattice_schedule(n)
        try:
            schedule.check(offsets, n)
        except schedule.ScheduleError as error:
            raise CheckFailure(str(error))
        largest = max(offsets.values())
        report(f"N={n}: largest offset {largest}, lag max {largest // schedule.PERIOD}, "
               f"capture estimate {schedule.capture_estimate(offsets, n)}")


def check_cells(broken):
    generator = random.Random(11)
    for n in schedule.ITERATIONS:
        gain = model.cordic_gain(n)
        prescale = model.prescale_factor(model.SCALE_RESET)
        bypass_prescale = model.bypass_scale(model.SCALE_RESET)
        worst = 0
        for _ in range(2000):
            x = (generator.randint(-300000, 300000), generator.randint(-300000, 300000))
            stored = (generator.randint(0, 300000), 0)
            phi, theta, element = model.boundary_cell(x, stored, False, prescale, n)
            if broken:
                theta ^= 1 << (n // 2)

            # rotate the boundary's own operands as an internal cell
            inner, forwarded = model.internal_cell(x, stored, False, phi, theta, prescale,
                                                   bypass_prescale, n)
            residual = (element[0] + gain * (abs(x[0]) + abs(x[1]))) * 2.0 ** (1 - n) + 2 * n * gain
            limit = residual * model.KINV2 / 2 ** 18 + 1
            require(inner[0] == element[0], f"N={n}: internal element {inner} against boundary {element}")
            require(abs(inner[1]) <= residual and max(map(abs, forwarded)) <= limit,
                    f"N={n}: x {x} leaves {forwarded} after its own rotation, bound {limit:.1f}")
            worst = max(worst, *map(abs, forwarded))

        # check a bypassed row passes x and scales the element by beta
        x = (generator.randint(-300000, 300000), generator.randint(-300000, 300000))
        stored = (generator.randint(-300000, 300000), generator.randint(-300000, 300000))
        phi, theta, _ = model.boundary_cell((0, 0), (0, 0), False, prescale, n)
        require(phi >> (n + 2) & 1, f"N={n}: zero input on a zero pivot is not a bypass")
        inner, forwarded = model.internal_cell(x, stored, False, phi, theta, prescale,
                                               bypass_prescale, n)
        expected = tuple(model.rnd(s * bypass_prescale, 18) for s in stored)
        require(forwarded == x and inner == expected, f"N={n}: bypassed cell changed x or its element")
        report(f"N={n}: boundary then internal cell leaves at most {worst} LSB of x_i")


def check_api(broken):
    engine = model.Engine(ITERATIONS)
    beats = engine.reset()
    require(len(beats) == 33, "reset update has not 33 beats")
    status = beats[-1]
    require(status[:2] == (1, 1) and status[2] == 1 << 56, f"reset status word {status[2]:#x}")
    for band in range(model.BANDS):
        for index in range(model.COLUMNS):
            tuser, tlast, data = beats[band * model.COLUMNS + index]
            value = model.COEFFICIENT_ONE if index == 0 else 0
            require((tuser, tlast) == (0, 0) and data == value | index << 36 | band << 40,
                    f"reset coefficient beat {band}/{index}: {data:#x}")
    engine.write_register(model.SCALE_ADDRESS + (0x10 if broken else 0), 0xFFFFFFFF)
    require(engine.scale == model.SCALE_ONE, "scale above 65536 is not taken as 65536")
    engine.write_register(model.STEP_ADDRESS, 0x35)
    require(engine.step == 5, "step keeps bits above 3:0")
    engine.write_register(model.CONTROL_ADDRESS, 0x7)
    require(engine.continuous == 1, "continuous bit not stored")
    engine.write_register(0x77, 1)
    second = engine.reset_coefficients(70000)
    require(second[-1][2] == 0xFFFF << 32 | 1 << 48 | 1 << 56, f"second status word {second[-1][2]:#x}")
    report("reset set, status word, sequence number and register clamps as specified")


def least_squares_case(generator, amplitude, scale, broken):
    x = [random_signal(generator, amplitude) for _ in range(model.BANDS)]
    x_stream = [quantize(values) for values in x]
    x_values = [stream_values(pairs) for pairs in x_stream]
    e_stream = []
    for band in range(model.BANDS):
        other = x_values[1 - band]
        e = -0.05 * x_values[band] * np.abs(x_values[band]) ** 2 - 0.02 * x_values[band] * np.abs(other) ** 2
        e_stream.append(quantize(e + 0.002 * random_signal(generator, 1.0)))
    beats = sample_beats(x_stream[0], e_stream[0], x_stream[1], e_stream[1])
    engine = model.Engine(ITERATIONS)
    engine.reset()
    engine.write_register(model.SCALE_ADDRESS, scale)
    engine.write_register(model.FLOOR_ADDRESS, 1)
    status = engine.process_block(beats, 0)[-1][2]
    rows = model.regressor_rows(beats)
    for band in range(model.BANDS):
        flags = status >> (16 * band) & 0xFFFF
        worst, left_fixed, left_float = compare_band(
            rows[band], engine.factors[band], engine.solutions[band], flags, scale, ITERATIONS,
            list(range(model.COLUMNS)), 1 if broken else 2)
        report(f"amplitude {amplitude}, beta^2 {effective_beta(scale, ITERATIONS) ** 2:.4f}, band {'AB'[band]}: "
               f"largest element error {100 * worst:.0f}% of its bound; weighted error left "
               f"{100 * left_fixed:.0f}% (floating point {100 * left_float:.0f}%)")


def check_least_squares(broken):
    generator = np.random.default_rng(21)
    least_squares_case(generator, 0.5, 62259, broken)
    least_squares_case(generator, 0.3, model.SCALE_RESET, broken)


def amplifier(u, u_other, cubic, cross):
    return u + cubic * u * np.abs(u) ** 2 + cross * u * np.abs(u_other) ** 2


def check_convergence(broken):
    generator = np.random.default_rng(31)
    engine = model.Engine(ITERATIONS)
    engine.reset()
    engine.write_register(model.STEP_ADDRESS, 1)
    history = []
    for capture in range(6):
        x_stream = [quantize(random_signal(generator, 0.45)) for _ in range(model.BANDS)]
        x = [stream_values(pairs) for pairs in x_stream]
        coefficients = [np.array([complex(*c) for c in engine.coefficients[band]]) / 32768
                        for band in range(model.BANDS)]
        u = [float_basis(x[band], x[1 - band]) @ coefficients[band] for band in range(model.BANDS)]
        y = [amplifier(u[0], u[1], -0.08 + 0.02j, -0.03), amplifier(u[1], u[0], -0.06 - 0.01j, -0.02j)]

        # form the error as input minus observed output, or the reverse when broken
        sign = -1 if broken else 1
        e = [sign * (x[band] - y[band]) for band in range(model.BANDS)]
        nmse = [10 * math.log10(np.mean(np.abs(e[band][3:]) ** 2) / np.mean(np.abs(x[band][3:]) ** 2))
                for band in range(model.BANDS)]
        history.append(nmse)
        report(f"capture {capture}: error {nmse[0]:6.1f} dB in band A, {nmse[1]:6.1f} dB in band B")
        beats = sample_beats(x_stream[0], quantize(e[0]), x_stream[1], quantize(e[1]))
        engine.process_block(beats, 0)
    for band in range(model.BANDS):
        start = history[0][band]
        end = max(history[-1][band], history[-2][band])
        require(end < start - 6, f"band {'AB'[band]} error went from {start:.1f} dB to {end:.1f} dB")


def tone_beats(amplitude, frequencies):
    n = np.arange(model.BLOCK_SAMPLES)
    x = [amplitude * np.exp(2j * np.pi * f * n + 0.3j * band) for band, f in enumerate(frequencies)]
    e = [0.05 * values * np.abs(values) ** 2 * np.exp(0.4j) for values in x]
    return sample_beats(quantize(x[0]), quantize(e[0]), quantize(x[1]), quantize(e[1]))


# Collinear columns keep pivots fed only by rounding noise, which stays
# below the reset floor.
TONE_FLOOR = model.FLOOR_RESET


def check_one_tone(broken):
    beats = tone_beats(0.5, (0.031, -0.047))
    engine = model.Engine(ITERATIONS)
    engine.reset()
    engine.write_register(model.FLOOR_ADDRESS, 0 if broken else TONE_FLOOR)
    update = engine.process_block(beats, 0)
    status = update[-1][2]
    for band in range(model.BANDS):
        flags = status >> (16 * band) & 0xFFFF
        pivots = [engine.factors[band][i][i][0] for i in range(1, model.COLUMNS + 1)]
        report(f"band {'AB'[band]}: pivots r11 {pivots[0]}, r22 to r16,16 {min(pivots[1:])} to "
               f"{max(pivots[1:])}, flags {flags:04x}")
        require(flags == 0xFFFE, f"band {'AB'[band]} pivot flags {flags:04x}, not fffe")
        coefficients = engine.coefficients[band]
        require(all(c == (0, 0) for c in coefficients[1:]), f"band {'AB'[band]} flagged coefficients moved")
    require(not status >> 57 & 1, "saturation set on the one-tone case")


def check_silent_band(broken):
    generator = np.random.default_rng(41)
    x_stream = quantize(random_signal(generator, 0.5))
    x = stream_values(x_stream)
    e = -0.05 * x * np.abs(x) ** 2
    silent = [(0, 0)] * model.BLOCK_SAMPLES
    beats = sample_beats(x_stream, quantize(e + 0.002 * random_signal(generator, 1.0)), silent, silent)
    engine = model.Engine(ITERATIONS)
    engine.reset()

    # run the block with the boundary bypass disabled when broken
    boundary_cell = model.boundary_cell
    if broken:
        def boundary_without_bypass(*arguments):
            phi, theta, element = boundary_cell(*arguments)
            return phi & ~(1 << (arguments[-1] + 2)), theta, element
        model.boundary_cell = boundary_without_bypass
    try:
        status = engine.process_block(beats, 0)[-1][2]
        trace = engine.trace_block(beats)
    finally:
        model.boundary_cell = boundary_cell

    # check the bypass bits once every factor row has taken a nonzero x
    expected = {(0, i) for i in range(9, 13)} | {(1, i) for i in range(1, 17)}
    for entry in trace:
        if entry["boundary"] and (entry["band"], entry["i"]) in expected:
            require(broken or entry["phi"] >> (ITERATIONS + 2) & 1,
                    f"row {entry['row']} boundary {entry['i']} of band {'AB'[entry['band']]} not bypassed")
        elif entry["boundary"] and entry["row"] >= model.COLUMNS:
            require(not entry["phi"] >> (ITERATIONS + 2) & 1,
                    f"row {entry['row']} boundary {entry['i']} of band {'AB'[entry['band']]} bypassed")
    require(status & 0xFFFF == 0x0F00, f"band A flags {status & 0xFFFF:04x}, not 0f00")
    require(status >> 16 & 0xFFFF == 0xFFFF, f"band B flags {status >> 16 & 0xFFFF:04x}, not ffff")
    require(engine.coefficients[1] == model.reset_set()[1], "silent band B coefficients moved")

    # check the bypassed rows hold nothing, so no recent row was absorbed there
    for band, i in sorted(expected):
        stored = [engine.factors[band][i][j] for j in [model.ERROR_COLUMN] + list(range(i, 17))]
        require(all(element == (0, 0) for element in stored),
                f"bypassed row {i} of band {'AB'[band]} holds {[e for e in stored if e != (0, 0)][:2]}")

    # compare band A with the least squares over its live columns
    rows = model.regressor_rows(beats)
    live = [j for j in range(model.COLUMNS) if not 8 <= j < 12]
    flags = status & 0xFFFF
    worst, left_fixed, left_float = compare_band(rows[0], engine.factors[0], engine.solutions[0], flags,
                                                 engine.scale, ITERATIONS, live, 2)
    report(f"band B silent: rows 9 to 12 of band A and all of band B bypassed; band A element error "
           f"{100 * worst:.0f}% of its bound, weighted error left {100 * left_fixed:.0f}% "
           f"(floating point {100 * left_float:.0f}%)")


CHECKS = {
    "schedule": check_schedule,
    "cells": check_cells,
    "api": check_api,
    "least_squares": check_least_squares,
    "convergence": check_convergence,
    "one_tone": check_one_tone,
    "silent_band": check_silent_band,
}

# fault that --break injects into each check
BREAKS = {
    "schedule": "schedule in the plain list order, which breaks a window",
    "cells": "flip one theta bit between the boundary and the internal cell",
    "api": "write the scale to an unlisted address",
    "least_squares": "compare against a forgetting factor of beta instead of beta^2",
    "convergence": "take the error as observed output minus input",
    "one_tone": "leave the pivot floor at 0",
    "silent_band": "clear the bypass bit of every boundary",
}


def main():
    parser = argparse.ArgumentParser(description="Check the reference model and the schedule.")
    parser.add_argument("--only", nargs="*", choices=CHECKS, default=list(CHECKS),
                        help="checks to run (default all)")
    parser.add_argument("--break", dest="broken", choices=CHECKS,
                        help="inject a fault that the named check must catch: " +
                        "; ".join(f"{name}: {fault}" for name, fault in BREAKS.items()))
    arguments = parser.parse_args()

    failures = []
    for name in arguments.only:
        start = time.time()
        broken = arguments.broken == name
        print(f"check {name}" + (f" with the fault: {BREAKS[name]}" if broken else ""), flush=True)
        try:
            CHECKS[name](broken)
        except CheckFailure as failure:
            failures.append(name)
            print(f"FAIL {name}: {failure}", flush=True)
            continue
        print(f"pass {name} ({time.time() - start:.1f} s)", flush=True)
    if failures:
        print(f"MODEL CHECK FAIL ({', '.join(failures)})")
        return 1
    print("MODEL CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import esm_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
FULL_SCALE = (-2048, 2047)
NOISE_MAX = (1 << 32) - 1

# binv of the entry that the steps, ties and collinear cases select: xq steps
# at every half unit of SINR, and the SINR code moves by about two per step
STEP_BINV = 32


# random draws

class Source:
    """Random draws built on random() alone, whose sequence Python keeps stable across versions."""

    def __init__(self, seed):
        self.generator = random.Random(seed)

    def uniform(self, low, high):
        return low + (high - low) * self.generator.random()

    def integer(self, low, high):
        return low + int(self.generator.random() * (high - low + 1))

    def choice(self, options):
        return options[self.integer(0, len(options) - 1)]

    def normal(self, deviation):
        radius = math.sqrt(-2.0 * math.log(1.0 - self.generator.random()))
        return deviation * radius * math.cos(2.0 * math.pi * self.generator.random())

    def log_uniform(self, low, high):
        return math.exp(self.uniform(math.log(low), math.log(high)))


# mcs tables

def mcs_entry(beta, threshold_db, efficiency):
    binv = 0 if beta is None else min(2047, round(1024 / beta))
    thr = min(2047, round(8 * 10 ** (threshold_db / 10)))
    eff = min(63, round(8 * efficiency))
    return model.McsEntry(binv, thr, eff).pack()


def realistic_table(beta_low, beta_high, threshold_low_db, threshold_high_db, efficiency_low, efficiency_high, bend):
    entries = []
    for index in range(model.TABLE_SIZE):
        position = index / (model.TABLE_SIZE - 1)
        beta = beta_low * (beta_high / beta_low) ** position
        threshold_db = threshold_low_db + (threshold_high_db - threshold_low_db) * position
        efficiency = efficiency_low + (efficiency_high - efficiency_low) * position ** bend
        entries.append(mcs_entry(beta, threshold_db, efficiency))
    return entries


def realistic_tables():
    return (
        realistic_table(1.5, 60.0, -4.0, 22.0, 0.2, 7.4, 1.0)
        + realistic_table(1.4, 62.0, -3.0, 23.0, 0.23, 7.4, 1.15)
    )


# channel vectors

def clip_sample(value):
    return int(min(FULL_SCALE[1], max(FULL_SCALE[0], value)))


def random_vector(source, amplitude):
    return [(clip_sample(round(source.normal(amplitude))), clip_sample(round(source.normal(amplitude))))
            for _ in range(model.BEAMS)]


def random_user(source, amplitude):
    return [random_vector(source, amplitude) for _ in range(model.SUBBANDS)]


def gaussian_multiple(vector, real, imaginary):
    return [(real * in_phase - imaginary * quadrature, imaginary * in_phase + real * quadrature)
            for in_phase, quadrature in vector]


def in_range(vector):
    return all(FULL_SCALE[0] <= value <= FULL_SCALE[1] for beam in vector for value in beam)


def negative_determinant_pair(source, noise):
    """Two parallel vectors whose binary32 determinant rounds below zero at a small noise."""
    # (2+2j)g and (3+2j)g are exactly parallel, so the true determinant is only
    # s(N_i + N_j) + s^2, which the rounding of a, d and Re C can exceed
    for _ in range(1000):
        common = []
        while len(common) < model.BEAMS:
            beam = [(source.integer(-700, 700), source.integer(-700, 700))]
            if in_range(gaussian_multiple(beam, 2, 2)) and in_range(gaussian_multiple(beam, 3, 2)):
                common += beam
        first = gaussian_multiple(common, 2, 2)
        second = gaussian_multiple(common, 3, 2)
        real, imaginary = model.cross_term(first, second)
        steps = model.sinr_steps(model.norm(first), model.norm(second), real, imaginary, noise)
        if steps["det"] < 0:
            return first, second
    raise RuntimeError("no vector pair with a negative determinant was found")


# sinrs on the steps of xq

def binary32_steps(a, d, s, real, imaginary, other_way=None):
    """The binary32 steps on int64 arrays, each with its exact value where that is a sum or product.

    other_way names a step whose result is replaced by the other neighbour of its exact value, as a
    tie rounded the wrong way would give; r_down and r_up move the reciprocal by one ulp.
    """
    steps = {}

    def rounded(name, result, exact):
        if other_way == name:
            result = (2 * exact - result.astype(np.float64)).astype(np.float32)
        steps[name] = result
        steps[name + "_exact"] = exact
        return result

    wide = lambda value: value.astype(np.float64)
    one = np.float32(1.0)
    with np.errstate(all="ignore"):
        a = rounded("a", wide(a).astype(np.float32), wide(a))
        d = rounded("d", wide(d).astype(np.float32), wide(d))
        s = rounded("s", wide(s).astype(np.float32), wide(s))
        real = rounded("re", wide(real).astype(np.float32), wide(real))
        imaginary = rounded("im", wide(imaginary).astype(np.float32), wide(imaginary))
        p = rounded("p", a * d, wide(a) * wide(d))
        cr = rounded("cr", real * real, wide(real) * wide(real))
        ci = rounded("ci", imaginary * imaginary, wide(imaginary) * wide(imaginary))
        c2 = rounded("c2", cr + ci, wide(cr) + wide(ci))
        det = rounded("det", p - c2, wide(p) - wide(c2))
        t = rounded("t", s * p, wide(s) * wide(p))
        r = one / t
        if other_way == "r_down":
            r = np.nextafter(r, np.float32(0.0))
        if other_way == "r_up":
            r = np.nextafter(r, np.float32(np.inf))
        ui = rounded("ui", det * a, wide(det) * wide(a))
        vi = rounded("vi", ui * r, wide(ui) * wide(r))
        uj = rounded("uj", det * d, wide(det) * wide(d))
        vj = rounded("vj", uj * r, wide(uj) * wide(r))
        sinr_i = vi - one
        sinr_j = vj - one
    zero = np.float32(0.0)
    sinr_i = np.where(det > 0, np.maximum(sinr_i, zero), zero).astype(np.float32)
    sinr_j = np.where(det > 0, np.maximum(sinr_j, zero), zero).astype(np.float32)
    return steps, sinr_i, sinr_j


def array_sinrs(norm_i, norm_j, cross_real, cross_imaginary, noise):
    """The SINRs of model.pair_sinr on arrays, for a nonzero noise."""
    noise = np.int64(noise)
    _, sinr_i, sinr_j = binary32_steps(norm_i + noise, norm_j + noise, noise, cross_real, cross_imaginary)
    return sinr_i, sinr_j


def step_side(sinrs, binv):
    """1 where a SINR lies exactly on a step of xq, -1 where it lies one ulp below one, else 0."""
    scale = binv / 16
    here = sinrs.astype(np.float64) * scale
    above = np.nextafter(sinrs, np.float32(np.inf)).astype(np.float64) * scale
    side = np.where(here == np.floor(here), 1, np.where(above == np.floor(above), -1, 0))
    return np.where((sinrs >= 1) & (here < model.XQ_MAX), side, 0)


def moves_result(parameters, user, sinr, side):
    """Whether a one-ulp move of the SINR across its step, in every subband, changes the user's result."""
    moved = np.nextafter(sinr, np.float32(-np.inf if side > 0 else np.inf))
    table = parameters.table_of(user)
    base = parameters.base[user]
    return (model.select_mcs([sinr] * model.SUBBANDS, base, table, parameters)
            != model.select_mcs([moved] * model.SUBBANDS, base, table, parameters))


def candidate_vectors(source, count, amplitude):
    scales = [source.uniform(0.6, 1.2) for _ in range(count)]
    values = [source.integer(-int(amplitude * scale), int(amplitude * scale))
              for scale in scales for _ in range(2 * model.BEAMS)]
    return np.array(values, dtype=np.int64).reshape(count, model.BEAMS, 2)


def vector_on_step(source, parameters, vectors, amplitude, batch=4000):
    """A random vector that puts the SINR of one side of a pair with an earlier vector on a step."""
    noise = parameters.noise[0]
    earlier = np.array(vectors, dtype=np.int64)
    earlier_norms = (earlier ** 2).sum(axis=(1, 2))
    while True:
        candidates = candidate_vectors(source, batch, amplitude)
        norms = (candidates ** 2).sum(axis=(1, 2))
        real = candidates[..., 0] @ earlier[..., 0].T + candidates[..., 1] @ earlier[..., 1].T
        imaginary = candidates[..., 1] @ earlier[..., 0].T - candidates[..., 0] @ earlier[..., 1].T
        sinrs_i, sinrs_j = array_sinrs(earlier_norms[None, :], norms[:, None], real, imaginary, noise)
        sides_i = step_side(sinrs_i, STEP_BINV)
        sides_j = step_side(sinrs_j, STEP_BINV)
        for index in np.flatnonzero((sides_i != 0).any(axis=1) | (sides_j != 0).any(axis=1)):
            for user in range(len(vectors)):
                hits = [
                    (user, sinrs_i[index, user], sides_i[index, user]),
                    (len(vectors), sinrs_j[index, user], sides_j[index, user]),
                ]
                for position, (owner, sinr, side) in enumerate(hits):
                    if side and moves_result(parameters, owner, sinr, side):
                        expected = model.pair_sinr(int(earlier_norms[user]), int(norms[index]), int(real[index, user]),
                                                   int(imaginary[index, user]), noise)
                        if expected[position] != sinr:
                            raise RuntimeError("the array SINRs differ from the model")
                        return candidates[index]


# a product one place past a tie

# the low 24 bits of a mantissa product below 2^47 whose guard bit is set and whose only
# sticky bit is bit 5, so that it rounds up on that one bit
NEAR_TIE_LOW_BITS = 0x400020


def mantissa(value):
    """The 24-bit mantissa of a positive binary32 value, hidden bit included, as an integer."""
    fraction, _ = math.frexp(float(value))
    return int(fraction * (1 << 24))


def near_tie_product(first, second):
    product = mantissa(first) * mantissa(second)
    return product < 1 << 47 and product & 0xFFFFFF == NEAR_TIE_LOW_BITS


def near_tie_pair(parameters, user):
    """Orthogonal vectors of a pair whose product ui = det * a lies just past a rounding tie, with the
    SINR of its first user (user) on a step of xq, so that rounding ui down moves that user's result."""
    # with no cross term det = p = a * d and the SINR of user i is about a / s - 1, so a is taken
    # next to (g + 1) * s, and d is solved for a mantissa of p that puts det * a on the pattern
    noise = parameters.noise[0]
    table = parameters.table_of(user)
    base = parameters.base[user]
    for twice_sinr in range(2, model.XQ_MAX):
        centre = round((1 + twice_sinr / 2) * noise)
        for a in range(max(centre - 2, 1 << 18), min(centre + 3, 1 << 24)):
            mantissa_a = mantissa(a)
            zeros = (mantissa_a & -mantissa_a).bit_length() - 1
            if zeros > 5:
                continue
            modulus = 1 << (24 - zeros)
            residue = (NEAR_TIE_LOW_BITS >> zeros) * pow(mantissa_a >> zeros, -1, modulus) % modulus
            for mantissa_p in range(residue, 1 << 24, modulus):
                if mantissa_p < 1 << 23:
                    continue
                for exponent in range(25):
                    p = mantissa_p << exponent
                    low = -(((1 << exponent) - 2 * p) // (2 * a))
                    high = (2 * p + (1 << exponent)) // (2 * a)
                    for d in range(max(low, noise), min(high + 1, 1 << 24)):
                        arguments = [np.array([value], dtype=np.int64) for value in (a, d, noise, 0, 0)]
                        steps, sinr_i, _ = binary32_steps(*arguments)
                        _, other_i, _ = binary32_steps(*arguments, other_way="ui")
                        if not near_tie_product(steps["det"][0], steps["a"][0]):
                            continue
                        if step_side(sinr_i, STEP_BINV)[0] != 1:
                            continue
                        if (model.select_mcs([sinr_i[0]] * model.SUBBANDS, base, table, parameters)
                                == model.select_mcs([other_i[0]] * model.SUBBANDS, base, table, parameters)):
                            continue
                        empty = [(0, 0)] * 4
                        vectors = tie_vectors(empty, empty, a - noise, d - noise)
                        if vectors is not None:
                            return vectors
    raise RuntimeError("no pair puts ui just past a tie with its SINR on a step of xq")


# rounding ties

def rounded_tie(steps, step, direction):
    """Where the exact value of a step lies halfway between two binary32 numbers and was rounded
    towards zero (direction < 0) or away from it (direction > 0), or either way (0)."""
    exact = steps[step + "_exact"]
    mantissa, _ = np.frexp(np.abs(exact))
    low = (mantissa * 2.0 ** 53).astype(np.int64) & ((1 << 29) - 1)
    tie = low == 1 << 28
    towards_zero = np.abs(steps[step].astype(np.float64)) < np.abs(exact)
    if direction < 0:
        return tie & towards_zero
    if direction > 0:
        return tie & ~towards_zero
    return tie


def filler(total, slots):
    values = []
    for _ in range(slots):
        value = min(FULL_SCALE[1], math.isqrt(max(total, 0)))
        values.append(value)
        total -= value * value
    return values if total == 0 else None


def tie_vectors(shared_i, shared_j, extra_i, extra_j):
    """Vectors that share beams 0 to 3, with the rest of each norm in beams the other user leaves empty."""
    slots_i = filler(extra_i, 12)
    slots_j = filler(extra_j, 12)
    if slots_i is None or slots_j is None:
        return None
    empty = [(0, 0)] * 6
    pairs_i = list(zip(slots_i[0::2], slots_i[1::2]))
    pairs_j = list(zip(slots_j[0::2], slots_j[1::2]))
    return list(shared_i) + pairs_i + empty, list(shared_j) + empty + pairs_j


def pair_geometry(source, shape):
    amplitude = int(source.log_uniform(*shape["amplitude"]))
    shared_i = [(source.integer(-amplitude, amplitude), source.integer(-amplitude, amplitude)) for _ in range(4)]
    angle = source.uniform(0.0, 2.0 * math.pi)
    gain = source.log_uniform(*shape["gain"]) * complex(math.cos(angle), math.sin(angle))
    spread = source.log_uniform(*shape["spread"])
    shared_j = []
    for in_phase, quadrature in shared_i:
        value = gain * complex(in_phase, quadrature)
        shared_j.append((clip_sample(round(value.real + source.uniform(-spread, spread))),
                         clip_sample(round(value.imag + source.uniform(-spread, spread)))))
    extra_i = int(source.log_uniform(*shape["extra_i"]))
    extra_j = int(source.log_uniform(*shape["extra_j"]))
    noise = round(source.log_uniform(*shape["noise"]))
    return shared_i, shared_j, extra_i, extra_j, noise


def decides_result(parameters, sinr, other):
    """Whether a SINR in one subband, with the other subbands saturated, selects another MCS result than other."""
    strong = [np.float32(1.0e6)] * (model.SUBBANDS - 1)
    return model.select_mcs([sinr] + strong, 28, 0, parameters) != model.select_mcs([other] + strong, 28, 0, parameters)


def tie_pair(source, parameters, step, direction, shape, batch=2000):
    """Vectors of a pair in one subband, and its noise, where a tie of the step decides an MCS result."""
    while True:
        rows = [pair_geometry(source, shape) for _ in range(batch)]
        shared_i = np.array([row[0] for row in rows], dtype=np.int64)
        shared_j = np.array([row[1] for row in rows], dtype=np.int64)
        noise = np.array([row[4] for row in rows], dtype=np.int64)
        norm_i = (shared_i ** 2).sum(axis=(1, 2)) + np.array([row[2] for row in rows], dtype=np.int64)
        norm_j = (shared_j ** 2).sum(axis=(1, 2)) + np.array([row[3] for row in rows], dtype=np.int64)
        real = (shared_i[..., 0] * shared_j[..., 0] + shared_i[..., 1] * shared_j[..., 1]).sum(axis=1)
        imaginary = (shared_i[..., 0] * shared_j[..., 1] - shared_i[..., 1] * shared_j[..., 0]).sum(axis=1)
        arguments = (norm_i + noise, norm_j + noise, noise, real, imaginary)
        steps, sinr_i, sinr_j = binary32_steps(*arguments)
        _, other_i, other_j = binary32_steps(*arguments, other_way=step)
        tie = rounded_tie(steps, step, direction)
        for index in np.flatnonzero(tie & ((sinr_i != other_i) | (sinr_j != other_j))):
            if (decides_result(parameters, sinr_i[index], other_i[index])
                    or decides_result(parameters, sinr_j[index], other_j[index])):
                vectors = tie_vectors(rows[index][0], rows[index][1], rows[index][2], rows[index][3])
                if vectors is not None:
                    return vectors, rows[index][4]


def reciprocal_pair(parameters, noise, norm_exponent, way):
    """Vectors of a pair whose a and d are powers of two, so that t = s * p has the short mantissa of
    the noise, with a cross term for which the last bit of the reciprocal decides an MCS result."""
    a = 1 << norm_exponent
    d = 1 << noise.bit_length()
    span = math.isqrt(a - noise)
    grid = np.arange(-span, span + 1, dtype=np.int64)
    in_phase, quadrature = [values.ravel() for values in np.meshgrid(grid, grid)]
    inside = in_phase ** 2 + quadrature ** 2 <= a - noise
    in_phase, quadrature = in_phase[inside], quadrature[inside]
    count = len(in_phase)
    arguments = (np.full(count, a), np.full(count, d), np.full(count, noise), in_phase, -quadrature)
    _, sinr_i, _ = binary32_steps(*arguments)
    _, other_i, _ = binary32_steps(*arguments, other_way=way)
    for index in np.flatnonzero(sinr_i != other_i):
        if decides_result(parameters, sinr_i[index], other_i[index]):
            shared_i = [(int(in_phase[index]), int(quadrature[index]))] + [(0, 0)] * 3
            shared_j = [(1, 0)] + [(0, 0)] * 3
            extra_i = a - noise - int(in_phase[index] ** 2 + quadrature[index] ** 2)
            return tie_vectors(shared_i, shared_j, extra_i, d - noise - 1)
    raise RuntimeError(f"no cross term makes the reciprocal of {noise} decide a result")


# cases

def workload():
    source = Source(1012)
    users = 32
    amplitudes = [source.log_uniform(150.0, 600.0) for _ in range(users)]
    samples = [random_user(source, amplitude) for amplitude in amplitudes]
    typical_norm = 2 * model.BEAMS * 350.0 ** 2
    noise = [round(source.log_uniform(typical_norm / 1000, typical_norm)) for _ in range(model.SUBBANDS)]
    base = [source.integer(0, 28) for _ in range(users)]
    tsel = source.integer(0, (1 << 32) - 1)
    parameters = model.Parameters(users, 3, tsel, noise, base, realistic_tables())
    return parameters, samples


def users2():
    source = Source(1002)
    samples = [random_user(source, 1400.0), random_user(source, 110.0)]
    noise = [round(source.log_uniform(2.0e4, 4.0e4)) for _ in range(model.SUBBANDS)]
    base = [31, 30] + [0] * (model.TABLE_SIZE - 2)
    parameters = model.Parameters(2, 6, 0b10, noise, base, realistic_tables())
    return parameters, samples


def users6():
    source = Source(1006)
    amplitudes = [360.0, 270.0, 250.0, 420.0, 120.0, 300.0]
    samples = [random_user(source, amplitude) for amplitude in amplitudes]
    noise = [round(source.log_uniform(1.0e4, 2.0e4)) for _ in range(model.SUBBANDS)]
    base = [29, 30, 14, 31, 5, 20] + [0] * (model.TABLE_SIZE - 6)
    parameters = model.Parameters(6, 1, 0b000000, noise, base, realistic_tables())
    return parameters, samples


def edges():
    source = Source(1008)
    users = 8
    noise = [round(source.log_uniform(2.0e3, 2.0e5)) for _ in range(model.SUBBANDS)]
    noise[0] = 0
    noise[5] = 0
    noise[2] = NOISE_MAX
    noise[3] = 3
    noise[4] = 1

    zero_user = [[(0, 0)] * model.BEAMS for _ in range(model.SUBBANDS)]
    full_scale_user = [
        [(source.choice(FULL_SCALE), source.choice(FULL_SCALE)) for _ in range(model.BEAMS)]
        for _ in range(model.SUBBANDS)
    ]
    first = random_user(source, 500.0)
    second = random_user(source, 500.0)
    first[3] = [(FULL_SCALE[0], FULL_SCALE[0])] * model.BEAMS
    second[3] = list(first[3])
    first[4], second[4] = negative_determinant_pair(source, noise[4])
    samples = [
        zero_user,
        full_scale_user,
        first,
        second,
        random_user(source, 1500.0),
        random_user(source, 300.0),
        random_user(source, 200.0),
        random_user(source, 400.0),
    ]

    tables = realistic_tables()
    tables[model.TABLE_SIZE + 7] = mcs_entry(None, 10.0, 1.5)
    base = [0, 28, 12, 20, 29, 4, 6, 31] + [0] * (model.TABLE_SIZE - users)
    tsel = 0b01100100
    parameters = model.Parameters(users, 7, tsel, noise, base, tables)
    return parameters, samples


def reload():
    source = Source(1004)
    samples = [random_user(source, source.log_uniform(200.0, 600.0)) for _ in range(4)]
    noise = [round(source.log_uniform(4.0e3, 4.0e5)) for _ in range(model.SUBBANDS)]
    base = [source.integer(0, 28) for _ in range(4)] + [0] * (model.TABLE_SIZE - 4)
    parameters = model.Parameters(4, 5, 0b0110, noise, base, realistic_tables())
    return parameters, samples


def steps():
    source = Source(1020)
    users = 32
    noise = 116_411
    tables = realistic_tables()
    tables[model.TABLE_SIZE - 1] = model.McsEntry(STEP_BINV, 0, 20).pack()
    parameters = model.Parameters(users, 2, 0, [noise] * model.SUBBANDS, [28] * model.TABLE_SIZE, tables)
    vectors = [candidate_vectors(source, 1, 1400.0)[0]]
    while len(vectors) < users - 2:
        vectors.append(vector_on_step(source, parameters, vectors, 1400.0))
    vectors += near_tie_pair(parameters, users - 2)
    samples = [[[(int(in_phase), int(quadrature)) for in_phase, quadrature in vector]] * model.SUBBANDS
               for vector in vectors]
    return parameters, samples


def collinear():
    source = Source(1022)
    users = 32
    noise = [round(source.log_uniform(1.0, 3000.0)) for _ in range(model.SUBBANDS)]
    gains = []
    for _ in range(users):
        angle = source.uniform(0.0, 2.0 * math.pi)
        gains.append(source.uniform(0.35, 1.0) * complex(math.cos(angle), math.sin(angle)))
    spreads = [source.log_uniform(0.5, 30.0) for _ in range(users)]

    samples = [[] for _ in range(users)]
    for _ in range(model.SUBBANDS):
        common = [complex(source.uniform(*FULL_SCALE), source.uniform(*FULL_SCALE)) for _ in range(model.BEAMS)]
        for user in range(users):
            row = []
            for value in common:
                scaled = gains[user] * value
                row.append((clip_sample(round(scaled.real + source.normal(spreads[user]))),
                            clip_sample(round(scaled.imag + source.normal(spreads[user])))))
            samples[user].append(row)

    tables = realistic_tables()
    tables[model.TABLE_SIZE - 1] = model.McsEntry(STEP_BINV, 0, 20).pack()
    parameters = model.Parameters(users, 4, 0, noise, [28] * model.TABLE_SIZE, tables)
    return parameters, samples


def ladder():
    source = Source(1026)
    users = 32
    noise = (1 << 21) + source.integer(0, 1 << 20)
    order = list(range(1, users))
    for last in range(len(order) - 1, 0, -1):
        other = source.integer(0, last)
        order[last], order[other] = order[other], order[last]

    # user 0 has no signal, so its sums reach 2^28
    samples = [[[(0, 0)] * model.BEAMS] * model.SUBBANDS] + [None] * (users - 1)
    binv = [700] + [0] * (users - 1)
    for rank, user in enumerate(order):
        xq = 1150.0 * rank / (users - 2)
        binv[user] = min(2047, round(512 * 4.0 ** source.uniform(0.0, 1.0)))
        sinr = (xq + 0.5) * 16 / binv[user]
        vector = random_vector(source, 500.0)
        scale = math.sqrt(sinr * noise / model.norm(vector))
        vector = [(clip_sample(round(in_phase * scale)), clip_sample(round(quadrature * scale)))
                  for in_phase, quadrature in vector]
        samples[user] = [vector] * model.SUBBANDS

    # each user's highest index is its own entry, always met
    tables = [model.McsEntry(1024, 0, 1).pack()] * (2 * model.TABLE_SIZE)
    base = [0] * model.TABLE_SIZE
    tsel = 0
    for user in range(users):
        table = user % 2
        top = model.TABLE_SIZE - 1 - user // 2
        base[user] = top - (model.MCS_SPAN - 1)
        tsel |= table << user
        tables[table * model.TABLE_SIZE + top] = model.McsEntry(binv[user], 0, source.integer(0, 63)).pack()
    parameters = model.Parameters(users, 6, tsel, [noise] * model.SUBBANDS, base, tables)
    return parameters, samples


# one pair of users for each subband of the ties case: reciprocals of short mantissas, then ties
# of the steps, rounded towards zero (-1) or either way (0). each tie search draws from its own
# seed, picked so that its first batch holds such a pair; the search goes on past it otherwise
RECIPROCAL_NOISES = [(3, 9), (5, 9), (7, 10), (9, 10), (11, 10), (13, 11)]
TIE_SHAPES = {
    "small": dict(amplitude=(30, 300), gain=(0.05, 1.0), spread=(0.3, 30), extra_i=(1, 1e5), extra_j=(1, 1e4), noise=(1, 3000)),
    "tiny": dict(amplitude=(5, 60), gain=(0.3, 1.5), spread=(0.3, 3), extra_i=(1, 2000), extra_j=(1, 2000), noise=(1, 30)),
    "large": dict(amplitude=(30, 2000), gain=(0.05, 1.0), spread=(0.3, 300), extra_i=(1, 1e6), extra_j=(1, 1e6), noise=(1, 3000)),
    "parallel": dict(amplitude=(1400, 2047), gain=(0.5, 1.0), spread=(0.3, 3), extra_i=(1, 300), extra_j=(1, 300), noise=(1, 4)),
}
TIE_DESIGNS = [
    ("cr", -1, "small", 2029), ("ci", -1, "small", 2013), ("ui", -1, "tiny", 2225), ("uj", -1, "tiny", 2206),
    ("c2", 0, "large", 2000), ("det", 0, "large", 2402), ("t", 0, "tiny", 2139), ("re", 0, "large", 16591),
    ("a", 0, "parallel", 2000), ("p", 0, "tiny", 2118),
]


def ties():
    source = Source(1028)
    users = 32
    tables = realistic_tables()
    tables[model.TABLE_SIZE - 1] = model.McsEntry(STEP_BINV, 0, 20).pack()
    noise = [0] * model.SUBBANDS
    parameters = model.Parameters(users, 1, 0, noise, [28] * model.TABLE_SIZE, tables)
    samples = [[random_vector(source, 1500.0) for _ in range(model.SUBBANDS)] for _ in range(users)]
    pairs = []
    for noise_value, exponent in RECIPROCAL_NOISES:
        pairs.append((reciprocal_pair(parameters, noise_value, exponent, "r_down"), noise_value))
    for step, direction, shape, seed in TIE_DESIGNS:
        pairs.append(tie_pair(Source(seed), parameters, step, direction, TIE_SHAPES[shape]))
    for subband, (vectors, noise_value) in enumerate(pairs):
        noise[subband] = noise_value
        samples[2 * subband][subband], samples[2 * subband + 1][subband] = vectors
    return parameters, samples


CASES = {
    "workload": workload,
    "users2": users2,
    "users6": users6,
    "edges": edges,
    "reload": reload,
    "steps": steps,
    "collinear": collinear,
    "ladder": ladder,
    "ties": ties,
}


# file format

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(parameters, samples):
    params = (
        [parameters.users, parameters.sector, parameters.tsel]
        + list(parameters.noise)
        + list(parameters.base)
        + list(parameters.mcs)
    )
    beats = [beat for user in samples for beat in model.pack_load(user)]
    records = model.record_stream(parameters, samples)
    pairs = model.pair_count(parameters.users)
    return {
        "params.hex": hex_lines(params, 8),
        "beats.hex": hex_lines(beats, 32),
        "records.hex": hex_lines(records, 16),
        "counts.hex": hex_lines([pairs, len(records)], 8),
    }


def read_case(folder):
    """Parameters and samples back from a case folder."""
    params = [int(line, 16) for line in (folder / "params.hex").read_text().split()]
    beats = [int(line, 16) for line in (folder / "beats.hex").read_text().split()]
    users = params[0]
    parameters = model.Parameters(
        users, params[1], params[2],
        params[3:19], params[19:51], params[51:115],
    )
    size = model.BEATS_PER_LOAD
    samples = [model.unpack_load(beats[size * user:size * (user + 1)]) for user in range(users)]
    return parameters, samples


def generate(name):
    parameters, samples = CASES[name]()
    return case_files(parameters, samples)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", type=Path, default=CASES_DIR, help="folder that receives one folder per case")
    parser.add_argument("names", nargs="*", default=list(CASES), help="cases to write (default: all)")
    arguments = parser.parse_args()

    for name in arguments.names:
        folder = arguments.out / name
        folder.mkdir(parents=True, exist_ok=True)
        for file_name, text in generate(name).items():
            (folder / file_name).write_text(text)
        print(f"{folder}")


if __name__ == "__main__":
    main()

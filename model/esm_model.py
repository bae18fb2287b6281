"""Bit-exact reference model of the ESM block's arithmetic and record stream."""

import decimal
import struct
from dataclasses import dataclass, field

import numpy as np

__all__ = [
    "SUBBANDS", "BEAMS", "BEATS_PER_LOAD", "TABLE_SIZE", "MCS_SPAN",
    "EI", "EF", "LN", "LN2_CODE", "GQ_MAX", "XQ_MAX", "CODE_MAX",
    "KIND_PAIR", "KIND_RANKED", "RANKED_COUNT",
    "Parameters", "McsEntry", "UserResult", "NO_MCS",
    "round_half_away", "pack_load", "unpack_load", "norm", "cross_term",
    "to_binary32", "binary32_bits", "sinr_steps", "pair_sinr", "quantize_sinr",
    "subband_term", "leading_one", "log_code", "evaluate_index", "evaluated_indices",
    "select_mcs", "pair_order", "pair_count", "build_record", "rank_pairs",
    "user_sinrs", "record_stream", "decode_record",
]

SUBBANDS = 16
BEAMS = 16
BEATS_PER_SUBBAND = 3
BEATS_PER_LOAD = SUBBANDS * BEATS_PER_SUBBAND
SAMPLE_BITS = 12
TABLE_SIZE = 32
MCS_SPAN = 4
RANKED_COUNT = 16

GQ_MAX = (1 << 20) - 1
XQ_MAX = 1023
CODE_MAX = 1023
LN2_CODE = 177

KIND_PAIR = 0b01
KIND_RANKED = 0b10

BINARY32_INFINITY = np.float32(np.inf)
BINARY32_ZERO = np.float32(0.0)


# table constants

def round_half_away(value):
    """Round a Decimal to the nearest integer, halves away from zero."""
    return int(value.quantize(decimal.Decimal(1), rounding=decimal.ROUND_HALF_UP))


def _build_tables():
    with decimal.localcontext() as context:
        context.prec = 50
        one = decimal.Decimal(1)
        scale = decimal.Decimal(1 << 24)
        exp_integer = [round_half_away(scale * (-n * one).exp()) for n in range(16)]
        exp_fraction = [round_half_away(scale * (-n * one / 64).exp()) for n in range(64)]
        log_fraction = [round_half_away(256 * (one + n * one / 64).ln()) for n in range(64)]
    return tuple(exp_integer), tuple(exp_fraction), tuple(log_fraction)


EI, EF, LN = _build_tables()


# parameters

@dataclass(frozen=True)
class McsEntry:
    binv: int
    thr: int
    eff: int

    @classmethod
    def unpack(cls, word):
        return cls(word & 0x7FF, (word >> 11) & 0x7FF, (word >> 22) & 0x3F)

    def pack(self):
        return self.binv | (self.thr << 11) | (self.eff << 22)


@dataclass
class Parameters:
    users: int
    sector: int
    tsel: int
    noise: list = field(default_factory=lambda: [0] * SUBBANDS)
    base: list = field(default_factory=lambda: [0] * TABLE_SIZE)
    mcs: list = field(default_factory=lambda: [0] * (2 * TABLE_SIZE))

    def table_of(self, user):
        return (self.tsel >> user) & 1

    def entry(self, table, index):
        return McsEntry.unpack(self.mcs[table * TABLE_SIZE + index])


# load format

def _to_field(value):
    return value & ((1 << SAMPLE_BITS) - 1)


def _from_field(bits):
    return bits - (1 << SAMPLE_BITS) if bits & (1 << (SAMPLE_BITS - 1)) else bits


def pack_load(samples):
    """Turn samples[subband][beam] = (I, Q) into the 48 beats of one load."""
    beats = []
    for subband in range(SUBBANDS):
        vector = 0
        for beam in range(BEAMS):
            in_phase, quadrature = samples[subband][beam]
            if not all(-2048 <= value <= 2047 for value in (in_phase, quadrature)):
                raise ValueError(f"sample {in_phase}, {quadrature} of subband {subband} beam {beam} is out of range")
            pair_bits = _to_field(int(in_phase)) | (_to_field(int(quadrature)) << SAMPLE_BITS)
            vector |= pair_bits << (2 * SAMPLE_BITS * beam)
        for beat in range(BEATS_PER_SUBBAND):
            beats.append((vector >> (128 * beat)) & ((1 << 128) - 1))
    return beats


def unpack_load(beats):
    """Turn the 48 beats of one load into samples[subband][beam] = (I, Q)."""
    if len(beats) != BEATS_PER_LOAD:
        raise ValueError(f"a load has {BEATS_PER_LOAD} beats, not {len(beats)}")
    samples = []
    for subband in range(SUBBANDS):
        group = beats[BEATS_PER_SUBBAND * subband:BEATS_PER_SUBBAND * (subband + 1)]
        vector = group[0] | (group[1] << 128) | (group[2] << 256)
        row = []
        for beam in range(BEAMS):
            pair_bits = vector >> (2 * SAMPLE_BITS * beam)
            row.append((_from_field(pair_bits & 0xFFF), _from_field((pair_bits >> SAMPLE_BITS) & 0xFFF)))
        samples.append(row)
    return samples


# norms and cross terms

def norm(vector):
    return sum(in_phase * in_phase + quadrature * quadrature for in_phase, quadrature in vector)


def cross_term(vector_i, vector_j):
    real = 0
    imaginary = 0
    for (in_i, quad_i), (in_j, quad_j) in zip(vector_i, vector_j):
        real += in_i * in_j + quad_i * quad_j
        imaginary += in_i * quad_j - quad_i * in_j
    return real, imaginary


# integer to binary32

def binary32_bits(value):
    """IEEE 754 binary32 encoding of an integer, round to nearest, ties to even."""
    if value == 0:
        return 0
    sign = 1 if value < 0 else 0
    magnitude = -value if sign else value
    exponent = magnitude.bit_length() - 1
    if exponent <= 23:
        significand = magnitude << (23 - exponent)
    else:
        shift = exponent - 23
        significand = magnitude >> shift
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 1 << 24:
                significand >>= 1
                exponent += 1
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7FFFFF)


def to_binary32(value):
    return np.frombuffer(struct.pack("<I", binary32_bits(value)), dtype=np.float32)[0]


# post-MMSE SINR

def sinr_steps(norm_i, norm_j, cross_real, cross_imaginary, noise):
    """Operands and results of the 13 binary32 steps, before the special cases."""
    a = to_binary32(norm_i + noise)
    d = to_binary32(norm_j + noise)
    s = to_binary32(noise)
    real = to_binary32(cross_real)
    imaginary = to_binary32(cross_imaginary)
    one = np.float32(1.0)

    with np.errstate(all="ignore"):
        p = a * d
        cr = real * real
        ci = imaginary * imaginary
        c2 = cr + ci
        det = p - c2
        t = s * p
        r = one / t
        ui = det * a
        vi = ui * r
        gi = vi - one
        uj = det * d
        vj = uj * r
        gj = vj - one
    return {
        "a": a, "d": d, "s": s, "re": real, "im": imaginary,
        "p": p, "cr": cr, "ci": ci, "c2": c2, "det": det, "t": t, "r": r,
        "ui": ui, "vi": vi, "gi": gi, "uj": uj, "vj": vj, "gj": gj,
    }


def pair_sinr(norm_i, norm_j, cross_real, cross_imaginary, noise):
    """SINRs (binary32) of users i and j of a pair in one subband."""
    steps = sinr_steps(norm_i, norm_j, cross_real, cross_imaginary, noise)
    if noise == 0:
        return BINARY32_INFINITY, BINARY32_INFINITY
    if steps["det"] <= 0:
        return BINARY32_ZERO, BINARY32_ZERO
    return tuple(BINARY32_ZERO if steps[name] < 0 else steps[name] for name in ("gi", "gj"))


# EESM compression

def quantize_sinr(sinr):
    """floor(g * 256), saturated at 2^20 - 1."""
    value = float(sinr)
    if value == float("inf"):
        return GQ_MAX
    numerator, denominator = value.as_integer_ratio()
    return min(GQ_MAX, (numerator * 256) // denominator)


def subband_term(gq, binv):
    xq = min(XQ_MAX, (gq * binv) >> 12)
    return (EI[xq >> 6] * EF[xq & 63] + (1 << 23)) >> 24


def leading_one(total):
    return total.bit_length() - 1


def log_code(total):
    """-ln(total / 2^28) with 8 fraction bits, never below zero."""
    position = leading_one(total)
    fraction = ((total << 6) >> position) - 64
    return max(0, (28 - position) * LN2_CODE - LN[fraction])


def evaluate_index(quantized_sinrs, entry):
    """Whether one MCS entry meets its threshold, and its SINR code."""
    total = sum(subband_term(gq, entry.binv) for gq in quantized_sinrs)
    yq = log_code(total)
    met = 32 * yq >= entry.thr * entry.binv
    code = 0 if entry.binv == 0 else min(CODE_MAX, (16 * yq) // entry.binv)
    return met, code


def evaluated_indices(base):
    return [index for index in range(base, base + MCS_SPAN) if index < TABLE_SIZE]


@dataclass(frozen=True)
class UserResult:
    met: bool
    mcs: int
    code: int
    eff: int


NO_MCS = UserResult(False, 0, 0, 0)


def select_mcs(sinrs, base, table, parameters):
    quantized = [quantize_sinr(g) for g in sinrs]
    selected = NO_MCS
    for index in evaluated_indices(base):
        entry = parameters.entry(table, index)
        met, code = evaluate_index(quantized, entry)
        if met:
            selected = UserResult(True, index, code, entry.eff)
    return selected


# pairs and records

def pair_order(users):
    return [(i, j) for i in range(users) for j in range(i + 1, users)]


def pair_count(users):
    return users * (users - 1) // 2


def build_record(kind, sector, user_i, user_j, result_i, result_j, rank=0):
    efficiency = result_i.eff + result_j.eff
    return (
        (kind << 62)
        | (sector << 59)
        | (user_i << 54)
        | (user_j << 49)
        | (int(result_i.met) << 48)
        | (result_i.mcs << 43)
        | (int(result_j.met) << 42)
        | (result_j.mcs << 37)
        | (result_i.code << 27)
        | (result_j.code << 17)
        | (efficiency << 10)
        | (rank << 5)
    )


def decode_record(record):
    return {
        "kind": (record >> 62) & 0x3,
        "sector": (record >> 59) & 0x7,
        "user_i": (record >> 54) & 0x1F,
        "user_j": (record >> 49) & 0x1F,
        "met_i": (record >> 48) & 0x1,
        "mcs_i": (record >> 43) & 0x1F,
        "met_j": (record >> 42) & 0x1,
        "mcs_j": (record >> 37) & 0x1F,
        "sinr_i": (record >> 27) & 0x3FF,
        "sinr_j": (record >> 17) & 0x3FF,
        "efficiency": (record >> 10) & 0x7F,
        "rank": (record >> 5) & 0x1F,
        "reserved": record & 0x1F,
    }


def rank_pairs(efficiencies):
    """Pair indices of the ranked list, highest first, ties to the earlier pair."""
    order = sorted(range(len(efficiencies)), key=lambda index: -efficiencies[index])
    return order[:RANKED_COUNT]


def user_sinrs(norms, samples, noise, user_i, user_j):
    sinrs_i = []
    sinrs_j = []
    for subband in range(SUBBANDS):
        real, imaginary = cross_term(samples[user_i][subband], samples[user_j][subband])
        g_i, g_j = pair_sinr(norms[user_i][subband], norms[user_j][subband], real, imaginary, noise[subband])
        sinrs_i.append(g_i)
        sinrs_j.append(g_j)
    return sinrs_i, sinrs_j


def record_stream(parameters, samples):
    """Every record of one pass, in the order the block sends them."""
    users = parameters.users
    norms = [[norm(samples[user][subband]) for subband in range(SUBBANDS)] for user in range(users)]

    pairs = []
    for user_i, user_j in pair_order(users):
        sinrs_i, sinrs_j = user_sinrs(norms, samples, parameters.noise, user_i, user_j)
        result_i = select_mcs(sinrs_i, parameters.base[user_i], parameters.table_of(user_i), parameters)
        result_j = select_mcs(sinrs_j, parameters.base[user_j], parameters.table_of(user_j), parameters)
        pairs.append((user_i, user_j, result_i, result_j))

    records = [build_record(KIND_PAIR, parameters.sector, *pair) for pair in pairs]

    efficiencies = [result_i.eff + result_j.eff for _, _, result_i, result_j in pairs]
    for rank, index in enumerate(rank_pairs(efficiencies)):
        records.append(build_record(KIND_RANKED, parameters.sector, *pairs[index], rank=rank))
    return records

#!/usr/bin/env python3
"""Write the testbench cases in tests/cases/ from the reference model."""

import argparse
import math
import random
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import esm_model as model  # noqa: E402

CASES_DIR = ROOT / "tests" / "cases"
FULL_SCALE = (-2048, 2047)
NOISE_MAX = (1 << 32) - 1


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


CASES = {
    "workload": workload,
    "users2": users2,
    "users6": users6,
    "edges": edges,
    "reload": reload,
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

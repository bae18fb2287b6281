import math
import struct
import sys
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import esm_model as model  # noqa: E402
import gen_cases  # noqa: E402

POSITIVE_INFINITY_BITS = 0x7F800000
RANDOM_CASES = 10_000


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", float(value)))[0]


def ulp32(value):
    exponent = math.frexp(abs(value))[1] - 1
    return 2.0 ** (max(exponent, -126) - 23)


def random_vector(rng, amplitude):
    values = np.clip(np.rint(rng.normal(0.0, amplitude, size=(model.BEAMS, 2))), -2048, 2047)
    return [(int(in_phase), int(quadrature)) for in_phase, quadrature in values]


def random_pair_case(rng):
    """Two vectors and a noise power, one in five of them strongly correlated."""
    amplitude_i = math.exp(rng.uniform(math.log(8.0), math.log(1500.0)))
    amplitude_j = math.exp(rng.uniform(math.log(8.0), math.log(1500.0)))
    vector_i = random_vector(rng, amplitude_i)
    if rng.uniform() < 0.2:
        gain = amplitude_j / amplitude_i
        angle = rng.uniform(0.0, 2.0 * math.pi)
        rotation = complex(gain * math.cos(angle), gain * math.sin(angle))
        spread = amplitude_j * rng.uniform(0.01, 0.3)
        vector_j = []
        for in_phase, quadrature in vector_i:
            value = rotation * complex(in_phase, quadrature)
            vector_j.append(tuple(
                int(min(2047, max(-2048, round(part + rng.normal(0.0, spread)))))
                for part in (value.real, value.imag)
            ))
    else:
        vector_j = random_vector(rng, amplitude_j)
    noise = int(round(math.exp(rng.uniform(0.0, math.log(2.0 ** 32 - 1)))))
    return vector_i, vector_j, noise


# tables

def test_tables_follow_their_formulas():
    assert len(model.EI) == 16 and len(model.EF) == 64 and len(model.LN) == 64
    for n, value in enumerate(model.EI):
        exact = 2 ** 24 * math.exp(-n)
        assert value == math.floor(exact + 0.5)
        assert abs(exact % 1 - 0.5) > 1e-6
    for n, value in enumerate(model.EF):
        exact = 2 ** 24 * math.exp(-n / 64)
        assert value == math.floor(exact + 0.5)
        assert abs(exact % 1 - 0.5) > 1e-6
    for n, value in enumerate(model.LN):
        exact = 256 * math.log1p(n / 64)
        assert value == math.floor(exact + 0.5)
        assert abs(exact % 1 - 0.5) > 1e-6
    assert model.LN2_CODE == round(256 * math.log(2))


def test_round_half_away_from_zero():
    from decimal import Decimal
    assert model.round_half_away(Decimal("2.5")) == 3
    assert model.round_half_away(Decimal("-2.5")) == -3
    assert model.round_half_away(Decimal("2.4999")) == 2


# load format

def test_load_round_trip():
    rng = np.random.default_rng(11)
    samples = [random_vector(rng, 1500.0) for _ in range(model.SUBBANDS)]
    beats = model.pack_load(samples)
    assert len(beats) == model.BEATS_PER_LOAD
    assert all(0 <= beat < 1 << 128 for beat in beats)
    assert model.unpack_load(beats) == samples


def test_straddling_beams():
    samples = [[(0, 0)] * model.BEAMS for _ in range(model.SUBBANDS)]
    samples[1] = list(samples[1])
    samples[1][5] = (0x123, -1)
    samples[1][10] = (-2048, 0x7FF)
    beats = model.pack_load(samples)

    # beam 5 sits at bits 143:120 and beam 10 at bits 263:240 of the subband vector
    assert beats[3] == 0x23 << 120
    assert beats[4] == 0xFFF1 | (0x800 << 112) | (0xF << 124)
    assert beats[5] == 0x7F
    assert beats[0] == beats[1] == beats[2] == 0


# norms and conversion

def test_norm_and_cross_term_extremes():
    full = [(-2048, -2048)] * model.BEAMS
    assert model.norm(full) == 2 ** 27
    assert model.cross_term(full, full) == (2 ** 27, 0)
    rotated = [(2048, -2048)] * model.BEAMS
    assert model.cross_term(full, rotated) == (0, 2 ** 27)


@pytest.mark.parametrize("value, bits", [
    (0, 0x00000000),
    (1, 0x3F800000),
    (-1, 0xBF800000),
    ((1 << 24) + 1, 0x4B800000),
    ((1 << 24) + 3, 0x4B800002),
    ((1 << 27) + 8, 0x4D000000),
    ((1 << 27) + 24, 0x4D000002),
    ((1 << 33) - 1, 0x50000000),
    ((1 << 32) - 1 + (1 << 27), 0x4F840000),
    (-(1 << 27), 0xCD000000),
])
def test_binary32_conversion_points(value, bits):
    assert model.binary32_bits(value) == bits


def test_binary32_conversion_against_double():
    rng = np.random.default_rng(12)
    values = [int(v) for v in rng.integers(-(1 << 28), 1 << 33, size=20_000)]
    values += [(1 << k) + offset for k in range(24, 34) for offset in (-1, 0, 1, 1 << (k - 24), 3 << (k - 24))]
    for value in values:
        expected = float_bits(np.float32(np.float64(value)))
        assert model.binary32_bits(value) == expected, value


# post-mmse sinr

def test_sinr_against_double_precision():
    # tried by hand on a copy of the model: ui = det * d in step 8 failed the
    # scaled bound by six million ulps, and gi = 1 - vi in step 10 failed the count
    rng = np.random.default_rng(13)
    checked = 0
    worst_sinr = 0.0
    worst_scaled = 0.0
    for _ in range(RANDOM_CASES):
        vector_i, vector_j, noise = random_pair_case(rng)
        norm_i, norm_j = model.norm(vector_i), model.norm(vector_j)
        real, imaginary = model.cross_term(vector_i, vector_j)
        steps = model.sinr_steps(norm_i, norm_j, real, imaginary, noise)
        results = model.pair_sinr(norm_i, norm_j, real, imaginary, noise)

        a, d, s = float(norm_i + noise), float(norm_j + noise), float(noise)
        p = a * d
        c2 = float(real) ** 2 + float(imaginary) ** 2
        det = p - c2
        r = 1.0 / (s * p)
        references = (det * a * r - 1.0, det * d * r - 1.0)
        condition = (p + c2) / det

        if steps["det"] <= 0:
            continue
        for name, result, reference in zip(("gi", "gj"), results, references):
            if steps[name] < 0:
                continue
            assert float(result) == float(steps[name])
            error = abs(float(result) - reference)

            # below 0 dB the final subtraction cancels, so the error is judged against 1 + SINR
            scaled = error / (condition * ulp32(reference + 1.0))
            assert scaled <= 4.0, (vector_i, vector_j, noise, name)
            worst_scaled = max(worst_scaled, scaled)
            if reference >= 1.0 and condition <= 2.0:
                in_ulps = error / ulp32(reference)
                assert in_ulps <= 8.0, (vector_i, vector_j, noise, name)
                worst_sinr = max(worst_sinr, in_ulps)
            checked += 1
    assert checked > 15_000
    print(f"{checked} SINRs, worst {worst_sinr:.2f} ulp above 0 dB, worst {worst_scaled:.2f} scaled ulp")


def test_no_special_operands_while_noise_is_nonzero():
    rng = np.random.default_rng(14)
    cases = [random_pair_case(rng) for _ in range(2000)]
    full = [(-2048, -2048)] * model.BEAMS
    zero = [(0, 0)] * model.BEAMS
    for noise in (1, 2, 3, 1 << 31, (1 << 32) - 1):
        cases += [(full, full, noise), (zero, zero, noise), (zero, full, noise)]
        cases += [(full, [(2048 - 1, -2048)] * model.BEAMS, noise)]
    for vector_i, vector_j, noise in cases:
        real, imaginary = model.cross_term(vector_i, vector_j)
        steps = model.sinr_steps(model.norm(vector_i), model.norm(vector_j), real, imaginary, noise)
        for name, value in steps.items():
            value = float(value)
            assert math.isfinite(value), name
            assert value == 0.0 or abs(value) >= np.finfo(np.float32).tiny, name


def test_zero_noise_gives_infinity_first():
    full = [(-2048, -2048)] * model.BEAMS
    zero = [(0, 0)] * model.BEAMS
    for vector_i, vector_j in ((full, full), (zero, zero), (zero, full)):
        real, imaginary = model.cross_term(vector_i, vector_j)
        results = model.pair_sinr(model.norm(vector_i), model.norm(vector_j), real, imaginary, 0)
        assert [float_bits(value) for value in results] == [POSITIVE_INFINITY_BITS] * 2


def test_determinant_at_zero_gives_zero():
    full = [(-2048, -2048)] * model.BEAMS
    for noise in (1, 3, 8):
        steps = model.sinr_steps(2 ** 27, 2 ** 27, 2 ** 27, 0, noise)
        assert float(steps["det"]) == 0.0
        assert [float_bits(value) for value in model.pair_sinr(2 ** 27, 2 ** 27, 2 ** 27, 0, noise)] == [0, 0]
    assert model.cross_term(full, full) == (2 ** 27, 0)


def test_determinant_below_zero_gives_zero():
    first, second = gen_cases.negative_determinant_pair(gen_cases.Source(5), 1)
    real, imaginary = model.cross_term(first, second)
    steps = model.sinr_steps(model.norm(first), model.norm(second), real, imaginary, 1)
    assert steps["det"] < 0
    results = model.pair_sinr(model.norm(first), model.norm(second), real, imaginary, 1)
    assert [float_bits(value) for value in results] == [0, 0]


def test_negative_sinr_becomes_positive_zero():
    rng = np.random.default_rng(15)
    found = 0
    for _ in range(20_000):
        vector_i = random_vector(rng, math.exp(rng.uniform(0.0, math.log(300.0))))
        vector_j = random_vector(rng, 1000.0)
        noise = int(rng.integers(1 << 28, 1 << 32))
        real, imaginary = model.cross_term(vector_i, vector_j)
        norm_i, norm_j = model.norm(vector_i), model.norm(vector_j)
        steps = model.sinr_steps(norm_i, norm_j, real, imaginary, noise)
        if steps["det"] > 0 and steps["gi"] < 0:
            gi, _ = model.pair_sinr(norm_i, norm_j, real, imaginary, noise)
            assert float_bits(gi) == 0
            found += 1
    assert found >= 10


# compression

def test_subband_term_limits():
    terms = [model.subband_term(4 * xq, 1024) for xq in range(1024)]
    assert min(terms) == 2 and max(terms) == 2 ** 24
    assert terms[0] == 2 ** 24 and terms[-1] == 2
    assert all(later <= earlier for earlier, later in zip(terms, terms[1:]))
    assert model.subband_term(model.GQ_MAX, 2047) == 2
    assert model.subband_term(model.GQ_MAX, 0) == 2 ** 24


def test_sum_and_leading_one_limits():
    assert 16 * 2 == 32 and 16 * 2 ** 24 == 2 ** 28
    assert model.leading_one(32) == 5 and model.leading_one(2 ** 28) == 28
    assert model.log_code(2 ** 28) == 0
    assert model.log_code(32) == 23 * model.LN2_CODE

    rng = np.random.default_rng(16)
    totals = [int(value) for value in rng.integers(32, 2 ** 28 + 1, size=50_000)]
    totals += [(1 << k) + offset for k in range(5, 29) for offset in (-1, 0, 1) if 32 <= (1 << k) + offset <= 2 ** 28]
    previous = None
    for total in sorted(totals):
        position = model.leading_one(total)
        assert 5 <= position <= 28
        assert 0 <= ((total << 6) >> position) - 64 <= 63
        code = model.log_code(total)
        assert code >= 0
        if previous is not None:
            assert code <= previous
        previous = code

        # 177 is 256 ln 2 rounded down and f is truncated, so the code may
        # fall short by 0.45 a octave and run over by about 4
        exact = -256 * math.log(total / 2 ** 28)
        assert -11 <= code - exact <= 5


def test_quantize_sinr():
    assert model.quantize_sinr(np.float32(np.inf)) == model.GQ_MAX
    assert model.quantize_sinr(np.float32(4096.0)) == model.GQ_MAX
    assert model.quantize_sinr(np.float32(1e30)) == model.GQ_MAX
    assert model.quantize_sinr(np.float32(model.GQ_MAX / 256)) == model.GQ_MAX
    assert model.quantize_sinr(np.float32(1.0)) == 256
    assert model.quantize_sinr(np.float32(0.0)) == 0
    assert model.quantize_sinr(np.nextafter(np.float32(1.0), np.float32(0.0))) == 255
    assert model.quantize_sinr(np.float32(1e-30)) == 0


def test_threshold_is_met_on_equality():
    sinrs = [256 * 3] * model.SUBBANDS
    total = sum(model.subband_term(gq, 32) for gq in sinrs)
    yq = model.log_code(total)
    assert 0 < yq <= 2047
    met, code = model.evaluate_index(sinrs, model.McsEntry(32, yq, 1))
    assert met and code == min(1023, 16 * yq // 32)
    met, _ = model.evaluate_index(sinrs, model.McsEntry(32, yq + 1, 1))
    assert not met


def test_code_saturates_and_binv_zero_gives_code_zero():
    strong = [model.GQ_MAX] * model.SUBBANDS
    assert model.evaluate_index(strong, model.McsEntry(1, 0, 1))[1] == 1023
    # the threshold test reads 0 >= 0 at binv 0, so such an entry is always met
    assert model.evaluate_index(strong, model.McsEntry(0, 2047, 1)) == (True, 0)
    assert model.evaluate_index([0] * model.SUBBANDS, model.McsEntry(0, 2047, 1)) == (True, 0)


def test_saturated_sinr_against_the_largest_threshold():
    # the clamp tops out at yq = 4071, which clears thr 255.875 only from binv 63 down
    strong = [model.GQ_MAX] * model.SUBBANDS
    assert model.log_code(sum(model.subband_term(gq, 63) for gq in strong)) == 4071
    assert model.evaluate_index(strong, model.McsEntry(63, 2047, 1))[0]
    assert not model.evaluate_index(strong, model.McsEntry(64, 2047, 1))[0]


# mcs selection

def flat_parameters(table_zero, table_one):
    return model.Parameters(2, 0, 0, [0] * 16, [0] * 32, [entry.pack() for entry in table_zero + table_one])


def test_indices_above_31_are_skipped():
    assert model.evaluated_indices(28) == [28, 29, 30, 31]
    assert model.evaluated_indices(29) == [29, 30, 31]
    assert model.evaluated_indices(31) == [31]

    unreachable = model.McsEntry(1024, 2047, 40)
    always = model.McsEntry(1024, 0, 9)
    weak = [np.float32(2.0)] * model.SUBBANDS
    parameters = flat_parameters([unreachable] * 32, [always] * 32)
    for base in (29, 30, 31):
        assert model.select_mcs(weak, base, 0, parameters) == model.NO_MCS
    assert model.select_mcs(weak, 29, 1, parameters) == model.UserResult(True, 31, 8, 9)


def test_highest_met_index_wins():
    table = [model.McsEntry(1024, 8 * index, index) for index in range(32)]
    parameters = flat_parameters(table, table)
    sinrs = [np.float32(10.0)] * model.SUBBANDS
    # an effective SINR of 9.98 meets thresholds up to 9
    chosen = model.select_mcs(sinrs, 8, 0, parameters)
    assert chosen.met and chosen.mcs == 9 and chosen.eff == 9
    assert model.select_mcs(sinrs, 20, 0, parameters) == model.NO_MCS


# pairs and ranking

def test_pair_order():
    assert model.pair_order(4) == [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
    assert all(len(model.pair_order(users)) == model.pair_count(users) for users in range(2, 33))
    assert model.pair_count(32) == 496


def test_ties_go_to_the_earlier_pair():
    assert model.rank_pairs([5, 7, 7, 3, 7]) == [1, 2, 4, 0, 3]
    assert model.rank_pairs([4] * 20) == list(range(16))
    assert model.rank_pairs([1] * 10 + [2] * 10) == list(range(10, 20)) + list(range(6))


def test_record_layout():
    result_i = model.UserResult(True, 31, 1023, 59)
    result_j = model.UserResult(False, 0, 0, 0)
    record = model.build_record(model.KIND_RANKED, 7, 30, 31, result_i, result_j, rank=15)
    assert record == (
        (0b10 << 62) | (7 << 59) | (30 << 54) | (31 << 49) | (1 << 48) | (31 << 43)
        | (1023 << 27) | (59 << 10) | (15 << 5)
    )
    fields = model.decode_record(record)
    assert fields["reserved"] == 0 and fields["efficiency"] == 59


# generated cases

CASE_NAMES = ["workload", "users2", "users6", "edges", "reload", "steps", "ties", "collinear", "ladder"]


@pytest.fixture(scope="module")
def generated():
    return {name: gen_cases.generate(name) for name in CASE_NAMES}


@pytest.fixture(scope="module")
def loaded():
    return {name: gen_cases.read_case(gen_cases.CASES_DIR / name) for name in CASE_NAMES}


def case_records(name):
    return [int(line, 16) for line in (gen_cases.CASES_DIR / name / "records.hex").read_text().split()]


def test_case_list():
    assert sorted(gen_cases.CASES) == sorted(CASE_NAMES)


@pytest.mark.parametrize("name", CASE_NAMES)
def test_committed_cases_match_generator(name, generated):
    for file_name, text in generated[name].items():
        assert (gen_cases.CASES_DIR / name / file_name).read_text() == text, file_name


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_file_format(name, loaded):
    folder = gen_cases.CASES_DIR / name
    parameters, _ = loaded[name]
    pairs = model.pair_count(parameters.users)
    widths = {"params.hex": 8, "beats.hex": 32, "records.hex": 16, "counts.hex": 8}
    lengths = {
        "params.hex": 115,
        "beats.hex": 48 * parameters.users,
        "records.hex": pairs + min(16, pairs),
        "counts.hex": 2,
    }
    for file_name, width in widths.items():
        text = (folder / file_name).read_text()
        assert text.endswith("\n")
        lines = text.splitlines()
        assert len(lines) == lengths[file_name]
        for line in lines:
            assert len(line) == width and all(char in "0123456789abcdef" for char in line)
    counts = [int(line, 16) for line in (folder / "counts.hex").read_text().split()]
    assert counts == [pairs, pairs + min(16, pairs)]
    assert all(word >> 28 == 0 for word in parameters.mcs)
    assert all(base < 32 for base in parameters.base) and 2 <= parameters.users <= 32


@pytest.mark.parametrize("name", CASE_NAMES)
def test_case_records_from_files(name, loaded):
    parameters, samples = loaded[name]
    records = case_records(name)
    assert model.record_stream(parameters, samples) == records

    pairs = model.pair_count(parameters.users)
    pair_fields = [model.decode_record(record) for record in records[:pairs]]
    ranked_fields = [model.decode_record(record) for record in records[pairs:]]
    assert [(f["user_i"], f["user_j"]) for f in pair_fields] == model.pair_order(parameters.users)
    for fields in pair_fields + ranked_fields:
        assert fields["sector"] == parameters.sector and fields["reserved"] == 0
        for side in "ij":
            if not fields["met_" + side]:
                assert fields["mcs_" + side] == 0 and fields["sinr_" + side] == 0
    assert all(f["kind"] == model.KIND_PAIR and f["rank"] == 0 for f in pair_fields)
    assert [f["rank"] for f in ranked_fields] == list(range(len(ranked_fields)))

    keys = sorted((-f["efficiency"], index) for index, f in enumerate(pair_fields))
    for rank, record in enumerate(records[pairs:]):
        index = keys[rank][1]
        expected = records[index] ^ (0b11 << 62) ^ (rank << 5)
        assert record == expected


def test_users2_skips_indices_above_31(loaded):
    parameters, _ = loaded["users2"]
    assert parameters.base[:2] == [31, 30]
    fields = model.decode_record(case_records("users2")[0])
    assert (fields["met_i"], fields["mcs_i"]) == (1, 31)
    assert (fields["met_j"], fields["mcs_j"]) == (0, 0)


def test_users6_shows_the_tie_rule(loaded):
    parameters, _ = loaded["users6"]
    assert {29, 30, 31} <= set(parameters.base[:6])
    records = case_records("users6")
    ranked = [model.decode_record(record) for record in records[15:]]
    pair_index = {pair: index for index, pair in enumerate(model.pair_order(6))}
    order = [pair_index[(f["user_i"], f["user_j"])] for f in ranked]
    assert order != sorted(order)
    tied = [(a, b) for a, b in zip(ranked, ranked[1:]) if a["efficiency"] == b["efficiency"]]
    assert len(tied) >= 3
    # a later pair of higher efficiency stands between tied pairs in pair order
    assert any(
        pair_index[(b["user_i"], b["user_j"])] - pair_index[(a["user_i"], a["user_j"])] > 1
        for a, b in tied
    )


def test_workload_splits_a_tie_at_the_cut(loaded):
    parameters, samples = loaded["workload"]
    assert parameters.users == 32
    records = case_records("workload")
    efficiencies = [model.decode_record(record)["efficiency"] for record in records[:496]]
    cut = model.decode_record(records[-1])["efficiency"]
    assert sorted(efficiencies, reverse=True)[16] == cut


def test_workload_sinr_spread(loaded):
    parameters, samples = loaded["workload"]
    norms = [[model.norm(samples[user][k]) for k in range(16)] for user in range(parameters.users)]
    decibels = []
    for user_i, user_j in model.pair_order(parameters.users):
        sinrs_i, sinrs_j = model.user_sinrs(norms, samples, parameters.noise, user_i, user_j)
        decibels += [10 * math.log10(max(float(g), 1e-9)) for g in sinrs_i + sinrs_j]
    decibels.sort()
    assert decibels[len(decibels) // 10] < 1.0
    assert decibels[9 * len(decibels) // 10] > 25.0


def test_edges_cover_their_corners(loaded):
    parameters, samples = loaded["edges"]
    noise = parameters.noise
    assert 0 in noise and (1 << 32) - 1 in noise
    assert any(model.norm(samples[user][k]) == 0 for user in range(8) for k in range(16))
    assert any(all(abs(v) >= 2047 for beam in samples[user][k] for v in beam)
               for user in range(8) for k in range(16))

    determinants = []
    saturated_finite = 0
    for user_i, user_j in model.pair_order(8):
        for k in range(16):
            vector_i, vector_j = samples[user_i][k], samples[user_j][k]
            real, imaginary = model.cross_term(vector_i, vector_j)
            steps = model.sinr_steps(model.norm(vector_i), model.norm(vector_j), real, imaginary, noise[k])
            if noise[k]:
                determinants.append(float(steps["det"]))
                results = model.pair_sinr(model.norm(vector_i), model.norm(vector_j), real, imaginary, noise[k])
                saturated_finite += sum(model.quantize_sinr(g) == model.GQ_MAX for g in results)
    assert min(determinants) < 0 and 0.0 in determinants
    assert saturated_finite > 0

    evaluated_binv_zero = False
    for user in range(8):
        table = parameters.table_of(user)
        for index in model.evaluated_indices(parameters.base[user]):
            evaluated_binv_zero |= parameters.entry(table, index).binv == 0
    assert evaluated_binv_zero
    fields = [model.decode_record(record) for record in case_records("edges")[:28]]
    assert any(f["met_j"] and f["sinr_j"] == 0 and parameters.entry(parameters.table_of(f["user_j"]), f["mcs_j"]).binv == 0
               for f in fields)


def test_case_tables_rise(loaded):
    for name in ["workload", "users2", "users6", "edges", "reload"]:
        parameters, _ = loaded[name]
        for table in (0, 1):
            entries = [parameters.entry(table, index) for index in range(32) if parameters.entry(table, index).binv]
            assert all(a.binv > b.binv and a.thr < b.thr and a.eff < b.eff for a, b in zip(entries, entries[1:]))
            assert 0.15 <= entries[0].eff / 8 <= 0.3 and 7.3 <= entries[-1].eff / 8 <= 7.5
            assert 1.3 <= 1024 / entries[0].binv <= 1.7 and 55 <= 1024 / entries[-1].binv <= 65


def test_reload_keeps_the_workload_tables(loaded):
    assert loaded["reload"][0].users == 4
    assert loaded["reload"][0].mcs == loaded["workload"][0].mcs

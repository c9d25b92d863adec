import math
import random
import struct
import subprocess
import sys
from pathlib import Path

import pytest

ROOT = Path(__file__).resolve().parents[1]
sys.path.insert(0, str(ROOT / "model"))

import gen_cases  # noqa: E402
import pwl_model as model  # noqa: E402
from pwl_model import Warp, make_quad  # noqa: E402

QNAN = 0x7FC00000
CASES = ROOT / "tests" / "cases"


# SPECIFICATION EXAMPLE

def test_worked_example():
    a, b, c, d = 0x40000000, 0x40800000, 0xBF800000, 0x3E800000
    v0, v1, v2 = 0x3F800000, 0x40400000, 0x3F000000
    assert model.fp_sub(v1, v0) == 0x40000000
    assert model.fp_sub(v2, v0) == 0xBF000000
    assert model.plane_equation(a, b, c, d, v0, v1, v2, 0) == (0x3F800000, 0x40000000, 0xC0080000)


# HAND-WORKED DIFFERENCES

SUB_CASES = [
    (0x40400000, 0x3F800000, 0x40000000),  # 3 - 1
    (0x40A00000, 0x40400000, 0x40000000),  # 5 - 3
    (0x3FC00000, 0x40200000, 0xBF800000),  # 1.5 - 2.5
    (0x3F800000, 0x3F800000, 0x00000000),  # exact cancellation is +0
    (0x80000000, 0x00000000, 0x80000000),  # (-0) - (+0)
    (0x00000000, 0x80000000, 0x00000000),
    (0x80000000, 0x80000000, 0x00000000),
    (0x00000000, 0x00000000, 0x00000000),
    (0x80000005, 0x00000000, 0x80000000),  # subnormal becomes -0 first
    (0x00000001, 0x80000001, 0x00000000),
    (0x3F800000, 0x00400000, 0x3F800000),
    (0x3F800000, 0xB3800000, 0x3F800000),  # 1 + 2^-24, tie to even below
    (0x3F800001, 0xB3800000, 0x3F800002),  # 1 + 3 * 2^-24, tie to even above
    (0x3F800000, 0xB3800001, 0x3F800001),  # just above the tie
    (0x3F800000, 0x33000000, 0x3F800000),  # 1 - 2^-25, tie
    (0x3F800000, 0x33000001, 0x3F7FFFFF),  # just below the tie
    (0x3F800000, 0x0D800000, 0x3F800000),  # 1 - 2^-100
    (0x4B800000, 0xBF800000, 0x4B800000),  # 2^24 + 1, tie
    (0x4B800001, 0xBF800000, 0x4B800002),  # 2^24 + 3, tie
    (0x01000000, 0x00800001, 0x00000000),  # 2^-126 - 2^-149 flushes
    (0x00800001, 0x01000000, 0x80000000),
    (0x01000000, 0x00800000, 0x00800000),  # exactly 2^-126
    (0x7F7FFFFF, 0xFF7FFFFF, 0x7F800000),
    (0xFF7FFFFF, 0x7F7FFFFF, 0xFF800000),
    (0x7F7FFFFF, 0xF3000000, 0x7F800000),  # max + 2^103 ties up to 2^128
    (0x7F7FFFFF, 0xF2800000, 0x7F7FFFFF),
    (0x7F7FFFFE, 0xF3000000, 0x7F7FFFFE),  # tie to the even neighbour below max
    (0x7F800000, 0x7F800000, QNAN),
    (0xFF800000, 0xFF800000, QNAN),
    (0x7F800000, 0xFF800000, 0x7F800000),
    (0xFF800000, 0x7F800000, 0xFF800000),
    (0x3F800000, 0x7F800000, 0xFF800000),
    (0x3F800000, 0xFF800000, 0x7F800000),
    (0xFF800000, 0x3F800000, 0xFF800000),
    (0x7F800000, 0x00000001, 0x7F800000),
    (0x7F800001, 0x3F800000, QNAN),
    (0x3F800000, 0xFFC00000, QNAN),
    (0x7F800000, 0x7FBFFFFF, QNAN),
]


@pytest.mark.parametrize("x, y, expected", SUB_CASES)
def test_sub_hand_cases(x, y, expected):
    assert model.fp_sub(x, y) == expected


# HAND-WORKED GRADIENTS

DOT_CASES = [
    (0x40000000, 0x40000000, 0xBF000000, 0x40800000, 0x40000000),  # example gx
    (0x40000000, 0xBF800000, 0xBF000000, 0x3E800000, 0xC0080000),  # example gy
    (0x3F800000, 0x3F800000, 0x33800000, 0x3F800000, 0x3F800000),  # 1 + 2^-24, tie
    (0x3F800001, 0x3F800000, 0x33800000, 0x3F800000, 0x3F800002),
    (0x3F800000, 0x3F800000, 0x33800001, 0x3F800000, 0x3F800001),
    (0x3F800800, 0x3F800800, 0x00000000, 0x3F800000, 0x3F801000),  # (1 + 2^-12)^2, tie
    (0x3F800800, 0x3F800800, 0x0D800000, 0x0D800000, 0x3F801001),  # + 2^-200 breaks the tie upward
    (0x3F800800, 0x3F800800, 0x0D800000, 0x8D800000, 0x3F801000),  # - 2^-200 breaks it downward
    (0x3F800000, 0x00800000, 0x32800000, 0x80800000, 0x00800000),  # 2^-126 - 2^-152 rounds up
    (0x3F800000, 0x80800000, 0x32800000, 0x00800000, 0x80800000),
    (0x3F800000, 0x00800000, 0x33000000, 0x80800000, 0x00800000),  # 2^-126 - 2^-151, tie
    (0x3F7FFFFF, 0x00800000, 0x00000000, 0x00000000, 0x00000000),  # 2^-126 - 2^-150 flushes
    (0x3F7FFFFF, 0x80800000, 0x00000000, 0x00000000, 0x80000000),
    (0x3F7FFFFF, 0x00800000, 0x32800000, 0x80800000, 0x00000000),
    (0x3F800000, 0x00800000, 0x33800000, 0x80800000, 0x00000000),
    (0x0D800000, 0x0D800000, 0x00000000, 0x00000000, 0x00000000),  # 2^-200
    (0x8D800000, 0x0D800000, 0x00000000, 0x00000000, 0x80000000),
    (0x3F400000, 0x00800000, 0x3F400000, 0x00800000, 0x00C00000),  # two products below 2^-126
    (0x71800000, 0x4D800000, 0x00000000, 0x3F800000, 0x7F800000),  # 2^128
    (0x71800000, 0xCD800000, 0x00000000, 0x3F800000, 0xFF800000),
    (0x7F7FFFFF, 0x3F800000, 0x73000000, 0x3F800000, 0x7F800000),
    (0x7F7FFFFF, 0x3F800000, 0x72800000, 0x3F800000, 0x7F7FFFFF),
    (0x60000001, 0x60000001, 0x60000000, 0xE0000002, 0x69800000),  # 2^130 products, sum 2^84
    (0x60000000, 0x60000001, 0x60000000, 0xE0000000, 0x75000000),  # sum 2^107
    (0x71800000, 0x71800000, 0xF1800000, 0x71800000, 0x00000000),  # 2^200 - 2^200
    (0x7F800000, 0x00000000, 0x3F800000, 0x3F800000, QNAN),
    (0x7F800000, 0x00000010, 0x3F800000, 0x3F800000, QNAN),  # subnormal factor is a zero
    (0x3F800000, 0x3F800000, 0x80000001, 0xFF800000, QNAN),
    (0x7F800000, 0x3F800000, 0x7F800000, 0xBF800000, QNAN),
    (0x7F800000, 0xBF800000, 0x7F800000, 0xBF800000, 0xFF800000),
    (0xFF800000, 0xC0000000, 0x3F800000, 0x7F7FFFFF, 0x7F800000),
    (0xFF800000, 0x40000000, 0x3F800000, 0x3F800000, 0xFF800000),
    (0x7FC00000, 0x3F800000, 0x7F800000, 0x3F800000, QNAN),
    (0x3F800000, 0xFF812345, 0x3F800000, 0x3F800000, QNAN),
    (0x3F800000, 0x3F800000, 0x3F800000, 0x7F800001, QNAN),
    (0x80000000, 0x3F800000, 0x80000000, 0x3F800000, 0x80000000),
    (0x80000000, 0x3F800000, 0x80000000, 0xBF800000, 0x00000000),
    (0x00000000, 0xBF800000, 0x00000000, 0xC0400000, 0x80000000),
    (0xBF800000, 0x00000000, 0x3F800000, 0x80000000, 0x80000000),
    (0x3F800000, 0x3F800000, 0xBF800000, 0x3F800000, 0x00000000),
    (0x40400000, 0x3F800000, 0xBFC00000, 0x40000000, 0x00000000),
    (0x00000005, 0x3F800000, 0x80000007, 0x3F800000, 0x00000000),
    (0x80000005, 0x3F800000, 0x80000007, 0x3F800000, 0x80000000),
]


@pytest.mark.parametrize("d1, a, d2, b, expected", DOT_CASES)
def test_dot2_hand_cases(d1, a, d2, b, expected):
    assert model.fp_dot2(d1, a, d2, b) == expected


# HAND-WORKED COMPONENTS

ONE = 0x3F800000
PLANE_CASES = [
    # a, b, c, d, v0, v1, v2, flat, expected
    (QNAN, 0x7F800000, 0, 0, 0x40A00000, 0xFFC00000, 0x7F800000, 1, (0x40A00000, 0, 0)),
    (ONE, ONE, ONE, ONE, 0x80000003, ONE, ONE, 1, (0x80000000, 0, 0)),
    (ONE, ONE, ONE, ONE, 0xFF812345, ONE, ONE, 0, (QNAN, QNAN, QNAN)),
    (ONE, ONE, ONE, ONE, 0xFF812345, ONE, ONE, 1, (QNAN, 0, 0)),
    (ONE, 0, 0, ONE, 0x7F800000, ONE, 0x7F800000, 0, (0x7F800000, QNAN, QNAN)),
    (ONE, ONE, 0xBF800000, ONE, 0, 0x80000000, 0x80000000, 0, (0, 0x80000000, 0)),
    (0xBF800000, 0xC0400000, ONE, 0xBF800000, 0x40000000, 0x40000000, 0x40000000, 0, (0x40000000, 0x80000000, 0)),
    # the differences round before the products: exact differences would give gy = -2^-23
    (ONE, ONE, ONE, 0xBF800000, 0xB3800000, ONE, 0x3F800001, 0, (0xB3800000, 0x40000001, 0xB4800000)),
]


@pytest.mark.parametrize("a, b, c, d, v0, v1, v2, flat, expected", PLANE_CASES)
def test_plane_hand_cases(a, b, c, d, v0, v1, v2, flat, expected):
    assert model.plane_equation(a, b, c, d, v0, v1, v2, flat) == expected


def test_events_mark_corners():
    events = set()
    model.fp_dot2(0x3F800000, 0x00800000, 0x32800000, 0x80800000, events)
    assert "round_up_to_min_normal" in events
    events = set()
    model.fp_dot2(0x60000001, 0x60000001, 0x60000000, 0xE0000002, events)
    assert "finite_sum_of_products_above_range" in events
    events = set()
    model.fp_sub(0x3F800001, 0xB3800000, events)
    assert events == {"tie_up"}


# PROPERTIES

def random_operand(rng):
    kind = rng.randrange(4)
    if kind == 0:
        return rng.getrandbits(32)
    if kind == 1:
        return gen_cases.random_special(rng)
    if kind == 2:
        return gen_cases.random_normal(rng, -126, 127)
    return gen_cases.random_normal(rng, -4, 4)


def test_sub_properties():
    rng = random.Random(11)
    checked = 0
    for _ in range(4000):
        x, y = random_operand(rng), random_operand(rng)
        forward = model.fp_sub(x, y)
        backward = model.fp_sub(y, x)
        if forward == QNAN:
            assert backward == QNAN
            continue
        if model.is_zero(forward):
            assert model.is_zero(backward)
            continue
        assert forward == backward ^ 0x80000000
        checked += 1
        if not model.is_nan(x):
            assert model.fp_sub(x, 0) == model.flush(x)
    assert checked > 2000


def test_dot2_properties():
    rng = random.Random(12)
    checked = 0
    for _ in range(4000):
        d1, a, d2, b = (random_operand(rng) for _ in range(4))
        result = model.fp_dot2(d1, a, d2, b)
        assert model.fp_dot2(d2, b, d1, a) == result
        assert model.fp_dot2(a, d1, b, d2) == result
        negated = model.fp_dot2(d1 ^ 0x80000000, a, d2 ^ 0x80000000, b)
        if result == QNAN:
            assert negated == QNAN
        elif not model.is_zero(result):
            assert negated == result ^ 0x80000000
            checked += 1
        if not model.is_nan(d1) and not model.is_infinity(d1):
            identity = model.fp_dot2(d1, ONE, 0, ONE)
            assert identity == (0 if model.is_zero(model.flush(d1)) else model.flush(d1))
    assert checked > 1000


# INDEPENDENT CROSS-CHECK WITH HOST FLOATS
# Host doubles hold every binary32 product exactly. A double result converted by struct to
# binary32 is rounded once to nearest even, so it is the correct result whenever the double is
# exact, or inexact but not on a binary32 midpoint. Results below 2^-126 are only judged when
# they lie below 2^-127, where every rounding flushes.

def host_float(bits):
    if bits & 0x7F800000 == 0:
        return -0.0 if bits >> 31 else 0.0
    return struct.unpack("<f", struct.pack("<I", bits))[0]


def host_bits(value):
    if math.isnan(value):
        return QNAN
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return 0xFF800000 if value < 0 else 0x7F800000


def two_sum_error(x, y):
    total = x + y
    virtual = total - x
    return (x - (total - virtual)) + (y - virtual)


def on_midpoint(value):
    mantissa, _ = math.frexp(value)
    scaled = mantissa * 2.0 ** 25
    return scaled == int(scaled) and int(scaled) % 2 == 1


def judge(total, exact):
    """Expected encoding from a double result, or None where this method can't tell."""
    if math.isnan(total) or math.isinf(total) or total == 0:
        return host_bits(total)
    if abs(total) < 2.0 ** -127:
        return 0x80000000 if total < 0 else 0
    if abs(total) < 2.0 ** -126:
        return None
    if not exact and on_midpoint(total):
        return None
    return host_bits(total)


def host_sub(x, y):
    left, right = host_float(x), host_float(y)
    total = left - right
    exact = math.isfinite(total) and two_sum_error(left, -right) == 0
    if math.isfinite(total) and not exact:
        return None
    return judge(total, exact)


def host_dot2(d1, a, d2, b):
    first = host_float(d1) * host_float(a)
    second = host_float(d2) * host_float(b)
    total = first + second
    exact = math.isfinite(total) and two_sum_error(first, second) == 0
    return judge(total, exact)


def host_plane(a, b, c, d, v0, v1, v2, flat):
    reference = QNAN if model.is_nan(v0) else (v0 & 0x80000000 if v0 & 0x7F800000 == 0 else v0)
    if flat:
        return reference, 0, 0
    d1, d2 = host_sub(v1, v0), host_sub(v2, v0)
    if d1 is None or d2 is None:
        return None
    gx, gy = host_dot2(d1, a, d2, b), host_dot2(d1, c, d2, d)
    if gx is None or gy is None:
        return None
    return reference, gx, gy


CROSS_CHECK_COUNTS = {}


def test_cross_check_sub():
    rng = random.Random(21)
    checked = 0
    disagreements = []
    trials = 60000
    for _ in range(trials):
        x, y = random_operand(rng), random_operand(rng)
        if rng.random() < 0.3:
            y = (x & 0xFF800000) | rng.getrandbits(23)
        expected = host_sub(x, y)
        if expected is None:
            continue
        checked += 1
        if model.fp_sub(x, y) != expected:
            disagreements.append((x, y))
    CROSS_CHECK_COUNTS["fp_sub"] = (checked, trials, len(disagreements))
    print("fp_sub cross-check: %d of %d judged, %d disagree" % CROSS_CHECK_COUNTS["fp_sub"])
    assert not disagreements, ["%08x %08x" % pair for pair in disagreements[:10]]
    assert checked > trials * 0.5


def test_cross_check_dot2():
    rng = random.Random(22)
    checked = 0
    disagreements = []
    trials = 60000
    for _ in range(trials):
        d1, a, d2, b = (random_operand(rng) for _ in range(4))
        if rng.random() < 0.3:
            d2, b = d1 ^ 0x80000000, a ^ (rng.getrandbits(3))
        expected = host_dot2(d1, a, d2, b)
        if expected is None:
            continue
        checked += 1
        if model.fp_dot2(d1, a, d2, b) != expected:
            disagreements.append((d1, a, d2, b))
    CROSS_CHECK_COUNTS["fp_dot2"] = (checked, trials, len(disagreements))
    print("fp_dot2 cross-check: %d of %d judged, %d disagree" % CROSS_CHECK_COUNTS["fp_dot2"])
    assert not disagreements, ["%08x %08x %08x %08x" % case for case in disagreements[:10]]
    assert checked > trials * 0.8


def test_cross_check_hand_tables():
    judged = 0
    for x, y, expected in SUB_CASES:
        host = host_sub(x, y)
        if host is not None:
            judged += 1
            assert host == expected, "%08x %08x" % (x, y)
    for d1, a, d2, b, expected in DOT_CASES:
        host = host_dot2(d1, a, d2, b)
        if host is not None:
            judged += 1
            assert host == expected, "%08x %08x %08x %08x" % (d1, a, d2, b)
    print("hand tables judged by host floats: %d of %d" % (judged, len(SUB_CASES) + len(DOT_CASES)))
    assert judged > (len(SUB_CASES) + len(DOT_CASES)) // 2


# GENERATED CASES

def read_hex(path, digits):
    lines = path.read_text().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py, seed ")
    vectors = []
    for line in lines[1:]:
        assert len(line) == digits and all(ch in "0123456789abcdef" for ch in line), line
        vectors.append([int(line[8 * k:8 * k + 8], 16) for k in range(digits // 8)])
    return vectors


@pytest.fixture(scope="module")
def generated():
    prims = read_hex(CASES / "setup_prims.hex", 40)
    comps = read_hex(CASES / "setup_comps.hex", 56)
    return prims, comps


def test_generator_is_repeatable(tmp_path):
    subprocess.run([sys.executable, str(ROOT / "model" / "gen_cases.py"), "--out", str(tmp_path)],
                   check=True, capture_output=True)
    for name in ("setup_prims.hex", "setup_comps.hex"):
        assert (tmp_path / name).read_bytes() == (CASES / name).read_bytes(), name


def test_generated_sizes(generated):
    prims, comps = generated
    assert 1900 <= len(prims) <= 2100
    assert 5500 <= len(comps) <= 6500
    assert sum(prim[0] for prim in prims) == len(comps)
    assert all(0 <= prim[0] <= 8 for prim in prims)
    assert {prim[0] for prim in prims} == set(range(9))


def test_generated_results(generated):
    prims, comps = generated
    index = 0
    for count, a, b, c, d in prims:
        for v0, v1, v2, control, reference, gx, gy in comps[index:index + count]:
            assert control in (0, 1)
            assert model.plane_equation(a, b, c, d, v0, v1, v2, control & 1) == (reference, gx, gy)
        index += count


def test_generated_cross_check(generated):
    prims, comps = generated
    index = 0
    checked = 0
    disagreements = []
    for count, a, b, c, d in prims:
        for v0, v1, v2, control, reference, gx, gy in comps[index:index + count]:
            expected = host_plane(a, b, c, d, v0, v1, v2, control & 1)
            if expected is None:
                continue
            checked += 1
            if expected != (reference, gx, gy):
                disagreements.append((v0, v1, v2, a, b, c, d))
        index += count
    print("generated components judged by host floats: %d of %d, %d disagree"
          % (checked, len(comps), len(disagreements)))
    assert not disagreements
    assert checked > len(comps) * 0.8


def test_generated_corners(generated):
    prims, comps = generated
    events = {}
    index = 0
    for count, a, b, c, d in prims:
        for v0, v1, v2, control, _, _, _ in comps[index:index + count]:
            seen = set()
            model.plane_equation(a, b, c, d, v0, v1, v2, control & 1, seen)
            for name in seen:
                events[name] = events.get(name, 0) + 1
        index += count
    for name in gen_cases.REQUIRED_EVENTS:
        assert events.get(name, 0) >= 3, name

    inputs = [word for comp in comps for word in comp[:3]] + [word for prim in prims for word in prim[1:]]
    outputs = [word for comp in comps for word in comp[5:]]
    assert 0 in inputs and 0x80000000 in inputs
    assert 0x7F800000 in inputs and 0xFF800000 in inputs
    assert len({word for word in inputs if model.is_nan(word)}) >= 10
    assert sum(model.is_subnormal(word) for word in inputs) >= 20
    assert outputs.count(0x80000000) >= 3 and outputs.count(0) >= 3
    assert outputs.count(0x00800000) + outputs.count(0x80800000) >= 3
    assert sum(model.is_infinity(word) for word in outputs) >= 20
    assert sum(comp[3] & 1 for comp in comps) >= 100
    assert sum(prim[0] == 0 for prim in prims) >= 50


# PACKING

def quad(coverage, tile, eop=0, user=0, x=0):
    return make_quad(coverage, x=x, tile=tile, eop=eop, user=user)


def test_packing_hand_stream():
    q = [quad(0x000F, 5, user=0x1ABC, x=1), quad(0x1000, 5, x=2), quad(0x0001, 7)]
    stream = q + [quad(0, 3, eop=1)]
    long = [quad(0xFFFF, 5, x=k) for k in range(9)] + [quad(0x0100, 5, eop=1, x=9)]
    stream += long
    stream += [quad(0, 12, eop=1)]
    mixed = [quad(1, 7, x=20), quad(2, 5, x=21), quad(4, 7, eop=1, x=22)]
    stream += mixed
    full = [quad(8, 1, x=30 + k) for k in range(7)] + [quad(8, 1, eop=1, x=37)]
    stream += full
    warps = model.pack_quads(stream)
    assert warps == [
        Warp(0, 5, 0, q[0:2]),
        Warp(0, 7, 0, q[2:3]),
        Warp(1, 5, 1, long[0:8]),
        Warp(1, 5, 2, long[8:10]),
        Warp(3, 7, 1, mixed[0:1]),
        Warp(3, 5, 3, mixed[1:2]),
        Warp(3, 7, 2, mixed[2:3]),
        Warp(4, 1, 0, full),
    ]
    assert warps[0].quads[0] >> 51 == 0x1ABC


def test_packing_eop_quad_closes_two():
    packer = model.Packer()
    assert packer.push(quad(1, 2)) == []
    closed = packer.push(quad(1, 3, eop=1))
    assert [(warp.tile, warp.ticket, len(warp.quads)) for warp in closed] == [(2, 0, 1), (3, 0, 1)]
    assert packer.primitive == 1


def test_ticket_wraps():
    stream = [quad(1, 9, eop=1) for _ in range(65)]
    warps = model.pack_quads(stream)
    assert [warp.ticket for warp in warps] == list(range(64)) + [0]
    assert [warp.primitive for warp in warps] == list(range(65))


# RING AND READS

def test_bases_and_addresses():
    assert model.primitive_bases([1000, 30, 0, 5]) == [0, 1000, 6, 6]
    assert model.component_addresses(1000, 30) == list(range(1000, 1024)) + list(range(6))
    assert model.primitive_bases([3] * 342)[-1] == 1023
    assert model.component_addresses(1023, 3) == [1023, 0, 1]


def test_store_reads():
    store = model.AttributeStore()
    store.add_primitive((0, 0, 0, 0), [(0x3F800000, 0, 0, 1)] * 1022)
    base = store.add_primitive((0x40000000, 0x40800000, 0xBF800000, 0x3E800000),
                               [(0x3F800000, 0x40400000, 0x3F000000, 0), (0x40A00000, 0, 0, 1),
                                (0x00000001, 0, 0, 1)])
    assert base == 1022
    assert store.read(1022) == (0xC0080000_40000000_3F800000, False)
    assert store.read(1023) == (0x40A00000, False)
    assert store.read(0) == (0, False)
    assert store.read(1) == (0x3F800000, False)
    assert store.read(1024) == (0, True)
    assert store.read(1024 + 1022) == (0, True)
    assert store.read(0xFFFF) == (0, True)
    assert store.head == 1
    assert model.primitive_slot(126) == 62


def test_read_of_unwritten_entry():
    assert model.AttributeStore().read(5) == (None, False)


# DESCRIPTORS

def test_descriptor_hand_packed():
    word = model.descriptor(slot=5, granules=8, base=1020, components=7, tile=33, quads=3,
                            primitive=62, ticket=63)
    assert word == 0x03FF81CE11FFC085
    fields = model.decode_descriptor(word)
    assert fields == {"slot": 5, "granules": 8, "base": 1020, "components": 7, "tile": 33,
                      "quads": 3, "mask": 7, "primitive": 62, "ticket": 63, "reserved": 0}


def test_descriptor_limits():
    assert model.descriptor(15, 255, 1023, 63, 63, 8, 63, 63) == ((1 << 58) - 1) ^ (0x7 << 34)
    for arguments in ((0, 8, 0, 0, 0, 0, 0, 0), (0, 8, 0, 64, 0, 1, 0, 0), (0, 0, 0, 0, 0, 1, 0, 0),
                      (16, 8, 0, 0, 0, 1, 0, 0), (0, 8, 1024, 0, 0, 1, 0, 0)):
        with pytest.raises(ValueError):
            model.descriptor(*arguments)


def test_launch_beats():
    quads = [make_quad(1 << k, x=k, tile=4, user=k) for k in range(3)]
    warp = Warp(primitive=130, tile=4, ticket=9, quads=quads)
    beats = model.launch_beats(warp, slot=2, granules=16, base=40, components=3)
    assert len(beats) == 5
    assert beats[0] == (2 | 16 << 4 | 40 << 12 | 3 << 22 | 4 << 28 | 3 << 34 | 7 << 38 | 2 << 46 | 9 << 52)
    assert beats[1] == quads[0] | quads[1] << 64
    assert beats[2] == quads[2]
    assert beats[3] == 0 and beats[4] == 0


# LAUNCH ORDER

def test_launch_order_rule():
    tiles = [5, 7, 5, 7, 9]
    assert model.launch_order_legal(tiles, [0, 1, 2, 3, 4])
    assert model.launch_order_legal(tiles, [4, 1, 0, 3, 2])
    assert model.launch_order_legal(tiles, [1, 4])
    assert not model.launch_order_legal(tiles, [2, 0, 1, 3, 4])
    assert not model.launch_order_legal(tiles, [3])
    assert not model.launch_order_legal(tiles, [0, 0])
    assert not model.launch_order_legal(tiles, [5])


def test_launch_tickets():
    tickets = model.LaunchTickets()
    assert tickets.launch(5, 0)
    assert not tickets.launch(5, 0)
    assert tickets.launch(5, 1)
    assert tickets.launch(6, 0)
    for ticket in range(2, 64):
        assert tickets.launch(5, ticket)
    assert tickets.launch(5, 0)


# ALLOCATION

ALLOCATION_CASES = [
    # free granules, free slots, enable, core mask, granules per warp, choice
    ([128, 128, 128, 128], [0xFFFF] * 4, 1, 0xF, 8, (0, 0)),
    ([100, 120, 120, 50], [0xFFFF, 0xFFF0, 0xFFFF, 0xFFFF], 1, 0xF, 8, (1, 4)),
    ([100, 120, 120, 50], [0xFFFF] * 4, 1, 0b1101, 8, (2, 0)),
    ([100, 120, 120, 50], [0xFFFF] * 4, 0, 0xF, 8, None),
    ([200, 100, 90, 0], [0x0000, 0x8000, 0xFFFF, 0xFFFF], 1, 0xF, 8, (1, 15)),
    ([100, 100, 100, 100], [0xFFFF] * 4, 1, 0xF, 101, None),
    ([99, 100, 100, 100], [0xFFFF] * 4, 1, 0xF, 100, (1, 0)),
    ([100, 100, 100, 100], [0xFFFF] * 4, 1, 0x0, 1, None),
    ([0, 0, 0, 256], [0xFFFF] * 4, 1, 0xF, 255, (3, 0)),
    ([256, 256, 256, 256], [0, 0, 0, 0], 1, 0xF, 1, None),
]


@pytest.mark.parametrize("granules, slots, enable, mask, per_warp, choice", ALLOCATION_CASES)
def test_allocation(granules, slots, enable, mask, per_warp, choice):
    assert model.allocate(granules, slots, enable, mask, per_warp) == choice


# ALLOCATION WITHOUT RELEASES

ALLOCATION_RUNS = [
    # count, free granules, free slots, core mask, granules per warp, choices
    (8, [128] * 4, [0xFFFF] * 4, 0xF, 8,
     [(0, 0), (1, 0), (2, 0), (3, 0), (0, 1), (1, 1), (2, 1), (3, 1)]),
    (5, [112, 112, 120, 120], [0xFFFC, 0xFFFC, 0xFFFE, 0xFFFE], 0xF, 24,
     [(2, 1), (3, 1), (0, 2), (1, 2), (2, 2)]),
    (20, [256] * 4, [0xFFFF] * 4, 0x1, 8, [(0, slot) for slot in range(16)]),
    (6, [128] * 4, [0xFFFF] * 4, 0x3, 48, [(0, 0), (1, 0), (0, 1), (1, 1)]),
    (3, [128] * 4, [0xFFFF] * 4, 0xA, 1, [(1, 0), (3, 0), (1, 1)]),
]


@pytest.mark.parametrize("count, granules, slots, mask, per_warp, choices", ALLOCATION_RUNS)
def test_allocation_run(count, granules, slots, mask, per_warp, choices):
    assert model.allocate_warps(count, granules, slots, 1, mask, per_warp) == choices


def test_allocation_run_stops_at_the_first_misfit():
    assert model.allocate_warps(4, [128] * 4, [0xFFFF] * 4, 0, 0xF, 8) == []
    assert model.allocate_warps(3, [10, 8, 0, 0], [0xFFFF] * 4, 1, 0xF, 10) == [(0, 0)]
    assert model.allocate_warps(3, [20, 8, 0, 0], [0xFFFF] * 4, 1, 0xF, 10) == [(0, 0), (0, 1)]
    assert model.allocate_warps(3, [128] * 4, [0x0001, 0, 0, 0], 1, 0xF, 10) == [(0, 0)]


# LAUNCH CHOICE

# warps (tile, ticket, core) in allocation order, cores held ready, launch order
LAUNCH_CASES = [
    # the testbench's hand case: four cores in turn, core 1 held off
    ([(5, 0, 0), (7, 0, 1), (5, 1, 2), (9, 0, 3), (7, 1, 0), (9, 1, 1), (5, 2, 2), (11, 0, 3)],
     {0, 2, 3}, [0, 2, 3, 6, 7]),
    ([(5, 0, 0), (7, 0, 1), (5, 1, 2), (9, 0, 3), (7, 1, 0), (9, 1, 1), (5, 2, 2), (11, 0, 3)],
     {0, 1, 2, 3}, [0, 1, 2, 3, 4, 5, 6, 7]),
    # one step of the testbench's single-core round
    ([(20, 0, 0), (20, 1, 0), (21, 0, 0)], {0}, [0, 1, 2]),
    # a head that waits for its tile blocks the younger warps of its core
    ([(3, 0, 1), (3, 1, 0), (4, 0, 0)], {0}, []),
    # a younger warp of another tile passes
    ([(6, 0, 0), (6, 1, 1), (8, 0, 2)], {1, 2}, [2]),
    # two heads ready and next: the older goes first
    ([(2, 0, 3), (1, 0, 2), (2, 1, 1), (1, 1, 0)], {0, 1, 2, 3}, [0, 1, 2, 3]),
    ([(2, 0, 3), (1, 0, 2), (2, 1, 1), (1, 1, 0)], {0, 1, 2}, [1, 3]),
    ([], {0, 1, 2, 3}, []),
]


@pytest.mark.parametrize("warps, ready, order", LAUNCH_CASES)
def test_launch_cases(warps, ready, order):
    assert model.launch_sequence(warps, ready) == order


def wrong_orders(order):
    """Orders that differ from a case's expected one: adjacent swaps, a dropped or an extra launch, the reverse."""
    wrong = []
    for index in range(len(order) - 1):
        swapped = list(order)
        swapped[index], swapped[index + 1] = swapped[index + 1], swapped[index]
        wrong.append(swapped)
    if order:
        wrong.append(order[:-1])
        wrong.append(order[::-1])
    wrong.append(order + [len(order) + 100])
    return [candidate for candidate in wrong if candidate != order]


class YoungestFirst(model.LaunchQueues):
    """The rule with the age comparison inverted, to show that the cases catch it."""

    def pick(self, ready_cores):
        heads = self.heads()
        for index in sorted(heads.values(), reverse=True):
            tile, ticket, core = self.warps[index]
            if core in ready_cores and self.next_ticket[tile] == ticket:
                return index
        return None


def test_launch_cases_can_fail():
    for warps, ready, order in LAUNCH_CASES:
        for wrong in wrong_orders(order):
            assert model.launch_sequence(warps, ready) != wrong
    for count, granules, slots, mask, per_warp, choices in ALLOCATION_RUNS:
        for wrong in wrong_orders(choices):
            assert model.allocate_warps(count, granules, slots, 1, mask, per_warp) != wrong
    caught = 0
    for warps, ready, order in LAUNCH_CASES:
        queues = YoungestFirst()
        for warp in warps:
            queues.add(*warp)
        caught += queues.run(set(ready)) != order
    assert caught >= 3


def test_launch_phases_keep_state():
    warps = [(5, 0, 0), (7, 0, 1), (5, 1, 2), (9, 0, 3), (7, 1, 0), (9, 1, 1), (5, 2, 2), (11, 0, 3)]
    queues = model.LaunchQueues()
    for warp in warps:
        queues.add(*warp)
    assert queues.run({0, 2, 3}) == [0, 2, 3, 6, 7]
    assert queues.run({0, 2, 3}) == []
    assert queues.run({0, 1, 2, 3}) == [1, 4, 5]
    assert queues.next_ticket[5] == 3 and queues.next_ticket[7] == 2 and queues.next_ticket[11] == 1


def test_launch_tickets_wrap():
    queues = model.LaunchQueues()
    queues.next_ticket[3] = 63
    for warp in [(3, 63, 0), (3, 0, 1), (3, 1, 0)]:
        queues.add(*warp)
    assert queues.run({0}) == [0]
    assert queues.run({0, 1}) == [1, 2]
    assert queues.next_ticket[3] == 2


def oldest_eligible(tiles, cores, ready, launched):
    """The rule without tickets: a warp is next when every older warp of its tile has launched."""
    for index in range(len(tiles)):
        if index in launched or cores[index] not in ready:
            continue
        older = range(index)
        if any(cores[other] == cores[index] and other not in launched for other in older):
            continue
        if any(tiles[other] == tiles[index] and other not in launched for other in older):
            continue
        return index
    return None


def test_launch_choice_against_closing_order():
    rng = random.Random(11)
    for _ in range(300):
        quads = []
        for _ in range(rng.randint(1, 12)):
            for _ in range(rng.randint(0, 12)):
                quads.append(quad(rng.choice([0, 1, 0xFFFF]), rng.choice([1, 2, 3, 40])))
            quads.append(quad(rng.choice([0, 2]), rng.choice([1, 2, 3, 40]), eop=1))
        warps = model.pack_quads(quads)[:32]
        choices = model.allocate_warps(len(warps), [128] * 4, [0xFFFF] * 4, 1, rng.randint(1, 15), rng.randint(1, 16))
        warps = warps[:len(choices)]
        tiles = [warp.tile for warp in warps]
        cores = [core for core, _ in choices]
        ready = {core for core in range(4) if rng.random() < 0.5}

        queues = model.LaunchQueues()
        for warp, core in zip(warps, cores):
            queues.add(warp.tile, warp.ticket, core)
        first = queues.run(ready)
        rest = queues.run({0, 1, 2, 3})

        launched = set()
        for index in first:
            assert index == oldest_eligible(tiles, cores, ready, launched)
            launched.add(index)
        assert oldest_eligible(tiles, cores, ready, launched) is None
        assert rest == sorted(set(range(len(warps))) - launched)
        assert model.launch_order_legal(tiles, first + rest)

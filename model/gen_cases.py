#!/usr/bin/env python3
import argparse
import random
import struct
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pwl_model as model  # noqa: E402

SEED = 7211
PRIMITIVES = 2000
FAMILY_SIZE = 24
COMPONENT_WEIGHTS = [8, 12, 15, 16, 13, 9, 5, 3, 2]  # component counts 0 to 8, mean near 3

REQUIRED_EVENTS = (
    "subnormal_input",
    "nan_operand",
    "invalid",
    "infinite_operand",
    "exact_zero",
    "tie_up",
    "tie_down",
    "round_up_to_min_normal",
    "flush_below_min_normal",
    "overflow",
    "finite_sum_of_products_above_range",
    "product_below_range",
)

NAN_PAYLOADS = (0x7FC00000, 0xFFC00000, 0x7F800001, 0xFF800001, 0x7FBFFFFF, 0xFFFFFFFF,
                0x7FC12345, 0xFF8ABCDE, 0x7FE00000, 0x7F80FF00)
SUBNORMALS = (0x00000001, 0x80000001, 0x007FFFFF, 0x807FFFFF, 0x00400000, 0x80400000, 0x00012345)


def f32(value):
    """Encoding of a value that binary32 holds exactly."""
    bits = struct.unpack("<I", struct.pack("<f", value))[0]
    if struct.unpack("<f", struct.pack("<I", bits))[0] != value:
        raise ValueError("not exact in binary32")
    return bits


def power(exponent, negative=False):
    """2^exponent for a normal exponent."""
    return (0x80000000 if negative else 0) | ((exponent + 127) << 23)


def normal(exponent, fraction, negative=False):
    return (0x80000000 if negative else 0) | ((exponent + 127) << 23) | (fraction & 0x7FFFFF)


def negate(bits):
    return bits ^ 0x80000000


MAX_NORMAL = 0x7F7FFFFF
MIN_NORMAL = 0x00800000
ONE = 0x3F800000
INFINITY = 0x7F800000


# RANDOM VALUES

def random_normal(rng, low, high):
    return normal(rng.randint(low, high), rng.getrandbits(23), rng.random() < 0.5)


def random_special(rng):
    kind = rng.randrange(7)
    if kind == 0:
        return rng.choice((0x00000000, 0x80000000))
    if kind == 1:
        if rng.random() < 0.5:
            return rng.choice(SUBNORMALS)
        return (rng.getrandbits(1) << 31) | rng.randint(1, 0x7FFFFF)
    if kind == 2:
        return rng.choice((INFINITY, negate(INFINITY)))
    if kind == 3:
        if rng.random() < 0.5:
            return rng.choice(NAN_PAYLOADS)
        return (rng.getrandbits(1) << 31) | 0x7F800000 | rng.randint(1, 0x7FFFFF)
    if kind == 4:
        return rng.choice((MIN_NORMAL, negate(MIN_NORMAL), MIN_NORMAL + 1, negate(MIN_NORMAL + 1)))
    if kind == 5:
        return rng.choice((MAX_NORMAL, negate(MAX_NORMAL), MAX_NORMAL - 1, negate(MAX_NORMAL - 1)))
    return rng.choice((ONE, negate(ONE)))


def random_value(rng, style):
    if style == "special" and rng.random() < 0.3:
        return random_special(rng)
    if style == "wide":
        return random_normal(rng, -126, 127)
    return random_normal(rng, -8, 8)


def random_coefficients(rng):
    style = rng.choices(("typical", "wide", "special"), weights=(70, 20, 10))[0]
    if style == "typical":
        return tuple(random_normal(rng, -20, 12) for _ in range(4))
    return tuple(random_value(rng, style) for _ in range(4))


def random_component(rng):
    style = rng.choices(("typical", "close", "wide", "special"), weights=(55, 15, 15, 15))[0]
    flat = 1 if rng.random() < 0.1 else 0
    if style == "close":
        v0 = random_normal(rng, -8, 8)
        v1 = v0 ^ rng.getrandbits(rng.randint(0, 6))
        v2 = v0 ^ rng.getrandbits(rng.randint(0, 6))
        return v0, v1, v2, flat
    return random_value(rng, style), random_value(rng, style), random_value(rng, style), flat


# DIRECTED CORNERS

def dot_case(d1, d2, a, b, c, d):
    """One component whose differences are d1 and d2 exactly (v0 = +0)."""
    return (a, b, c, d), [(0, d1, d2, 0)]


def directed_primitives():
    primitives = []

    # specification example
    primitives.append(((f32(2.0), f32(4.0), f32(-1.0), f32(0.25)), [(f32(1.0), f32(3.0), f32(0.5), 0)]))

    # header only
    primitives.append(((f32(1.0), f32(2.0), f32(3.0), f32(4.0)), []))
    primitives.append(((0x7FC00000, 0xFF800001, INFINITY, 0x00000001), []))
    primitives.append(((0, 0, 0, 0), []))

    # differences, seen as gx = d1 and gy = d2
    unit = (ONE, 0, 0, ONE)
    primitives.append((unit, [
        (power(-24, True), ONE, ONE + 1, 0),
        (normal(-126, 1), power(-125), MIN_NORMAL, 0),
        (MIN_NORMAL, power(-125), normal(-126, 1), 0),
        (f32(-1.0), 0x4B800000, 0x4B800001, 0),
        (power(103, True), MAX_NORMAL - 1, power(102, True), 0),
        (power(102, True), MAX_NORMAL, power(-25), 0),
        (power(-25), ONE, normal(-25, 1), 0),
        (f32(3.5), f32(3.5), f32(3.5), 0),
    ]))
    primitives.append((unit, [
        (0x00000000, 0x80000000, 0x00000000, 0),
        (0x80000000, 0x00000000, 0x80000000, 0),
        (0x00000000, 0x80000005, 0x00000001, 0),
        (0x807FFFFF, 0x80000000, 0x80000001, 0),
        (INFINITY, INFINITY, negate(INFINITY), 0),
        (power(-100), power(-100, True), 0x80000000, 0),
        (negate(INFINITY), ONE, negate(INFINITY), 0),
        (power(-100), ONE, power(-100), 0),
    ]))
    primitives.append((unit, [
        (0x7F800001, ONE, ONE, 0),
        (ONE, 0xFFC00001, f32(2.0), 0),
        (ONE, f32(2.0), 0x7FBFFFFF, 0),
        (0xFF812345, ONE, ONE, 1),
        (0x00000003, ONE, f32(-1.0), 0),
        (0x80000003, 0x7FC00000, INFINITY, 1),
        (f32(5.0), 0x7FC00000, INFINITY, 1),
        (INFINITY, 0x00000001, 0x80000001, 0),
    ]))

    # overflowed differences, seen as gx = d1 + d2 and gy = d1 - d2
    primitives.append(((ONE, ONE, ONE, negate(ONE)), [
        (power(103, True), MAX_NORMAL, power(103, True), 0),
        (negate(MAX_NORMAL), MAX_NORMAL, negate(MAX_NORMAL), 0),
        (ONE, INFINITY, negate(INFINITY), 0),
        (MAX_NORMAL, negate(MAX_NORMAL), MAX_NORMAL, 0),
    ]))

    # gradients
    primitives.append(dot_case(ONE, power(-24), ONE, ONE, ONE + 1, ONE))
    primitives.append(dot_case(0x3F800800, power(-100), 0x3F800800, power(-100), 0x3F800800, power(-100, True)))
    primitives.append(dot_case(ONE, power(-26), MIN_NORMAL, negate(MIN_NORMAL), negate(MIN_NORMAL), MIN_NORMAL))
    primitives.append(dot_case(ONE, power(-25), MIN_NORMAL, negate(MIN_NORMAL), negate(MIN_NORMAL), MIN_NORMAL))
    primitives.append(dot_case(0x3F7FFFFF, power(-26), MIN_NORMAL, 0, MIN_NORMAL, negate(MIN_NORMAL)))
    primitives.append(dot_case(0xBF7FFFFF, 0, MIN_NORMAL, ONE, negate(MIN_NORMAL), ONE))
    primitives.append(dot_case(f32(0.75), f32(0.75), MIN_NORMAL, MIN_NORMAL, MIN_NORMAL, negate(MIN_NORMAL)))
    primitives.append(dot_case(power(100), 0, power(28), ONE, power(28, True), ONE))
    primitives.append(dot_case(MAX_NORMAL, power(103), ONE, ONE, ONE, f32(0.5)))
    primitives.append(dot_case(0x60000001, 0x60000000, 0x60000001, 0xE0000002, 0x60000000, 0xE0000000))
    primitives.append(dot_case(power(100), power(100, True), power(100), power(100), power(100, True), power(100, True)))
    primitives.append(dot_case(INFINITY, ONE, 0, ONE, 0x00000010, ONE))
    primitives.append(dot_case(INFINITY, INFINITY, ONE, f32(-1.0), f32(-1.0), f32(-1.0)))
    primitives.append(dot_case(negate(INFINITY), ONE, f32(2.0), ONE, f32(-2.0), MAX_NORMAL))
    primitives.append(dot_case(0x7FC00000, INFINITY, ONE, ONE, 0, ONE))
    primitives.append(dot_case(0x80000000, 0x80000000, ONE, ONE, ONE, f32(-1.0)))
    primitives.append(dot_case(f32(3.0), f32(-1.5), ONE, f32(2.0), f32(-1.0), f32(-2.0)))
    primitives.append(((0xFF812345, ONE, ONE, 0x7F800001), [(0, ONE, ONE, 0), (0, ONE, ONE, 1)]))
    primitives.append(((INFINITY, ONE, 0x80000002, negate(INFINITY)), [(ONE, ONE, f32(2.0), 0), (ONE, f32(2.0), ONE, 0)]))

    # leading-one sweep: the differences cancel down to every bit position, with the exponents equal or one apart
    components = []
    for position in range(23):
        mirror = 22 - position
        low = (1 << position) - 1
        components.append((ONE, ONE + (1 << position), ONE + (1 << mirror), 0))
        components.append((ONE, ONE + (1 << position) + (low & 0x2AAAAA), ONE + (1 << mirror) + (((1 << mirror) - 1) & 0x555555), 0))
        components.append((f32(2.0), f32(2.0) - (1 << position), f32(2.0) - (1 << mirror), 0))
        components.append((f32(-2.0), f32(-2.0) - (1 << position), f32(-2.0) - (1 << mirror), 0))
    for start in range(0, len(components), 8):
        primitives.append((unit, components[start:start + 8]))

    # equal values with negative coefficients give -0 gradients
    primitives.append(((f32(-1.0), f32(-3.0), ONE, f32(-1.0)), [(f32(2.0), f32(2.0), f32(2.0), 0)]))
    return primitives


# PARAMETRIC CORNER FAMILIES

def family_primitives(rng):
    primitives = []
    for _ in range(FAMILY_SIZE):
        # ties in the difference
        exponent = rng.randint(-90, 90)
        negative = rng.random() < 0.5
        v1 = normal(exponent, rng.getrandbits(23), negative)
        v0 = power(exponent - 24, not negative)
        primitives.append(((ONE, 0, 0, ONE), [(v0, v1, random_normal(rng, -8, 8), 0)]))

        # ties in the gradient
        p1 = normal(exponent, rng.getrandbits(23), negative)
        primitives.append(dot_case(p1, power(exponent - 24, negative), ONE, ONE,
                                   random_normal(rng, -8, 8), random_normal(rng, -8, 8)))

        # rounding up to the minimum normal
        shift = rng.randint(25, 60)
        small = normal(-shift, rng.getrandbits(23) if shift > 25 else 0)
        sign = rng.random() < 0.5
        primitives.append(dot_case(ONE, small, power(-126, sign), power(-126, not sign),
                                   power(-126, not sign), power(-126, sign)))

        # just under the minimum normal
        fraction = normal(-1, rng.getrandbits(23), rng.random() < 0.5)
        primitives.append(dot_case(fraction, 0, power(-126), ONE, power(-126, True), ONE))

        # overflow
        exponent = rng.randint(64, 127)
        large = normal(exponent, rng.getrandbits(23), rng.random() < 0.5)
        factor = normal(128 - exponent + rng.randint(0, 3), rng.getrandbits(23), rng.random() < 0.5)
        primitives.append(dot_case(large, ONE, factor, ONE, ONE, ONE))

        # products above the range with a finite sum
        x_exponent = rng.randint(40, 100)
        y_exponent = rng.randint(128, 148) - x_exponent
        x = normal(x_exponent, rng.getrandbits(23))
        y_fraction = rng.getrandbits(23) & 0x7FFFFE
        y = normal(y_exponent, y_fraction)
        y_next = normal(y_exponent, y_fraction + 1, True)
        primitives.append(((y, y_next, y_next, y), [(0, x, x, 0)]))

        # exact cancellation
        value = random_normal(rng, -20, 20)
        scale = random_normal(rng, -20, 20)
        primitives.append(((scale, negate(scale), ONE, ONE), [(value, value, value, 0), (0, value, value, 0)]))
    return primitives


# FILES

def build(seed):
    rng = random.Random(seed)
    primitives = directed_primitives() + family_primitives(rng)
    while len(primitives) < PRIMITIVES:
        count = rng.choices(range(len(COMPONENT_WEIGHTS)), weights=COMPONENT_WEIGHTS)[0]
        primitives.append((random_coefficients(rng), [random_component(rng) for _ in range(count)]))
    return primitives


def render(primitives, seed):
    header = "// generated by model/gen_cases.py, seed %d\n" % seed
    prim_lines = [header]
    comp_lines = [header]
    for (a, b, c, d), components in primitives:
        prim_lines.append("%08x%08x%08x%08x%08x\n" % (len(components), a, b, c, d))
        for v0, v1, v2, flat in components:
            reference, gx, gy = model.plane_equation(a, b, c, d, v0, v1, v2, flat)
            comp_lines.append("%08x%08x%08x%08x%08x%08x%08x\n" % (v0, v1, v2, flat, reference, gx, gy))
    return "".join(prim_lines), "".join(comp_lines)


def coverage(primitives):
    events = {}
    for (a, b, c, d), components in primitives:
        for v0, v1, v2, flat in components:
            seen = set()
            model.plane_equation(a, b, c, d, v0, v1, v2, flat, seen)
            for name in seen:
                events[name] = events.get(name, 0) + 1
    return events


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("--out", type=Path, default=Path(__file__).resolve().parent.parent / "tests" / "cases")
    options = parser.parse_args()

    primitives = build(options.seed)
    for (_, components) in primitives:
        if len(components) > 63:
            raise SystemExit("primitive with more than 63 components")
    missing = [name for name in REQUIRED_EVENTS if not coverage(primitives).get(name)]
    if missing:
        raise SystemExit("corners not reached: " + ", ".join(missing))

    prim_text, comp_text = render(primitives, options.seed)
    options.out.mkdir(parents=True, exist_ok=True)
    (options.out / "setup_prims.hex").write_text(prim_text)
    (options.out / "setup_comps.hex").write_text(comp_text)
    components = sum(len(components) for _, components in primitives)
    print("%d primitives, %d components" % (len(primitives), components))


if __name__ == "__main__":
    main()

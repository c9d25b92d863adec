from dataclasses import dataclass, field
from fractions import Fraction

# BINARY32 ENCODING

QUIET_NAN = 0x7FC00000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
NEGATIVE_ZERO = 0x80000000
SIGN_BIT = 0x80000000

MIN_NORMAL_EXPONENT = -126
MAX_EXPONENT = 127


def sign_of(bits):
    return bits >> 31


def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_infinity(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def is_zero(bits):
    return (bits & 0x7FFFFFFF) == 0


def is_subnormal(bits):
    return (bits & 0x7F800000) == 0 and (bits & 0x007FFFFF) != 0


def flush(bits, events=None):
    if is_subnormal(bits):
        if events is not None:
            events.add("subnormal_input")
        return bits & SIGN_BIT
    return bits


def exact_value(bits):
    """Exact value of a zero or normal encoding."""
    exponent = (bits >> 23) & 0xFF
    if exponent == 0:
        return Fraction(0)
    significand = (bits & 0x007FFFFF) | 0x00800000
    shift = exponent - 150
    if shift >= 0:
        magnitude = Fraction(significand << shift)
    else:
        magnitude = Fraction(significand, 1 << -shift)
    return -magnitude if sign_of(bits) else magnitude


def round_to_binary32(value, events=None):
    """Round a nonzero exact value once, ties to even, with an unbounded exponent."""
    negative = value < 0
    sign = SIGN_BIT if negative else 0
    numerator = abs(value.numerator)
    denominator = value.denominator

    # exponent e with 2^e <= |value| < 2^(e+1)
    exponent = numerator.bit_length() - denominator.bit_length()
    if exponent >= 0:
        below = numerator < (denominator << exponent)
    else:
        below = (numerator << -exponent) < denominator
    if below:
        exponent -= 1

    # 24-bit significand and remainder
    shift = 23 - exponent
    if shift >= 0:
        scaled_numerator = numerator << shift
        scaled_denominator = denominator
    else:
        scaled_numerator = numerator
        scaled_denominator = denominator << -shift
    significand, remainder = divmod(scaled_numerator, scaled_denominator)

    # nearest, ties to even
    twice = 2 * remainder
    if events is not None:
        if remainder == 0:
            events.add("exact")
        elif twice == scaled_denominator:
            events.add("tie_up" if significand & 1 else "tie_down")
        else:
            events.add("inexact")
    if twice > scaled_denominator or (twice == scaled_denominator and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1
        if events is not None and exponent == MIN_NORMAL_EXPONENT:
            events.add("round_up_to_min_normal")

    # range
    if exponent > MAX_EXPONENT:
        if events is not None:
            events.add("overflow")
        return sign | POSITIVE_INFINITY
    if exponent < MIN_NORMAL_EXPONENT:
        if events is not None:
            events.add("flush_below_min_normal")
        return sign
    return sign | ((exponent + 127) << 23) | (significand & 0x007FFFFF)


# SETUP ARITHMETIC

def fp_sub(x, y, events=None):
    """x - y, rounded once."""
    x = flush(x, events)
    y = flush(y, events)

    if is_nan(x) or is_nan(y):
        if events is not None:
            events.add("nan_operand")
        return QUIET_NAN

    if is_infinity(x) and is_infinity(y):
        if sign_of(x) == sign_of(y):
            if events is not None:
                events.add("invalid")
            return QUIET_NAN
        return x
    if is_infinity(x):
        if events is not None:
            events.add("infinite_operand")
        return x
    if is_infinity(y):
        if events is not None:
            events.add("infinite_operand")
        return y ^ SIGN_BIT

    difference = exact_value(x) - exact_value(y)
    if difference == 0:
        if events is not None:
            events.add("exact_zero")
        if x == NEGATIVE_ZERO and y == 0:
            return NEGATIVE_ZERO
        return 0
    return round_to_binary32(difference, events)


def fp_dot2(d1, a, d2, b, events=None):
    """d1 * a + d2 * b from exact products and an exact sum, rounded once."""
    operands = [flush(bits, events) for bits in (d1, a, d2, b)]
    if any(is_nan(bits) for bits in operands):
        if events is not None:
            events.add("nan_operand")
        return QUIET_NAN

    # products, exact
    infinite_signs = []
    finite_sum = Fraction(0)
    zero_signs = []
    above_range = False
    for left, right in ((operands[0], operands[1]), (operands[2], operands[3])):
        product_sign = sign_of(left) ^ sign_of(right)
        if is_infinity(left) or is_infinity(right):
            if is_zero(left) or is_zero(right):
                if events is not None:
                    events.add("invalid")
                return QUIET_NAN
            infinite_signs.append(product_sign)
            continue
        product = exact_value(left) * exact_value(right)
        if product == 0:
            zero_signs.append(product_sign)
        elif events is not None:
            if abs(product) >= 2 ** 128:
                above_range = True
            elif abs(product) < Fraction(1, 2 ** 126):
                events.add("product_below_range")
        finite_sum += product

    # infinite products
    if len(infinite_signs) == 2 and infinite_signs[0] != infinite_signs[1]:
        if events is not None:
            events.add("invalid")
        return QUIET_NAN
    if infinite_signs:
        if events is not None:
            events.add("infinite_operand")
        return NEGATIVE_INFINITY if infinite_signs[0] else POSITIVE_INFINITY

    # exact sum
    if finite_sum == 0:
        result = NEGATIVE_ZERO if zero_signs == [1, 1] else 0
        if events is not None:
            events.add("exact_zero")
    else:
        result = round_to_binary32(finite_sum, events)
    if events is not None and above_range and not is_infinity(result):
        events.add("finite_sum_of_products_above_range")
    return result


def plane_equation(a, b, c, d, v0, v1, v2, flat, events=None):
    """(reference, gx, gy) of one component."""
    reference = flush(v0, events)
    if is_nan(reference):
        reference = QUIET_NAN
    if flat:
        return reference, 0, 0

    d1 = fp_sub(v1, v0, events)
    d2 = fp_sub(v2, v0, events)
    gx = fp_dot2(d1, a, d2, b, events)
    gy = fp_dot2(d1, c, d2, d, events)
    return reference, gx, gy


def plane_word(plane):
    """96-bit plane equation as stored and returned on a read."""
    reference, gx, gy = plane
    return reference | (gx << 32) | (gy << 64)


# QUADS AND PACKING

QUADS_PER_WARP = 8
TILES = 64
TICKET_MODULUS = 64


def make_quad(coverage, x=0, y=0, tile=0, eop=0, user=0):
    return ((coverage & 0xFFFF)
            | (x & 0x3FFF) << 16
            | (y & 0x3FFF) << 30
            | (tile & 0x3F) << 44
            | (eop & 1) << 50
            | (user & 0x1FFF) << 51)


def quad_coverage(quad):
    return quad & 0xFFFF


def quad_tile(quad):
    return (quad >> 44) & 0x3F


def quad_eop(quad):
    return (quad >> 50) & 1


@dataclass
class Warp:
    primitive: int  # index in the primitive stream, from 0
    tile: int
    ticket: int
    quads: list = field(default_factory=list)


class Packer:
    """Quad packer. Tickets keep counting across calls, as after one reset."""

    def __init__(self):
        self.primitive = 0
        self.open_tile = None
        self.open_quads = []
        self.next_ticket = [0] * TILES

    def _close(self, closed):
        if not self.open_quads:
            return
        tile = self.open_tile
        closed.append(Warp(self.primitive, tile, self.next_ticket[tile], self.open_quads))
        self.next_ticket[tile] = (self.next_ticket[tile] + 1) % TICKET_MODULUS
        self.open_tile = None
        self.open_quads = []

    def push(self, quad):
        """Take one quad and return the warps that it closes, in closing order."""
        closed = []
        if quad_coverage(quad):
            tile = quad_tile(quad)
            if self.open_quads and tile != self.open_tile:
                self._close(closed)
            self.open_tile = tile
            self.open_quads = self.open_quads + [quad]
            if len(self.open_quads) == QUADS_PER_WARP:
                self._close(closed)
        if quad_eop(quad):
            self._close(closed)
            self.primitive += 1
        return closed


def pack_quads(quads):
    """Closed warps of a quad stream, in closing order."""
    packer = Packer()
    warps = []
    for quad in quads:
        warps.extend(packer.push(quad))
    return warps


# ATTRIBUTE RING

RING_ENTRIES = 1024
PRIMITIVE_SLOTS = 64


def primitive_bases(component_counts, head=0):
    bases = []
    for count in component_counts:
        bases.append(head)
        head = (head + count) % RING_ENTRIES
    return bases


def component_addresses(base, count):
    return [(base + index) % RING_ENTRIES for index in range(count)]


def primitive_slot(primitive_index):
    return primitive_index % PRIMITIVE_SLOTS


class AttributeStore:
    """Ring contents after a sequence of primitives, with retirement assumed to keep up."""

    def __init__(self):
        self.head = 0
        self.entries = {}
        self.bases = []
        self.counts = []

    def add_primitive(self, coefficients, components):
        """coefficients (a, b, c, d); components [(v0, v1, v2, flat)]. Returns the base."""
        base = self.head
        a, b, c, d = coefficients
        for address, (v0, v1, v2, flat) in zip(component_addresses(base, len(components)), components):
            self.entries[address] = plane_equation(a, b, c, d, v0, v1, v2, flat)
        self.bases.append(base)
        self.counts.append(len(components))
        self.head = (base + len(components)) % RING_ENTRIES
        return base

    def read(self, request_address):
        """(96-bit return, range error). The return is None for an entry never written."""
        request_address &= 0xFFFF
        if request_address >= RING_ENTRIES:
            return 0, True
        plane = self.entries.get(request_address)
        return (None if plane is None else plane_word(plane)), False


# LAUNCH DESCRIPTOR AND BEATS

DESCRIPTOR_FIELDS = (
    ("slot", 0, 4),
    ("granules", 4, 8),
    ("base", 12, 10),
    ("components", 22, 6),
    ("tile", 28, 6),
    ("quads", 34, 4),
    ("mask", 38, 8),
    ("primitive", 46, 6),
    ("ticket", 52, 6),
)


def descriptor(slot, granules, base, components, tile, quads, primitive, ticket):
    if not 1 <= quads <= QUADS_PER_WARP:
        raise ValueError("quad count out of range")
    if not 1 <= granules <= 255:
        raise ValueError("granule count out of range")
    if not 0 <= components <= 63:
        raise ValueError("component count out of range")
    values = {
        "slot": slot,
        "granules": granules,
        "base": base,
        "components": components,
        "tile": tile,
        "quads": quads,
        "mask": (1 << quads) - 1,
        "primitive": primitive,
        "ticket": ticket,
    }
    word = 0
    for name, low, width in DESCRIPTOR_FIELDS:
        if not 0 <= values[name] < (1 << width):
            raise ValueError(name + " out of range")
        word |= values[name] << low
    return word


def decode_descriptor(word):
    fields = {name: (word >> low) & ((1 << width) - 1) for name, low, width in DESCRIPTOR_FIELDS}
    fields["reserved"] = word >> 58
    return fields


def warp_descriptor(warp, slot, granules, base, components):
    return descriptor(slot, granules, base, components, warp.tile, len(warp.quads),
                      primitive_slot(warp.primitive), warp.ticket)


def quad_beats(quads):
    padded = list(quads) + [0] * (QUADS_PER_WARP - len(quads))
    return [padded[2 * k] | (padded[2 * k + 1] << 64) for k in range(4)]


def launch_beats(warp, slot, granules, base, components):
    return [warp_descriptor(warp, slot, granules, base, components)] + quad_beats(warp.quads)


# LAUNCH ORDER

def launch_order_legal(closing_tiles, launch_order):
    """closing_tiles: tile of each warp in closing order. launch_order: warp indices as launched.

    Legal when no warp launches twice and every tile's launched warps are the first ones it
    closed, in closing order. A prefix of a run is judged the same way.
    """
    if len(set(launch_order)) != len(launch_order):
        return False
    per_tile = {}
    for index, tile in enumerate(closing_tiles):
        per_tile.setdefault(tile, []).append(index)
    launched = {tile: 0 for tile in per_tile}
    for index in launch_order:
        if not 0 <= index < len(closing_tiles):
            return False
        tile = closing_tiles[index]
        if per_tile[tile][launched[tile]] != index:
            return False
        launched[tile] += 1
    return True


class LaunchTickets:
    """Per-tile launch ticket, for checking a launch stream as it happens."""

    def __init__(self):
        self.next_ticket = [0] * TILES

    def launch(self, tile, ticket):
        if ticket != self.next_ticket[tile]:
            return False
        self.next_ticket[tile] = (ticket + 1) % TICKET_MODULUS
        return True


# ALLOCATION DECISION

CORES = 4
SLOTS_PER_CORE = 16
SLOT_MASK = (1 << SLOTS_PER_CORE) - 1


def allocate(free_granules, free_slots, enable, core_mask, granules_per_warp):
    """(core, slot) for the oldest warp, or None. free_slots has bit s set when slot s is free."""
    if not enable:
        return None
    best = None
    for core in range(CORES):
        fits = ((core_mask >> core) & 1
                and free_slots[core] & SLOT_MASK
                and free_granules[core] >= granules_per_warp)
        if fits and (best is None or free_granules[core] > free_granules[best]):
            best = core
    if best is None:
        return None
    mask = free_slots[best] & SLOT_MASK
    slot = (mask & -mask).bit_length() - 1
    return best, slot


def allocate_warps(count, free_granules, free_slots, enable, core_mask, granules_per_warp):
    """(core, slot) of each of count warps in closing order, with no release in between.

    The list stops at the first warp that does not fit, since later warps wait behind it.
    """
    free_granules = list(free_granules)
    free_slots = list(free_slots)
    choices = []
    for _ in range(count):
        choice = allocate(free_granules, free_slots, enable, core_mask, granules_per_warp)
        if choice is None:
            break
        core, slot = choice
        free_granules[core] -= granules_per_warp
        free_slots[core] &= ~(1 << slot)
        choices.append(choice)
    return choices


# LAUNCH CHOICE

class LaunchQueues:
    """Per-core launch queues and per-tile launch tickets, with the bus free whenever it is asked."""

    def __init__(self):
        self.warps = []
        self.launched = []
        self.next_ticket = [0] * TILES

    def add(self, tile, ticket, core):
        """Allocate one warp. Returns its index, which is its age."""
        self.warps.append((tile, ticket, core))
        self.launched.append(False)
        return len(self.warps) - 1

    def heads(self):
        first = {}
        for index, (_, _, core) in enumerate(self.warps):
            if not self.launched[index] and core not in first:
                first[core] = index
        return first

    def pick(self, ready_cores):
        """The warp that the bus takes next, or None."""
        heads = self.heads()
        for index in sorted(heads.values()):
            tile, ticket, core = self.warps[index]
            if core in ready_cores and self.next_ticket[tile] == ticket:
                return index
        return None

    def launch(self, index):
        tile, ticket, _ = self.warps[index]
        self.launched[index] = True
        self.next_ticket[tile] = (ticket + 1) % TICKET_MODULUS

    def run(self, ready_cores):
        """Launch until no head of a ready core is next. Returns the indices in launch order."""
        order = []
        while True:
            index = self.pick(ready_cores)
            if index is None:
                return order
            self.launch(index)
            order.append(index)


def launch_sequence(warps, ready_cores):
    """warps: (tile, ticket, core) in allocation order, with every tile's launch ticket at 0."""
    queues = LaunchQueues()
    for tile, ticket, core in warps:
        queues.add(tile, ticket, core)
    return queues.run(set(ready_cores))

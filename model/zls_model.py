"""Reference model of Lautaret-ZLS at the level of its ports and registers.

The pixel function, the FP32 conversion and the tile store follow the interface document. The top is modelled in
primitive order: a quad is tested with the state of its context as of its allocation and against the tile of its
slot that was current when it was allocated, so the result does not depend on export order or timing.
"""

import struct
from dataclasses import dataclass, field

UNORM_MAX = 0xFFFFFF


# FP32 to 24-bit unorm

def fp32_to_unorm24(bits):
    sign = (bits >> 31) & 1
    exponent = (bits >> 23) & 0xFF
    mantissa = bits & 0x7FFFFF
    if exponent == 0xFF:
        if mantissa:
            return 0
        return 0 if sign else UNORM_MAX
    if sign or exponent == 0:
        return 0
    if exponent >= 127:
        return UNORM_MAX
    # z * 2^24 = (2^23 + mantissa) * 2^(exponent - 126), exponent <= 126 here
    return ((1 << 23) | mantissa) >> (126 - exponent)


# Compare functions and stencil operations

def compare(function, a, b):
    return [False, a < b, a == b, a <= b, a > b, a != b, a >= b, True][function & 7]


def stencil_op(op, stencil, ref):
    op &= 7
    if op == 0:
        return stencil
    if op == 1:
        return 0
    if op == 2:
        return ref & 0xFF
    if op == 3:
        return min(stencil + 1, 255)
    if op == 4:
        return max(stencil - 1, 0)
    if op == 5:
        return ~stencil & 0xFF
    if op == 6:
        return (stencil + 1) & 0xFF
    return (stencil - 1) & 0xFF


# Draw context registers

@dataclass
class Stencil:
    function: int = 0
    fail_op: int = 0
    zfail_op: int = 0
    zpass_op: int = 0
    compare_mask: int = 0
    write_mask: int = 0

    @classmethod
    def from_register(cls, word):
        return cls(word & 7, (word >> 3) & 7, (word >> 6) & 7, (word >> 9) & 7, (word >> 16) & 0xFF, (word >> 24) & 0xFF)

    def register(self):
        return (self.function | self.fail_op << 3 | self.zfail_op << 6 | self.zpass_op << 9
                | self.compare_mask << 16 | self.write_mask << 24)


@dataclass
class Context:
    depth_function: int = 0
    depth_test: bool = False
    depth_write: bool = False
    bounds_test: bool = False
    stencil_test: bool = False
    bounds_min: int = 0
    bounds_max: int = 0
    front: Stencil = field(default_factory=Stencil)
    back: Stencil = field(default_factory=Stencil)

    @classmethod
    def from_registers(cls, depth, bounds_min, bounds_max, front, back):
        return cls(depth & 7, bool(depth >> 3 & 1), bool(depth >> 4 & 1), bool(depth >> 5 & 1), bool(depth >> 6 & 1),
                   bounds_min & UNORM_MAX, bounds_max & UNORM_MAX, Stencil.from_register(front),
                   Stencil.from_register(back))

    def registers(self):
        depth = (self.depth_function | self.depth_test << 3 | self.depth_write << 4 | self.bounds_test << 5
                 | self.stencil_test << 6)
        return [depth, self.bounds_min, self.bounds_max, self.front.register(), self.back.register()]


# Depth and stencil test of one pixel and of one quad

def pixel_update(context, face, stored, depth_bits, ref):
    stencil_state = context.back if face else context.front
    depth = stored >> 8
    stencil = stored & 0xFF
    u = fp32_to_unorm24(depth_bits)

    if context.bounds_test and (depth < context.bounds_min or depth > context.bounds_max):
        return stored

    stencil_pass = True
    if context.stencil_test:
        mask = stencil_state.compare_mask
        stencil_pass = compare(stencil_state.function, ref & mask, stencil & mask)
    depth_pass = True
    if context.depth_test:
        depth_pass = compare(context.depth_function, u, depth)

    if not stencil_pass:
        op = stencil_state.fail_op
    elif not depth_pass:
        op = stencil_state.zfail_op
    else:
        op = stencil_state.zpass_op
    new_stencil = stencil
    if context.stencil_test:
        write_mask = stencil_state.write_mask
        new_stencil = (stencil & ~write_mask & 0xFF) | (stencil_op(op, stencil, ref) & write_mask)

    new_depth = depth
    if stencil_pass and depth_pass and context.depth_test and context.depth_write:
        new_depth = u
    return (new_depth << 8) | new_stencil


def quad_update(context, face, coverage, stored, depths, refs):
    """Return the four new words and the mask of written pixels."""
    words = list(stored)
    mask = 0
    for pixel in range(4):
        if not coverage >> pixel & 1:
            continue
        word = pixel_update(context, face, stored[pixel], depths[pixel], refs[pixel])
        if word != stored[pixel]:
            mask |= 1 << pixel
        words[pixel] = word
    return words, mask


# Export payload and tile port formats

def export_payload(depths, refs, coverage, face, context, index=0):
    value = 0
    for pixel in range(4):
        value |= (depths[pixel] & 0xFFFFFFFF) << (32 * pixel)
        value |= (refs[pixel] & 0xFF) << (128 + 8 * pixel)
    value |= (coverage & 0xF) << 160
    value |= (face & 1) << 164
    value |= (context & 7) << 165
    value |= (index & 0x7F) << 168
    return value


def pack_words(words):
    return sum((word & 0xFFFFFFFF) << (32 * pixel) for pixel, word in enumerate(words))


def unpack_words(beat):
    return [(beat >> (32 * pixel)) & 0xFFFFFFFF for pixel in range(4)]


def command_beat(command, slot, clear_word=0):
    return (command & 7) | (slot & 3) << 4 | (clear_word & 0xFFFFFFFF) << 32


CLEAR, RESTORE, RESOLVE, DISCARD = 1, 2, 3, 4


def partition_of(quad):
    qx = quad & 0xF
    qy = quad >> 4
    return (qy & 1) << 1 | (qx & 1)


def store_address(slot, quad):
    qx = quad & 0xF
    qy = quad >> 4
    return slot << 6 | (qy >> 1) << 3 | (qx >> 1)


def resolve_quad(beat):
    """Quad position {qy, qx} carried by resolve data beat k."""
    part = beat >> 6
    qy = (beat >> 3 & 7) << 1 | part >> 1
    qx = (beat & 7) << 1 | part & 1
    return qy << 4 | qx


def resolve_beat(quad):
    return partition_of(quad) << 6 | (store_address(0, quad) & 0x3F)


# Top level in primitive order

class Tile:
    def __init__(self):
        self.words = None
        self.quads = []


class TopModel:
    """Events in primitive order: commits, allocations with their payload, and tile commands.

    A quad belongs to the tile generation of its slot that follows as many resolves or discards of that slot as
    came before it. Generation k of a slot starts with the k-th clear or restore of that slot.
    """

    def __init__(self):
        self.active = [Context() for _ in range(8)]
        self.generations = [[] for _ in range(4)]
        self.starts = [0] * 4
        self.ends = [0] * 4
        self.completions = []
        self.invalidations = {}

    def _tile(self, slot, number):
        while len(self.generations[slot]) <= number:
            self.generations[slot].append(Tile())
        return self.generations[slot][number]

    def commit(self, context, registers):
        self.active[context] = Context.from_registers(*registers)

    def allocate(self, slot, quad, depths, refs, coverage, face, context):
        tile = self._tile(slot, self.ends[slot])
        record = {"quad": quad, "mask": None}
        tile.quads.append((record, self.active[context], face, coverage, list(depths), list(refs)))
        self._settle(slot)
        return record

    def clear(self, slot, word):
        self._start(slot, [[word] * 4 for _ in range(256)])

    def restore(self, slot, beats):
        self._start(slot, [unpack_words(beat) for beat in beats])

    def _start(self, slot, words):
        tile = self._tile(slot, self.starts[slot])
        tile.words = words
        self.starts[slot] += 1
        self._settle(slot)

    def _settle(self, slot):
        for tile in self.generations[slot]:
            if tile.words is None:
                continue
            while tile.quads:
                record, context, face, coverage, depths, refs = tile.quads.pop(0)
                quad = record["quad"]
                words, mask = quad_update(context, face, coverage, tile.words[quad], depths, refs)
                tile.words[quad] = words
                record["mask"] = mask
                if mask:
                    self.invalidations.setdefault((slot, quad), []).append(mask)

    def resolve(self, slot):
        tile = self._tile(slot, self.ends[slot])
        self.ends[slot] += 1
        beats = [pack_words(tile.words[resolve_quad(k)]) for k in range(256)]
        self.completions.append((RESOLVE, slot, beats))
        return beats

    def discard(self, slot):
        self._tile(slot, self.ends[slot])
        self.ends[slot] += 1
        self.completions.append((DISCARD, slot, []))


def float_bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]

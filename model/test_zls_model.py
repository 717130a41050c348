"""Hand-computed cases for the reference model."""

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import zls_model as m

FAILURES = []
PASSED = [0]


def check(name, got, expected):
    if got == expected:
        PASSED[0] += 1
    else:
        FAILURES.append(name)
        print(f"FAIL {name}: got {got!r}, expected {expected!r}")


def conversion_cases():
    cases = [
        ("one", 0x3F800000, 0xFFFFFF),
        ("half", 0x3F000000, 0x800000),
        ("quarter", 0x3E800000, 0x400000),
        ("three quarters", 0x3F400000, 0xC00000),
        ("just below one", 0x3F7FFFFF, 0xFFFFFF),
        ("two steps below one", 0x3F7FFFFE, 0xFFFFFE),
        ("0.1", 0x3DCCCCCD, 0x199999),
        ("2^-24", 0x33800000, 0x000001),
        ("2^-25", 0x33000000, 0x000000),
        ("smallest normal", 0x00800000, 0),
        ("denormal", 0x00000001, 0),
        ("largest denormal", 0x007FFFFF, 0),
        ("zero", 0x00000000, 0),
        ("negative zero", 0x80000000, 0),
        ("minus one", 0xBF800000, 0),
        ("two", 0x40000000, 0xFFFFFF),
        ("plus infinity", 0x7F800000, 0xFFFFFF),
        ("minus infinity", 0xFF800000, 0),
        ("quiet NaN", 0x7FC00000, 0),
        ("negative NaN", 0xFFC00001, 0),
        ("signalling NaN", 0x7F800001, 0),
    ]
    for name, bits, expected in cases:
        check(f"conversion {name}", m.fp32_to_unorm24(bits), expected)


def stencil_op_cases():
    cases = [
        (0, 7, 9, 7), (1, 7, 9, 0), (2, 7, 9, 9), (3, 255, 0, 255), (3, 4, 0, 5), (4, 0, 0, 0), (4, 4, 0, 3),
        (5, 0x0F, 0, 0xF0), (6, 255, 0, 0), (6, 4, 0, 5), (7, 0, 0, 255), (7, 4, 0, 3),
    ]
    for op, stencil, ref, expected in cases:
        check(f"stencil op {op} on {stencil}", m.stencil_op(op, stencil, ref), expected)


def pixel_cases():
    less_write = m.Context(depth_function=1, depth_test=True, depth_write=True)
    check("depth less passes and writes", m.pixel_update(less_write, 0, 0x80000005, 0x3E800000, 0), 0x40000005)
    check("depth less fails", m.pixel_update(less_write, 0, 0x40000005, 0x3F000000, 0), 0x40000005)

    no_write = m.Context(depth_function=1, depth_test=True, depth_write=False)
    check("depth write off", m.pixel_update(no_write, 0, 0x80000005, 0x3E800000, 0), 0x80000005)

    write_without_test = m.Context(depth_function=7, depth_test=False, depth_write=True)
    check("depth write needs the test", m.pixel_update(write_without_test, 0, 0x80000005, 0x3E800000, 0), 0x80000005)

    zfail = m.Context(depth_function=0, depth_test=True, depth_write=True, stencil_test=True,
                      front=m.Stencil(function=2, fail_op=1, zfail_op=3, zpass_op=5, compare_mask=0xFF,
                                      write_mask=0x0F))
    check("stencil equal, depth never, zfail increments under mask",
          m.pixel_update(zfail, 0, 0x80000005, 0x3E800000, 5), 0x80000006)
    check("stencil equal fails, fail op zero", m.pixel_update(zfail, 0, 0x800000F5, 0x3E800000, 5), 0x800000F0)

    masked = m.Context(stencil_test=True, back=m.Stencil(function=7, zpass_op=5, compare_mask=0, write_mask=0x3C))
    check("back face invert under write mask 0x3C", m.pixel_update(masked, 1, 0x1234560F, 0, 0), 0x12345633)
    check("front face keeps with zero state", m.pixel_update(masked, 0, 0x1234560F, 0, 0), 0x1234560F)

    compare_mask = m.Context(stencil_test=True,
                             front=m.Stencil(function=1, zpass_op=2, fail_op=0, compare_mask=0xF0, write_mask=0xFF))
    check("compare mask hides low bits, 0x1F < 0x2F under 0xF0",
          m.pixel_update(compare_mask, 0, 0x0000002F, 0, 0x1F), 0x0000001F)
    check("compare mask hides low bits, 0x2F < 0x2E fails under 0xF0",
          m.pixel_update(compare_mask, 0, 0x0000002E, 0, 0x2F), 0x0000002E)

    bounds = m.Context(depth_function=7, depth_test=True, depth_write=True, bounds_test=True, stencil_test=True,
                       bounds_min=0x100000, bounds_max=0x200000,
                       front=m.Stencil(function=7, fail_op=1, zfail_op=1, zpass_op=1, write_mask=0xFF))
    check("bounds discard above max", m.pixel_update(bounds, 0, 0x30000077, 0x3E800000, 0), 0x30000077)
    check("bounds discard below min", m.pixel_update(bounds, 0, 0x0FFFFF77, 0x3E800000, 0), 0x0FFFFF77)
    check("bounds keep inclusive max", m.pixel_update(bounds, 0, 0x20000077, 0x3E800000, 0), 0x40000000)
    check("bounds keep inclusive min", m.pixel_update(bounds, 0, 0x10000077, 0x3E800000, 0), 0x40000000)

    words, mask = m.quad_update(less_write, 0, 0b0101, [0x80000000] * 4, [0x3E800000] * 4, [0] * 4)
    check("coverage limits writes", (words, mask), ([0x40000000, 0x80000000, 0x40000000, 0x80000000], 0b0101))
    words, mask = m.quad_update(less_write, 0, 0b1111, [0x40000000] * 4, [0x3E800000] * 4, [0] * 4)
    check("unchanged word is not written", mask, 0)


def format_cases():
    check("resolve beat 0", m.resolve_quad(0), 0x00)
    check("resolve beat 64", m.resolve_quad(64), 0x01)
    check("resolve beat 128", m.resolve_quad(128), 0x10)
    check("resolve beat 9", m.resolve_quad(9), 0x22)
    check("resolve beat 255", m.resolve_quad(255), 0xFF)
    check("resolve beat of every quad", all(m.resolve_quad(m.resolve_beat(quad)) == quad for quad in range(256)), True)
    check("store address of quad 0x37 in slot 2", m.store_address(2, 0x37), 0x80 | 1 << 3 | 3)
    check("partition of quad 0x37", m.partition_of(0x37), 3)
    payload = m.export_payload([1, 2, 3, 4], [5, 6, 7, 8], 0xA, 1, 5, 3)
    check("export payload", payload, (4 << 96 | 3 << 64 | 2 << 32 | 1 | 8 << 152 | 7 << 144 | 6 << 136 | 5 << 128
                                      | 0xA << 160 | 1 << 164 | 5 << 165 | 3 << 168))
    check("command beat", m.command_beat(m.CLEAR, 3, 0xDEADBEEF), 0xDEADBEEF00000031)
    state = m.Context.from_registers(0x7B, 0x123456, 0xFEDCBA, 0xA5C3_0FFF, 0)
    check("context registers round trip", state.registers(), [0x7B, 0x123456, 0xFEDCBA, 0xA5C30FFF, 0])


def order_cases():
    write_all = [0x18 | 7, 0, 0xFFFFFF, 0, 0]
    top = m.TopModel()
    top.commit(0, write_all)
    top.clear(0, 0xFFFFFF00)
    top.allocate(0, 0x00, [0x3F000000] * 4, [0] * 4, 0xF, 0, 0)
    first = top.resolve(0)
    top.allocate(0, 0x00, [0x3E800000] * 4, [0] * 4, 0x1, 0, 0)
    top.clear(0, 0xFFFFFF00)
    second = top.resolve(0)
    check("first tile holds the first quad", m.unpack_words(first[0]), [0x80000000] * 4)
    check("next tile quad waits for the clear", m.unpack_words(second[0]), [0x40000000] + [0xFFFFFF00] * 3)
    check("invalidations per position", top.invalidations[(0, 0)], [0xF, 0x1])

    top = m.TopModel()
    top.clear(1, 0x80000000)
    top.allocate(1, 0x11, [0x3E800000] * 4, [0] * 4, 0xF, 0, 2)
    top.commit(2, write_all)
    top.allocate(1, 0x11, [0x3E800000] * 4, [0] * 4, 0xF, 0, 2)
    beats = top.resolve(1)
    check("quad before the commit keeps the reset state", top.invalidations.get((1, 0x11)), [0xF])
    check("quad after the commit uses the new state", m.unpack_words(beats[192]),
          [0x40000000] * 4)


def main():
    conversion_cases()
    stencil_op_cases()
    pixel_cases()
    format_cases()
    order_cases()
    print(f"{PASSED[0]} passed, {len(FAILURES)} failed")
    return 1 if FAILURES else 0


if __name__ == "__main__":
    sys.exit(main())

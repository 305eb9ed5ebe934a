#!/usr/bin/env python3
import sys

import atb_model as model
from atb_model import BF16

passed = 0
failed = 0


def show(value):
    if isinstance(value, int) and not isinstance(value, bool):
        return "0x%x" % value
    return str(value)


def check(name, got, expected):
    global passed, failed
    if got == expected:
        passed += 1
    else:
        failed += 1
        print("FAIL %s: got %s, expected %s" % (name, show(got), show(expected)))


def bf16_pairs(values):
    return [model.encode(n, e, BF16) if n else 0 for n, e in values]


def dot(q, k):
    return model.slice_sum(bf16_pairs(q) + [0] * (8 - len(q)), bf16_pairs(k) + [0] * (8 - len(k)))


# EXP2
check("exp2(0)", model.exp2(0x00000000), 0x3F80)
check("exp2(-0)", model.exp2(0x80000000), 0x3F80)
check("exp2(-1)", model.exp2(0xBF800000), 0x3F00)
check("exp2(1)", model.exp2(0x3F800000), 0x4000)
check("exp2(10)", model.exp2(0x41200000), 0x4480)
check("exp2(-126)", model.exp2(0xC2FC0000), 0x0080)
check("exp2(-127)", model.exp2(0xC2FE0000), 0x0000)
check("exp2(128)", model.exp2(0x43000000), 0x7F80)
check("exp2(-inf)", model.exp2(0xFF800000), 0x0000)
check("exp2(+inf)", model.exp2(0x7F800000), 0x7F80)
check("exp2(nan)", model.exp2(0x7FA00000), 0x7FC0)
check("exp2 table start", (model.EXP2_A[0], len(model.EXP2_A), len(model.EXP2_B), len(model.EXP2_C)), (1 << 20, 64, 64, 64))

# FP32 ADD
check("1 + 2^-24 ties to even", model.fp32_add(0x3F800000, 0x33800000), 0x3F800000)
check("1+2^-23 + 2^-24 ties to even", model.fp32_add(0x3F800001, 0x33800000), 0x3F800002)
check("1 + 2^-24 + sticky", model.fp32_add(0x3F800000, 0x33800001), 0x3F800001)
check("1 - 2^-25 ties to even", model.fp32_add(0x3F800000, 0xB3000000), 0x3F800000)
check("x - x is +0", model.fp32_add(0x3FC00000, 0xBFC00000), 0x00000000)
check("-0 + -0 is +0", model.fp32_add(0x80000000, 0x80000000), 0x00000000)
check("subnormal operands read as zero", model.fp32_add(0x3F800000, 0x007FFFFF), 0x3F800000)
check("subnormal result flushed", model.fp32_add(0x00C00000, 0x80800000), 0x00000000)
check("max + max overflows", model.fp32_add(0x7F7FFFFF, 0x7F7FFFFF), 0x7F800000)
check("-max - max overflows", model.fp32_add(0xFF7FFFFF, 0xFF7FFFFF), 0xFF800000)
check("inf - inf", model.fp32_add(0x7F800000, 0xFF800000), 0x7FC00000)
check("inf + finite", model.fp32_add(0xFF800000, 0x3F800000), 0xFF800000)
check("nan is canonical", model.fp32_add(0xFFFFFFFF, 0x3F800000), 0x7FC00000)
check("0 * inf", model.fp32_mul(0x00000000, 0x7F800000), 0x7FC00000)

# BF16 ROUNDING
check("bf16 1 + 2^-8 ties to even", model.encode((1 << 8) + 1, -8, BF16), 0x3F80)
check("bf16 1 + 3*2^-8 ties to even", model.encode((1 << 8) + 3, -8, BF16), 0x3F82)
check("bf16 carry out", model.encode((1 << 9) - 1, -8, BF16), 0x4000)

# SLICE SUMS
check("cancellation 2^-70", dot([(1, 0), (1, 0), (1, -35)], [(1, 0), (-1, 0), (1, -35)]), (0x1C800000, True, False))
check("1 + 2^-24 + 2^-80 - 2^-80", dot([(1, 0), (1, -12), (1, -40), (1, -40)], [(1, 0), (1, -12), (1, -40), (-1, -40)]),
      (0x3F800000, True, False))
check("1 + 3*2^-24 + 2^-80", dot([(1, 0), (3, -13), (1, -40)], [(1, 0), (1, -11), (1, -40)]), (0x3F800002, True, False))
check("1 + 3*2^-24 - 2^-80", dot([(1, 0), (3, -13), (1, -40)], [(1, 0), (1, -11), (-1, -40)]), (0x3F800001, True, False))
check("1 + 3*2^-24 tie", dot([(1, 0), (3, -13)], [(1, 0), (1, -11)]), (0x3F800002, False, False))
check("2^200 - 2^200 + 1", dot([(1, 100), (1, 0), (-1, 100)], [(1, 100), (1, 0), (1, 100)]), (0x3F800000, True, False))
check("2^127 + 2^127 overflows", dot([(1, 64), (1, 64)], [(1, 63), (1, 63)]), (0x7F800000, False, False))
check("inf and -inf", model.slice_sum([0x7F80, 0xFF80] + [0] * 6, [0x3F80, 0x3F80] + [0] * 6)[0], 0x7FC00000)
check("subnormal input", model.slice_sum([0x0001, 0x3F80] + [0] * 6, [0x7F00, 0x3F80] + [0] * 6)[0], 0x3F800000)

# SOFTMAX GRADIENT
p, ds, x = model.softmax_grad(0x00000000, 0x3F800000, model.encode(1, 0, model.FP32), 0x00000000, 0xBF800000)
check("p and ds at S = 0", (p, ds), (0x3F80, 0x4000))

# ONE PASS
seq = model.Sequence([], [], [], [], [], [])
for token in range(16):
    for matrix in (seq.q, seq.k, seq.v, seq.do):
        matrix.append([0xFFFF] * 64)
    seq.l.append(0xFFFFFFFF)
    seq.d.append(0xFFFFFFFF)
seq.q[0] = [0x3F80] + [0] * 63
seq.k[0] = [0] * 64
seq.v[0] = [0] * 64
seq.do[0] = [0] * 63 + [0x4000]
seq.l[0] = 0
seq.d[0] = 0xBF800000
seeds = [[0x80000000] * 64 for _ in range(16)]
result = model.run_pass(seq, 1, 0, 128, 0x3E38AA3B, seeds, seeds)
check("stream lengths", (len(result.kv), len(result.qd), len(result.ret)), (768, 264, 512))
check("padding NaN never reaches the output",
      sum(1 for beat in result.ret for m in range(4) if (beat >> (32 * m)) & 0x7F800000 == 0x7F800000), 0)
check("dK row 0 element 0", result.ret[0] & 0xFFFFFFFF, 0x3F800000)
check("dV row 0 element 63", result.ret[256 + 15] >> 96, 0x40000000)
check("-0 seed retires as +0", result.ret[1], 0)
check("pass without work", model.pass_geometry(100, 1, 256)[3] or model.pass_geometry(512, 1, 100)[3], False)
check("seeded pass 1 at W = 128", list(model.band(12, 1, model.pass_geometry(256, 1, 128)[1])), [4])

print("check_model: %d passed, %d failed" % (passed, failed))
sys.exit(1 if failed else 0)

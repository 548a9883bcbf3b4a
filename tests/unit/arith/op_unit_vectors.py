#!/usr/bin/env python3
import argparse

import numpy as np

CANONICAL_NAN = 0x7FC00000
MASK = 0xFFFFFFFF

OP_ADD = 0
OP_SMIN = 1
OP_SMAX = 2
OP_UMIN = 3
OP_UMAX = 4
OP_AND = 5
OP_OR = 6
OP_XOR = 7
OP_XCHG = 8
OP_FADD = 9
OP_FMIN = 10
OP_FMAX = 11
OP_CAS = 12


def is_nan(bits):
    return (bits >> 23) & 0xFF == 0xFF and bits & 0x7FFFFF != 0


def to_float(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def float_add(a, b):
    with np.errstate(over="ignore", invalid="ignore"):
        total = np.array([to_float(a) + to_float(b)], dtype=np.float32)
    bits = int(total.view(np.uint32)[0])
    return CANONICAL_NAN if is_nan(bits) else bits


def float_order(a, b, want_minimum):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    x = to_float(a)
    y = to_float(b)
    if x < y:
        return a if want_minimum else b
    if y < x:
        return b if want_minimum else a
    # equal values differ only in the sign of a zero
    negative = a if a >> 31 else b
    positive = b if a >> 31 else a
    return negative if want_minimum else positive


def signed(value):
    return value - (1 << 32) if value >> 31 else value


def expected(op, a, b, compare):
    if op == OP_ADD:
        return (a + b) & MASK
    if op == OP_SMIN:
        return a if signed(a) <= signed(b) else b
    if op == OP_SMAX:
        return a if signed(a) >= signed(b) else b
    if op == OP_UMIN:
        return min(a, b)
    if op == OP_UMAX:
        return max(a, b)
    if op == OP_AND:
        return a & b
    if op == OP_OR:
        return a | b
    if op == OP_XOR:
        return a ^ b
    if op == OP_XCHG:
        return b
    if op == OP_FADD:
        return float_add(a, b)
    if op == OP_FMIN:
        return float_order(a, b, True)
    if op == OP_FMAX:
        return float_order(a, b, False)
    if op == OP_CAS:
        return b if a == compare else a
    return a


def pack(sign, exponent, fraction):
    return (sign << 31) | (exponent << 23) | fraction


# Operands that single out special values and rounding boundaries.
CORNER_VALUES = [
    0x00000000, 0x80000000,                  # signed zeros
    0x00000001, 0x80000001, 0x007FFFFF,      # subnormals
    0x807FFFFF, 0x00400000, 0x00000002,
    0x00800000, 0x80800000, 0x00800001,      # smallest normals
    0x3F800000, 0xBF800000, 0x3F800001,      # around one
    0x3F7FFFFF, 0x33800000, 0x33800001,      # half an ulp of one
    0x34000000, 0xB3800000,
    0x7F7FFFFF, 0xFF7FFFFF, 0x7F7FFFFE,      # largest finite
    0x73800000, 0x73000000, 0x7F000000,
    0x7F800000, 0xFF800000,                  # infinities
    0x7FC00000, 0xFFC00000, 0x7F800001,      # NaNs
    0x7FBFFFFF, 0xFFFFFFFF,
    0x4B800000, 0xCB7FFFFF, 0x4B7FFFFF,
]


# a pair shaped to reach one adder path
def random_float_pair(rng):
    kind = rng.integers(8)
    a = int(rng.integers(1 << 32))
    if kind == 0:
        # any bit pattern
        b = int(rng.integers(1 << 32))
    elif kind == 1:
        # close exponents, opposite signs: cancellation
        exponent = int(rng.integers(0, 255))
        shift = int(rng.integers(0, 3))
        a = pack(int(rng.integers(2)), exponent, int(rng.integers(1 << 23)))
        b_exponent = min(254, max(0, exponent + shift - 1))
        b = pack(1 - (a >> 31), b_exponent, int(rng.integers(1 << 23)))
    elif kind == 2:
        # nearly equal opposite values: deep cancellation
        b = (a ^ 0x80000000) ^ int(rng.integers(1 << int(rng.integers(1, 24))))
    elif kind == 3:
        # subnormal and small normal operands
        a = pack(int(rng.integers(2)), int(rng.integers(0, 3)), int(rng.integers(1 << 23)))
        b = pack(int(rng.integers(2)), int(rng.integers(0, 3)), int(rng.integers(1 << 23)))
    elif kind == 4:
        # large operands: overflow to infinity
        a = pack(int(rng.integers(2)), int(rng.integers(250, 255)), int(rng.integers(1 << 23)))
        b = pack(a >> 31, int(rng.integers(220, 255)), int(rng.integers(1 << 23)))
    elif kind == 5:
        # ties: low bits of b land exactly on half an ulp
        exponent = int(rng.integers(30, 230))
        distance = int(rng.integers(23, 27))
        a = pack(int(rng.integers(2)), exponent, int(rng.integers(1 << 23)))
        b = pack(int(rng.integers(2)), exponent - distance, int(rng.integers(2)) << int(rng.integers(23)))
    elif kind == 6:
        # exponent distance across the alignment range
        exponent = int(rng.integers(1, 255))
        distance = int(rng.integers(0, 32))
        a = pack(int(rng.integers(2)), exponent, int(rng.integers(1 << 23)))
        b = pack(int(rng.integers(2)), max(0, exponent - distance), int(rng.integers(1 << 23)))
    else:
        # ordinary magnitudes
        a = pack(int(rng.integers(2)), int(rng.integers(100, 155)), int(rng.integers(1 << 23)))
        b = pack(int(rng.integers(2)), int(rng.integers(100, 155)), int(rng.integers(1 << 23)))
    if rng.integers(2):
        a, b = b, a
    return a, b


def random_integer(rng):
    kind = rng.integers(4)
    if kind == 0:
        return int(rng.integers(1 << 32))
    if kind == 1:
        return int(rng.choice([0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF, 0x80000001]))
    if kind == 2:
        return int(rng.integers(-16, 16)) & MASK
    return CORNER_VALUES[rng.integers(len(CORNER_VALUES))]


def main():
    parser = argparse.ArgumentParser(description="atu_op_unit vectors, expected results from numpy float32")
    parser.add_argument("output")
    parser.add_argument("--float-cases", type=int, default=150000)
    parser.add_argument("--cases-per-op", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    rng = np.random.default_rng(arguments.seed)
    vectors = []

    # every pair of corner values, for the FP32 ops
    for a in CORNER_VALUES:
        for b in CORNER_VALUES:
            for op in (OP_FADD, OP_FMIN, OP_FMAX):
                vectors.append((op, a, b, 0))

    # random FP32 adds
    for _ in range(arguments.float_cases):
        a, b = random_float_pair(rng)
        vectors.append((OP_FADD, a, b, 0))

    # every op code with integer and FP32 operands
    for op in range(16):
        for _ in range(arguments.cases_per_op):
            if rng.integers(2):
                a, b = random_float_pair(rng)
            else:
                a = random_integer(rng)
                b = random_integer(rng)
            compare = a if rng.integers(2) else random_integer(rng)
            vectors.append((op, a, b, compare))

    order = rng.permutation(len(vectors))
    with open(arguments.output, "w") as file:
        file.write(f"{len(vectors):x}\n")
        for index in order:
            op, a, b, compare = vectors[index]
            result = expected(op, a, b, compare)
            file.write(f"{op:x} {a:08x} {b:08x} {compare:08x} {result:08x}\n")


if __name__ == "__main__":
    main()

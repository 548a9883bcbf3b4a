#!/usr/bin/env python3
import argparse
import re

import numpy as np

from op_unit_vectors import (CORNER_VALUES, OP_CAS, OP_FADD, OP_FMAX, OP_FMIN,
                             OP_XCHG, expected, random_float_pair)

LANES = 16
INDEX_BITS = 10
MERGEABLE = set(range(8)) | {OP_FADD, OP_FMIN, OP_FMAX}
FLOAT_OPS = {OP_FADD, OP_FMIN, OP_FMAX}


def package_value(path, name):
    text = open(path).read()
    match = re.search(rf"localparam\s+int\s+{name}\s*=\s*([^;]+);", text)
    if not match:
        raise SystemExit(f"{name} not found in {path}")
    return match.group(1).strip()


# association of the specification: a, a+b, (a+b)+c, (a+b)+(c+d)
def group_sum(op, values):
    def combine(x, y):
        return expected(op, x, y, 0)
    if len(values) == 1:
        return values[0]
    if len(values) == 2:
        return combine(values[0], values[1])
    if len(values) == 3:
        return combine(combine(values[0], values[1]), values[2])
    return combine(combine(values[0], values[1]), combine(values[2], values[3]))


def random_operand(rng, op):
    if op in FLOAT_OPS:
        kind = rng.integers(10)
        if kind == 0:
            return CORNER_VALUES[rng.integers(len(CORNER_VALUES))]
        if kind < 4:
            return random_float_pair(rng)[0]
        # close magnitudes, so the association shows in the rounding
        sign = int(rng.integers(2))
        return (sign << 31) | (int(rng.integers(120, 135)) << 23) | int(rng.integers(1 << 23))
    return int(rng.integers(1 << 32))


def random_pass(rng, inputs, phase):
    # FP32 add is weighted up, since only its association is visible
    op = OP_FADD if rng.integers(4) == 0 else int(rng.integers(16))
    if op in (OP_XCHG, OP_CAS):
        returning = True
    else:
        returning = bool(rng.integers(2))

    # group sizes within the pass rules
    if returning:
        sizes = [int(rng.integers(2)), int(rng.integers(2))]
    else:
        total = inputs if rng.integers(2) else int(rng.integers(0, inputs + 1))
        first = int(rng.integers(0, total + 1))
        sizes = [first, total - first]
        if sum(sizes) == 0 and rng.integers(2):
            sizes[int(rng.integers(2))] = 1

    lanes = [int(x) for x in rng.permutation(LANES)]
    groups = [sorted(lanes[:sizes[0]]), sorted(lanes[sizes[0]:sizes[0] + sizes[1]])]

    index = [int(rng.integers(1 << INDEX_BITS)) for _ in range(LANES)]
    operand = [random_operand(rng, op) for _ in range(LANES)]
    compare = [int(rng.integers(1 << 32)) for _ in range(LANES)]
    select = 0
    for bank in range(2):
        dword = (int(rng.integers(1 << INDEX_BITS)) & ~1) | phase
        for lane in groups[bank]:
            index[lane] = dword
            select |= 1 << (bank * LANES + lane)

    return {
        "valid": 1, "op": op, "return": int(returning), "select": select,
        "index": index, "operand": operand, "compare": compare, "groups": groups,
    }


def idle(rng):
    # selects are left random to show that an invalid cycle is ignored
    return {
        "valid": 0, "op": int(rng.integers(16)), "return": int(rng.integers(2)),
        "select": int(rng.integers(1 << (2 * LANES))),
        "index": [int(rng.integers(1 << INDEX_BITS)) for _ in range(LANES)],
        "operand": [int(rng.integers(1 << 32)) for _ in range(LANES)],
        "compare": [int(rng.integers(1 << 32)) for _ in range(LANES)],
        "groups": [[], []],
    }


def pack(words, bits):
    value = 0
    for position, word in enumerate(words):
        value |= word << (position * bits)
    return value


# fields seen at the output for one pass, and a mask of the checked ones
def expectation(step):
    if step is None or not step["valid"]:
        return 0, 0, 0, 0, 0, 0, 0, 0, 0, 0
    op = step["op"]
    bank_valid = 0
    index = 0
    value = 0
    compare = 0
    lane = 0
    check = 0
    for bank, group in enumerate(step["groups"]):
        if not group:
            continue
        bank_valid |= 1 << bank
        first = group[0]
        index |= step["index"][first] << (bank * INDEX_BITS)
        lane |= first << (bank * 4)
        values = [step["operand"][k] for k in group]
        if op in MERGEABLE or len(group) == 1:
            value |= group_sum(op, values) << (bank * 32)
            check |= 1 << bank
        if op == OP_CAS:
            compare |= step["compare"][first] << (bank * 32)
            check |= 4 << bank
    return (1, step["phase"], op, step["return"], bank_valid, index, value, compare, lane, check)


def main():
    parser = argparse.ArgumentParser(description="atu_reduce vectors, expected sums from numpy float32")
    parser.add_argument("output")
    parser.add_argument("--package", required=True)
    parser.add_argument("--cycles", type=int, default=60000)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    inputs = int(package_value(arguments.package, "TREE_INPUTS"))
    stages = 2 if inputs <= 2 else 4
    rng = np.random.default_rng(arguments.seed)

    # reset at the start and once in mid-traffic
    resets = set(range(4))
    middle = arguments.cycles // 2
    resets |= set(range(middle, middle + 3))

    steps = []
    for cycle in range(arguments.cycles):
        phase = cycle & 1
        step = random_pass(rng, inputs, phase) if rng.integers(8) else idle(rng)
        step["phase"] = phase
        step["reset"] = cycle in resets
        steps.append(step)

    # a pass reaches the output only if no reset edge falls on its way
    with open(arguments.output, "w") as file:
        file.write(f"{arguments.cycles:x} {inputs:x}\n")
        for cycle, step in enumerate(steps):
            source = cycle - stages - 1
            shown = None
            if source >= 0 and not any(steps[k]["reset"] for k in range(source, cycle)):
                shown = steps[source]
            fields = [
                int(step["reset"]),
                step["valid"], step["phase"], step["op"], step["return"], step["select"],
                pack(step["index"], INDEX_BITS), pack(step["operand"], 32), pack(step["compare"], 32),
            ]
            fields += list(expectation(shown))
            file.write(" ".join(f"{field:x}" for field in fields) + "\n")


if __name__ == "__main__":
    main()

import pathlib
import random
import struct
import sys

import numpy as np
import pytest

MODEL = pathlib.Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL))

import atu_model  # noqa: E402
import gen_cases  # noqa: E402
from atu_model import (  # noqa: E402
    ADD, CAS, FADD, FMAX, FMIN, LOAD, SMIN, UMAX, XCHG, XOR, AtuModel, Request, fp_add, fp_max, fp_min,
)


def bits(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def value(word):
    return struct.unpack("<f", struct.pack("<I", word))[0]


def request(op, returning, lanes, operands, compares=None):
    """lanes maps lane number to byte address."""
    mask = 0
    addresses = [0] * 16
    values = [0] * 16
    for k, address in lanes.items():
        mask |= 1 << k
        addresses[k] = address
        values[k] = operands[k]
    compare_values = [0] * 16
    for k, compare in (compares or {}).items():
        compare_values[k] = compare
    return Request(op, returning, mask, addresses, values, compare_values)


def one_word(op, returning, operands, address=0x40):
    return request(op, returning, {k: address for k in range(len(operands))}, dict(enumerate(operands)))


def numpy_add(a, b):
    pair = np.array([a, b], dtype=np.uint32).view(np.float32)
    with np.errstate(all="ignore"):
        total = np.float32(pair[0] + pair[1])
    result = int(np.array([total], dtype=np.float32).view(np.uint32)[0])
    if np.isnan(total):
        return atu_model.CANONICAL_NAN
    return result


# FP32 ADD

@pytest.mark.parametrize("a, b, expected", [
    (bits(1.0), bits(2.0 ** -24), bits(1.0)),
    (0x3F800001, bits(2.0 ** -24), 0x3F800002),
    (0x00000001, 0x00000001, 0x00000002),
    (0x007FFFFF, 0x00000001, 0x00800000),
    (0x00800000, 0x80000001, 0x007FFFFF),
    (bits(3.5), bits(-3.5), 0x00000000),
    (0x80000000, 0x80000000, 0x80000000),
    (0x80000000, 0x00000000, 0x00000000),
    (0x7F7FFFFF, 0x7F7FFFFF, 0x7F800000),
    (0x7F7FFFFF, 0x73000000, 0x7F800000),
    (0x7F7FFFFF, 0x72800000, 0x7F7FFFFF),
    (0x7F800000, 0xFF800000, 0x7FC00000),
    (0xFF800000, 0x7F7FFFFF, 0xFF800000),
    (0x7FC00001, bits(1.0), 0x7FC00000),
    (bits(1.0), 0xFFFFFFFF, 0x7FC00000),
    (bits(1.0), 0x7F800001, 0x7FC00000),
])
def test_fp_add_cases(a, b, expected):
    assert fp_add(a, b) == expected
    assert fp_add(b, a) == expected


def test_fp_add_matches_hardware_float():
    rng = random.Random(17)
    for _ in range(20000):
        a = rng.getrandbits(32)
        b = rng.getrandbits(32)
        if rng.random() < 0.5:
            b = (b & 0x807FFFFF) | (((a >> 23) & 0xFF) + rng.randrange(-30, 31)) % 256 << 23
        assert fp_add(a, b) == numpy_add(a, b), (hex(a), hex(b))


def test_fp_min_max_order_zeros_and_nan():
    assert fp_min(0x00000000, 0x80000000) == 0x80000000
    assert fp_min(0x80000000, 0x00000000) == 0x80000000
    assert fp_max(0x80000000, 0x00000000) == 0x00000000
    assert fp_max(0xFF800000, 0x80000001) == 0x80000001
    assert fp_min(bits(-1.0), bits(-2.0)) == bits(-2.0)
    assert fp_min(bits(1.0), 0x7FC00000) == 0x7FC00000
    assert fp_max(0xFFC00001, bits(1.0)) == 0x7FC00000


# ASSOCIATION OF NON-RETURNING FP32 ADD

def test_four_lanes_use_tree_association():
    operands = [bits(16777216.0), bits(1.0), bits(1.0), bits(1.0)]

    model = AtuModel(tree_inputs=4)
    model.write(0x10, 0)
    model.apply(one_word(FADD, False, operands))
    assert value(model.read(0x10)) == 16777218.0

    model = AtuModel(tree_inputs=4)
    model.write(0x10, 0)
    returned = model.apply(one_word(FADD, True, operands))
    assert [returned[k] for k in range(4)] == [0, bits(16777216.0), bits(16777216.0), bits(16777216.0)]
    assert value(model.read(0x10)) == 16777216.0


@pytest.mark.parametrize("tree_inputs, expected", [
    (1, 16777216.0),
    (2, 16777218.0),
    (3, 16777216.0),
    (4, 16777218.0),
])
def test_tree_inputs_set_the_groups(tree_inputs, expected):
    model = AtuModel(tree_inputs=tree_inputs)
    model.write(0x10, 0)
    model.apply(one_word(FADD, False, [bits(16777216.0), bits(1.0), bits(1.0), bits(1.0)]))
    assert value(model.read(0x10)) == expected


def test_sixteen_lanes_apply_four_groups_in_order():
    operands = [bits(16777216.0 if k % 4 == 0 else 1.0) for k in range(16)]
    model = AtuModel()
    model.write(0x10, 0)
    model.apply(one_word(FADD, False, operands))
    group = 16777218.0
    total = np.float32(0.0)
    for _ in range(4):
        total = np.float32(total + np.float32(group))
    assert value(model.read(0x10)) == float(total) == 67108872.0


def test_two_dwords_of_one_partition_have_one_result():
    # dwords 0 and 1 are banks 0 and 1 of partition 0; each gets its own lanes in lane order
    first = [bits(1.0), bits(2.0 ** 24), bits(1.0), bits(1.0), bits(1.0)]
    second = [bits(2.0 ** 24), bits(1.0), bits(1.0), bits(-(2.0 ** 24)), bits(1.0)]
    lanes = {}
    operands = {}
    for k in range(10):
        lanes[k] = 0x0 if k % 2 == 0 else 0x4
        operands[k] = first[k // 2] if k % 2 == 0 else second[k // 2]

    model = AtuModel()
    model.write(0, 0)
    model.write(1, 0)
    model.apply(request(FADD, False, lanes, operands))

    # ((1 + 2^24) + (1 + 1)) + 1 and ((2^24 + 1) + (1 - 2^24)) + 1
    assert value(model.read(0)) == 16777220.0
    assert value(model.read(1)) == 2.0

    separate = AtuModel()
    separate.write(0, 0)
    separate.write(1, 0)
    separate.apply(one_word(FADD, False, first, address=0x0))
    separate.apply(one_word(FADD, False, second, address=0x4))
    assert (separate.read(0), separate.read(1)) == (model.read(0), model.read(1))


def test_lanes_of_other_dwords_do_not_split_a_group():
    model = AtuModel()
    model.write(0, 0)
    model.write(1, 0)
    lanes = {0: 0x0, 1: 0x4, 2: 0x0, 3: 0x4, 4: 0x0, 5: 0x0}
    operands = {0: bits(16777216.0), 1: bits(5.0), 2: bits(1.0), 3: bits(5.0), 4: bits(1.0), 5: bits(1.0)}
    model.apply(request(FADD, False, lanes, operands))
    assert value(model.read(0)) == 16777218.0
    assert value(model.read(1)) == 10.0


# OTHER OPERATIONS

def test_returning_lanes_apply_in_lane_order():
    model = AtuModel()
    model.write(0x10, 5)
    returned = model.apply(one_word(ADD, True, [1, 2, 3]))
    assert returned == {0: 5, 1: 6, 2: 8}
    assert model.read(0x10) == 11


def test_integer_ops():
    model = AtuModel()
    model.write(0x10, 0xFFFFFFFE)
    model.apply(one_word(ADD, False, [3]))
    assert model.read(0x10) == 1
    model.apply(one_word(SMIN, False, [0x80000000, 5]))
    assert model.read(0x10) == 0x80000000
    model.apply(one_word(UMAX, False, [7]))
    assert model.read(0x10) == 0x80000000
    model.apply(one_word(XOR, False, [0xFF, 0x0F]))
    assert model.read(0x10) == 0x800000F0


def test_exchange_and_compare_and_swap():
    model = AtuModel()
    returned = model.apply(one_word(XCHG, False, [7, 8]))
    assert returned == {0: None, 1: 7}
    assert model.read(0x10) == 8

    swap = request(CAS, True, {0: 0x40, 1: 0x40, 2: 0x40}, {0: 9, 1: 10, 2: 11}, {0: 8, 1: 8, 2: 9})
    assert model.apply(swap) == {0: 8, 1: 9, 2: 9}
    assert model.read(0x10) == 11


def test_fp_min_max_ops():
    model = AtuModel()
    model.write(0x10, 0x00000000)
    model.apply(one_word(FMIN, False, [0x80000000]))
    assert model.read(0x10) == 0x80000000
    model.apply(one_word(FMAX, False, [bits(2.0), 0x7FC00001, bits(1.0)]))
    assert model.read(0x10) == 0x7FC00000


def test_load_and_empty_requests():
    model = AtuModel()
    model.write(0x10, 42)
    assert model.apply(one_word(LOAD, True, [1, 2])) == {0: 42, 1: 42}
    assert model.apply(one_word(LOAD + 2, False, [1])) is None
    assert model.read(0x10) == 42
    assert model.apply(request(ADD, True, {}, {})) == {}
    assert model.apply(request(CAS, False, {}, {})) == {}
    assert model.apply(request(ADD, False, {}, {})) is None


def test_unknown_values_and_reset():
    model = AtuModel()
    assert model.apply(one_word(ADD, True, [1])) == {0: None}
    model.apply(one_word(XCHG, True, [3]))
    model.write(0x10 ^ 0x20, 4)
    model.forget_rows([0x10])
    assert model.read(0x10) is None
    assert model.read(0x10 ^ 0x20) is None


def test_address_low_bits_are_ignored():
    model = AtuModel()
    model.write(0x10, 0)
    model.apply(request(ADD, False, {0: 0x40, 1: 0x41, 2: 0x42, 3: 0x43}, {0: 1, 1: 2, 2: 3, 3: 4}))
    assert model.read(0x10) == 10


# GENERATED VECTORS

def test_workload_generator_gives_spread_requests():
    for request_ in gen_cases.workload_requests(50, gen_cases.WORKLOAD_SEED):
        banks = {atu_model.bank_of(atu_model.dword_of(a)) for a in request_.addresses}
        assert banks == set(range(16))


def test_committed_vectors_are_current(tmp_path):
    committed = MODEL.parent / "tests" / "cases"
    for build in gen_cases.TESTS:
        build().write(tmp_path)
    for generated in sorted(tmp_path.iterdir()):
        assert (committed / generated.name).read_text() == generated.read_text(), generated.name

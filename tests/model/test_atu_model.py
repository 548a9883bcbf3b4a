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
    ADD, CAS, FADD, FMAX, FMIN, LOAD, SMIN, UMAX, XCHG, XOR, AtuModel, Request, bank_of, dword_of, fp_add,
    fp_max, fp_min,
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

TREE_INPUTS = gen_cases.TREE_INPUTS


def f32(word):
    return np.array([word], dtype=np.uint32).view(np.float32)[0]


def fp_add_groups(old, operands, tree_inputs):
    """One dword's non-returning FP32 add as the association rule writes it, in numpy binary32."""
    total = f32(old)
    for start in range(0, len(operands), tree_inputs):
        a = [f32(word) for word in operands[start:start + tree_inputs]]
        if len(a) == 1:
            group = a[0]
        elif len(a) == 2:
            group = a[0] + a[1]
        elif len(a) == 3:
            group = (a[0] + a[1]) + a[2]
        else:
            group = (a[0] + a[1]) + (a[2] + a[3])
        total = np.float32(total + group)
    return int(np.array([total], dtype=np.float32).view(np.uint32)[0])


def test_four_lanes_use_tree_association():
    operands = [bits(16777216.0), bits(1.0), bits(1.0), bits(1.0)]

    model = AtuModel(4)
    model.write(0x10, 0)
    model.apply(one_word(FADD, False, operands))
    assert value(model.read(0x10)) == 16777218.0

    model = AtuModel(4)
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
    model = AtuModel(tree_inputs)
    model.write(0x10, 0)
    model.apply(one_word(FADD, False, [bits(16777216.0), bits(1.0), bits(1.0), bits(1.0)]))
    assert value(model.read(0x10)) == expected


@pytest.mark.parametrize("tree_inputs, expected", [(2, 16777216.0), (3, 16777218.0), (4, 16777218.0)])
def test_groups_of_two_apply_one_at_a_time(tree_inputs, expected):
    model = AtuModel(tree_inputs)
    model.write(0x10, bits(16777216.0))
    model.apply(one_word(FADD, False, [bits(1.0), 0x80000000, bits(1.0), 0x80000000]))
    assert value(model.read(0x10)) == expected


def test_sixteen_lanes_apply_four_groups_in_order():
    operands = [bits(16777216.0 if k % 4 == 0 else 1.0) for k in range(16)]
    model = AtuModel(4)
    model.write(0x10, 0)
    model.apply(one_word(FADD, False, operands))
    group = 16777218.0
    total = np.float32(0.0)
    for _ in range(4):
        total = np.float32(total + np.float32(group))
    assert value(model.read(0x10)) == float(total) == 67108872.0


@pytest.mark.parametrize("tree_inputs", [2, 3, 4])
def test_random_lanes_follow_the_association(tree_inputs):
    rng = random.Random(tree_inputs)
    for _ in range(300):
        count = rng.randrange(1, 17)
        operands = [(rng.getrandbits(1) << 31) | (rng.randrange(100, 150) << 23) | rng.getrandbits(23)
                    for _ in range(count)]
        old = (rng.getrandbits(1) << 31) | (rng.randrange(100, 150) << 23) | rng.getrandbits(23)
        model = AtuModel(tree_inputs)
        model.write(0x10, old)
        model.apply(one_word(FADD, False, operands))
        assert model.read(0x10) == fp_add_groups(old, operands, tree_inputs)


@pytest.mark.parametrize("tree_inputs", [2, 3, 4])
def test_two_dwords_of_one_partition_have_one_result(tree_inputs):
    # dwords 0 and 1 are banks 0 and 1 of partition 0; each gets its own lanes in lane order
    first = [bits(1.0), bits(2.0 ** 24), bits(1.0), bits(1.0), bits(1.0)]
    second = [bits(2.0 ** 24), bits(1.0), bits(1.0), bits(-(2.0 ** 24)), bits(1.0)]
    lanes = {}
    operands = {}
    for k in range(10):
        lanes[k] = 0x0 if k % 2 == 0 else 0x4
        operands[k] = first[k // 2] if k % 2 == 0 else second[k // 2]

    model = AtuModel(tree_inputs)
    model.write(0, 0)
    model.write(1, 0)
    model.apply(request(FADD, False, lanes, operands))
    assert model.read(0) == fp_add_groups(0, first, tree_inputs)
    assert model.read(1) == fp_add_groups(0, second, tree_inputs)

    separate = AtuModel(tree_inputs)
    separate.write(0, 0)
    separate.write(1, 0)
    separate.apply(one_word(FADD, False, first, address=0x0))
    separate.apply(one_word(FADD, False, second, address=0x4))
    assert (separate.read(0), separate.read(1)) == (model.read(0), model.read(1))


def test_two_dwords_with_four_inputs():
    # ((1 + 2^24) + (1 + 1)) + 1 and ((2^24 + 1) + (1 - 2^24)) + 1
    first = [bits(1.0), bits(2.0 ** 24), bits(1.0), bits(1.0), bits(1.0)]
    second = [bits(2.0 ** 24), bits(1.0), bits(1.0), bits(-(2.0 ** 24)), bits(1.0)]
    assert value(fp_add_groups(0, first, 4)) == 16777220.0
    assert value(fp_add_groups(0, second, 4)) == 2.0


@pytest.mark.parametrize("tree_inputs", [2, 3, 4])
def test_lanes_of_other_dwords_do_not_split_a_group(tree_inputs):
    model = AtuModel(tree_inputs)
    model.write(0, 0)
    model.write(1, 0)
    lanes = {0: 0x0, 1: 0x4, 2: 0x0, 3: 0x4, 4: 0x0, 5: 0x0}
    operands = {0: bits(16777216.0), 1: bits(5.0), 2: bits(1.0), 3: bits(5.0), 4: bits(1.0), 5: bits(1.0)}
    model.apply(request(FADD, False, lanes, operands))
    assert model.read(0) == fp_add_groups(0, [operands[k] for k in (0, 2, 4, 5)], tree_inputs)
    assert value(model.read(1)) == 10.0


# OTHER OPERATIONS

def test_returning_lanes_apply_in_lane_order():
    model = AtuModel(TREE_INPUTS)
    model.write(0x10, 5)
    returned = model.apply(one_word(ADD, True, [1, 2, 3]))
    assert returned == {0: 5, 1: 6, 2: 8}
    assert model.read(0x10) == 11


def test_integer_ops():
    model = AtuModel(TREE_INPUTS)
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
    model = AtuModel(TREE_INPUTS)
    returned = model.apply(one_word(XCHG, False, [7, 8]))
    assert returned == {0: None, 1: 7}
    assert model.read(0x10) == 8

    swap = request(CAS, True, {0: 0x40, 1: 0x40, 2: 0x40}, {0: 9, 1: 10, 2: 11}, {0: 8, 1: 8, 2: 9})
    assert model.apply(swap) == {0: 8, 1: 9, 2: 9}
    assert model.read(0x10) == 11


def test_fp_min_max_ops():
    model = AtuModel(TREE_INPUTS)
    model.write(0x10, 0x00000000)
    model.apply(one_word(FMIN, False, [0x80000000]))
    assert model.read(0x10) == 0x80000000
    model.apply(one_word(FMAX, False, [bits(2.0), 0x7FC00001, bits(1.0)]))
    assert model.read(0x10) == 0x7FC00000


def test_load_and_empty_requests():
    model = AtuModel(TREE_INPUTS)
    model.write(0x10, 42)
    assert model.apply(one_word(LOAD, True, [1, 2])) == {0: 42, 1: 42}
    assert model.apply(one_word(LOAD + 2, False, [1])) is None
    assert model.read(0x10) == 42
    assert model.apply(request(ADD, True, {}, {})) == {}
    assert model.apply(request(CAS, False, {}, {})) == {}
    assert model.apply(request(ADD, False, {}, {})) is None


def test_unknown_values_and_reset():
    model = AtuModel(TREE_INPUTS)
    assert model.apply(one_word(ADD, True, [1])) == {0: None}
    model.apply(one_word(XCHG, True, [3]))
    model.write(0x10 ^ 0x20, 4)
    model.forget_rows([0x10])
    assert model.read(0x10) is None
    assert model.read(0x10 ^ 0x20) is None


def test_address_low_bits_are_ignored():
    model = AtuModel(TREE_INPUTS)
    model.write(0x10, 0)
    model.apply(request(ADD, False, {0: 0x40, 1: 0x41, 2: 0x42, 3: 0x43}, {0: 1, 1: 2, 2: 3, 3: 4}))
    assert model.read(0x10) == 10


# GENERATED VECTORS

def test_tree_inputs_come_from_the_package(tmp_path):
    assert 2 <= gen_cases.package_tree_inputs() <= 4
    package = tmp_path / "atu_pkg.sv"
    package.write_text("package atu_pkg;\n  localparam int TREE_INPUTS = 3;\nendpackage\n")
    assert gen_cases.package_tree_inputs(package) == 3
    for text in ("  localparam int TREE_LEVELS = 2;\n",
                 "  localparam int TREE_INPUTS = 5;\n",
                 "  localparam int TREE_INPUTS = 2;\n  localparam int TREE_INPUTS = 4;\n"):
        package.write_text(text)
        with pytest.raises(RuntimeError):
            gen_cases.package_tree_inputs(package)


def test_vectors_name_their_tree_inputs():
    for path in (MODEL.parent / "tests" / "cases").glob("*_req.hex"):
        words = [line for line in path.read_text().splitlines() if not line.startswith("//")]
        assert int(words[1], 16) == TREE_INPUTS, path.name

def test_workload_generator_gives_spread_requests():
    for request_ in gen_cases.workload_requests(50, gen_cases.WORKLOAD_SEED):
        banks = {atu_model.bank_of(atu_model.dword_of(a)) for a in request_.addresses}
        assert banks == set(range(16))


def test_alternating_block_takes_turns_at_spread_addresses():
    requests = list(gen_cases.workload_requests(6, gen_cases.ALTERNATING_SEED, gen_cases.ALTERNATING))
    assert [r.op for r in requests] == [FADD, ADD] * 3
    for request_ in requests:
        assert {atu_model.bank_of(atu_model.dword_of(a)) for a in request_.addresses} == set(range(16))


def exponent(word):
    return (word >> 23) & 0xFF


def test_add_pairs_cancel_with_every_shift():
    shifts = set()
    subnormal = set()
    for a, b in gen_cases.add_pairs(random.Random(4)):
        total = fp_add(a, b)
        if (a ^ b) >> 31 and 0 < exponent(a) < 255 and 0 < exponent(b) < 255:
            if exponent(total) > 0:
                shifts.add(max(exponent(a), exponent(b)) - exponent(total))
            elif total & 0x7FFFFFFF:
                subnormal.add(max(exponent(a), exponent(b)))
    assert set(range(25)) <= shifts
    assert set(range(1, 24)) <= subnormal


def test_sticky_pairs_round_on_the_lost_bit():
    rng = random.Random(1)
    for distance in range(4, 25):
        for lost in range(distance - 3):
            a, b = gen_cases.sticky_pair(rng, distance, lost)
            big, small = (a, b) if exponent(a) > exponent(b) else (b, a)
            assert exponent(big) - exponent(small) == distance
            assert small >> lost & 1
            assert fp_add(big, small) != fp_add(big, small & ~(1 << lost))


def test_order_pairs_differ_first_in_every_bit():
    found = set()
    for a, b in gen_cases.order_pairs(random.Random(4)):
        if a >> 31 == b >> 31 and a != b:
            found.add(((a ^ b).bit_length() - 1, a >> 31, a > b))
    wanted = {(bit, sign, first_higher) for bit in range(31) for sign in (0, 1) for first_higher in (False, True)}
    assert wanted <= found


def test_nan_edges_reach_every_bit_of_the_nan_test_on_either_side():
    found = set()
    for first, second in gen_cases.nan_edges(random.Random(4)):
        for side, word in enumerate((first, second)):
            missing = ~exponent(word) & 0xFF
            if bin(missing).count("1") == 1:
                found.add((side, "exponent", missing.bit_length() - 1))
            elif bin(word & 0x7FFFFF).count("1") == 1:
                found.add((side, "fraction", (word & 0x7FFFFF).bit_length() - 1))
    wanted = {(side, "exponent", bit) for side in (0, 1) for bit in range(8)}
    wanted |= {(side, "fraction", bit) for side in (0, 1) for bit in range(23)}
    assert wanted <= found


def place_of_group(tree_inputs, bank, size, other_size):
    """Tree inputs of a bank's group by the compaction rule: "low" from input 0, "high" on the top inputs."""
    if size + other_size > tree_inputs:
        return "low"
    if size > other_size or (size == other_size and bank % 2 == 0):
        return "low"
    return "high"


def places_of_pairs(case):
    """Operand pairs of FP requests: per bank in returning form, and per partition at each place in the tree.

    Places are the first-level pair nodes ("low" on inputs 0 and 1, "high" on
    inputs 2 and 3), the second-level node ("join", a three-lane group with a
    neutral middle lane) and a lone lane of each bank that meets its dword at
    the ALU ("single 0", "single 1") while the other bank also has one lane.
    """
    model = AtuModel(case.tree_inputs)
    banks = {}
    places = {}
    for _, _, _, request_ in case.records:
        if request_.op in (FADD, FMIN, FMAX) and request_.returns:
            for lane in request_.lanes:
                target = dword_of(request_.addresses[lane])
                banks.setdefault(bank_of(target), set()).add((model.read(target), request_.operands[lane]))
        elif request_.op in (FADD, FMIN, FMAX):
            groups = {}
            targets = {}
            for lane in request_.lanes:
                target = dword_of(request_.addresses[lane])
                groups.setdefault(bank_of(target), []).append(request_.operands[lane])
                targets[bank_of(target)] = target
            for bank, group in groups.items():
                partition = bank // 2
                other = groups.get(bank ^ 1, [])
                if len(group) == 2:
                    place = place_of_group(case.tree_inputs, bank, 2, len(other))
                    places.setdefault((partition, place), set()).add(tuple(group))
                if len(group) == 3 and group[1] == gen_cases.NEUTRAL[request_.op]:
                    places.setdefault((partition, "join"), set()).add((group[0], group[2]))
                if len(group) == 1 and len(other) == 1:
                    pair = (model.read(targets[bank]), group[0])
                    places.setdefault((partition, f"single {bank % 2}"), set()).add(pair)
        model.apply(request_)
    return banks, places


@pytest.mark.parametrize("tree_inputs, nodes", [
    (2, ("low",)),
    (3, ("low", "join")),
    (4, ("low", "high", "join")),
])
def test_rounding_run_puts_every_pair_on_every_bank_and_tree_node(tree_inputs, nodes):
    case = gen_cases.rounding(tree_inputs)
    banks, places = places_of_pairs(case)
    rng = random.Random(4)
    adds = set(gen_cases.add_pairs(rng))
    orders = set(gen_cases.order_pairs(rng))
    for pairs in (adds, orders):
        for bank in range(16):
            assert pairs <= banks[bank]
        for partition in range(8):
            for place in nodes + ("single 0", "single 1"):
                assert pairs <= places[(partition, place)], (partition, place)


@pytest.mark.parametrize("tree_inputs", [2, 4])
def test_group_sweep_places_every_size_pair_in_each_byte(tree_inputs):
    seen = set()
    for _, _, _, request_ in gen_cases.mixed(tree_inputs).records:
        if request_.returns:
            continue
        lanes = {}
        targets = {}
        for lane in request_.lanes:
            target = dword_of(request_.addresses[lane])
            lanes.setdefault(bank_of(target), []).append(lane)
            targets.setdefault(bank_of(target), set()).add(target)
        if any(len(words) > 1 for words in targets.values()):
            continue
        for partition in range(8):
            low = lanes.get(2 * partition, [])
            high = lanes.get(2 * partition + 1, [])
            halves = {lane // 8 for lane in low + high}
            if len(halves) == 1:
                seen.add((partition, len(low), len(high), halves.pop()))
    for partition in range(8):
        for low in range(tree_inputs + 1):
            for high in range(tree_inputs + 1 - low):
                if low + high:
                    assert {(partition, low, high, 0), (partition, low, high, 1)} <= seen


@pytest.mark.parametrize("tree_inputs", [2, 4])
def test_group_sweep_leads_oversized_groups_with_every_lane_pair(tree_inputs):
    seen = set()
    for _, _, _, request_ in gen_cases.mixed(tree_inputs).records:
        if request_.returns or request_.op not in (ADD, FADD, XOR):
            continue
        groups = {}
        for lane in request_.lanes:
            groups.setdefault(dword_of(request_.addresses[lane]), []).append(lane)
        for first, first_lanes in groups.items():
            for second, second_lanes in groups.items():
                same_partition = bank_of(first) // 2 == bank_of(second) // 2 and first & 1 == 0 and second & 1
                same_macro = atu_model.macro_of(first) == atu_model.macro_of(second)
                if same_partition and same_macro and len(first_lanes) + len(second_lanes) > tree_inputs:
                    seen.add((min(first_lanes), min(second_lanes)))
    wanted = {(j, k) for j in range(16) for k in range(16) if j != k and 16 - min(j, k) >= tree_inputs + 1}
    assert wanted <= seen


def test_core_reset_run_keeps_untouched_rows_known():
    case = gen_cases.core_reset(TREE_INPUTS)
    kept = [gen_cases.dword(bank, macro, half, row) for bank in range(16) for macro in (0, 1) for half in (0, 1)
            for row in (0, 255)]
    assert all(case.model.read(target) is not None for target in kept)


def test_core_reset_run_has_short_resets_in_traffic():
    lengths = set()
    for flags, reset, gap, request_ in gen_cases.core_reset(TREE_INPUTS).records:
        if reset and not flags & gen_cases.QUIET:
            lengths.add(reset)
    assert {1, 2, 3, gen_cases.RESET_CYCLES} <= lengths


def places_of_lanes(request_):
    """bank: [(macro, half, row)] of a request's lanes in lane order."""
    places = {}
    for lane in request_.lanes:
        target = dword_of(request_.addresses[lane])
        places.setdefault(bank_of(target), []).append(
            (atu_model.macro_of(target), atu_model.half_of(target), atu_model.row_of(target)))
    return places


def test_latency_run_has_empty_exchanges_in_each_phase():
    records = gen_cases.latency(TREE_INPUTS).records
    alone = 0
    between = set()
    for number in range(1, len(records) - 1):
        flags, _, gap, request_ = records[number]
        if request_.op != XCHG or request_.mask:
            continue
        _, _, previous_gap, previous = records[number - 1]
        _, _, next_gap, following = records[number + 1]
        if previous.op == XCHG and not previous.mask and gap == previous_gap == 30 and flags & gen_cases.MEASURE:
            alone += 1
        lanes = places_of_lanes(previous)
        if previous.returns and following.returns and gap == next_gap == 0 and len(previous.lanes) == 1:
            (macro, _, _), = next(iter(lanes.values()))
            if dword_of(previous.addresses[previous.lanes[0]]) in {dword_of(a) for a in following.addresses}:
                between.add(macro)
    assert alone >= 1
    assert between == {0, 1}


def test_halves_run_has_forwarding_sequences_on_every_bank():
    records = gen_cases.halves(TREE_INPUTS).records
    lanes = [places_of_lanes(record[3]) for record in records]
    gaps = [record[2] for record in records]
    seen = set()
    for number in range(len(records) - 1):
        for bank in range(16):
            first = lanes[number].get(bank, [])
            after = lanes[number + 1].get(bank, [])
            if len(first) != 1:
                continue
            macro, half, row = first[0]
            if gaps[number + 1] == 3 and len(after) == 1 and after[0][0::2] == (macro, row):
                seen.add((bank, macro, "x gap x", None))
            if number + 2 == len(records) or gaps[number + 1] or gaps[number + 2]:
                continue
            last = lanes[number + 2].get(bank, [])
            if len(last) != 1 or last[0][0::2] != (macro, row):
                continue
            same = [place for place in after if place[0] == macro]
            other = [place for place in after if place[0] != macro]
            halves = (half, same[0][1] if same else None, last[0][1])
            if len(same) == 1 and same[0][2] != row and not other:
                seen.add((bank, macro, "x y x", halves))
            if not same and len(other) == 2:
                seen.add((bank, macro, "x none x", None))
            if len(same) == 1 and same[0][2] != row and len(other) == 1:
                seen.add((bank, macro, "x y x and other macro", halves))
    for macro in (0, 1):
        for bank in range(16):
            assert (bank, macro, "x y x", (1, 1, 0)) in seen
            assert (bank, macro, "x gap x", None) in seen
            assert {(bank, macro, "x y x", (h, h2, h)) for h in (0, 1) for h2 in (0, 1)} & seen
        assert len({b for b, m, kind, _ in seen if m == macro and kind == "x none x"}) == 8
        assert len({b for b, m, kind, h in seen if m == macro and kind == "x y x and other macro" and h == (1, 1, 0)}) == 8


def test_committed_vectors_are_current(tmp_path):
    committed = MODEL.parent / "tests" / "cases"
    for build in gen_cases.TESTS:
        build(TREE_INPUTS).write(tmp_path)
    for generated in sorted(tmp_path.iterdir()):
        assert (committed / generated.name).read_text() == generated.read_text(), generated.name

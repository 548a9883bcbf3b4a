import random
import subprocess

import pytest

from bank_support import BUILD, HERE, MASK, ROOT, CAS, RETURN_ONLY, Memory, apply_op, kit_cells, package_value, random_operand, verilate

LINE_BITS = 1224
IDLE_TAIL = 16

# Lines before a reset whose passes may be lost: capture to the row write takes 8 + TREE_STAGES cycles.
RESET_WINDOW = 16


# STIMULUS

def group_sum(op, values):
    """Group value as the tree associates it: a, a+b, (a+b)+c, (a+b)+(c+d)."""
    def node(left, right):
        return apply_op(op, left, right, 0)
    if len(values) == 1:
        return values[0]
    if len(values) == 2:
        return node(values[0], values[1])
    if len(values) == 3:
        return node(node(values[0], values[1]), values[2])
    return node(node(values[0], values[1]), node(values[2], values[3]))


def generate(seed, count, tree_inputs, reset_line=None):
    """Random passes for one partition, built to the pass rules, with the reference applied as they go.

    A reset before reset_line drops the passes of the lines just before it, and the rows that they
    touched become undefined. Results on undefined rows are None, and those rows are not checked.
    """
    rng = random.Random(seed)
    contents = [rng.getrandbits(64) for _ in range(1024)]
    banks = [Memory(contents[:512]), Memory(contents[512:])]
    pools = [[rng.randrange(256) for _ in range(3)] for _ in range(2)]
    lines = []
    expected = {}
    undefined = set()
    dropped = set()

    for t in range(count):
        phase = t & 1
        if t == reset_line:
            dropped = set(range(max(0, t - RESET_WINDOW), t))
            for earlier in dropped:
                expected.pop(earlier, None)
                undefined |= lines[earlier]["rows"]
        if t % 500 == 0 or t == reset_line:
            pools = [[rng.randrange(256) for _ in range(rng.randrange(1, 4))] for _ in range(2)]
        line = {
            "valid": 0, "phase": phase, "op": rng.randrange(16), "return": rng.randrange(2), "select": 0,
            "index": [rng.getrandbits(10) for _ in range(16)],
            "operand": [rng.getrandbits(32) for _ in range(16)],
            "compare": [rng.getrandbits(32) for _ in range(16)],
            "rows": set(),
        }
        first_after_reset = t == reset_line
        if first_after_reset or rng.random() < 0.85:
            op = rng.randrange(16)
            returning = first_after_reset or op in RETURN_ONLY or rng.random() < 0.5
            line.update(valid=1, op=op, **{"return": int(returning)})
            lanes = list(range(16))
            rng.shuffle(lanes)
            if first_after_reset:
                sizes = [1, 1]
            elif returning:
                sizes = [int(rng.random() < 0.8), int(rng.random() < 0.8)]
            else:
                first = rng.randrange(0, tree_inputs + 1)
                sizes = [first, rng.randrange(0, tree_inputs - first + 1)]
                rng.shuffle(sizes)
            answer = {}
            for bank in range(2):
                group = sorted(lanes[:sizes[bank]])
                lanes = lanes[sizes[bank]:]
                if not group:
                    continue
                row = rng.choice(pools[bank])
                revisits = sorted(key[2] for key in undefined if key[:2] == (bank, phase))
                if revisits and not first_after_reset and rng.random() < 0.1:
                    row = rng.choice(revisits)
                index = (row << 2) | (rng.randrange(2) << 1) | phase
                key = (bank, phase, row)
                line["rows"].add(key)
                for lane in group:
                    line["select"] |= 1 << (16 * bank + lane)
                    line["index"][lane] = index
                    line["operand"][lane] = random_operand(rng)
                    if op == CAS and rng.random() < 0.5:
                        line["compare"][lane] = banks[bank].dword(index)
                if key in undefined:
                    if returning:
                        answer[group[0]] = None
                elif returning:
                    lane = group[0]
                    answer[lane] = banks[bank].apply(index, op, line["operand"][lane], line["compare"][lane])
                else:
                    total = group_sum(op, [line["operand"][lane] for lane in group])
                    banks[bank].apply(index, op, total, 0)
            if answer:
                expected[t] = answer
        lines.append(line)

    for _ in range(IDLE_TAIL):
        lines.append({"valid": 0, "phase": len(lines) & 1, "op": 0, "return": 0, "select": 0,
                      "index": [0] * 16, "operand": [0] * 16, "compare": [0] * 16, "rows": set()})
    return contents, lines, expected, banks, undefined, dropped


def pack(line):
    word = line["valid"]
    word = (word << 1) | line["phase"]
    word = (word << 4) | line["op"]
    word = (word << 1) | line["return"]
    word = (word << 32) | line["select"]
    for field, width in (("index", 10), ("operand", 32), ("compare", 32)):
        for value in reversed(line[field]):
            word = (word << width) | value
    return word


# SIMULATION

def build_bench():
    sources = [ROOT / "rtl" / "atu_pkg.sv", ROOT / "rtl" / "atu_partition.sv",
               ROOT / "tb" / "fakeram_256x64.sv", HERE / "partition_tb.sv"]
    extra = ["-y", str(ROOT / "rtl"), "-v", str(kit_cells()), "-Wno-SPECIFYIGN"]
    return verilate("partition_tb", sources, BUILD / "partition", extra)


def run(binary, contents, lines, name, reset_line=None):
    stimulus = BUILD / f"{name}_stimulus.hex"
    rows = BUILD / f"{name}_contents.hex"
    stimulus.write_text("".join(f"{pack(line):0{LINE_BITS // 4}x}\n" for line in lines))
    rows.write_text("".join(f"{value:016x}\n" for value in contents))
    command = [str(binary), f"+stimulus={stimulus}", f"+contents={rows}", f"+lines={len(lines)}"]
    if reset_line is not None:
        command.append(f"+reset_line={reset_line}")
    result = subprocess.run(command, cwd=BUILD, capture_output=True, text=True, timeout=120)
    if result.returncode != 0 or "DONE" not in result.stdout:
        pytest.fail(f"bench did not finish:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
    return result.stdout.splitlines()


def check(expected, banks, output, undefined=frozenset(), dropped=frozenset()):
    errors = []
    results = {}
    rows = {}
    bist = None
    for text in output:
        fields = text.split()
        if fields and fields[0] == "RESULT":
            results[int(fields[1])] = (int(fields[2]), int(fields[3], 16), int(fields[4], 16))
        elif fields and fields[0] == "ROW":
            rows[int(fields[1])] = [int(value, 16) for value in fields[2:6]]
        elif fields and fields[0] == "BIST":
            bist = (int(fields[1]), int(fields[2]))

    if bist != (1, 0):
        errors.append(f"March C- gave done and fail {bist}, expected (1, 0)")

    for t in sorted((set(results) | set(expected)) - set(dropped)):
        answer = expected.get(t, {})
        valid, mask, data = results.get(t, (0, 0, 0))
        want_mask = sum(1 << lane for lane in answer)
        if (valid, mask) != (int(bool(answer)), want_mask):
            errors.append(f"line {t}: result_valid {valid} mask {mask:04x}, expected {int(bool(answer))} {want_mask:04x}")
            continue
        for lane in range(16):
            value = (data >> (32 * lane)) & MASK
            want = answer.get(lane, 0)
            if want is not None and value != want:
                errors.append(f"line {t} lane {lane}: {value:08x}, expected {want:08x}")

    for row in range(256):
        for position, key in enumerate(((0, 0, row), (0, 1, row), (1, 0, row), (1, 1, row))):
            want = banks[key[0]].rows[key[1]][row]
            got = rows.get(row, [None] * 4)[position]
            if key not in undefined and got != want:
                errors.append(f"bank {key[0]} macro {key[1]} row {row}: {got}, expected {want:016x}")
    return errors


# TESTS

@pytest.fixture(scope="module")
def bench():
    return build_bench()


@pytest.mark.parametrize("seed", [11, 12])
def test_partition_passes(bench, seed):
    contents, lines, expected, banks, _, _ = generate(seed, 3000, package_value("TREE_INPUTS"))
    print(f"seed {seed}: {len(expected)} returning passes")
    assert len(expected) > 500
    errors = check(expected, banks, run(bench, contents, lines, f"partition{seed}"))
    assert not errors, "\n".join(errors[:20]) + f"\n{len(errors)} mismatches"


def test_partition_reset_in_traffic(bench):
    reset_line = 1500
    contents, lines, expected, banks, undefined, dropped = generate(13, 3000, package_value("TREE_INPUTS"), reset_line)
    checked_after = [t for t in expected if t >= reset_line and None not in expected[t].values()]
    print(f"{len(undefined)} undefined rows, {len(checked_after)} checked returning passes after the reset")
    assert len(expected[reset_line]) == 2 and None not in expected[reset_line].values()
    assert len(checked_after) > 200
    errors = check(expected, banks, run(bench, contents, lines, "partition_reset", reset_line), undefined, dropped)
    assert not errors, "\n".join(errors[:20]) + f"\n{len(errors)} mismatches"

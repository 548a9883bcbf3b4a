import random
import re
import shutil
import subprocess
from pathlib import Path

import pytest

from bank_support import BUILD, HERE, ROOT, RETURN_ONLY, Memory, kit_cells, random_operand, verilate

IDLE_TAIL = 12


# STIMULUS

def make_pass(rng, memory, phase, row, half=None):
    op = rng.randrange(16)
    returning = op in RETURN_ONLY or rng.random() < 0.5
    if half is None:
        half = rng.randrange(2)
    index = (row << 2) | (half << 1) | phase
    value = random_operand(rng)
    compare = memory.dword(index) if rng.random() < 0.5 else rng.getrandbits(32)
    return {"valid": 1, "op": op, "return": int(returning), "index": index,
            "value": value, "compare": compare, "lane": rng.randrange(16)}


def generate(seed, count):
    """Random passes obeying the pass rules, mixed with the bank's hazard patterns."""
    rng = random.Random(seed)
    contents = [rng.getrandbits(64) for _ in range(512)]
    memory = Memory(contents)
    lines = []
    pattern = None
    pattern_left = 0
    pool = []
    fixed_row = [0, 0]
    other_row = [0, 0]

    while len(lines) < count:
        if pattern_left == 0:
            pattern = rng.choice(["few_rows", "few_rows", "wide", "sparse", "run", "alternate", "lone"])
            pattern_left = rng.randrange(20, 80)
            pool = [rng.randrange(256) for _ in range(rng.randrange(1, 4))]
            fixed_row = [rng.randrange(256), rng.randrange(256)]
            other_row = [rng.randrange(256), rng.randrange(256)]
            if pattern == "lone":
                pattern_left = 10
        t = len(lines)
        phase = t & 1
        line = {"valid": 0, "phase": phase}
        slot = (pattern_left // 2) & 1

        if pattern == "few_rows" and rng.random() < 0.9:
            line.update(make_pass(rng, memory, phase, rng.choice(pool)))
        elif pattern == "wide" and rng.random() < 0.8:
            line.update(make_pass(rng, memory, phase, rng.randrange(256)))
        elif pattern == "sparse" and rng.random() < 0.3:
            line.update(make_pass(rng, memory, phase, rng.choice(pool)))
        elif pattern == "run":
            # one row every two cycles on each macro, halves alternating
            line.update(make_pass(rng, memory, phase, fixed_row[phase], half=slot))
        elif pattern == "alternate":
            # rows x, y, x, y on each macro, so the pass at A-4 matches and the one at A-2 does not
            row = fixed_row[phase] if slot else other_row[phase]
            line.update(make_pass(rng, memory, phase, row))
        elif pattern == "lone" and pattern_left == 10:
            line.update(make_pass(rng, memory, phase, rng.choice(pool)))

        if line["valid"]:
            line["preop"] = memory.apply(line["index"], line["op"], line["value"], line["compare"])
        lines.append(line)
        pattern_left -= 1

    for _ in range(IDLE_TAIL):
        lines.append({"valid": 0, "phase": len(lines) & 1})
    return contents, lines, memory


def coverage(lines):
    """Counts the forwarding cases as the interface defines them, from the stream alone."""
    counts = {"from_q": 0, "from_w": 0, "read": 0, "other_half": 0, "alternate": 0, "lone": 0}
    for t, line in enumerate(lines):
        if not line["valid"]:
            continue
        row = line["index"] >> 2
        before_2 = lines[t - 2] if t >= 2 else {"valid": 0}
        before_4 = lines[t - 4] if t >= 4 else {"valid": 0}
        if before_2["valid"] and before_2["index"] >> 2 == row:
            counts["from_q"] += 1
            if before_2["index"] != line["index"]:
                counts["other_half"] += 1
        elif before_4["valid"] and before_4["index"] >> 2 == row:
            counts["from_w"] += 1
        else:
            counts["read"] += 1
        if t >= 1 and lines[t - 1]["valid"]:
            counts["alternate"] += 1
        if not any(later["valid"] for later in lines[t + 1:t + 7]):
            counts["lone"] += 1
    return counts


def pack(line):
    if not line["valid"]:
        return line["phase"] << 83
    word = 1 << 84
    word |= line["phase"] << 83
    word |= line["op"] << 79
    word |= line["return"] << 78
    word |= line["index"] << 68
    word |= line["value"] << 36
    word |= line["compare"] << 4
    word |= line["lane"]
    return word


# SIMULATION

def build_bench():
    sources = [ROOT / "rtl" / "atu_pkg.sv", ROOT / "rtl" / "atu_bank.sv", ROOT / "rtl" / "atu_sram.sv",
               ROOT / "tb" / "fakeram_256x64.sv", HERE / "bank_tb.sv"]
    return verilate("bank_tb", sources, BUILD / "obj", ["-y", str(ROOT / "rtl")])


def run_bench(binary, contents, lines, name):
    stimulus = BUILD / f"{name}_stimulus.hex"
    rows = BUILD / f"{name}_contents.hex"
    stimulus.write_text("".join(f"{pack(line):022x}\n" for line in lines))
    rows.write_text("".join(f"{value:016x}\n" for value in contents))
    result = subprocess.run(
        [str(binary), f"+stimulus={stimulus}", f"+contents={rows}", f"+lines={len(lines)}"],
        cwd=BUILD, capture_output=True, text=True, timeout=120)
    if result.returncode != 0 or "DONE" not in result.stdout:
        pytest.fail(f"bench did not finish:\n{result.stdout[-2000:]}\n{result.stderr[-2000:]}")
    return result.stdout.splitlines()


def check(lines, memory, output):
    """Returns a list of mismatches between the bench output and the reference."""
    errors = []
    answers = {}
    final = [[None] * 256, [None] * 256]
    for text in output:
        fields = text.split()
        if fields and fields[0] == "ANSWER":
            answers[int(fields[1])] = (int(fields[2]), int(fields[3]), int(fields[4], 16))
        elif fields and fields[0] == "ROW":
            row = int(fields[1])
            final[0][row] = int(fields[2], 16)
            final[1][row] = int(fields[3], 16)

    for t, line in enumerate(lines):
        answer = answers.get(t)
        if not line["valid"]:
            if answer is not None and answer[0]:
                errors.append(f"line {t}: answer without a pass")
            continue
        if answer is None:
            errors.append(f"line {t}: no answer logged")
            continue
        valid, lane, value = answer
        if valid != line["return"]:
            errors.append(f"line {t}: answer_valid {valid}, expected {line['return']}")
        if valid and lane != line["lane"]:
            errors.append(f"line {t}: lane {lane}, expected {line['lane']}")
        if value != line["preop"]:
            errors.append(f"line {t}: op {line['op']} index {line['index']:#x} pre-op {value:08x}, expected {line['preop']:08x}")

    for macro in range(2):
        for row in range(256):
            if final[macro][row] != memory.rows[macro][row]:
                got = "missing" if final[macro][row] is None else f"{final[macro][row]:016x}"
                errors.append(f"macro {macro} row {row}: {got}, expected {memory.rows[macro][row]:016x}")
    return errors


# TESTS

@pytest.fixture(scope="module")
def bench():
    return build_bench()


@pytest.mark.parametrize("seed", [1, 2, 3])
def test_random_passes(bench, seed):
    contents, lines, memory = generate(seed, 6000)
    counts = coverage(lines)
    print(f"seed {seed}: {counts}")
    for case, count in counts.items():
        assert count >= 20, f"stream covers {case} only {count} times"
    errors = check(lines, memory, run_bench(bench, contents, lines, f"seed{seed}"))
    assert not errors, "\n".join(errors[:20]) + f"\n{len(errors)} mismatches"


FAULT_RUNS = {
    "no_fault": [],
    "every_read": ["+sram_fault_path=u_second", "+sram_fault_row=5", "+sram_fault_bit=7"],
    "third_read": ["+sram_fault_path=u_second", "+sram_fault_row=5", "+sram_fault_bit=63", "+sram_fault_count=3"],
    "no_instance": ["+sram_fault_path=u_third", "+sram_fault_row=5", "+sram_fault_bit=7"],
}


def build_model_bench(simulator):
    sources = [ROOT / "tb" / "fakeram_256x64.sv", HERE / "fakeram_tb.sv"]
    folder = BUILD / f"fakeram_{simulator}"
    if simulator == "verilator":
        return [str(verilate("fakeram_tb", sources, folder))]
    tool = shutil.which("iverilog")
    runner = shutil.which("vvp")
    if tool is None or runner is None:
        pytest.fail("icarus verilog is not installed")
    folder.mkdir(parents=True, exist_ok=True)
    subprocess.run([tool, "-g2012", "-o", str(folder / "fakeram_tb.vvp"), *[str(source) for source in sources]],
                   check=True, cwd=folder, capture_output=True, text=True)
    return [runner, "-n", str(folder / "fakeram_tb.vvp")]


@pytest.mark.parametrize("simulator", ["verilator", "icarus"])
def test_macro_model(simulator):
    command = build_model_bench(simulator)
    for name, plusargs in FAULT_RUNS.items():
        result = subprocess.run(command + plusargs, capture_output=True, text=True, timeout=60)
        summary = [text for text in result.stdout.splitlines() if text.endswith("failed")]
        assert result.returncode == 0 and summary == ["13 passed, 0 failed"], f"{name}:\n{result.stdout}{result.stderr}"

    # a fault path without its row must stop the run
    result = subprocess.run(command + ["+sram_fault_path=u_second"], capture_output=True, text=True, timeout=60)
    assert "passed" not in result.stdout and "sram_fault_row" in result.stdout + result.stderr, result.stdout


OWN_FILES = ("atu_bank.sv", "atu_sram.sv", "atu_partition.sv")


def test_lint():
    tool = shutil.which("verilator")
    if tool is None:
        pytest.fail("verilator is not installed")
    command = [tool, "--lint-only", "-Wall", "-Wno-UNUSEDPARAM", "-Wno-SPECIFYIGN", "--timescale", "1ps/1ps",
               str(HERE / "lint.vlt"), "--top-module", "atu_partition",
               str(ROOT / "rtl" / "atu_pkg.sv"), str(ROOT / "rtl" / "atu_partition.sv"), "-y", str(ROOT / "rtl"),
               str(ROOT / "tb" / "fakeram_256x64.sv"), "-v", str(kit_cells())]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    findings = []
    for text in (result.stdout + result.stderr).splitlines():
        found = re.match(r"%(Warning|Error)[-\w]*: ([^:]+):\d+", text)
        if found and Path(found.group(2)).name in OWN_FILES:
            findings.append(text)
        elif text.startswith("%Error") and "Exiting due to" not in text:
            findings.append(text)
    assert not findings, "\n".join(findings)

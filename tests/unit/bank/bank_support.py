import os
import re
import shutil
import subprocess
from pathlib import Path

import numpy as np
import pytest

ROOT = Path(__file__).resolve().parents[3]
HERE = Path(__file__).resolve().parent
BUILD = ROOT / "build" / "unit" / "bank"
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v"

MASK = 0xFFFF_FFFF
CANONICAL_NAN = 0x7FC0_0000
ADD, SMIN, SMAX, UMIN, UMAX, AND, OR, XOR, XCHG, FADD, FMIN, FMAX, CAS = range(13)
RETURN_ONLY = (XCHG, CAS)


# OPERATIONS

def as_float(bits):
    return np.array([bits], dtype=np.uint32).view(np.float32)[0]


def as_bits(value):
    return int(np.array([value], dtype=np.float32).view(np.uint32)[0])


def is_nan(bits):
    return (bits & 0x7F80_0000) == 0x7F80_0000 and (bits & 0x007F_FFFF) != 0


def signed(bits):
    return bits - (1 << 32) if bits & 0x8000_0000 else bits


def float_key(bits):
    # total order of non-NaN values with -0 below +0
    return -(bits & 0x7FFF_FFFF) - 1 if bits & 0x8000_0000 else bits


def apply_op(op, old, value, compare):
    if op == ADD:
        return (old + value) & MASK
    if op in (SMIN, SMAX):
        pick = min if op == SMIN else max
        return pick(old, value, key=signed)
    if op == UMIN:
        return min(old, value)
    if op == UMAX:
        return max(old, value)
    if op == AND:
        return old & value
    if op == OR:
        return old | value
    if op == XOR:
        return old ^ value
    if op == XCHG:
        return value
    if op == FADD:
        if is_nan(old) or is_nan(value):
            return CANONICAL_NAN
        with np.errstate(all="ignore"):
            total = as_bits(as_float(old) + as_float(value))
        return CANONICAL_NAN if is_nan(total) else total
    if op in (FMIN, FMAX):
        if is_nan(old) or is_nan(value):
            return CANONICAL_NAN
        pick = min if op == FMIN else max
        return pick(old, value, key=float_key)
    if op == CAS:
        return value if old == compare else old
    return old



class Memory:
    def __init__(self, contents):
        self.rows = [list(contents[:256]), list(contents[256:])]

    def dword(self, index):
        row = self.rows[index & 1][index >> 2]
        return (row >> 32) & MASK if index & 2 else row & MASK

    def apply(self, index, op, value, compare):
        macro = index & 1
        row = index >> 2
        old = self.dword(index)
        new = apply_op(op, old, value, compare)
        shift = 32 if index & 2 else 0
        kept = self.rows[macro][row] & ~(MASK << shift)
        self.rows[macro][row] = kept | (new << shift)
        return old


def random_operand(rng):
    kind = rng.random()
    if kind < 0.4:
        return as_bits(np.float32(rng.uniform(-8.0, 8.0)))
    if kind < 0.5:
        return rng.choice([0, 0x8000_0000, 0x7F80_0000, 0xFF80_0000, 0x7FC0_0001, 0x0000_0001, 0x8000_0003, 0x7F7F_FFFF])
    return rng.getrandbits(32)


def package_value(name):
    text = (ROOT / "rtl" / "atu_pkg.sv").read_text()
    found = re.search(rf"localparam int {name} = (\d+);", text)
    if found is None:
        pytest.fail(f"atu_pkg has no plain value for {name}")
    return int(found.group(1))


def verilate(top, sources, folder, extra=()):
    tool = shutil.which("verilator")
    if tool is None:
        pytest.fail("verilator is not installed")
    folder.mkdir(parents=True, exist_ok=True)
    command = [tool, "--binary", "--timing", "-j", "2", "--timescale", "1ps/1ps", "-Wno-fatal",
               "--top-module", top, "--Mdir", str(folder), *extra, *[str(source) for source in sources]]
    result = subprocess.run(command, cwd=folder, capture_output=True, text=True)
    if result.returncode != 0:
        pytest.fail(f"verilator failed for {top}:\n{result.stdout[-3000:]}\n{result.stderr[-3000:]}")
    return folder / f"V{top}"


def kit_cells():
    flow = os.environ.get("FLOW_HOME")
    if not flow or not (Path(flow) / KIT_CELLS).is_file():
        pytest.fail("FLOW_HOME does not hold the ASAP7 cell models")
    return Path(flow) / KIT_CELLS

from dataclasses import dataclass, field

# OP CODES
ADD = 0
SMIN = 1
SMAX = 2
UMIN = 3
UMAX = 4
AND = 5
OR = 6
XOR = 7
XCHG = 8
FADD = 9
FMIN = 10
FMAX = 11
CAS = 12
LOAD = 13

# SIZES
LANES = 16
DWORDS = 16384
MASK32 = 0xFFFFFFFF
CANONICAL_NAN = 0x7FC00000


# ADDRESS MAP

def dword_of(address):
    return (address >> 2) & (DWORDS - 1)


def bank_of(dword):
    return dword & 15


def macro_of(dword):
    return (dword >> 4) & 1


def half_of(dword):
    return (dword >> 5) & 1


def row_of(dword):
    return dword >> 6


def other_half(dword):
    return dword ^ 0x20


# FP32

def is_nan(bits):
    return (bits & 0x7F800000) == 0x7F800000 and (bits & 0x007FFFFF) != 0


def is_inf(bits):
    return (bits & 0x7FFFFFFF) == 0x7F800000


def fp_magnitude(bits):
    """Magnitude of a finite value in units of 2^-149, the smallest subnormal."""
    exponent = (bits >> 23) & 0xFF
    fraction = bits & 0x007FFFFF
    if exponent == 0:
        return fraction
    return (fraction | 0x00800000) << (exponent - 1)


def fp_round(value):
    """Round an exact multiple of 2^-149 to binary32, nearest even."""
    sign = 0x80000000 if value < 0 else 0
    magnitude = abs(value)
    shift = max(0, magnitude.bit_length() - 24)
    quotient = magnitude >> shift
    remainder = magnitude & ((1 << shift) - 1)
    if shift > 0:
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and quotient & 1):
            quotient += 1
        if quotient == 1 << 24:
            quotient >>= 1
            shift += 1

    # subnormal results are exact, since they need no more than 23 bits
    if quotient < 0x00800000:
        return sign | quotient

    exponent = shift + 1
    if exponent >= 255:
        return sign | 0x7F800000
    return sign | (exponent << 23) | (quotient & 0x007FFFFF)


def fp_add(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    if is_inf(a) and is_inf(b) and a != b:
        return CANONICAL_NAN
    if is_inf(a):
        return a
    if is_inf(b):
        return b

    exact = fp_magnitude(a) * (-1 if a >> 31 else 1)
    exact += fp_magnitude(b) * (-1 if b >> 31 else 1)
    if exact == 0:
        return 0x80000000 if a == 0x80000000 and b == 0x80000000 else 0
    return fp_round(exact)


def fp_order(bits):
    """Integer key that orders binary32 values, with -0 below +0."""
    if bits >> 31:
        return ~bits & MASK32
    return bits | 0x80000000


def fp_min(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    return a if fp_order(a) <= fp_order(b) else b


def fp_max(a, b):
    if is_nan(a) or is_nan(b):
        return CANONICAL_NAN
    return a if fp_order(a) >= fp_order(b) else b


# INTEGER

def signed(bits):
    return bits - (1 << 32) if bits >> 31 else bits


def new_value(op, old, operand, compare=0):
    if op == ADD:
        return (old + operand) & MASK32
    if op == SMIN:
        return old if signed(old) <= signed(operand) else operand
    if op == SMAX:
        return old if signed(old) >= signed(operand) else operand
    if op == UMIN:
        return min(old, operand)
    if op == UMAX:
        return max(old, operand)
    if op == AND:
        return old & operand
    if op == OR:
        return old | operand
    if op == XOR:
        return old ^ operand
    if op == XCHG:
        return operand
    if op == FADD:
        return fp_add(old, operand)
    if op == FMIN:
        return fp_min(old, operand)
    if op == FMAX:
        return fp_max(old, operand)
    if op == CAS:
        return operand if old == compare else old
    return old


def group_sum(values):
    """Tree sum of one group: adjacent pairs at each level, an odd input passing through."""
    level = list(values)
    while len(level) > 1:
        paired = [fp_add(level[k], level[k + 1]) for k in range(0, len(level) - 1, 2)]
        if len(level) % 2:
            paired.append(level[-1])
        level = paired
    return level[0]


# REQUEST

@dataclass
class Request:
    op: int
    returning: bool
    mask: int
    addresses: list
    operands: list
    compares: list = field(default_factory=lambda: [0] * LANES)
    tag: int = 0

    @property
    def returns(self):
        return self.returning or self.op in (XCHG, CAS)

    @property
    def lanes(self):
        return [k for k in range(LANES) if self.mask >> k & 1]


class AtuModel:
    """Request-level model: one request at a time, in acceptance order.

    tree_inputs is N, the reduction tree's inputs, which sets the groups of
    non-returning FP32 adds. A dword's value is None while it is unknown (never
    written since power-up or left undefined by a core reset).
    """

    def __init__(self, tree_inputs):
        if tree_inputs < 1:
            raise ValueError("tree_inputs must be at least 1")
        self.tree_inputs = tree_inputs
        self.memory = [None] * DWORDS

    def read(self, dword):
        return self.memory[dword]

    def write(self, dword, value):
        self.memory[dword] = value

    def forget_rows(self, dwords):
        """Make both halves of every row holding one of these dwords unknown."""
        for dword in dwords:
            self.memory[dword] = None
            self.memory[other_half(dword)] = None

    def apply(self, request):
        """Apply one request. Returns {lane: pre-op value or None} for a returning request, else None."""
        if request.returns:
            return self._apply_returning(request)
        if request.op == FADD:
            self._apply_fp_add_groups(request)
        elif request.op < LOAD:
            for lane in request.lanes:
                self._apply_lane(request, lane)
        return None

    def _apply_lane(self, request, lane):
        dword = dword_of(request.addresses[lane])
        old = self.memory[dword]
        operand = request.operands[lane]
        if request.op == XCHG:
            self.memory[dword] = operand
        elif old is not None:
            self.memory[dword] = new_value(request.op, old, operand, request.compares[lane])
        return old

    def _apply_returning(self, request):
        return {lane: self._apply_lane(request, lane) for lane in request.lanes}

    def _apply_fp_add_groups(self, request):
        by_dword = {}
        for lane in request.lanes:
            by_dword.setdefault(dword_of(request.addresses[lane]), []).append(request.operands[lane])

        for dword, operands in by_dword.items():
            value = self.memory[dword]
            for start in range(0, len(operands), self.tree_inputs):
                group = operands[start:start + self.tree_inputs]
                if value is not None:
                    value = fp_add(value, group_sum(group))
            self.memory[dword] = value

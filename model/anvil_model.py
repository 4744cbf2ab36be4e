from collections import defaultdict, deque
from dataclasses import dataclass
from fractions import Fraction
from typing import NamedTuple, Optional

# OPCODES
OP_NOP = 0
OP_FMA = 1
OP_FADD = 2
OP_FMUL = 3
OP_ADD = 4
OP_SUB = 5
OP_AND = 6
OP_OR = 7
OP_XOR = 8
OP_SHL = 9
OP_SHR = 10
OP_SRA = 11
OP_EQ = 12
OP_LT = 13
OP_LTU = 14
OP_STEER = 15
OP_TAGINC = 16

ONE_INPUT_OPCODES = (OP_FMUL, OP_TAGINC)

MASK32 = 0xFFFF_FFFF
FP32_QNAN = 0x7FC0_0000
FP32_INF = 0x7F80_0000

EP_COLLECTOR = 0
EP_MEM0 = 1
EP_MEM1 = 2
EP_WINDOW = 3


# FP32 VALUES
# A decoded operand is ("nan",), ("inf", sign) or ("num", sign, Fraction).
# Zero is ("num", sign, 0) so that its sign survives to the zero-sum rule.

def _decode(sign, exponent, fraction, fraction_bits):
    if exponent == 0xFF:
        return ("nan",) if fraction else ("inf", sign)
    if exponent == 0:
        # subnormal inputs are read as zero of their sign
        return ("num", sign, Fraction(0))
    significand = (1 << fraction_bits) | fraction
    magnitude = Fraction(significand) * Fraction(2) ** (exponent - 127 - fraction_bits)
    return ("num", sign, magnitude)


def decode_fp32(word):
    return _decode((word >> 31) & 1, (word >> 23) & 0xFF, word & 0x7F_FFFF, 23)


def decode_bf16(half):
    return _decode((half >> 15) & 1, (half >> 7) & 0xFF, half & 0x7F, 7)


def _floor_log2(value):
    # value is a positive Fraction
    exponent = value.numerator.bit_length() - value.denominator.bit_length()
    if Fraction(2) ** exponent > value:
        exponent -= 1
    return exponent


def round_fp32(sign, magnitude):
    """Round sign x magnitude (exact, nonzero) to a binary32 word."""
    exponent = _floor_log2(magnitude)
    scaled = magnitude / Fraction(2) ** (exponent - 23)
    significand = scaled.numerator // scaled.denominator
    remainder = scaled - significand

    # round to nearest, ties to even
    if remainder > Fraction(1, 2) or (remainder == Fraction(1, 2) and significand & 1):
        significand += 1
    if significand == 1 << 24:
        significand = 1 << 23
        exponent += 1

    if exponent < -126:
        return sign << 31
    if exponent > 127:
        return (sign << 31) | FP32_INF
    return (sign << 31) | ((exponent + 127) << 23) | (significand & 0x7F_FFFF)


def _add_values(x, y):
    """Sum of two decoded values, rounded once."""
    if x[0] == "nan" or y[0] == "nan":
        return FP32_QNAN
    if x[0] == "inf" and y[0] == "inf":
        return FP32_QNAN if x[1] != y[1] else (x[1] << 31) | FP32_INF
    if x[0] == "inf":
        return (x[1] << 31) | FP32_INF
    if y[0] == "inf":
        return (y[1] << 31) | FP32_INF

    total = (-x[2] if x[1] else x[2]) + (-y[2] if y[1] else y[2])
    if total == 0:
        return 0x8000_0000 if (x[1] and y[1]) else 0
    return round_fp32(1 if total < 0 else 0, abs(total))


def _product(x, y):
    """Exact product of two decoded values, as a decoded value."""
    if x[0] == "nan" or y[0] == "nan":
        return ("nan",)
    sign = x[1] ^ y[1]
    if x[0] == "inf" or y[0] == "inf":
        other = y if x[0] == "inf" else x
        if other[0] == "num" and other[2] == 0:
            return ("nan",)
        return ("inf", sign)
    return ("num", sign, x[2] * y[2])


def _a_product(a):
    return _product(decode_bf16((a >> 16) & 0xFFFF), decode_bf16(a & 0xFFFF))


def fma(a, b):
    return _add_values(_a_product(a), decode_fp32(b))


def fadd(a, b):
    return _add_values(decode_fp32(a), decode_fp32(b))


def fmul(a):
    product = _a_product(a)
    if product[0] == "nan":
        return FP32_QNAN
    if product[0] == "inf":
        return (product[1] << 31) | FP32_INF
    if product[2] == 0:
        return product[1] << 31
    return round_fp32(product[1], product[2])


# INTEGER OPERATIONS

def _signed(word):
    return word - (1 << 32) if word & 0x8000_0000 else word


def int_op(opcode, a, b):
    shift = b & 31
    if opcode == OP_ADD:
        return (a + b) & MASK32
    if opcode == OP_SUB:
        return (a - b) & MASK32
    if opcode == OP_AND:
        return a & b
    if opcode == OP_OR:
        return a | b
    if opcode == OP_XOR:
        return a ^ b
    if opcode == OP_SHL:
        return (a << shift) & MASK32
    if opcode == OP_SHR:
        return a >> shift
    if opcode == OP_SRA:
        return (_signed(a) >> shift) & MASK32
    if opcode == OP_EQ:
        return int(a == b)
    if opcode == OP_LT:
        return int(_signed(a) < _signed(b))
    if opcode == OP_LTU:
        return int(a < b)
    raise ValueError(f"not an integer opcode: {opcode}")


def execute(opcode, a, b, tag):
    """One firing: returns (data, tag, predicate).

    The predicate only matters for STEER, where True sends the result to
    dest 0 and False to dest 1. Every other operation returns True, and its
    result goes to each enabled destination. One-input operations ignore b.
    """
    a &= MASK32
    b &= MASK32
    tag &= 0xF
    if opcode == OP_FMA:
        return fma(a, b), tag, True
    if opcode == OP_FADD:
        return fadd(a, b), tag, True
    if opcode == OP_FMUL:
        return fmul(a), tag, True
    if opcode == OP_STEER:
        return a, tag, b != 0
    if opcode == OP_TAGINC:
        return a, (tag + 1) & 0xF, True
    if OP_ADD <= opcode <= OP_LTU:
        return int_op(opcode, a, b), tag, True
    raise ValueError(f"opcode {opcode} has no result")


# DESTINATION CODES

def pe_dst(row, column, pe, slot, operand):
    return (row << 7) | (column << 5) | (pe << 4) | (slot << 1) | operand


def ext_dst(column, endpoint, info):
    return (column << 6) | (endpoint << 4) | info


def slot_address(row, column, pe, slot):
    """Index of a slot in the array, dst[7:1] of its operands."""
    return pe_dst(row, column, pe, slot, 0) >> 1


# TOKEN PROGRAMS

class Token(NamedTuple):
    data: int
    tag: int
    dst: int
    ext: int = 0


class Dest(NamedTuple):
    dst: int
    ext: int = 0


@dataclass
class Slot:
    opcode: int
    use_imm: bool = False
    imm: int = 0
    dest0: Optional[Dest] = None         # None when disabled
    dest1: Optional[Dest] = None

    def two_input(self):
        return self.opcode != OP_NOP and not (self.use_imm or self.opcode in ONE_INPUT_OPCODES)

    def words(self):
        """INSTR, IMM and DEST register words."""
        instr = (self.opcode & 0x1F) | (int(self.use_imm) << 5)
        dest = 0
        for dest_field, shift in ((self.dest0, 0), (self.dest1, 16)):
            if dest_field is not None:
                dest |= (dest_field.dst | (dest_field.ext << 8) | (1 << 9)) << shift
        return instr, self.imm & MASK32, dest

    @classmethod
    def from_words(cls, instr, imm, dest):
        def field(value):
            return Dest(value & 0xFF, (value >> 8) & 1) if (value >> 9) & 1 else None

        return cls(instr & 0x1F, bool((instr >> 5) & 1), imm & MASK32,
                   field(dest & 0x3FF), field((dest >> 16) & 0x3FF))


def simulate(slots, tokens, max_fires=100_000):
    """Run tokens through a program, ignoring time.

    slots maps slot_address() to Slot; absent addresses act as NOP. Returns
    (outputs, fires, waiting): the ext tokens that leave the array, the
    number of firings, and the operands left without a partner. Order between
    outputs is not defined, so compare them as multisets. Two operands for
    the same slot, tag and side pair up in arrival order.
    """
    pending = deque(Token(*token) for token in tokens)
    operands = defaultdict(deque)        # (slot address, tag, operand) -> data
    outputs = []
    fires = 0

    while pending:
        token = pending.popleft()
        if token.ext:
            outputs.append(token)
            continue

        address = token.dst >> 1
        slot = slots.get(address)
        if slot is None or slot.opcode == OP_NOP:
            continue

        if not slot.two_input():
            a = token.data
            b = slot.imm
        else:
            operands[(address, token.tag, token.dst & 1)].append(token.data)
            side_a = operands[(address, token.tag, 0)]
            side_b = operands[(address, token.tag, 1)]
            if not (side_a and side_b):
                continue
            a = side_a.popleft()
            b = side_b.popleft()

        fires += 1
        if fires > max_fires:
            raise RuntimeError(f"more than {max_fires} firings, the program does not terminate")

        data, tag, predicate = execute(slot.opcode, a, b, token.tag)
        if slot.opcode == OP_STEER:
            targets = [slot.dest0 if predicate else slot.dest1]
        else:
            targets = [slot.dest0, slot.dest1]
        for target in targets:
            if target is not None:
                pending.append(Token(data, tag, target.dst, target.ext))

    waiting = [Token(data, tag, (address << 1) | operand, 0)
               for (address, tag, operand), queue in operands.items()
               for data in queue]
    return outputs, fires, waiting


def run_program(slots, tokens, max_fires=100_000):
    return simulate(slots, tokens, max_fires)[0]


# SUSTAINED WORKLOAD
# Every column runs two chains of fourteen one-input slots, one for each half of
# the feeder word: y = x * w + b1, then four layers y = s * bf16(y) + b, where
# bf16() truncates. Ops 1 to 7 sit in row 0 and ops 8 to 14 in row 1, on PE 0
# for the low half and PE 1 for the high half.

WORKLOAD_SCALES = (0x3F40, 0x3FA0, 0xBF00, 0x3FC0)                          # 0.75, 1.25, -0.5, 1.5
WORKLOAD_BIASES = (0x3F00_0000, 0xBF80_0000, 0x3E80_0000, 0x4000_0000, 0xBE00_0000)
WORKLOAD_DEPTH = 14
WORKLOAD_SLOTS_PER_ROW = 7


def _workload_op(index):
    if index == 0:
        return OP_FMUL, False, 0
    if index == 1:
        return OP_FADD, True, WORKLOAD_BIASES[0]
    layer, step = divmod(index - 2, 3)
    if step == 0:
        return OP_SHR, True, 16
    if step == 1:
        return OP_OR, True, WORKLOAD_SCALES[layer] << 16
    return OP_FMA, True, WORKLOAD_BIASES[layer + 1]


def _workload_dst(column, half, index):
    row, slot = divmod(index, WORKLOAD_SLOTS_PER_ROW)
    return pe_dst(row, column, half, slot, 0)


def workload_feeder_dest(column):
    """DEST_LO and DEST_HI of feeder `column` (enable bit included)."""
    return (1 << 9) | _workload_dst(column, 0, 0), (1 << 9) | _workload_dst(column, 1, 0)


def workload_slots():
    """Slot contents of the whole array, keyed by slot_address()."""
    slots = {}
    for column in range(4):
        for half in range(2):
            for index in range(WORKLOAD_DEPTH):
                opcode, use_imm, imm = _workload_op(index)
                if index + 1 < WORKLOAD_DEPTH:
                    dest0 = Dest(_workload_dst(column, half, index + 1))
                    dest1 = None
                else:
                    dest0 = Dest(ext_dst(column, EP_COLLECTOR, half), 1)
                    dest1 = Dest(ext_dst(0, EP_WINDOW, 0), 1) if (column, half) == (0, 1) else None
                slots[_workload_dst(column, half, index) >> 1] = Slot(opcode, use_imm, imm, dest0, dest1)
    return slots


def workload_half(data):
    """Collector half for one 32-bit feeder half holding the pair {x, w}."""
    for index in range(WORKLOAD_DEPTH):
        opcode, use_imm, imm = _workload_op(index)
        data = execute(opcode, data, imm, 0)[0]
    return data


def workload_word(word):
    return (workload_half(word >> 32) << 32) | workload_half(word & MASK32)

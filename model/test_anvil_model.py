import math
import pathlib
import random
import re
import struct
import unittest

import model.anvil_model as anvil_model
from model.anvil_model import (
    Dest, EP_COLLECTOR, EP_WINDOW, OP_ADD, OP_AND, OP_EQ, OP_FADD, OP_FMA, OP_FMUL, OP_LT, OP_LTU, OP_NOP,
    OP_OR, OP_SHL, OP_SHR, OP_SRA, OP_STEER, OP_SUB, OP_TAGINC, OP_XOR, Slot, Token, execute,
    ext_dst, fadd, fma, fmul, pe_dst, simulate, slot_address, workload_feeder_dest,
    workload_half, workload_slots,
)

QNAN = 0x7FC0_0000
POS_INF = 0x7F80_0000
NEG_INF = 0xFF80_0000
POS_ZERO = 0x0000_0000
NEG_ZERO = 0x8000_0000
MIN_NORMAL = 0x0080_0000
MAX_FINITE = 0x7F7F_FFFF


class FloatingPoint(unittest.TestCase):

    def check(self, function, arguments, expected):
        result = function(*arguments)
        operands = ", ".join(f"{value:#010x}" for value in arguments)
        self.assertEqual(result, expected,
                         f"{function.__name__}({operands}) = {result:#010x}, expected {expected:#010x}")

    # NORMAL VALUES
    def test_normal(self):
        self.check(fma, (0x3FC0_4000, 0x3E80_0000), 0x4050_0000)   # 1.5 x 2 + 0.25 = 3.25
        self.check(fma, (0xBFC0_4000, 0x3E80_0000), 0xC030_0000)   # -1.5 x 2 + 0.25 = -2.75
        self.check(fadd, (0x3F80_0000, 0x4000_0000), 0x4040_0000)  # 1 + 2 = 3
        self.check(fmul, (0x3FC0_4040,), 0x4090_0000)              # 1.5 x 3 = 4.5

    # ROUNDING
    def test_ties_to_even(self):
        self.check(fadd, (0x3F80_0000, 0x3380_0000), 0x3F80_0000)  # 1 + 2^-24 stays at 1
        self.check(fadd, (0x3F80_0001, 0x3380_0000), 0x3F80_0002)  # odd last bit rounds up
        self.check(fadd, (0x3F80_0000, 0x3380_0001), 0x3F80_0001)  # just above the tie
        self.check(fadd, (0xBF80_0000, 0xB380_0000), 0xBF80_0000)  # negative tie

    def test_fma_rounds_once(self):
        # 1.0078125^2 = 1 + 2^-6 + 2^-14 exactly, then 2^-24 is half an ulp
        self.check(fma, (0x3F81_3F81, 0x3380_0000), 0x3F82_0200)
        self.check(fma, (0x3F81_3F81, 0x3380_0001), 0x3F82_0201)
        # (1 + 2^-7)(1 - 2^-8) - 1 keeps the low product bits
        self.check(fma, (0x3F81_3F7F, 0xBF80_0000), 0x3B7E_0000)
        # a product of 2^-127 is not flushed before the sum
        self.check(fma, (0x2000_1F80, MIN_NORMAL), 0x00C0_0000)

    # FLUSH TO ZERO
    def test_flush_boundary(self):
        self.check(fmul, (0x2000_2000,), MIN_NORMAL)               # 2^-63 x 2^-63 = 2^-126 is kept
        self.check(fmul, (0x0D80_3080,), POS_ZERO)                 # 2^-100 x 2^-30
        self.check(fmul, (0x8D80_3080,), NEG_ZERO)
        self.check(fadd, (0x0080_0001, 0x8080_0000), POS_ZERO)     # 2^-149 is below 2^-126
        self.check(fadd, (0x0080_0000, 0x8080_0001), NEG_ZERO)

    def test_rounds_up_to_min_normal(self):
        # 2^-126 - 2^-151 rounds (tie, to even) to 2^-126, so it is not flushed
        self.check(fma, (0x0080_B300, MIN_NORMAL), MIN_NORMAL)
        self.check(fma, (0x8080_B300, 0x8080_0000), 0x8080_0000)
        # 2^-126 - 2^-150 is representable at 24 bits, below 2^-126, so it is flushed
        self.check(fma, (0x0080_B380, MIN_NORMAL), POS_ZERO)
        self.check(fma, (0x8080_B380, 0x8080_0000), NEG_ZERO)

    def test_subnormal_inputs(self):
        self.check(fadd, (0x0000_0001, 0x3F80_0000), 0x3F80_0000)
        self.check(fadd, (0x0000_0001, NEG_ZERO), POS_ZERO)        # +0 + -0
        self.check(fadd, (0x8000_0001, NEG_ZERO), NEG_ZERO)        # -0 + -0
        self.check(fmul, (0x8001_3F80,), NEG_ZERO)                 # -0 x 1
        self.check(fma, (0x3F80_3F80, 0x007F_FFFF), 0x3F80_0000)

    # OVERFLOW
    def test_overflow(self):
        self.check(fadd, (MAX_FINITE, MAX_FINITE), POS_INF)
        self.check(fadd, (MAX_FINITE, 0x7300_0000), POS_INF)       # half an ulp, tie to even
        self.check(fadd, (MAX_FINITE, 0x72FF_FFFF), MAX_FINITE)    # just under half an ulp
        self.check(fmul, (0x7F00_4000,), POS_INF)                  # 2^127 x 2
        self.check(fmul, (0xFF00_4000,), NEG_INF)
        self.check(fma, (0x7F00_4000, 0xFF7F_FFFF), 0x7380_0000)   # 2^128 - max = 2^104

    # NAN AND INFINITY
    def test_nan(self):
        self.check(fadd, (POS_INF, NEG_INF), QNAN)
        self.check(fadd, (0xFFFF_FFFF, 0x3F80_0000), QNAN)
        self.check(fadd, (0x7F80_0001, POS_INF), QNAN)
        self.check(fma, (0x7F80_0000, 0x3F80_0000), QNAN)          # inf x 0 + 1
        self.check(fma, (0x0001_7F80, POS_INF), QNAN)              # subnormal reads as 0, x inf
        self.check(fma, (0x7F80_3F80, NEG_INF), QNAN)              # inf - inf
        self.check(fma, (0x3F80_3F80, 0xFFC1_2345), QNAN)
        self.check(fmul, (0x7FC1_3F80,), QNAN)
        self.check(fmul, (0x8000_FF80,), QNAN)

    def test_infinity(self):
        self.check(fma, (0x7F80_3F80, POS_INF), POS_INF)
        self.check(fma, (0x3F80_3F80, NEG_INF), NEG_INF)
        self.check(fma, (0xFF80_3F80, 0x3F80_0000), NEG_INF)
        self.check(fadd, (NEG_INF, MAX_FINITE), NEG_INF)

    # SIGNED ZEROS
    def test_signed_zeros(self):
        self.check(fadd, (NEG_ZERO, NEG_ZERO), NEG_ZERO)
        self.check(fadd, (NEG_ZERO, POS_ZERO), POS_ZERO)
        self.check(fadd, (0x3F80_0000, 0xBF80_0000), POS_ZERO)     # exact cancellation
        self.check(fma, (0x8000_3F80, NEG_ZERO), NEG_ZERO)         # (-0 x 1) + -0
        self.check(fma, (0x8000_BF80, NEG_ZERO), POS_ZERO)         # (-0 x -1) + -0
        self.check(fma, (0x8000_3F80, POS_ZERO), POS_ZERO)
        self.check(fma, (0x3F80_BF80, 0x3F80_0000), POS_ZERO)      # 1 x -1 + 1
        self.check(fma, (0xBF80_BF80, 0xBF80_0000), POS_ZERO)      # -1 x -1 - 1
        self.check(fmul, (0xBF80_0000,), NEG_ZERO)                 # -1 x +0
        self.check(fmul, (0x8000_8000,), POS_ZERO)


# INDEPENDENT REFERENCE
# Python floats are binary64. A sum of two values with at most 24 significant bits is
# rounded once to 53 bits, and a second rounding to 24 bits then gives the same result
# as a single one, because 53 >= 2 x 24 + 2.

def _float_of(word):
    value = struct.unpack(">f", struct.pack(">I", word))[0]
    if value != 0 and abs(value) < 2.0 ** -126:
        value = math.copysign(0.0, value)
    return value


def _bf16_of(half):
    return _float_of(half << 16)


def _word_of(value):
    if math.isnan(value):
        return QNAN
    if math.isinf(value):
        return NEG_INF if value < 0 else POS_INF
    if value == 0:
        return NEG_ZERO if math.copysign(1.0, value) < 0 else POS_ZERO

    # round the fraction to 24 bits in single precision, with the exponent kept aside
    fraction, exponent = math.frexp(value)
    fraction = struct.unpack(">f", struct.pack(">f", fraction))[0]
    value = math.ldexp(fraction, exponent)
    if abs(value) < 2.0 ** -126:
        return NEG_ZERO if value < 0 else POS_ZERO
    if abs(value) >= 2.0 ** 128:
        return NEG_INF if value < 0 else POS_INF
    return struct.unpack(">I", struct.pack(">f", value))[0]


def _random_word(generator, near=None):
    choice = generator.random()
    if choice < 0.3:
        return generator.getrandbits(32)
    if choice < 0.4:
        return generator.choice([POS_ZERO, NEG_ZERO, POS_INF, NEG_INF, QNAN, MIN_NORMAL,
                                 MAX_FINITE, 0x0000_0001, 0x807F_FFFF, 0x3F80_0000])
    sign = generator.getrandbits(1)
    if near is None:
        exponent = generator.choice([generator.randint(1, 254), generator.randint(1, 30),
                                     generator.randint(230, 254)])
    else:
        exponent = max(1, min(254, ((near >> 23) & 0xFF) + generator.randint(-25, 25)))
    return (sign << 31) | (exponent << 23) | generator.getrandbits(23)


class AgainstHostFloat(unittest.TestCase):
    CASES = 20_000

    def test_fadd(self):
        generator = random.Random(1)
        for _ in range(self.CASES):
            a = _random_word(generator)
            b = _random_word(generator, near=a if generator.random() < 0.5 else None)
            expected = _word_of(_float_of(a) + _float_of(b))
            self.assertEqual(fadd(a, b), expected, f"fadd({a:#010x}, {b:#010x})")

    def test_fma_and_fmul(self):
        generator = random.Random(2)
        for _ in range(self.CASES):
            a = (_random_word(generator) & 0xFFFF_0000) | (_random_word(generator) >> 16)
            product = _bf16_of(a >> 16) * _bf16_of(a & 0xFFFF)
            product_word = _word_of(product) if not math.isinf(product) else POS_INF
            b = _random_word(generator, near=product_word if generator.random() < 0.5 else None)
            self.assertEqual(fma(a, b), _word_of(product + _float_of(b)), f"fma({a:#010x}, {b:#010x})")
            self.assertEqual(fmul(a), _word_of(product), f"fmul({a:#010x})")


class Package(unittest.TestCase):

    def test_opcodes_match_package(self):
        package = pathlib.Path(__file__).resolve().parent.parent / "rtl" / "anvil_pkg.sv"
        opcodes = re.findall(r"localparam logic \[4:0\] (OP_\w+) = 5'd(\d+);", package.read_text())
        self.assertEqual(len(opcodes), 17)
        for name, value in opcodes:
            self.assertEqual(getattr(anvil_model, name), int(value), name)


class Integer(unittest.TestCase):

    def test_arithmetic_and_logic(self):
        self.assertEqual(execute(OP_ADD, 0xFFFF_FFFF, 2, 5), (1, 5, True))
        self.assertEqual(execute(OP_SUB, 1, 2, 5), (0xFFFF_FFFF, 5, True))
        self.assertEqual(execute(OP_AND, 0xF0F0_1234, 0xFF00_FFFF, 0)[0], 0xF000_1234)
        self.assertEqual(execute(OP_OR, 0xF0F0_0000, 0x0000_000F, 0)[0], 0xF0F0_000F)
        self.assertEqual(execute(OP_XOR, 0xFFFF_0000, 0xF0F0_F0F0, 0)[0], 0x0F0F_F0F0)

    def test_shifts(self):
        self.assertEqual(execute(OP_SHL, 0x8000_0001, 33, 0)[0], 0x0000_0002)  # B[4:0] = 1
        self.assertEqual(execute(OP_SHR, 0x8000_0000, 31, 0)[0], 1)
        self.assertEqual(execute(OP_SRA, 0x8000_0000, 31, 0)[0], 0xFFFF_FFFF)
        self.assertEqual(execute(OP_SRA, 0x4000_0000, 30, 0)[0], 1)
        self.assertEqual(execute(OP_SHR, 0x1234_5678, 32, 0)[0], 0x1234_5678)

    def test_compares(self):
        self.assertEqual(execute(OP_EQ, 7, 7, 0)[0], 1)
        self.assertEqual(execute(OP_EQ, 7, 8, 0)[0], 0)
        self.assertEqual(execute(OP_LT, 0xFFFF_FFFF, 0, 0)[0], 1)              # -1 < 0
        self.assertEqual(execute(OP_LTU, 0xFFFF_FFFF, 0, 0)[0], 0)
        self.assertEqual(execute(OP_LT, 0x7FFF_FFFF, 0x8000_0000, 0)[0], 0)

    def test_steer_and_taginc(self):
        self.assertEqual(execute(OP_STEER, 0xABCD, 0x8000_0000, 3), (0xABCD, 3, True))
        self.assertEqual(execute(OP_STEER, 0xABCD, 0, 3), (0xABCD, 3, False))
        self.assertEqual(execute(OP_TAGINC, 0xABCD, 0, 15), (0xABCD, 0, True))
        with self.assertRaises(ValueError):
            execute(OP_NOP, 0, 0, 0)


class Program(unittest.TestCase):

    def test_countdown_loop(self):
        # SUB 1, then STEER back through TAGINC while nonzero, else out to collector 2
        exit_dst = ext_dst(2, EP_COLLECTOR, 1)
        slots = {
            slot_address(0, 1, 0, 0): Slot(OP_SUB, use_imm=True, imm=1,
                                           dest0=Dest(pe_dst(0, 1, 0, 1, 0)), dest1=Dest(pe_dst(0, 1, 0, 1, 1))),
            slot_address(0, 1, 0, 1): Slot(OP_STEER, dest0=Dest(pe_dst(0, 1, 1, 0, 0)),
                                           dest1=Dest(exit_dst, 1)),
            slot_address(0, 1, 1, 0): Slot(OP_TAGINC, dest0=Dest(pe_dst(0, 1, 0, 0, 0))),
        }
        outputs, fires, waiting = simulate(slots, [Token(3, 0, pe_dst(0, 1, 0, 0, 0))])
        self.assertEqual(outputs, [Token(0, 2, exit_dst, 1)])
        self.assertEqual(fires, 8)
        self.assertEqual(waiting, [])

    def test_pairs_by_tag(self):
        slot = slot_address(1, 3, 1, 7)
        out = ext_dst(3, EP_COLLECTOR, 0)
        slots = {slot: Slot(OP_FMA, dest0=Dest(out, 1), dest1=Dest(pe_dst(0, 0, 0, 0, 0)))}
        tokens = [Token(0x3FC0_4000, 4, pe_dst(1, 3, 1, 7, 0)),   # A of tag 4
                  Token(0x4000_4000, 5, pe_dst(1, 3, 1, 7, 0)),   # A of tag 5
                  Token(0x3F80_0000, 5, pe_dst(1, 3, 1, 7, 1)),
                  Token(0x3E80_0000, 4, pe_dst(1, 3, 1, 7, 1))]
        outputs, fires, waiting = simulate(slots, tokens)
        self.assertCountEqual(outputs, [Token(0x4050_0000, 4, out, 1), Token(0x40A0_0000, 5, out, 1)])
        self.assertEqual(fires, 2)
        self.assertEqual(waiting, [])

    def test_words_round_trip(self):
        slot = Slot(OP_FMA, use_imm=True, imm=0x3F80_0000, dest0=Dest(0x5A, 1), dest1=None)
        self.assertEqual(slot.words(), (0x21, 0x3F80_0000, 0x35A))
        self.assertEqual(Slot.from_words(*slot.words()), slot)

    def test_runaway_loop_stops(self):
        slots = {0: Slot(OP_TAGINC, dest0=Dest(pe_dst(0, 0, 0, 0, 0)))}
        with self.assertRaises(RuntimeError):
            simulate(slots, [Token(1, 0, 0)], max_fires=100)


class Workload(unittest.TestCase):

    def test_one_element_by_hand(self):
        # x = w = 1: 1 + 0.5 = 1.5, 0.75 x 1.5 - 1 = 0.125, 1.25 x 0.125 + 0.25 = 0.40625,
        # -0.5 x 0.40625 + 2 = 1.796875, 1.5 x 1.796875 - 0.125 = 2.5703125
        self.assertEqual(workload_half(0x3F80_3F80), 0x4024_8000)

    def test_array_matches_chain(self):
        generator = random.Random(3)
        slots = workload_slots()
        tokens = []
        expected = []
        for column in range(4):
            for half, dest in enumerate(workload_feeder_dest(column)):
                data = generator.getrandbits(32)
                tokens.append(Token(data, 9, dest & 0xFF))
                expected.append(Token(workload_half(data), 9, ext_dst(column, EP_COLLECTOR, half), 1))
        outputs, fires, waiting = simulate(slots, tokens)
        retire = Token(expected[1].data, 9, ext_dst(0, EP_WINDOW, 0), 1)
        self.assertCountEqual(outputs, expected + [retire])
        self.assertEqual(fires, 8 * 14)
        self.assertEqual(waiting, [])
        self.assertFalse(any(slot.two_input() for slot in slots.values()))


if __name__ == "__main__":
    unittest.main()

#!/usr/bin/env python3
import os
import pathlib
import random
import re
import struct
import sys
import zlib
from collections import Counter, deque

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1]))

from model.anvil_model import (  # noqa: E402
    EP_COLLECTOR, EP_MEM0, EP_MEM1, EP_WINDOW, OP_ADD, OP_AND, OP_EQ, OP_FADD, OP_FMA, OP_FMUL, OP_LT,
    OP_LTU, OP_NOP, OP_OR, OP_SHL, OP_SHR, OP_SRA, OP_STEER, OP_SUB, OP_TAGINC, OP_XOR, Dest, Slot,
    ext_dst, fadd, fma, pe_dst, simulate, workload_feeder_dest, workload_slots, workload_word,
)

# REGISTER MAP
CONTROL = 0x1000
STATUS = 0x1001
CYCLES = 0x1002
WINDOW = 0x1003
RETIRED = 0x1004
ERRORS = 0x1005

FIRES0, FIRES1, STALLS0, STALLS1, TILE_STATUS, TILE_CONTROL = range(0x100, 0x106)

KIND_LOAD, KIND_STORE_ADDR, KIND_STORE_DATA, KIND_SKIP = range(4)
ENABLE = 1 << 9
MASK32 = 0xFFFF_FFFF

WINDOW_LIMIT = 16           # W above 16 acts as 16
WORKLOAD_WORDS = 448        # iterations of the workload run
WORKLOAD_SEED_WORDS = 32    # feeder reads collector output from this many iterations back
WORKLOAD_COLLECTOR_BASE = 32
WORKLOAD_CHECKED = 32       # last iterations read back from every bank


# TABLE DEPTH
# Every window is derived from the package, so the cases follow a new depth.
PACKAGE = HERE.parents[1] / "rtl" / "anvil_pkg.sv"


def read_mt_depth():
    try:
        text = PACKAGE.read_text()
    except OSError as error:
        sys.exit(f"gen_cases.py: cannot read {PACKAGE}: {error}")
    found = re.findall(r"^\s*localparam\s+int\s+MT_DEPTH\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if len(found) != 1:
        sys.exit(f"gen_cases.py: expected one MT_DEPTH in {PACKAGE}, found {len(found)}")
    depth = int(found[0])
    if depth < 2:
        sys.exit(f"gen_cases.py: MT_DEPTH {depth} in {PACKAGE} leaves no entry for two-input slots")
    return depth


MT_DEPTH = read_mt_depth()


def two_input_per_pe(slots):
    counts = Counter(address >> 3 for address, slot in slots.items() if slot.two_input())
    return max(counts.values(), default=0)


def two_own(address, slot):
    if slot.opcode in (OP_NOP, OP_STEER) or slot.dest0 is None or slot.dest1 is None:
        return False
    return all(not dest.ext and dest.dst >> 4 == address >> 3 for dest in (slot.dest0, slot.dest1))


def takes_own_tokens(slots, address):
    return any(dest is not None and not dest.ext and dest.dst >> 1 == address
               for source, slot in slots.items() if source >> 3 == address >> 3 and slot.opcode != OP_NOP
               for dest in (slot.dest0, slot.dest1))


# PROGRAM RULE
# The largest W that keeps W x (two-input slots + two-own slots) + TAGINC slots <= MT_DEPTH - 1
# on every PE with a two-input slot or with a two-own slot fed from the PE itself, and TAGINC
# slots <= MT_DEPTH - 1 on the others. A TAGINC entry waiting for its iteration and the entry
# held for the second result of a two-own slot are neither half-pairs nor free, so they take
# room from the one-input tokens as a half-pair does.
def window_for(slots):
    two_input = Counter(address >> 3 for address, slot in slots.items() if slot.two_input())
    own = Counter(address >> 3 for address, slot in slots.items() if two_own(address, slot))
    own_fed = {address >> 3 for address, slot in slots.items()
               if two_own(address, slot) and takes_own_tokens(slots, address)}
    taginc = Counter(address >> 3 for address, slot in slots.items() if slot.opcode == OP_TAGINC)
    window = WINDOW_LIMIT
    for pe in set(two_input) | set(taginc) | own_fed:
        room = MT_DEPTH - 1 - taginc[pe]
        per_iteration = two_input[pe] + own[pe] if two_input[pe] or pe in own_fed else 0
        if room < per_iteration or room < 0:
            sys.exit(f"gen_cases.py: {two_input[pe]} two-input, {own[pe]} two-own and {taginc[pe]} TAGINC slots "
                     f"on PE {pe:#x} do not fit MT_DEPTH {MT_DEPTH}")
        if per_iteration:
            window = min(window, room // per_iteration)
    return window


def feeder_reg(feeder, offset):
    return 0x1100 + 16 * feeder + offset


def collector_reg(collector, offset):
    return 0x1180 + 16 * collector + offset


def memunit_reg(unit, offset):
    return 0x1200 + 16 * unit + offset


def tile_reg(tile, register):
    return (tile << 9) | register


def bank_reg(bank, word, half):
    return 0x4000 | (bank << 10) | ((word & 0xFF) << 1) | half


def slot_reg(address, word):
    row, column, pe, slot = (address >> 6) & 1, (address >> 4) & 3, (address >> 3) & 1, address & 7
    return tile_reg(row * 4 + column, (pe << 7) | (slot << 4) | word)


def op_slot(opcode, imm=None, dest0=None, dest1=None):
    return Slot(opcode, imm is not None, 0 if imm is None else imm & MASK32, dest0, dest1)


def to_pe(row, column, pe, slot, operand=0):
    return Dest(pe_dst(row, column, pe, slot, operand))


def to_ext(column, endpoint, info=0):
    return Dest(ext_dst(column, endpoint, info), 1)


def key(row, column, pe, slot):
    return pe_dst(row, column, pe, slot, 0) >> 1


def memory_info(kind, sequence):
    return (kind << 2) | sequence


# SCRIPTS
# One line per command, 128 bits: {command, address, data, mask}.
CMD_END, CMD_WRITE, CMD_EXPECT, CMD_POLL, CMD_MEM_POKE, CMD_MEM_EXPECT, CMD_WAIT, CMD_AXI_ERROR = range(8)
CMD_HEADER = 0x414E_5649


class Script:

    def __init__(self, name):
        self.name = name
        self.lines = []
        self.staging = None

    def add(self, command, address, data=0, mask=MASK32):
        self.lines.append((command, address & MASK32, data & MASK32, mask & MASK32))

    def write(self, address, data):
        self.add(CMD_WRITE, address, data)

    def expect(self, address, data, mask=MASK32):
        self.add(CMD_EXPECT, address, data & mask, mask)

    def poll(self, address, data, mask=MASK32):
        self.add(CMD_POLL, address, data & mask, mask)

    def wait(self, cycles):
        self.add(CMD_WAIT, cycles)

    def mem_poke(self, address, data):
        self.add(CMD_MEM_POKE, address, data)

    def mem_expect(self, address, data):
        self.add(CMD_MEM_EXPECT, address, data)

    # The AXI slave answers reads and writes of the word with SLVERR, until
    # a command with enable off clears every such word.
    def axi_error(self, address, enable=True):
        self.add(CMD_AXI_ERROR, address, int(enable))

    # The low half only reaches the staging register, so a run of words that
    # share a low half needs one low write.
    def bank_write(self, bank, word, value):
        low = value & MASK32
        if self.staging != low:
            self.write(bank_reg(bank, word, 0), low)
            self.staging = low
        self.write(bank_reg(bank, word, 1), value >> 32)

    def bank_expect(self, bank, word, value):
        self.expect(bank_reg(bank, word, 0), value & MASK32)
        self.expect(bank_reg(bank, word, 1), value >> 32)

    # With known given, a slot holds the words of its entry in known, or its reset words
    # (NOP, IMM 0, no destination), and only the words that change are written.
    def program(self, slots, known=None):
        for address, slot in sorted(slots.items()):
            words = slot.words()
            if known is None:
                held = None
            else:
                held = known.get(address, Slot(OP_NOP)).words()
            for word, value in enumerate(words):
                if word == 1 and not slot.use_imm:
                    continue
                if held is None or held[word] != value:
                    self.write(slot_reg(address, word), value)

    def feeder(self, feeder, base, count, dest_lo=None, dest_hi=None):
        self.write(feeder_reg(feeder, 0), base)
        self.write(feeder_reg(feeder, 1), count)
        self.write(feeder_reg(feeder, 2), 0 if dest_lo is None else ENABLE | dest_lo.dst)
        self.write(feeder_reg(feeder, 3), 0 if dest_hi is None else ENABLE | dest_hi.dst)

    def collector(self, collector, base, halves):
        self.write(collector_reg(collector, 0), base)
        self.write(collector_reg(collector, 1), halves)

    def memunit(self, unit, ops, load_dests):
        self.write(memunit_reg(unit, 0), ops)
        for sequence, dest in enumerate(load_dests):
            if dest is not None:
                self.write(memunit_reg(unit, 1 + sequence), dest.dst)

    # The header carries the generation, which the bench compares across the scripts of a run.
    # Each file is replaced in one step, so that a running bench never reads a partial file.
    def save(self, generation):
        path = HERE / f"{self.name}.hex"
        staged = path.with_suffix(".hex.tmp")
        with open(staged, "w") as out:
            out.write("// Generated by tests/cases/gen_cases.py from model/anvil_model.py and rtl/anvil_pkg.sv, do not edit\n")
            out.write(f"{CMD_HEADER:08x}_{generation:08x}_{len(self.lines):08x}_00000000\n")
            for command, address, data, mask in self.lines:
                out.write(f"{command:08x}_{address:08x}_{data:08x}_{mask:08x}\n")
            out.write(f"{CMD_END:08x}_00000000_00000000_00000000\n")
        os.replace(staged, path)


def run_iterations(slots, feeds, iterations):
    """Collector words of each iteration, one simulate() call per iteration.

    feeds maps a feeder to (dest_lo, dest_hi, words). Returns {column: [word]}
    for each collector that received a half, and the retire tokens seen.
    """
    words = {}
    retires = 0
    for iteration in range(iterations):
        tokens = []
        for dest_lo, dest_hi, data in feeds.values():
            if dest_lo is not None:
                tokens.append((data[iteration] & MASK32, iteration % 16, dest_lo.dst, 0))
            if dest_hi is not None:
                tokens.append((data[iteration] >> 32, iteration % 16, dest_hi.dst, 0))
        outputs, _, waiting = simulate(slots, tokens)
        assert not waiting, f"operands left without a partner: {waiting}"
        for token in outputs:
            column, endpoint, info = token.dst >> 6, (token.dst >> 4) & 3, token.dst & 15
            if endpoint == EP_WINDOW:
                retires += 1
                continue
            assert endpoint == EP_COLLECTOR
            word = words.setdefault(column, [0] * iterations)
            word[iteration] |= token.data << (32 * (info & 1))
    assert retires == iterations
    return words


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def bf16(value):
    return fp32(value) >> 16


def pair(high, low):
    return ((high & 0xFFFF) << 16) | (low & 0xFFFF)


def word64(high, low):
    return ((high & MASK32) << 32) | (low & MASK32)


# SUSTAINED WORKLOAD
def gen_workload(rng):
    setup = Script("workload_setup")
    check = Script("workload_check")

    slots = workload_slots()
    setup.program(slots)
    for column in range(4):
        dest_lo, dest_hi = workload_feeder_dest(column)
        setup.feeder(column, 0, WORKLOAD_WORDS, Dest(dest_lo & 0xFF), Dest(dest_hi & 0xFF))
        setup.collector(column, WORKLOAD_COLLECTOR_BASE, 3)
    setup.write(WINDOW, window_for(slots))

    # Words 32 and up are the collector's results from 32 iterations before,
    # because the collector base is 32 words above the feeder base.
    expected = []
    for column in range(4):
        bank = [None] * 256
        for word in range(WORKLOAD_SEED_WORDS):
            high = pair(bf16(rng.uniform(-2, 2)), bf16(rng.uniform(-2, 2)))
            low = pair(bf16(rng.uniform(-2, 2)), bf16(rng.uniform(-2, 2)))
            bank[word] = word64(high, low)
            setup.bank_write(column, word, bank[word])
        for iteration in range(WORKLOAD_WORDS):
            result = workload_word(bank[iteration % 256])
            bank[(WORKLOAD_COLLECTOR_BASE + iteration) % 256] = result
            if iteration >= WORKLOAD_WORDS - WORKLOAD_CHECKED:
                expected.append((column, WORKLOAD_COLLECTOR_BASE + iteration, result))

    check.poll(RETIRED, WORKLOAD_WORDS, 0xFFFF)
    check.expect(STATUS, 0b101, 0b1101)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for column in range(4):
        check.expect(feeder_reg(column, 4), WORKLOAD_WORDS, 0xFFFF)
        check.expect(collector_reg(column, 2), WORKLOAD_WORDS, 0xFFFF)
    for tile in range(8):
        check.expect(tile_reg(tile, FIRES0), 7 * WORKLOAD_WORDS)
        check.expect(tile_reg(tile, FIRES1), 7 * WORKLOAD_WORDS)
    for column, word, value in expected:
        check.bank_expect(column, word, value)
    return setup, check


# Column 0 runs its low chain again while feeder 1 streams both halves into slot
# 7 of tile (1,0). Those tokens turn north in tile (0,0) and share that output
# with the last row-0 step of the chain, which then waits for the link. The high
# half of feeder 0 starts at op 8 in row 1, so the north output of tile (0,0)
# serves its east, south and local inputs in turn.
WORKLOAD_HOLD_WORDS = 96
WORKLOAD_HOLD_BASE = 128


def gen_workload_hold(rng):
    setup = Script("workload_hold_setup")
    check = Script("workload_hold_check")
    slots = {
        key(1, 0, 0, 7): op_slot(OP_XOR, rng.getrandbits(32), to_ext(1, EP_COLLECTOR, 0)),
        key(1, 0, 1, 7): op_slot(OP_SUB, rng.getrandbits(32), to_ext(1, EP_COLLECTOR, 1)),
    }
    setup.program(slots)
    slots.update(workload_slots())
    for feeder in (2, 3):
        setup.write(feeder_reg(feeder, 1), 0)
    for column in (2, 3):
        setup.collector(column, 0, 0)

    chain = []
    for index in range(WORKLOAD_HOLD_WORDS):
        high = pair(bf16(rng.uniform(-2, 2)), bf16(rng.uniform(-2, 2)))
        low = pair(bf16(rng.uniform(-2, 2)), bf16(rng.uniform(-2, 2)))
        chain.append(word64(high, low))
    stream = [rng.getrandbits(64) for _ in range(WORKLOAD_HOLD_WORDS)]
    for index in range(WORKLOAD_HOLD_WORDS):
        setup.bank_write(0, index, chain[index])
        setup.bank_write(1, index, stream[index])
    dest_lo, _ = workload_feeder_dest(0)
    feeds = {
        0: (Dest(dest_lo & 0xFF), to_pe(1, 0, 1, 0), chain),
        1: (to_pe(1, 0, 0, 7), to_pe(1, 0, 1, 7), stream),
    }
    for feeder, (low_dest, high_dest, _) in feeds.items():
        setup.feeder(feeder, 0, WORKLOAD_HOLD_WORDS, low_dest, high_dest)
        setup.collector(feeder, WORKLOAD_HOLD_BASE, 3)
    assert window_for(slots) == WINDOW_LIMIT
    setup.write(WINDOW, WINDOW_LIMIT)

    words = run_iterations(slots, feeds, WORKLOAD_HOLD_WORDS)
    check.poll(RETIRED, WORKLOAD_HOLD_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for column in (0, 1):
        check.expect(collector_reg(column, 2), WORKLOAD_HOLD_WORDS, 0xFFFF)
        for index, value in enumerate(words[column]):
            if column == 0:
                assert value & MASK32 == workload_word(chain[index]) & MASK32
            check.bank_expect(column, WORKLOAD_HOLD_BASE + index, value)
    return setup, check


# FP AND INTEGER OPERATIONS
FP_MIN_NORMAL = 0x0080_0000
FP_INF = 0x7F80_0000
FP_NAN = 0x7FC0_0000


def fp_vectors(rng, count):
    one, two, half = bf16(1.0), bf16(2.0), bf16(0.5)
    vectors = [
        (pair(bf16(1.5), two), fp32(0.25)),                 # normal
        (pair(bf16(-1.5), two), fp32(0.25)),
        (pair(one, one), 0x3380_0000),                       # tie, stays at 1
        (pair(one, one), 0x3400_0000),                       # 1 + 2^-23 exact
        (pair(0x3F81, 0x3F81), 0x3380_0000),                 # product low bits decide the tie
        (pair(0x3F81, 0x3F81), 0x3380_0001),
        (pair(0x3F81, 0x3F7F), fp32(-1.0)),                  # cancellation keeps low bits
        (pair(0x3FFF, 0x3FFF), 0x3F80_0000),                 # carry into the next binade
        (pair(0x2000, 0x1F80), FP_MIN_NORMAL),               # tiny product still counts
        (pair(0x2000, 0x2000), 0),                           # 2^-126 exactly, kept
        (pair(0x2000, 0x1FFF), 0),                           # just below 2^-126, flushed
        (pair(0xA000, 0x1FFF), 0),                           # the same with a negative sign
        (pair(0x2000, 0x1FFF), 0x8000_0000),
        (pair(0x0040, one), fp32(1.0)),                      # subnormal bf16 reads as zero
        (pair(one, one), 0x0000_0001),                       # subnormal addend reads as zero
        (pair(0x8000, one), 0x8000_0000),                    # -0 + -0 = -0
        (pair(0x0000, one), 0x8000_0000),                    # +0 + -0 = +0
        (pair(bf16(1.5), two), fp32(-3.0)),                  # exact zero sum is +0
        (pair(bf16(-1.5), two), fp32(3.0)),
        (pair(0x7F80, one), fp32(1.0)),                      # inf x 1
        (pair(0x7F80, 0x0000), fp32(1.0)),                   # inf x 0 = NaN
        (pair(0x7F80, one), 0xFF80_0000),                    # inf - inf = NaN
        (pair(0xFF80, one), 0xFF80_0000),                    # -inf - inf = -inf
        (pair(0x7FC1, one), fp32(1.0)),                      # NaN operand
        (pair(one, one), 0x7F80_0001),                       # NaN addend
        (pair(0x7F00, 0x4100), fp32(1.0)),                   # overflow to inf
        (pair(0x7F7F, one), 0x7F7F_FFFF),                    # max finite + max finite
        (pair(0x7F7F, 0xBF80), 0x7F7F_FFFF),                 # max finite minus itself in bf16
        (pair(half, half), 0xBE80_0000),                     # 0.25 - 0.25 = +0
        (pair(0x3F80, 0x3F80), 0xB3FF_FFFF),                 # 1 - (2^-23 - tiny), rounding down
        (pair(0x4000, 0x3F80), 0xBFFF_FFFF),                 # massive cancellation
        (pair(0x0080, 0x3F80), 0x8080_0000),                 # 2^-126 - 2^-126 = +0
        (pair(one, 0x7F80), fp32(1.0)),                      # 1 x inf in the low half
        (pair(0x0C00, 0x7F80), fp32(1.0)),                   # tiny x inf, no overflow to hide it
        (pair(0x0000, 0xFF80), fp32(1.0)),                   # 0 x -inf = NaN
        (pair(0x0C00, 0x7FC1), fp32(1.0)),                   # NaN in the low half
    ]
    while len(vectors) < count:
        high = pair(bf16(rng.uniform(-8, 8) * 2.0 ** rng.randint(-20, 20)),
                    bf16(rng.uniform(-8, 8) * 2.0 ** rng.randint(-20, 20)))
        addend = fp32(rng.uniform(-8, 8) * 2.0 ** rng.randint(-40, 40))
        if rng.random() < 0.2:
            high = rng.getrandbits(32)
            addend = rng.getrandbits(32)
        vectors.append((high, addend))
    return vectors[:count]


def fadd_vectors(rng, count):
    vectors = [
        (0x3F80_0000, 0x3380_0000),   # tie to even, down
        (0x3F80_0001, 0x3380_0000),   # tie to even, up
        (0x3F80_0000, 0x3380_0001),   # above the tie
        (0xBF80_0000, 0xB380_0000),
        (0x3F80_0000, 0xBF80_0000),   # exact zero is +0
        (0x8000_0000, 0x8000_0000),   # -0 + -0
        (0x0000_0000, 0x8000_0000),
        (0x0080_0001, 0x8080_0000),   # difference below 2^-126, flushed
        (0x0080_0000, 0x8080_0001),
        (0x0100_0000, 0x8080_0000),   # difference is exactly 2^-126
        (0x0000_0001, 0x3F80_0000),   # subnormal operand
        (0x807F_FFFF, 0x0000_0000),   # negative subnormal reads as -0
        (0x7F7F_FFFF, 0x7F7F_FFFF),   # overflow
        (0x7F7F_FFFF, 0x7300_0000),   # half an ulp at the top, ties to even to inf
        (0x7F80_0000, 0xFF80_0000),   # inf - inf
        (0x7F80_0000, 0x3F80_0000),
        (0xFFC0_0001, 0x3F80_0000),   # NaN with payload
        (0x3F80_0000, 0xB3FF_FFFF),   # 1 - tiny, rounds up to 1
        (0x4B7F_FFFF, 0x3F00_0000),   # carry out of the mantissa
        (0x3FFF_FFFF, 0xBFFF_FFFE),   # cancellation to a single bit
        (0x4000_0000, 0xBFFF_FFFF),
        (0x5000_0000, 0x3000_0001),   # far apart, sticky only
    ]

    # Cancellation sweep
    # Each pair cancels down to a chosen leading-zero count, every count with equal
    # exponents and every second count with exponents one apart.
    for shift in (0, 1):
        for place in range(0, 23, 1 + shift):
            difference = (1 << place) | rng.getrandbits(place)
            if shift:
                larger = (1 << 23) + rng.randint(0, (difference - 1) // 2)
            else:
                larger = (1 << 23) + difference + rng.randint(0, (1 << 23) - difference - 1)
            smaller = (larger << shift) - difference
            exponent = rng.randint(100, 150)
            a = (exponent << 23) | (larger & 0x7F_FFFF)
            b = 0x8000_0000 | ((exponent - shift) << 23) | (smaller & 0x7F_FFFF)
            if rng.random() < 0.5:
                a, b = b ^ 0x8000_0000, a ^ 0x8000_0000
            vectors.append((a, b))
    while len(vectors) < count:
        a = fp32(rng.uniform(-4, 4) * 2.0 ** rng.randint(-30, 30))
        b = fp32(rng.uniform(-4, 4) * 2.0 ** rng.randint(-30, 30))
        if rng.random() < 0.3:
            b = (a ^ 0x8000_0000) + rng.randint(-3, 3) & MASK32
        vectors.append((a, b))
    return vectors[:count]


def int_vectors(rng, count, equal_every=0):
    special = [0, 1, 0x7FFF_FFFF, 0x8000_0000, MASK32, 0xFFFF_FFFE, 0x0000_001F, 0x0000_0020]
    vectors = [(a, b) for a, b in zip(special, reversed(special))]
    vectors += [(0x8000_0000, 0x7FFF_FFFF), (MASK32, 1), (5, 5), (0x1234_5678, 0x25)]
    while len(vectors) < count:
        a = rng.getrandbits(32)
        b = rng.getrandbits(32) if rng.random() < 0.6 else rng.randint(0, 40)
        if equal_every and len(vectors) % equal_every == 0:
            b = a
        vectors.append((a, b))
    return vectors[:count]


OPS_PHASE_WORDS = (64, 20)
OPS_PHASES = (
    # per column: (X opcode, Y opcode, vectors)
    ((OP_FMA, OP_FMUL, "fp"), (OP_FADD, OP_SUB, "fadd"), (OP_ADD, OP_LT, "int"), (OP_SHL, OP_SRA, "int")),
    ((OP_AND, OP_OR, "int"), (OP_XOR, OP_EQ, "eq"), (OP_SHR, OP_LTU, "int"), (OP_FADD, OP_FMUL, "fp2")),
)


def ops_slots(phase):
    slots = {}
    for column, (x_op, y_op, _) in enumerate(phase):
        x_dest1 = to_ext(0, EP_WINDOW) if column == 0 else None
        slots[key(0, column, 0, 0)] = op_slot(x_op, None, to_ext(column, EP_COLLECTOR, 0), x_dest1)
        slots[key(0, column, 1, 0)] = op_slot(y_op, None, to_ext(column, EP_COLLECTOR, 1))
        y_two = y_op != OP_FMUL
        slots[key(0, column, 0, 1)] = op_slot(OP_OR, 0, to_pe(0, column, 0, 0, 0), to_pe(0, column, 1, 0, 0))
        slots[key(0, column, 1, 1)] = op_slot(OP_OR, 0, to_pe(0, column, 0, 0, 1),
                                              to_pe(0, column, 1, 0, 1) if y_two else None)
    return slots


def gen_ops(rng):
    scripts = []
    for number, phase in enumerate(OPS_PHASES):
        count = OPS_PHASE_WORDS[number]
        generators = {
            "fp": lambda: fp_vectors(rng, count),
            "fp2": lambda: [(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(count)],
            "fadd": lambda: fadd_vectors(rng, count),
            "int": lambda: int_vectors(rng, count),
            "eq": lambda: int_vectors(rng, count, equal_every=3),
        }
        setup = Script(f"ops_setup{number}")
        check = Script(f"ops_check{number}")
        slots = ops_slots(phase)
        setup.program(slots)
        feeds = {}
        base = 64 * number
        for column, (_, _, kind) in enumerate(phase):
            vectors = generators[kind]()
            data = [word64(b, a) for a, b in vectors]
            for index, value in enumerate(data):
                setup.bank_write(column, base + index, value)
            feeds[column] = (to_pe(0, column, 0, 1), to_pe(0, column, 1, 1), data)
            setup.feeder(column, base, count, *feeds[column][:2])
            setup.collector(column, 128 + base, 3)
        setup.write(WINDOW, window_for(slots))

        words = run_iterations(slots, feeds, count)
        check.poll(RETIRED, count, 0xFFFF)
        check.expect(ERRORS, 0)
        check.write(CONTROL, 0)
        for column in range(4):
            check.expect(collector_reg(column, 2), count, 0xFFFF)
            for index, value in enumerate(words[column]):
                check.bank_expect(column, 128 + base + index, value)
        scripts += [setup, check]
    return scripts


# FLOATING POINT IN EVERY PE
# Each word {b, a} visits all 16 PEs in a line. Every PE passes a and b on, adds
# them with FADD and XORs the sum into a running value from the PE before, so the
# value that leaves the last PE is zero when all 16 sums agree. The first sum also
# goes to the high half of the collector word. The line crosses every link kind:
# the pod bypass inside each tile, and switch links east, west, north and south.
FLOAT_ORDER = [(0, 1, 0), (0, 1, 1), (0, 0, 1), (0, 0, 0), (1, 0, 0), (1, 0, 1), (1, 1, 1), (1, 1, 0),
               (1, 2, 0), (1, 2, 1), (0, 2, 1), (0, 2, 0), (0, 3, 0), (0, 3, 1), (1, 3, 1), (1, 3, 0)]
FLOAT_PASS_A, FLOAT_PASS_B, FLOAT_SUM, FLOAT_FOLD = 4, 5, 6, 7
FLOAT_BASE = 192
FLOAT_COLLECTOR_BASE = 128


# Cancellation to every leading place of the difference, with equal exponents and
# with exponents one apart. With equal exponents the operands first differ at the
# place, and no borrow comes from below it.
def cancellation_vectors(rng):
    vectors = []
    for shift in (0, 1):
        for place in range(24):
            if shift == 0:
                if place == 23:
                    continue
                larger = (1 << 23) | rng.getrandbits(23) | (1 << place)
                smaller_low = rng.randint(0, larger & ((1 << place) - 1)) if place else 0
                smaller = (larger & ~((1 << (place + 1)) - 1)) | smaller_low
            elif place == 23:
                larger = (3 << 22) | rng.getrandbits(22)
                smaller = (1 << 23) | rng.getrandbits(22)
            else:
                difference = (1 << place) | rng.getrandbits(place)
                larger = (1 << 23) + rng.randint(0, (difference - 1) // 2)
                smaller = (larger << 1) - difference
            exponent = rng.randint(100, 150)
            a = (exponent << 23) | (larger & 0x7F_FFFF)
            b = 0x8000_0000 | ((exponent - shift) << 23) | (smaller & 0x7F_FFFF)
            if rng.random() < 0.5:
                a, b = b ^ 0x8000_0000, a ^ 0x8000_0000
            vectors.append((a, b))
    return vectors


def float_slots():
    slots = {}
    last = len(FLOAT_ORDER) - 1
    for index, (row, column, pe) in enumerate(FLOAT_ORDER):
        following = FLOAT_ORDER[index + 1] if index < last else None
        pass_a = to_pe(*following, FLOAT_PASS_A) if following else None
        pass_b = to_pe(*following, FLOAT_PASS_B) if following else None
        slots[key(row, column, pe, FLOAT_PASS_A)] = op_slot(OP_OR, 0, to_pe(row, column, pe, FLOAT_SUM, 0), pass_a)
        slots[key(row, column, pe, FLOAT_PASS_B)] = op_slot(OP_OR, 0, to_pe(row, column, pe, FLOAT_SUM, 1), pass_b)
        if index == 0:
            slots[key(row, column, pe, FLOAT_SUM)] = op_slot(OP_FADD, None, to_pe(*following, FLOAT_FOLD, 0),
                                                             to_ext(3, EP_COLLECTOR, 1))
            continue
        slots[key(row, column, pe, FLOAT_SUM)] = op_slot(OP_FADD, None, to_pe(row, column, pe, FLOAT_FOLD, 1))
        if following:
            slots[key(row, column, pe, FLOAT_FOLD)] = op_slot(OP_XOR, None, to_pe(*following, FLOAT_FOLD, 0))
        else:
            slots[key(row, column, pe, FLOAT_FOLD)] = op_slot(OP_XOR, None, to_ext(3, EP_COLLECTOR, 0),
                                                              to_ext(3, EP_WINDOW))
    return slots


def gen_float(rng):
    setup = Script("ops_float_setup")
    check = Script("ops_float_check")
    slots = float_slots()
    setup.program(slots)
    for unit in (0, 2, 3):
        setup.write(feeder_reg(unit, 1), 0)
    for unit in range(3):
        setup.collector(unit, 0, 0)

    data = [word64(b, a) for a, b in cancellation_vectors(rng)]
    for index, value in enumerate(data):
        setup.bank_write(1, FLOAT_BASE + index, value)
    first = FLOAT_ORDER[0]
    feeds = {1: (to_pe(*first, FLOAT_PASS_A), to_pe(*first, FLOAT_PASS_B), data)}
    setup.feeder(1, FLOAT_BASE, len(data), *feeds[1][:2])
    setup.collector(3, FLOAT_COLLECTOR_BASE, 3)
    setup.write(WINDOW, window_for(slots))

    words = run_iterations(slots, feeds, len(data))
    check.poll(RETIRED, len(data), 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(collector_reg(3, 2), len(data), 0xFFFF)
    for index, value in enumerate(words[3]):
        assert value & MASK32 == 0
        check.bank_expect(3, FLOAT_COLLECTOR_BASE + index, value)
    return setup, check


# MATCHING
# Row 1 runs a ring: each relay feeds operand A of its own tile's SUB over the
# pod bypass and operand B of another tile's SUB through the switch, so the two
# halves of a pair meet with a skew that differs between tiles. Tile (0,0) has
# an ADD whose B comes through six hops in tile (0,1). W is MT_DEPTH - 1, so its
# A halves fill every unreserved entry of PE 0's table while a one-input chain
# on the same PE needs the last entry. Collectors 1 to 3 expect only the high
# half and also get each result as a low half, which they must drop.
MATCHING_WORDS = 32
RING_NEXT = {0: 3, 3: 1, 1: 2, 2: 0}


def matching_slots(rng):
    slots = {}
    for column in range(4):
        slots[key(1, column, 0, 0)] = op_slot(OP_XOR, rng.getrandbits(32), to_pe(1, column, 1, 0, 0),
                                              to_pe(1, RING_NEXT[column], 1, 0, 1))
        second = to_ext(column, EP_WINDOW) if column == 0 else to_ext(column, EP_COLLECTOR, 0)
        slots[key(1, column, 1, 0)] = op_slot(OP_SUB, None, to_ext(column, EP_COLLECTOR, 1), second)

    slots[key(0, 0, 0, 0)] = op_slot(OP_ADD, None, to_pe(0, 0, 0, 1))
    chain = [(OP_XOR, rng.getrandbits(32)), (OP_ADD, rng.getrandbits(32)), (OP_SUB, rng.getrandbits(32)),
             (OP_XOR, rng.getrandbits(32))]
    for index, (opcode, imm) in enumerate(chain):
        last = index == len(chain) - 1
        slots[key(0, 0, 0, 1 + index)] = op_slot(opcode, imm, to_ext(0, EP_COLLECTOR, 0) if last
                                                 else to_pe(0, 0, 0, 2 + index))
    for index in range(6):
        last = index == 5
        opcode = (OP_ADD, OP_XOR)[index % 2]
        slots[key(0, 1, 0, index)] = op_slot(opcode, rng.getrandbits(32), to_pe(0, 0, 0, 0, 1) if last
                                             else to_pe(0, 1, 0, index + 1))
    return slots


def gen_matching(rng):
    setup = Script("matching_setup")
    check = Script("matching_check")
    slots = matching_slots(rng)
    setup.program(slots)

    feeds = {}
    lows = {0: to_pe(0, 0, 0, 0, 0), 1: to_pe(0, 1, 0, 0), 2: None, 3: None}
    for column in range(4):
        data = [word64(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(MATCHING_WORDS)]
        if lows[column] is None:
            shared = rng.getrandbits(32)
            data = [value & ~MASK32 | shared for value in data]
        for index, value in enumerate(data):
            setup.bank_write(column, index, value)
        feeds[column] = (lows[column], to_pe(1, column, 0, 0), data)
        setup.feeder(column, 0, MATCHING_WORDS, *feeds[column][:2])
        setup.collector(column, 64, 3 if column == 0 else 2)
    window = window_for(slots)
    assert window * two_input_per_pe(slots) == MT_DEPTH - 1, "the A halves no longer fill the table"
    setup.write(WINDOW, window)

    words = run_iterations(slots, feeds, MATCHING_WORDS)
    check.poll(RETIRED, MATCHING_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for column in range(4):
        check.expect(collector_reg(column, 2), MATCHING_WORDS, 0xFFFF)
        for index, value in enumerate(words[column]):
            if column == 0:
                check.bank_expect(column, 64 + index, value)
            else:
                check.expect(bank_reg(column, 64 + index, 1), value >> 32)
    for column in range(1, 4):
        check.expect(bank_reg(column, 64, 0), 0)
    check.expect(tile_reg(0, FIRES0), 5 * MATCHING_WORDS)
    check.expect(tile_reg(1, FIRES0), 6 * MATCHING_WORDS)
    for column in range(4):
        check.expect(tile_reg(4 + column, FIRES0), MATCHING_WORDS)
        check.expect(tile_reg(4 + column, FIRES1), MATCHING_WORDS)
    check.expect(tile_reg(0, TILE_STATUS), 0, 0b1110)
    return setup, check


# FULL TABLES
# Each PE of one row runs a chain of four slots, fed by its feeder, whose steps send
# one token each to TAGINC slots 0 to 3 of the same PE in the other row, and a fifth
# to slot 4 right behind the fourth. The feeders send two words at W = 2. Nothing
# sends a retire token, so iteration 0 stays the oldest. Its tokens go to the operand
# store and its TAGINCs fire, because they start iteration 1. The TAGINCs of iteration 1
# start iteration 2, which W = 2 does not admit, so their four entries fill the table
# and the fifth token of iteration 1 waits for as long as the table stays full. STALLS
# of the target PE therefore counts the full cycles, and the testbench sets W = 3 after
# a chosen time to let the TAGINCs fire. Row 1 is filled first, from reset, and then
# row 0. Feeder words are not checked. Five TAGINC slots on one PE break the program
# rule on purpose.
FULL_CHAIN = (7, 6, 5, 4)
FULL_TARGETS = 5
FULL_WORDS = 2
FULL_WINDOW = 2


def full_slots(target_row):
    chain_row = 1 - target_row
    slots = {}
    for column in range(4):
        for pe in range(2):
            for step, slot in enumerate(FULL_CHAIN):
                if step == len(FULL_CHAIN) - 1:
                    following = to_pe(target_row, column, pe, step + 1)
                else:
                    following = to_pe(chain_row, column, pe, FULL_CHAIN[step + 1])
                slots[key(chain_row, column, pe, slot)] = op_slot(OP_OR, 0, to_pe(target_row, column, pe, step), following)
            for target in range(FULL_TARGETS):
                slots[key(target_row, column, pe, target)] = op_slot(OP_TAGINC)
    return slots


def gen_matching_full():
    scripts = []
    known = {}
    for target_row in (1, 0):
        setup = Script(f"matching_full{target_row}")
        slots = full_slots(target_row)
        setup.program(slots, known)
        known.update(slots)
        chain_row = 1 - target_row
        for column in range(4):
            setup.feeder(column, 0, FULL_WORDS, to_pe(chain_row, column, 0, FULL_CHAIN[0]),
                         to_pe(chain_row, column, 1, FULL_CHAIN[0]))
        setup.write(WINDOW, FULL_WINDOW)
        scripts.append(setup)
    return scripts


# A two-input slot on PE 0 of tile (0,0) takes A from the high half of feeder 0
# and B from a two-input slot on its partner PE, so B always arrives over the pod
# bypass. That slot takes A from feeder 2 and B from feeder 1 through four slots
# in tile (0,1), both through the switch, so B lags A and the A halves fill every
# unreserved entry of both PEs. The low half of feeder 0 goes to a TAGINC on PE 0
# just ahead of each A. Its result is dropped, and its entry stays until the next
# iteration is admitted, so it holds the reserved entry and the following A must
# wait. W is one above the program rule on purpose. The case still completes
# because every B of PE 0 comes over the bypass, past the waiting A.
MATCHING_PEER_WORDS = 48


def gen_matching_peer(rng):
    setup = Script("matching_peer_setup")
    check = Script("matching_peer_check")
    slots = {
        key(0, 0, 0, 0): op_slot(OP_ADD, None, to_pe(0, 0, 0, 1)),
        key(0, 0, 0, 1): op_slot(OP_XOR, rng.getrandbits(32), to_pe(0, 0, 0, 2)),
        key(0, 0, 0, 2): op_slot(OP_SUB, rng.getrandbits(32), to_ext(0, EP_COLLECTOR, 1), to_ext(0, EP_WINDOW)),
        key(0, 0, 0, 3): op_slot(OP_TAGINC, None, to_pe(0, 0, 0, 7)),
        key(0, 0, 0, 7): op_slot(OP_NOP),
        key(0, 0, 1, 6): op_slot(OP_XOR, None, to_pe(0, 0, 0, 0, 1)),
    }
    for index in range(4):
        last = index == 3
        opcode = (OP_ADD, OP_XOR)[index % 2]
        slots[key(0, 1, 0, index)] = op_slot(opcode, rng.getrandbits(32), to_pe(0, 0, 1, 6, 1) if last
                                             else to_pe(0, 1, 0, index + 1))
    setup.write(feeder_reg(3, 1), 0)
    for column in (1, 2, 3):
        setup.collector(column, 0, 0)
    setup.program(slots)
    setup.write(tile_reg(0, TILE_CONTROL), 1)

    feeds = {
        0: (to_pe(0, 0, 0, 3), to_pe(0, 0, 0, 0, 0), [rng.getrandbits(64) for _ in range(MATCHING_PEER_WORDS)]),
        1: (to_pe(0, 1, 0, 0), None, [rng.getrandbits(32) for _ in range(MATCHING_PEER_WORDS)]),
    }
    for feeder, (dest_lo, dest_hi, data) in feeds.items():
        for index, value in enumerate(data):
            setup.bank_write(feeder, 128 + index, value)
        setup.feeder(feeder, 128, MATCHING_PEER_WORDS, dest_lo, dest_hi)
    feeds[2] = (None, to_pe(0, 0, 1, 6, 0), stream_words(rng, setup, 2, MATCHING_PEER_WORDS))
    setup.feeder(2, 0, MATCHING_PEER_WORDS, *feeds[2][:2])
    setup.collector(0, 0, 2)
    window = window_for(slots) + 1
    assert window * two_input_per_pe(slots) == MT_DEPTH - 1, "the A halves no longer fill the table"
    setup.write(WINDOW, window)

    words = run_iterations(slots, feeds, MATCHING_PEER_WORDS)
    check.poll(RETIRED, MATCHING_PEER_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(collector_reg(0, 2), MATCHING_PEER_WORDS, 0xFFFF)
    check.expect(tile_reg(0, FIRES0), 4 * MATCHING_PEER_WORDS)
    check.expect(tile_reg(0, FIRES1), MATCHING_PEER_WORDS)
    check.expect(tile_reg(0, TILE_STATUS), 0, 0b1110)
    for index, value in enumerate(words[0]):
        check.expect(bank_reg(0, index, 1), value >> 32)
    return setup, check


# Feeder 0 sends both halves of one word to operand A of the ADD in slot 0 of PE 0
# in tile (0,0), so the high half meets the low half present under the same tag.
# It must wait at the head of the input buffer and set STATUS[3]. Both B operands
# come from PE 1 over the pod bypass, past the waiting token, so each A is picked
# with its own B and the table drains. The sums go to a NOP slot and are dropped.
#
# The waiting half holds the oldest-iteration entry of the input buffer. The B operands
# pass three slots of PE 1 first, and meanwhile feeders 2 and 3 send four more tokens of
# the iteration to one-input slots of PE 0. Three of them fill the ordinary entries and
# the fourth must wait at the switch for an ordinary credit, so PE 0 fires six times.
PRESENT_BASE = 250
PRESENT_CHAIN = 3
PRESENT_EXTRA = 0x0000_0003_0000_0002      # bank word of feeders 2 and 3


def gen_matching_present(rng):
    setup = Script("matching_present_setup")
    check = Script("matching_present_check")
    slots = {
        key(0, 0, 0, 0): op_slot(OP_ADD, None, to_pe(0, 0, 0, 7)),
        key(0, 0, 0, 7): op_slot(OP_NOP),
    }
    for step in range(PRESENT_CHAIN):
        last = step == PRESENT_CHAIN - 1
        slots[key(0, 0, 1, step)] = op_slot(OP_OR, 0, to_pe(0, 0, 0, 0, 1) if last else to_pe(0, 0, 1, step + 1))
    for slot in range(1, 5):
        slots[key(0, 0, 0, slot)] = op_slot(OP_OR, 0)
    for unit in range(4):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 0)
    setup.program(slots)
    setup.write(tile_reg(0, TILE_CONTROL), 1)
    setup.bank_write(0, PRESENT_BASE, rng.getrandbits(64))
    setup.bank_write(1, PRESENT_BASE, rng.getrandbits(64))
    setup.feeder(0, PRESENT_BASE, 1, to_pe(0, 0, 0, 0, 0), to_pe(0, 0, 0, 0, 0))
    setup.feeder(1, PRESENT_BASE, 1, to_pe(0, 0, 1, 0), to_pe(0, 0, 1, 0))
    for unit in (2, 3):
        setup.bank_write(unit, PRESENT_BASE, PRESENT_EXTRA)
        setup.feeder(unit, PRESENT_BASE, 1, to_pe(0, 0, 0, 2 * unit - 3), to_pe(0, 0, 0, 2 * unit - 2))
    setup.write(WINDOW, 1)

    check.poll(tile_reg(0, FIRES0), 6)
    check.poll(tile_reg(0, TILE_STATUS), 0, 0b0001)
    check.expect(tile_reg(0, TILE_STATUS), 0b1000)
    check.expect(tile_reg(0, FIRES1), 2 * PRESENT_CHAIN)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.write(tile_reg(0, TILE_CONTROL), 1)
    check.expect(tile_reg(0, TILE_STATUS), 0)
    return setup, check


# OPERAND STORE, SECOND OPERAND LATER
# In tiles (0,0) and (0,3) every slot of PE 1 is an ADD. Slots 1 and 2 take operand B from the
# switch, and operand A from PE 0 over the pod bypass two own steps later, so B of the oldest
# iteration waits in the operand store until A completes the slot. At W = 2 the B operands of
# the next iteration pass the input buffer in between, on their way to the table. The sums go
# to the collector of the tile's column. The other six slots never take a token, so they must
# hold nothing, and PE 0 of tile (0,0) retires each iteration.
STORE_WORDS = 3
STORE_BASE = 176               # feeder words, and the collector's base 8 words above
STORE_TILES = ((0, 1), (3, 2))   # tile in row 0, feeder of its B operands


def gen_matching_store():
    setup = Script("matching_store_setup")
    check = Script("matching_store_check")
    data = random.Random(STORE_BASE)
    slots = {}
    feeds = {}
    for tile, other in STORE_TILES:
        for slot in range(8):
            slots[key(0, tile, 1, slot)] = op_slot(OP_ADD)
        for slot in (1, 2):
            slots[key(0, tile, 1, slot)] = op_slot(OP_ADD, None, to_ext(tile, EP_COLLECTOR, slot - 1))
        slots[key(0, tile, 0, 0)] = op_slot(OP_OR, data.getrandbits(32), to_pe(0, tile, 0, 1))
        slots[key(0, tile, 0, 1)] = op_slot(OP_XOR, data.getrandbits(32), to_pe(0, tile, 1, 1), to_pe(0, tile, 1, 2))
        retire = None
        if tile == 0:
            slots[key(0, tile, 0, 2)] = op_slot(OP_OR, 0, to_ext(tile, EP_WINDOW))
            retire = to_pe(0, tile, 0, 2)
        feeds[tile] = (to_pe(0, tile, 0, 0), retire, [data.getrandbits(64) for _ in range(STORE_WORDS)])
        feeds[other] = (to_pe(0, tile, 1, 1, 1), to_pe(0, tile, 1, 2, 1),
                        [data.getrandbits(64) for _ in range(STORE_WORDS)])
    setup.program(slots)
    for feeder, (dest_lo, dest_hi, words) in feeds.items():
        for index, value in enumerate(words):
            setup.bank_write(feeder, STORE_BASE + index, value)
        setup.feeder(feeder, STORE_BASE, STORE_WORDS, dest_lo, dest_hi)
    for column in range(4):
        setup.collector(column, STORE_BASE + 8, 3 if column in (0, 3) else 0)
    setup.write(WINDOW, 2)

    words = run_iterations(slots, feeds, STORE_WORDS)
    check.poll(RETIRED, STORE_WORDS, 0xFFFF)
    check.poll(STATUS, 0, 0b10)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for column, values in sorted(words.items()):
        for index, value in enumerate(values):
            check.bank_expect(column, STORE_BASE + 8 + index, value)
    return setup, check


# CREDITS AND BACK-PRESSURE
CREDITS_STREAM_WORDS = 500
CREDITS_PRESSURE_WORDS = 32
PRESSURE_PES = ((2, 0), (1, 1))      # column, PE in row 0
CREDITS_MERGE_WORDS = 400
CREDITS_BLOCKED_WORDS = 128     # every word of the stream is known
CREDITS_FANOUT_WORDS = 48


def gen_credits(rng):
    stream = Script("credits_stream")
    stream_check = Script("credits_stream_check")
    pressure = Script("credits_pressure")
    pressure_check = Script("credits_pressure_check")

    # Feeder 0 streams both halves over three links into tile (1,1), and the
    # high half retires its iteration. No data is checked here, so the bank
    # words need not be written.
    slots = {
        key(1, 1, 0, 0): op_slot(OP_ADD, 1),
        key(1, 1, 1, 0): op_slot(OP_ADD, 2, to_ext(1, EP_WINDOW)),
    }
    stream.program(slots)
    stream.feeder(0, 0, CREDITS_STREAM_WORDS, to_pe(1, 1, 0, 0), to_pe(1, 1, 1, 0))
    stream.write(WINDOW, window_for(slots))

    stream_check.poll(RETIRED, CREDITS_STREAM_WORDS, 0xFFFF)
    stream_check.expect(ERRORS, 0)
    stream_check.write(CONTROL, 0)
    stream_check.expect(tile_reg(5, FIRES0), CREDITS_STREAM_WORDS)
    stream_check.expect(tile_reg(5, FIRES1), CREDITS_STREAM_WORDS)
    stream_check.expect(feeder_reg(0, 4), CREDITS_STREAM_WORDS, 0xFFFF)

    # Every result of tile (0,2) PE 0 has two destinations, so the PE fires at
    # most every other cycle while feeder 2 offers a token every cycle. Feeder 1
    # does the same to PE 1 of tile (0,1).
    slots = {}
    feeds = {}
    for column, pe in PRESSURE_PES:
        partner = 1 - pe
        retire = to_ext(column, EP_WINDOW) if column == 2 else None
        slots.update({
            key(0, column, pe, 1): op_slot(OP_XOR, rng.getrandbits(32), to_ext(column, EP_COLLECTOR, 0),
                                           to_pe(0, column, partner, 1)),
            key(0, column, pe, 2): op_slot(OP_SUB, rng.getrandbits(32), to_ext(column, EP_COLLECTOR, 1),
                                           to_pe(0, column, partner, 2)),
            key(0, column, partner, 1): op_slot(OP_ADD, 7, retire),
            key(0, column, partner, 2): op_slot(OP_OR, 0),
        })
    pressure.write(feeder_reg(0, 1), 0)
    pressure.program(slots)
    for column, pe in PRESSURE_PES:
        data = [word64(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(CREDITS_PRESSURE_WORDS)]
        for index, value in enumerate(data):
            pressure.bank_write(column, index, value)
        feeds[column] = (to_pe(0, column, pe, 1), to_pe(0, column, pe, 2), data)
        pressure.feeder(column, 0, CREDITS_PRESSURE_WORDS, *feeds[column][:2])
        pressure.collector(column, 64, 3)
    pressure.write(WINDOW, window_for(slots))

    words = run_iterations(slots, feeds, CREDITS_PRESSURE_WORDS)
    pressure_check.poll(RETIRED, CREDITS_PRESSURE_WORDS, 0xFFFF)
    pressure_check.expect(ERRORS, 0)
    pressure_check.write(CONTROL, 0)
    for column, _ in PRESSURE_PES:
        pressure_check.expect(tile_reg(column, FIRES0), 2 * CREDITS_PRESSURE_WORDS)
        pressure_check.expect(tile_reg(column, FIRES1), 2 * CREDITS_PRESSURE_WORDS)
        for index, value in enumerate(words[column]):
            pressure_check.bank_expect(column, 64 + index, value)
    pressure_check.write(feeder_reg(1, 1), 0)
    pressure_check.collector(1, 0, 0)
    return stream, stream_check, pressure, pressure_check


# A long stream reads only the first STREAM_WORDS words of its bank, written
# into the high halves so that every word costs one register write. The rest
# of the bank holds earlier data, so results of those words are not checked.
STREAM_WORDS = 128


def stream_words(rng, script, bank, iterations):
    known = [word64(rng.getrandbits(32), 0) for _ in range(min(STREAM_WORDS, iterations))]
    for index, value in enumerate(known):
        script.bank_write(bank, index, value)
    return [known[index % 256] if index % 256 < len(known) else 0 for index in range(iterations)]


# Feeders 0 and 1 both stream into PE 0 of tile (1,1), so the west and south
# inputs of tile (0,1) share its north output. The PE fires at most every
# other cycle, which holds that output without credit for long stretches.
# Both halves of every collector 2 word come through the merge, so each
# iteration needs both streams.
def gen_credits_merge(rng):
    setup = Script("credits_merge")
    check = Script("credits_merge_check")
    slots = {
        key(1, 1, 0, 0): op_slot(OP_XOR, rng.getrandbits(32), to_ext(2, EP_COLLECTOR, 0), to_pe(1, 1, 1, 7)),
        key(1, 1, 0, 1): op_slot(OP_SUB, rng.getrandbits(32), to_ext(2, EP_COLLECTOR, 1), to_ext(2, EP_WINDOW)),
    }
    setup.write(feeder_reg(2, 1), 0)
    setup.program(slots)
    setup.write(tile_reg(5, TILE_CONTROL), 1)
    feeds = {}
    for feeder, slot in ((0, 0), (1, 1)):
        data = stream_words(rng, setup, feeder, CREDITS_MERGE_WORDS)
        feeds[feeder] = (None, to_pe(1, 1, 0, slot), data)
        setup.feeder(feeder, 0, CREDITS_MERGE_WORDS, *feeds[feeder][:2])
    setup.collector(2, 0, 3)
    setup.write(WINDOW, window_for(slots))

    words = run_iterations(slots, feeds, CREDITS_MERGE_WORDS)
    check.poll(RETIRED, CREDITS_MERGE_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(tile_reg(5, FIRES0), 2 * CREDITS_MERGE_WORDS)
    check.expect(tile_reg(5, FIRES1), 0)
    check.expect(tile_reg(5, TILE_STATUS), 0, 0b1110)
    check.expect(collector_reg(2, 2), CREDITS_MERGE_WORDS, 0xFFFF)
    for iteration in range(CREDITS_MERGE_WORDS - 256, CREDITS_MERGE_WORDS, 3):
        if iteration % 256 < STREAM_WORDS:
            check.bank_expect(2, iteration % 256, words[2][iteration])
    return setup, check


# PE 0 of tile (0,0) takes feeder 0 from the south and sends north to both PEs of
# tile (1,0), and PE 1 takes feeder 1 from the east and sends east to collector 1.
# Each sends two tokens per word, so together they offer the switch's local input
# twice the tokens that it can take. No data is checked here, so the bank words
# need not be written.
CREDITS_LOCAL_WORDS = 600


def gen_credits_local():
    setup = Script("credits_local")
    check = Script("credits_local_check")
    slots = {
        key(0, 0, 0, 4): op_slot(OP_OR, 0, to_pe(1, 0, 0, 4), to_pe(1, 0, 1, 4)),
        key(0, 0, 1, 4): op_slot(OP_OR, 0, to_ext(1, EP_COLLECTOR, 0), to_ext(1, EP_COLLECTOR, 1)),
        key(1, 0, 0, 4): op_slot(OP_OR, 0, to_ext(0, EP_WINDOW)),
        key(1, 0, 1, 4): op_slot(OP_OR, 0),
    }
    for unit in range(4):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 3 if unit == 1 else 0)
    setup.program(slots)
    setup.write(tile_reg(0, TILE_CONTROL), 1)
    setup.feeder(0, 0, CREDITS_LOCAL_WORDS, to_pe(0, 0, 0, 4), None)
    setup.feeder(1, 0, CREDITS_LOCAL_WORDS, to_pe(0, 0, 1, 4), None)
    setup.write(WINDOW, window_for(slots))

    check.poll(RETIRED, CREDITS_LOCAL_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(tile_reg(0, FIRES0), CREDITS_LOCAL_WORDS)
    check.expect(tile_reg(0, FIRES1), CREDITS_LOCAL_WORDS)
    check.expect(collector_reg(1, 2), CREDITS_LOCAL_WORDS, 0xFFFF)
    check.collector(1, 0, 0)
    return setup, check


# PE 0 of tile (0,2) sends every result north to slot 3 of PE 0 in tile (1,2), whose
# operand B is a load through unit 0 that PE 1 of tile (1,2) passes over the pod bypass.
# The load address is the low half of feeder 3, sent by PE 1 of tile (0,3), and the data
# reaches tile (1,2) from tile (1,3), so neither path shares the north link of tile (0,2).
# While the testbench holds the read address channel, iteration 0 cannot retire and the
# A halves of iterations 1 to 15 back up from the table of tile (1,2) into PE 0 of tile
# (0,2). PE 1 of tile (0,2) takes the high half of feeder 3 and sends west to collector 1,
# so it depends on nothing held. W = 16 breaks the program rule for the two-input slot on
# purpose, and the oldest-iteration entries keep the case moving once the loads return.
CREDITS_BLOCKED_LOAD_BASE = 0xE00
CREDITS_OLD_WORDS = 24
CREDITS_OLD_BASE = 160          # collector 2


def gen_credits_blocked(rng):
    setup = Script("credits_blocked")
    check = Script("credits_blocked_check")
    slots = {
        key(0, 2, 0, 3): op_slot(OP_XOR, rng.getrandbits(32), to_pe(1, 2, 0, 3)),
        key(0, 2, 1, 3): op_slot(OP_SUB, rng.getrandbits(32), to_ext(1, EP_COLLECTOR, 0), to_ext(1, EP_WINDOW)),
        key(0, 3, 1, 3): op_slot(OP_OR, 0, to_ext(3, EP_MEM0, memory_info(KIND_LOAD, 0))),
        key(1, 3, 0, 3): op_slot(OP_OR, 0, to_pe(1, 2, 1, 3)),
        key(1, 2, 1, 3): op_slot(OP_XOR, rng.getrandbits(32), to_pe(1, 2, 0, 3, 1)),
        key(1, 2, 0, 3): op_slot(OP_ADD, None, to_ext(0, EP_COLLECTOR, 0)),
    }

    # The load data come from a generator of their own, seeded by one draw, so the case
    # takes as many draws as before and the cases after it keep their data.
    loaded = random.Random(rng.getrandbits(32))
    north = stream_words(rng, setup, 2, CREDITS_BLOCKED_WORDS)
    addresses = [CREDITS_BLOCKED_LOAD_BASE + 4 * index for index in range(CREDITS_BLOCKED_WORDS)]
    west = [word64(rng.getrandbits(32), address) for address in addresses]
    memory = [loaded.getrandbits(32) for _ in addresses]
    for index, value in enumerate(west):
        setup.bank_write(3, index, value)
    for address, value in zip(addresses, memory):
        setup.mem_poke(address, value)

    setup.write(feeder_reg(0, 1), 0)
    setup.write(feeder_reg(1, 1), 0)
    setup.program(slots)
    for tile in (2, 3, 6, 7):
        setup.write(tile_reg(tile, TILE_CONTROL), 1)
    setup.feeder(2, 0, CREDITS_BLOCKED_WORDS, None, to_pe(0, 2, 0, 3))
    setup.feeder(3, 0, CREDITS_BLOCKED_WORDS, to_pe(0, 3, 1, 3), to_pe(0, 2, 1, 3))
    setup.memunit(0, 1, [to_pe(1, 3, 0, 3)])
    for column in range(4):
        setup.collector(column, 0, 1 if column < 2 else 0)
    setup.write(WINDOW, WINDOW_LIMIT)

    # The model takes each load as a token from the memory unit.
    feeds = {
        2: (None, to_pe(0, 2, 0, 3), north),
        3: (None, to_pe(0, 2, 1, 3), west),
        "load": (to_pe(1, 3, 0, 3), None, memory),
    }
    words = run_iterations(slots, feeds, CREDITS_BLOCKED_WORDS)
    check.poll(RETIRED, CREDITS_BLOCKED_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for tile, register in ((2, FIRES0), (2, FIRES1), (3, FIRES1), (6, FIRES0), (6, FIRES1), (7, FIRES0)):
        check.expect(tile_reg(tile, register), CREDITS_BLOCKED_WORDS)
    check.expect(memunit_reg(0, 5), CREDITS_BLOCKED_WORDS)
    for column in (0, 1):
        check.expect(collector_reg(column, 2), CREDITS_BLOCKED_WORDS, 0xFFFF)
        for iteration in range(0, CREDITS_BLOCKED_WORDS, 2):
            check.bank_expect(column, iteration, words[column][iteration])
    check.memunit(0, 0, [])

    # OLDEST-ITERATION LANE
    # The same stream into tile (1,2), but the loads return through the edge port of column 3
    # and tile (0,2), so both operands of the ADD share the north link of tile (0,2). With
    # ARREADY held, operand A of the first 16 iterations fills the operand store, the table,
    # the PE's input buffer and the link buffer. Operand B of the oldest iteration then has
    # only the oldest-iteration entry of the link and of the PE's input buffer, and each
    # iteration after it needs that link's oldest-iteration credit back.
    old_setup = Script("credits_old")
    old_check = Script("credits_old_check")
    old_slots = {
        key(0, 2, 0, 3): slots[key(0, 2, 0, 3)],
        key(0, 3, 1, 3): slots[key(0, 3, 1, 3)],
        key(1, 2, 0, 3): op_slot(OP_ADD, None, to_ext(2, EP_COLLECTOR, 0), to_ext(2, EP_WINDOW)),
    }
    old_setup.program(old_slots)
    for tile in (2, 3, 6):
        old_setup.write(tile_reg(tile, TILE_CONTROL), 1)
    old_setup.feeder(2, 0, CREDITS_OLD_WORDS, None, to_pe(0, 2, 0, 3))
    old_setup.feeder(3, 0, CREDITS_OLD_WORDS, to_pe(0, 3, 1, 3), None)
    old_setup.memunit(0, 1, [to_pe(1, 2, 0, 3, 1)])
    for column in range(4):
        old_setup.collector(column, CREDITS_OLD_BASE, 1 if column == 2 else 0)
    old_setup.write(WINDOW, WINDOW_LIMIT)

    old_feeds = {
        2: (None, to_pe(0, 2, 0, 3), north),
        "load": (to_pe(1, 2, 0, 3, 1), None, memory),
    }
    old_words = run_iterations(old_slots, old_feeds, CREDITS_OLD_WORDS)
    old_check.poll(RETIRED, CREDITS_OLD_WORDS, 0xFFFF)
    old_check.expect(ERRORS, 0)
    old_check.write(CONTROL, 0)
    old_check.expect(tile_reg(6, FIRES0), CREDITS_OLD_WORDS)
    old_check.expect(collector_reg(2, 2), CREDITS_OLD_WORDS, 0xFFFF)
    for iteration in range(0, CREDITS_OLD_WORDS, 4):
        old_check.expect(bank_reg(2, CREDITS_OLD_BASE + iteration, 0), old_words[2][iteration] & MASK32)
    old_check.memunit(0, 0, [])
    return setup, check, old_setup, old_check


# Slot 3 of PE 0 in tile (1,3) sends both results into its own table while
# feeder 3 keeps the table supplied through the switch. Every pick of slot 3
# frees one entry and later needs two. PE 1 of tile (0,0) does the same, fed by
# feeder 0.
CREDITS_FANOUT_PES = ((1, 3, 0), (0, 0, 1))      # row, column, PE


def gen_credits_fanout(rng):
    setup = Script("credits_fanout")
    check = Script("credits_fanout_check")
    slots = {}
    feeds = {}
    for row, column, pe in CREDITS_FANOUT_PES:
        retire = to_ext(column, EP_WINDOW) if row == 1 else None
        slots.update({
            key(row, column, pe, 3): op_slot(OP_OR, 0, to_pe(row, column, pe, 4), to_pe(row, column, pe, 5)),
            key(row, column, pe, 4): op_slot(OP_XOR, rng.getrandbits(32), to_ext(column, EP_COLLECTOR, 0)),
            key(row, column, pe, 5): op_slot(OP_ADD, rng.getrandbits(32), to_ext(column, EP_COLLECTOR, 1), retire),
        })
    for feeder in (1, 2):
        setup.write(feeder_reg(feeder, 1), 0)
    for column in (1, 2):
        setup.collector(column, 0, 0)
    setup.program(slots)
    for row, column, pe in CREDITS_FANOUT_PES:
        setup.write(tile_reg(4 * row + column, TILE_CONTROL), 1)
        data = stream_words(rng, setup, column, CREDITS_FANOUT_WORDS)
        feeds[column] = (None, to_pe(row, column, pe, 3), data)
        setup.feeder(column, 0, CREDITS_FANOUT_WORDS, *feeds[column][:2])
        setup.collector(column, 128, 3)
    setup.write(WINDOW, window_for(slots))

    words = run_iterations(slots, feeds, CREDITS_FANOUT_WORDS)
    check.poll(RETIRED, CREDITS_FANOUT_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for row, column, pe in CREDITS_FANOUT_PES:
        tile = 4 * row + column
        check.expect(tile_reg(tile, FIRES0 + pe), 3 * CREDITS_FANOUT_WORDS)
        check.expect(tile_reg(tile, TILE_STATUS), 0, 0b1110)
        for index, value in enumerate(words[column]):
            check.bank_expect(column, 128 + index, value)
    return setup, check


# Slot 0 of PE 0 in tile (1,2) passes every token of feeder 2 to PE 1 over the pod
# bypass, where a chain of three slots sends each result back into its own table. The
# chain's results meet a stream of partner tokens at the bypass port. Tile (0,0) runs
# the same with the PEs swapped, fed by feeder 0. One-input slots only.
BYPASS_PARTNER_WORDS = 48
BYPASS_PARTNER_TILES = ((1, 2, 0), (0, 0, 1))    # row, column, PE that passes the stream


def gen_bypass_partner(rng):
    setup = Script("bypass_partner")
    check = Script("bypass_partner_check")
    slots = {}
    feeds = {}
    for row, column, source in BYPASS_PARTNER_TILES:
        chain = 1 - source
        retire = to_ext(column, EP_WINDOW) if row == 1 else None
        slots.update({
            key(row, column, source, 0): op_slot(OP_OR, 0, to_pe(row, column, chain, 0)),
            key(row, column, chain, 0): op_slot(OP_XOR, rng.getrandbits(32), to_pe(row, column, chain, 1),
                                                to_ext(column, EP_COLLECTOR, 0)),
            key(row, column, chain, 1): op_slot(OP_ADD, rng.getrandbits(32), to_pe(row, column, chain, 2)),
            key(row, column, chain, 2): op_slot(OP_SUB, rng.getrandbits(32), to_ext(column, EP_COLLECTOR, 1), retire),
        })
        feeds[column] = (None, to_pe(row, column, source, 0), stream_words(rng, setup, column, BYPASS_PARTNER_WORDS))
    for feeder in (1, 3):
        setup.write(feeder_reg(feeder, 1), 0)
    for column in (1, 3):
        setup.collector(column, 0, 0)
    setup.program(slots)
    for row, column, _ in BYPASS_PARTNER_TILES:
        setup.write(tile_reg(4 * row + column, TILE_CONTROL), 1)
        setup.feeder(column, 0, BYPASS_PARTNER_WORDS, *feeds[column][:2])
        setup.collector(column, 128, 3)
    setup.write(WINDOW, window_for(slots))

    words = run_iterations(slots, feeds, BYPASS_PARTNER_WORDS)
    check.poll(RETIRED, BYPASS_PARTNER_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for row, column, source in BYPASS_PARTNER_TILES:
        tile = 4 * row + column
        check.expect(tile_reg(tile, FIRES0 + source), BYPASS_PARTNER_WORDS)
        check.expect(tile_reg(tile, FIRES1 - source), 3 * BYPASS_PARTNER_WORDS)
        check.expect(tile_reg(tile, TILE_STATUS), 0, 0b1110)
        for index, value in enumerate(words[column]):
            check.bank_expect(column, 128 + index, value)
    return setup, check


# PE 0 of tiles (0,0) and (0,2) holds two half-pairs, whose A operands come from its
# feeder, when a one-input token from PE 1 arrives over the pod bypass. Two entries
# are free and no own result is pending, so the token must be taken at once, and the
# B operand of the second pair is queued behind it in PE 1. The one-input slot feeds a
# STEER, which sends A to the collector directly when x is nonzero and through an
# XOR otherwise. PE 1 takes x from the feeder one column to the east.
BYPASS_RESERVE_WORDS = 8
BYPASS_RESERVE_BASE = 200
BYPASS_RESERVE_COLLECTOR_BASE = 64
BYPASS_RESERVE_TILES = ((0, 1), (2, 3))    # column, feeder of PE 1


def gen_bypass_reserve(rng):
    setup = Script("bypass_reserve")
    check = Script("bypass_reserve_check")
    slots = {}
    feeds = {}
    for column, partner_feeder in BYPASS_RESERVE_TILES:
        retire = to_ext(column, EP_WINDOW) if column == 2 else None
        slots.update({
            key(0, column, 1, 0): op_slot(OP_OR, 0, to_pe(0, column, 0, 3), to_pe(0, column, 0, 2, 1)),
            key(0, column, 0, 3): op_slot(OP_OR, 0, to_pe(0, column, 0, 1, 1)),
            key(0, column, 0, 1): op_slot(OP_STEER, None, to_ext(column, EP_COLLECTOR, 0), to_pe(0, column, 0, 4)),
            key(0, column, 0, 4): op_slot(OP_XOR, rng.getrandbits(32), to_ext(column, EP_COLLECTOR, 0)),
            key(0, column, 0, 2): op_slot(OP_XOR, None, to_ext(column, EP_COLLECTOR, 1), retire),
        })
        pairs = [rng.getrandbits(64) for _ in range(BYPASS_RESERVE_WORDS)]
        steers = [0 if index % 3 == 1 else rng.getrandbits(32) | 1 for index in range(BYPASS_RESERVE_WORDS)]
        for index in range(BYPASS_RESERVE_WORDS):
            setup.bank_write(column, BYPASS_RESERVE_BASE + index, pairs[index])
            setup.bank_write(partner_feeder, BYPASS_RESERVE_BASE + index, steers[index])
        feeds[column] = (to_pe(0, column, 0, 1), to_pe(0, column, 0, 2), pairs)
        feeds[partner_feeder] = (to_pe(0, column, 1, 0), None, steers)
    setup.program(slots)
    for column, _ in BYPASS_RESERVE_TILES:
        setup.write(tile_reg(column, TILE_CONTROL), 1)
    for feeder, (dest_lo, dest_hi, _) in feeds.items():
        setup.feeder(feeder, BYPASS_RESERVE_BASE, BYPASS_RESERVE_WORDS, dest_lo, dest_hi)
    for column in range(4):
        setup.collector(column, BYPASS_RESERVE_COLLECTOR_BASE, 3 if column in (0, 2) else 0)
    window = window_for(slots)
    assert window == 1
    setup.write(WINDOW, window)

    words = run_iterations(slots, feeds, BYPASS_RESERVE_WORDS)
    check.poll(RETIRED, BYPASS_RESERVE_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for column, _ in BYPASS_RESERVE_TILES:
        check.expect(tile_reg(column, STALLS0), 0)
        for index, value in enumerate(words[column]):
            check.bank_expect(column, BYPASS_RESERVE_COLLECTOR_BASE + index, value)
    return setup, check


# Three A halves hold three entries of PE 0 in tile (0,0), and PE 1 then sends it six
# one-input tokens over the pod bypass, one per cycle. Each must take the last entry
# and be picked in the cycle it arrives, which frees the entry for the next one, so
# no token waits. The B operands come back from PE 1 after the stream.
BYPASS_FRESH_WORDS = 3
BYPASS_FRESH_BASE = 220
BYPASS_FRESH_COLLECTOR_BASE = 96


def gen_bypass_fresh(rng):
    setup = Script("bypass_fresh")
    check = Script("bypass_fresh_check")
    slots = {
        key(0, 0, 0, 5): op_slot(OP_ADD, None, to_ext(0, EP_COLLECTOR, 0), to_ext(0, EP_WINDOW)),
        key(0, 0, 1, 5): op_slot(OP_OR, 0, to_pe(0, 0, 0, 6), to_pe(0, 0, 0, 7)),
        key(0, 0, 0, 6): op_slot(OP_XOR, rng.getrandbits(32), to_pe(0, 0, 1, 6)),
        key(0, 0, 0, 7): op_slot(OP_SUB, rng.getrandbits(32), to_ext(0, EP_COLLECTOR, 1)),
        key(0, 0, 1, 6): op_slot(OP_OR, 0, to_pe(0, 0, 0, 5, 1)),
    }
    for unit in range(4):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 0)
    setup.program(slots)
    setup.write(tile_reg(0, TILE_CONTROL), 1)
    data = [rng.getrandbits(64) for _ in range(BYPASS_FRESH_WORDS)]
    for index, value in enumerate(data):
        setup.bank_write(0, BYPASS_FRESH_BASE + index, value)
    feeds = {0: (to_pe(0, 0, 0, 5), to_pe(0, 0, 1, 5), data)}
    setup.feeder(0, BYPASS_FRESH_BASE, BYPASS_FRESH_WORDS, *feeds[0][:2])
    setup.collector(0, BYPASS_FRESH_COLLECTOR_BASE, 3)
    window = window_for(slots)
    assert window == BYPASS_FRESH_WORDS == MT_DEPTH - 1
    setup.write(WINDOW, window)

    words = run_iterations(slots, feeds, BYPASS_FRESH_WORDS)
    check.poll(RETIRED, BYPASS_FRESH_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(tile_reg(0, STALLS0), 0)
    check.expect(tile_reg(0, FIRES0), 3 * BYPASS_FRESH_WORDS)
    check.expect(tile_reg(0, FIRES1), 2 * BYPASS_FRESH_WORDS)
    for index, value in enumerate(words[0]):
        check.bank_expect(0, BYPASS_FRESH_COLLECTOR_BASE + index, value)
    return setup, check


# MEMORY ORDERING
# Unit 0, each iteration: load a, store c to a, load a again, then store
# a + 4 to a + 4 or skip it, steered by bit 0 of c. Unit 1: store d to e,
# load e, load e + 8. Both load results go to the collector of the column.
MEMORY_WORDS = 40


def memory_slots():
    def mem(column, unit_endpoint, kind, sequence):
        return to_ext(column, unit_endpoint, memory_info(kind, sequence))

    slots = {
        key(0, 0, 0, 0): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_LOAD, 0), to_pe(0, 0, 0, 1)),
        key(0, 0, 0, 1): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_STORE_ADDR, 1), to_pe(0, 0, 0, 2)),
        key(0, 0, 0, 2): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_LOAD, 2), to_pe(0, 0, 0, 3)),
        key(0, 0, 0, 3): op_slot(OP_ADD, 4, to_pe(0, 0, 1, 0, 0)),
        key(0, 0, 1, 1): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_STORE_DATA, 1), to_pe(0, 0, 1, 2)),
        key(0, 0, 1, 2): op_slot(OP_AND, 1, to_pe(0, 0, 1, 0, 1)),
        key(0, 0, 1, 0): op_slot(OP_STEER, None, to_pe(0, 0, 1, 3), mem(0, EP_MEM0, KIND_SKIP, 3)),
        key(0, 0, 1, 3): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_STORE_ADDR, 3),
                                 mem(0, EP_MEM0, KIND_STORE_DATA, 3)),
        key(1, 0, 0, 0): op_slot(OP_OR, 0, to_ext(0, EP_COLLECTOR, 0), to_ext(0, EP_WINDOW)),
        key(1, 0, 1, 0): op_slot(OP_OR, 0, to_ext(0, EP_COLLECTOR, 1)),

        key(0, 1, 0, 0): op_slot(OP_OR, 0, mem(1, EP_MEM1, KIND_STORE_ADDR, 0), to_pe(0, 1, 0, 1)),
        key(0, 1, 0, 1): op_slot(OP_OR, 0, mem(1, EP_MEM1, KIND_LOAD, 1), to_pe(0, 1, 0, 2)),
        key(0, 1, 0, 2): op_slot(OP_ADD, 8, mem(1, EP_MEM1, KIND_LOAD, 2)),
        key(0, 1, 1, 0): op_slot(OP_OR, 0, mem(1, EP_MEM1, KIND_STORE_DATA, 0)),
        key(1, 1, 0, 0): op_slot(OP_OR, 0, to_ext(1, EP_COLLECTOR, 0)),
        key(1, 1, 1, 0): op_slot(OP_OR, 0, to_ext(1, EP_COLLECTOR, 1)),
    }
    return slots


def gen_memory(rng, name, iterations):
    setup = Script(f"{name}_setup")
    check = Script(f"{name}_check")
    setup.program(memory_slots())

    memory = {}
    for address in list(range(0x100, 0x140, 4)) + list(range(0x800, 0x840, 4)):
        memory[address] = rng.getrandbits(32)
        setup.mem_poke(address, memory[address])

    unit0 = []
    unit1 = []
    words0 = []
    words1 = []
    stores0 = 0
    for iteration in range(iterations):
        a = 0x100 + 4 * ((iteration * 5) % 12)
        c = rng.getrandbits(32)
        e = 0x800 + 4 * ((iteration * 3) % 10)
        d = rng.getrandbits(32)
        unit0.append(word64(c, a))
        unit1.append(word64(d, e))

        first = memory[a]
        memory[a] = c
        second = memory[a]
        if c & 1:
            memory[a + 4] = a + 4
            stores0 += 1
        words0.append(word64(second, first))

        memory[e] = d
        words1.append(word64(memory[e + 8], memory[e]))

    for index in range(iterations):
        setup.bank_write(0, index, unit0[index])
    for index in range(iterations):
        setup.bank_write(1, index, unit1[index])
    setup.feeder(0, 0, iterations, to_pe(0, 0, 0, 0), to_pe(0, 0, 1, 1))
    setup.feeder(1, 0, iterations, to_pe(0, 1, 0, 0), to_pe(0, 1, 1, 0))
    setup.collector(0, 128, 3)
    setup.collector(1, 128, 3)
    setup.memunit(0, 4, [to_pe(1, 0, 0, 0), None, to_pe(1, 0, 1, 0), None])
    setup.memunit(1, 3, [None, to_pe(1, 1, 0, 0), to_pe(1, 1, 1, 0), None])
    setup.write(WINDOW, window_for(memory_slots()))

    check.poll(RETIRED, iterations, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(memunit_reg(0, 5), 2 * iterations)
    check.expect(memunit_reg(0, 6), iterations + stores0)
    check.expect(memunit_reg(1, 5), 2 * iterations)
    check.expect(memunit_reg(1, 6), iterations)
    for index in range(iterations):
        check.bank_expect(0, 128 + index, words0[index])
        check.bank_expect(1, 128 + index, words1[index])
    for address, value in sorted(memory.items()):
        check.mem_expect(address, value)
    return setup, check


# STORES ACROSS THE TAG WRAP
# Unit 0 stores twice per iteration and nothing in the array waits for those
# stores, so only the window keeps a tag from coming back while a store of its
# last use is pending. Store 0 gets its address over a four-slot chain and its
# data at once, store 1 the other way round. Unit 1 loads two words per
# iteration, and with a fast memory its request tokens meet read data at the
# reorder buffer. WINDOW is written above 16, where it acts as 16.
WRAP_WORDS = 64
WRAP_STORE_BASE = 0x300
WRAP_LOAD_BASE = 0xA00
WRAP_FEEDER_BASE = 64
WRAP_COLLECTOR_BASE = 192


def wrap_slots(offset, data_key):
    def mem(column, unit_endpoint, kind, sequence):
        return to_ext(column, unit_endpoint, memory_info(kind, sequence))

    return {
        key(0, 0, 0, 0): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_STORE_ADDR, 1), to_pe(0, 0, 0, 1)),
        key(0, 0, 0, 1): op_slot(OP_ADD, offset, to_pe(0, 0, 0, 2)),
        key(0, 0, 0, 2): op_slot(OP_OR, 0, to_pe(0, 0, 0, 3)),
        key(0, 0, 0, 3): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_STORE_ADDR, 0)),
        key(0, 0, 1, 0): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_STORE_DATA, 0), to_pe(0, 0, 1, 1)),
        key(0, 0, 1, 1): op_slot(OP_XOR, data_key, to_pe(0, 0, 1, 2)),
        key(0, 0, 1, 2): op_slot(OP_OR, 0, to_pe(0, 0, 1, 3)),
        key(0, 0, 1, 3): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_STORE_DATA, 1), to_ext(0, EP_WINDOW)),

        key(0, 1, 0, 0): op_slot(OP_OR, 0, mem(1, EP_MEM1, KIND_LOAD, 0)),
        key(0, 1, 1, 0): op_slot(OP_OR, 0, mem(1, EP_MEM1, KIND_LOAD, 1)),
        key(1, 1, 0, 0): op_slot(OP_OR, 0, to_ext(1, EP_COLLECTOR, 0)),
        key(1, 1, 1, 0): op_slot(OP_OR, 0, to_ext(1, EP_COLLECTOR, 1)),
    }


def gen_memory_wrap(rng):
    setup = Script("memory_wrap_setup")
    check = Script("memory_wrap_check")
    offset = 0x40
    data_key = rng.getrandbits(32)
    slots = wrap_slots(offset, data_key)
    setup.program(slots)

    memory = {}
    addresses = list(range(WRAP_STORE_BASE, WRAP_STORE_BASE + 2 * offset, 4))
    addresses += list(range(WRAP_LOAD_BASE, WRAP_LOAD_BASE + 0x40, 4))
    for address in addresses:
        memory[address] = rng.getrandbits(32)
        setup.mem_poke(address, memory[address])

    stores = []
    loads = []
    words = []
    for iteration in range(WRAP_WORDS):
        address = WRAP_STORE_BASE + 4 * rng.randrange(offset // 4)
        data = rng.getrandbits(32)
        stores.append(word64(data, address))
        memory[address + offset] = data
        memory[address] = data ^ data_key
        first = WRAP_LOAD_BASE + 4 * rng.randrange(16)
        second = WRAP_LOAD_BASE + 4 * rng.randrange(16)
        loads.append(word64(second, first))
        words.append(word64(memory[second], memory[first]))

    for index, value in enumerate(stores):
        setup.bank_write(0, WRAP_FEEDER_BASE + index, value)
    for index, value in enumerate(loads):
        setup.bank_write(1, WRAP_FEEDER_BASE + index, value)
    setup.feeder(0, WRAP_FEEDER_BASE, WRAP_WORDS, to_pe(0, 0, 0, 0), to_pe(0, 0, 1, 0))
    setup.feeder(1, WRAP_FEEDER_BASE, WRAP_WORDS, to_pe(0, 1, 0, 0), to_pe(0, 1, 1, 0))
    setup.collector(0, 0, 0)
    setup.collector(1, WRAP_COLLECTOR_BASE, 3)
    setup.memunit(0, 2, [])
    setup.memunit(1, 2, [to_pe(1, 1, 0, 0), to_pe(1, 1, 1, 0)])
    assert window_for(slots) == WINDOW_LIMIT
    setup.write(WINDOW, 31)

    check.poll(RETIRED, WRAP_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(memunit_reg(0, 5), 0)
    check.expect(memunit_reg(0, 6), 2 * WRAP_WORDS)
    check.expect(memunit_reg(1, 5), 2 * WRAP_WORDS)
    check.expect(memunit_reg(1, 6), 0)
    check.expect(collector_reg(1, 2), WRAP_WORDS, 0xFFFF)
    for index, value in enumerate(words):
        check.bank_expect(1, WRAP_COLLECTOR_BASE + index, value)
    for address, value in sorted(memory.items()):
        check.mem_expect(address, value)
    return setup, check


# MERGE AT THE EDGE PORT
# Feeder 3 and the load data of both units share the link into tile (0,3), whose
# edge port grants them in turn. Feeders 0 and 1 send each half to a slot with two
# destinations, so every word makes four loads in its unit, and the load data goes
# to PE 1 of tile (0,3), which drops it. The low half of feeder 3 retires the
# iteration. An iteration then puts ten tokens on the link, two of them from feeder 3,
# so a feeder that is granted in turn stays at the front of the window with feeders
# 0 and 1. The bench stops the run at several points and compares ISSUED.
MERGE_WORDS = 4000
MERGE_ADDRESS_MASK = 0x3FFC    # whatever the banks hold, a word address in the bench's memory


def gen_memory_merge():
    setup = Script("memory_merge_setup")
    check = Script("memory_merge_check")

    def load(column, endpoint, sequence):
        return to_ext(column, endpoint, memory_info(KIND_LOAD, sequence))

    slots = {
        key(0, 0, 0, 0): op_slot(OP_AND, MERGE_ADDRESS_MASK, load(0, EP_MEM0, 0), load(0, EP_MEM0, 1)),
        key(0, 0, 0, 1): op_slot(OP_AND, MERGE_ADDRESS_MASK, load(0, EP_MEM0, 2), load(0, EP_MEM0, 3)),
        key(0, 1, 0, 0): op_slot(OP_AND, MERGE_ADDRESS_MASK, load(1, EP_MEM1, 0), load(1, EP_MEM1, 1)),
        key(0, 1, 0, 1): op_slot(OP_AND, MERGE_ADDRESS_MASK, load(1, EP_MEM1, 2), load(1, EP_MEM1, 3)),
        key(0, 3, 0, 0): op_slot(OP_OR, 0, to_ext(3, EP_WINDOW)),
        key(0, 3, 0, 1): op_slot(OP_OR, 0),
        key(0, 3, 1, 0): op_slot(OP_OR, 0),
        key(0, 3, 1, 1): op_slot(OP_OR, 0),
    }
    setup.program(slots)
    setup.write(feeder_reg(2, 1), 0)
    for column in range(4):
        setup.collector(column, 0, 0)
    setup.feeder(0, 0, MERGE_WORDS, to_pe(0, 0, 0, 0), to_pe(0, 0, 0, 1))
    setup.feeder(1, 0, MERGE_WORDS, to_pe(0, 1, 0, 0), to_pe(0, 1, 0, 1))
    setup.feeder(3, 0, MERGE_WORDS, to_pe(0, 3, 0, 0), to_pe(0, 3, 0, 1))
    setup.memunit(0, 4, [to_pe(0, 3, 1, 0)] * 4)
    setup.memunit(1, 4, [to_pe(0, 3, 1, 1)] * 4)
    setup.write(WINDOW, window_for(slots))

    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for feeder in (0, 1, 3):
        check.write(feeder_reg(feeder, 1), 0)
    check.memunit(0, 0, [])
    check.memunit(1, 0, [])
    return setup, check


# ITERATION WINDOW
# Column 0 accumulates x * y + acc through a TAGINC loop while feeder 0 runs
# up to W - 1 iterations ahead. Column 1 counts k + 3 through another TAGINC
# loop against a load through unit 0, which the bench makes slow. A STEER
# behind each TAGINC ends its loop after the last iteration, so the array
# drains. Column 0 takes the flag from the high half of feeder 0 through a
# second TAGINC, and column 1 compares k with its last value, which keeps that
# loop free of the feeders. Each TAGINC takes its value straight from the slot
# that made it, which keeps it ahead of the retirement of that iteration.
WINDOW_WORDS = 40
WINDOW_LATE_WORDS = 8


def gen_window(rng):
    setup = Script("window_setup")
    check = Script("window_check")
    memory = {}
    for address in range(0x200, 0x280, 4):
        memory[address] = rng.getrandbits(32)
        setup.mem_poke(address, memory[address])

    acc = fp32(rng.uniform(-1, 1))
    k = rng.getrandbits(31)
    k_last = k + 3 * WINDOW_WORDS
    slots = {
        key(0, 0, 1, 0): op_slot(OP_FMA, None, to_pe(0, 0, 1, 1), to_ext(0, EP_COLLECTOR, 0)),
        key(0, 0, 1, 1): op_slot(OP_TAGINC, None, to_pe(0, 0, 0, 1, 0)),
        key(0, 0, 0, 0): op_slot(OP_OR, 0, to_ext(0, EP_WINDOW), to_pe(0, 0, 0, 2)),
        key(0, 0, 0, 2): op_slot(OP_TAGINC, None, to_pe(0, 0, 0, 1, 1)),
        key(0, 0, 0, 1): op_slot(OP_STEER, None, to_pe(0, 0, 1, 0, 1)),
        key(0, 1, 0, 0): op_slot(OP_ADD, 3, to_pe(0, 1, 0, 1), to_pe(0, 1, 1, 0, 1)),
        key(0, 1, 0, 1): op_slot(OP_TAGINC, None, to_pe(0, 1, 0, 2)),
        key(0, 1, 0, 2): op_slot(OP_OR, 0, to_pe(0, 1, 0, 4, 0), to_pe(0, 1, 0, 3)),
        key(0, 1, 0, 3): op_slot(OP_LTU, k_last, to_pe(0, 1, 0, 4, 1)),
        key(0, 1, 0, 4): op_slot(OP_STEER, None, to_pe(0, 1, 0, 0)),
        key(0, 1, 1, 1): op_slot(OP_OR, 0, to_ext(1, EP_MEM0, memory_info(KIND_LOAD, 0))),
        key(0, 1, 1, 0): op_slot(OP_ADD, None, to_ext(1, EP_COLLECTOR, 0)),
    }
    setup.program(slots)
    setup.bank_write(2, 0, word64(k, acc))
    factors = []
    addresses = []
    results0 = []
    results1 = []
    for iteration in range(WINDOW_WORDS):
        factor = pair(bf16(rng.uniform(-1.5, 1.5)), bf16(rng.uniform(-1.5, 1.5)))
        address = 0x200 + 4 * rng.randrange(32)
        factors.append(factor)
        addresses.append(address)
        acc = fma(factor, acc)
        results0.append(acc)
        k = (k + 3) & MASK32
        results1.append((memory[address] + k) & MASK32)
    for index in range(WINDOW_WORDS):
        carry_on = int(index < WINDOW_WORDS - 1)
        setup.bank_write(0, index, word64(carry_on, factors[index]))
    for index in range(WINDOW_WORDS):
        setup.bank_write(1, index, addresses[index])

    setup.feeder(0, 0, WINDOW_WORDS, to_pe(0, 0, 1, 0, 0), to_pe(0, 0, 0, 0))
    setup.feeder(1, 0, WINDOW_WORDS, to_pe(0, 1, 1, 1), None)
    setup.feeder(2, 0, 1, to_pe(0, 0, 1, 0, 1), to_pe(0, 1, 0, 0))
    setup.collector(0, 128, 1)
    setup.collector(1, 128, 1)
    setup.memunit(0, 1, [to_pe(0, 1, 1, 0, 0)])

    # The counting loop in tile (0,1) has two-own slot 2 beside STEER slot 4, so the rule
    # allows W = 1 there. W = 2 is kept on purpose to let feeder 0 run ahead of the FMA loop.
    # One token runs the counting loop, so its PE never holds more than three entries.
    window = window_for(slots) + 1
    assert window == 2
    setup.write(WINDOW, window)

    check.poll(RETIRED, WINDOW_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.expect(memunit_reg(0, 5), WINDOW_WORDS)
    check.write(CONTROL, 0)
    for index in range(WINDOW_WORDS):
        check.bank_expect(0, 128 + index, results0[index])
        check.bank_expect(1, 128 + index, results1[index])
    return setup, check


# A counting loop whose iteration retires before its TAGINC is picked, because
# the retire token and the collector result leave three hops ahead of the
# TAGINC. The new iteration is then the oldest one and is admitted, so the
# TAGINC must still fire.
def gen_window_late(rng):
    setup = Script("window_late_setup")
    check = Script("window_late_check")
    k = rng.getrandbits(31)
    slots = {
        key(0, 1, 0, 0): op_slot(OP_ADD, 3, to_ext(1, EP_COLLECTOR, 0), to_pe(0, 1, 0, 1)),
        key(0, 1, 0, 1): op_slot(OP_OR, 0, to_ext(1, EP_WINDOW), to_pe(0, 1, 0, 2)),
        key(0, 1, 0, 2): op_slot(OP_OR, 0, to_pe(0, 1, 0, 4, 0), to_pe(0, 1, 0, 3)),
        key(0, 1, 0, 3): op_slot(OP_LTU, k + 3 * WINDOW_LATE_WORDS, to_pe(0, 1, 0, 4, 1)),
        key(0, 1, 0, 4): op_slot(OP_STEER, None, to_pe(0, 1, 0, 5)),
        key(0, 1, 0, 5): op_slot(OP_TAGINC, None, to_pe(0, 1, 0, 0)),
    }
    for feeder in range(4):
        setup.write(feeder_reg(feeder, 1), 0)
    setup.collector(0, 0, 0)
    setup.memunit(0, 0, [])
    setup.program(slots)
    setup.bank_write(2, 100, word64(k, 0))
    setup.feeder(2, 100, 1, None, to_pe(0, 1, 0, 0))
    setup.collector(1, 192, 1)
    setup.write(WINDOW, window_for(slots))

    check.poll(RETIRED, WINDOW_LATE_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for index in range(WINDOW_LATE_WORDS):
        check.bank_expect(1, 192 + index, k + 3 * (index + 1))
    return setup, check


# The counting loop again at W = 1 and W = 2, with its TAGINC in tile (1,1), so
# the loop crosses the north and south links of column 1. Every iteration also
# starts a fan-out tree whose ten tokens take the same north link and end in
# NOP slots. The retire token still leaves before the TAGINC token.
WINDOW_LOOP_WORDS = 12


def gen_window_loop(rng, window):
    setup = Script(f"window_loop{window}_setup")
    check = Script(f"window_loop{window}_check")
    k = rng.getrandbits(31)
    slots = {
        key(0, 1, 0, 0): op_slot(OP_ADD, 3, to_pe(0, 1, 0, 1), to_pe(0, 1, 1, 0)),
        key(0, 1, 0, 1): op_slot(OP_OR, 0, to_ext(1, EP_WINDOW), to_pe(0, 1, 0, 2)),
        key(0, 1, 0, 2): op_slot(OP_OR, 0, to_ext(1, EP_COLLECTOR, 0), to_pe(0, 1, 0, 3)),
        key(0, 1, 0, 3): op_slot(OP_OR, 0, to_pe(0, 1, 0, 5, 0), to_pe(0, 1, 0, 4)),
        key(0, 1, 0, 4): op_slot(OP_LTU, k + 3 * WINDOW_LOOP_WORDS, to_pe(0, 1, 0, 5, 1)),
        key(0, 1, 0, 5): op_slot(OP_STEER, None, to_pe(1, 1, 0, 0)),
        key(1, 1, 0, 0): op_slot(OP_TAGINC, None, to_pe(0, 1, 0, 0)),

        # fan-out tree
        key(0, 1, 1, 0): op_slot(OP_OR, 0, to_pe(1, 1, 1, 0), to_pe(1, 1, 1, 1)),
        key(1, 1, 1, 0): op_slot(OP_OR, 0, to_pe(0, 1, 1, 1), to_pe(0, 1, 1, 2)),
        key(1, 1, 1, 1): op_slot(OP_OR, 0, to_pe(0, 1, 1, 3), to_pe(0, 1, 1, 4)),
    }
    for leaf in range(4):
        slots[key(0, 1, 1, 1 + leaf)] = op_slot(OP_XOR, rng.getrandbits(32), to_pe(1, 1, 1, 4 + leaf),
                                                to_pe(1, 1, 1, 7 - leaf))
        slots[key(1, 1, 1, 4 + leaf)] = op_slot(OP_NOP)

    # Slot 3 is two-own beside STEER slot 5, so the rule allows W = 1. At W = 2 the case is
    # past the rule on purpose, because one token runs the loop and its PE never holds more
    # than three entries.
    assert window <= window_for(slots) + 1

    for feeder in range(4):
        setup.write(feeder_reg(feeder, 1), 0)
    setup.collector(0, 0, 0)
    setup.memunit(0, 0, [])
    setup.program(slots)
    setup.write(tile_reg(5, TILE_CONTROL), 1)
    setup.bank_write(2, 110, word64(k, 0))
    setup.feeder(2, 110, 1, None, to_pe(0, 1, 0, 0))
    setup.collector(1, 224, 1)
    setup.write(WINDOW, window)

    outputs, _, waiting = simulate(slots, [(k, 0, pe_dst(0, 1, 0, 0, 0), 0)])
    assert not waiting
    results = {}
    for token in outputs:
        if (token.dst >> 4) & 3 == EP_COLLECTOR:
            results[token.tag] = token.data
    assert sum((token.dst >> 4) & 3 == EP_WINDOW for token in outputs) == WINDOW_LOOP_WORDS

    check.poll(RETIRED, WINDOW_LOOP_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(tile_reg(5, FIRES0), WINDOW_LOOP_WORDS - 1)
    check.expect(tile_reg(5, FIRES1), 2 * WINDOW_LOOP_WORDS)
    for index in range(WINDOW_LOOP_WORDS):
        assert results[index % 16] == (k + 3 * (index + 1)) & MASK32
        check.bank_expect(1, 224 + index, k + 3 * (index + 1))
    return setup, check


# COLLECTOR ORDER AND FLUSH
# Odd values of v take five more hops than even ones, so results reach the
# collector out of iteration order. The high half is steered away in the last
# iteration, which leaves a lone low half for the flush at stop. Collector 1
# expects only high halves and also gets every result as a low half, which it
# must drop.
COLLECTOR_WORDS = 24


def gen_collector(rng):
    setup = Script("collector_setup")
    check = Script("collector_check")
    errors = Script("collector_errors")
    long_path = [(OP_ADD, 1), (OP_XOR, rng.getrandbits(32)), (OP_SUB, rng.getrandbits(32)),
                 (OP_ADD, rng.getrandbits(32)), (OP_XOR, rng.getrandbits(32))]
    slots = {
        key(0, 0, 0, 0): op_slot(OP_OR, 0, to_pe(0, 0, 1, 0, 0), to_pe(0, 0, 0, 1)),
        key(0, 0, 0, 1): op_slot(OP_AND, 1, to_pe(0, 0, 1, 0, 1)),
        key(0, 0, 1, 0): op_slot(OP_STEER, None, to_pe(1, 0, 0, 0), to_pe(0, 0, 1, 2)),
        key(0, 0, 1, 2): op_slot(OP_XOR, rng.getrandbits(32), to_ext(0, EP_COLLECTOR, 0)),
        key(0, 0, 1, 1): op_slot(OP_OR, 0, to_pe(0, 0, 0, 3, 0), to_pe(0, 0, 1, 3)),
        key(0, 0, 1, 3): op_slot(OP_AND, 1, to_pe(0, 0, 0, 3, 1), to_ext(0, EP_WINDOW)),
        key(0, 0, 0, 3): op_slot(OP_STEER, None, to_ext(0, EP_COLLECTOR, 1)),
        key(0, 1, 0, 0): op_slot(OP_SUB, rng.getrandbits(32), to_ext(1, EP_COLLECTOR, 1), to_ext(1, EP_COLLECTOR, 0)),
    }
    for index, (opcode, imm) in enumerate(long_path):
        last = index == len(long_path) - 1
        slots[key(1, 0, 0, index)] = op_slot(opcode, imm, to_ext(0, EP_COLLECTOR, 0) if last
                                             else to_pe(1, 0, 0, index + 1))
    setup.program(slots)

    data0 = []
    for index in range(COLLECTOR_WORDS):
        value = rng.getrandbits(32)
        q = rng.getrandbits(32) | 1
        if index == COLLECTOR_WORDS - 1:
            q &= ~1
        data0.append(word64(q, value))
    data1 = [word64(rng.getrandbits(32), rng.getrandbits(32)) for _ in range(COLLECTOR_WORDS)]
    for index, value in enumerate(data0):
        setup.bank_write(0, index, value)
    for index, value in enumerate(data1):
        setup.bank_write(1, index, value)
    for index in range(COLLECTOR_WORDS):
        setup.bank_write(1, 128 + index, word64(0x5A5A_5A5A, 0xA5A5_A5A5 ^ index))
    setup.feeder(0, 0, COLLECTOR_WORDS, to_pe(0, 0, 0, 0), to_pe(0, 0, 1, 1))
    setup.feeder(1, 0, COLLECTOR_WORDS, to_pe(0, 1, 0, 0), None)
    setup.collector(0, 128, 3)
    setup.collector(1, 128, 2)
    setup.write(WINDOW, window_for(slots))

    expected0 = []
    expected1 = []
    for index in range(COLLECTOR_WORDS):
        tokens = [(data0[index] & MASK32, index % 16, pe_dst(0, 0, 0, 0, 0), 0),
                  (data0[index] >> 32, index % 16, pe_dst(0, 0, 1, 1, 0), 0),
                  (data1[index] & MASK32, index % 16, pe_dst(0, 1, 0, 0, 0), 0)]
        outputs, _, waiting = simulate(slots, tokens)
        assert not waiting
        word0 = 0
        word1 = 0
        for token in outputs:
            column, endpoint, info = token.dst >> 6, (token.dst >> 4) & 3, token.dst & 1
            if endpoint == EP_COLLECTOR and column == 0:
                word0 |= token.data << (32 * info)
            elif endpoint == EP_COLLECTOR and info == 1:
                word1 |= token.data << 32
        expected0.append(word0)
        expected1.append(word1)

    check.poll(RETIRED, COLLECTOR_WORDS - 1, 0xFFFF)
    check.wait(300)
    check.expect(collector_reg(0, 2), COLLECTOR_WORDS - 1, 0xFFFF)
    check.expect(collector_reg(1, 2), COLLECTOR_WORDS, 0xFFFF)
    check.write(CONTROL, 0)
    check.poll(collector_reg(0, 2), COLLECTOR_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    for index in range(COLLECTOR_WORDS):
        check.bank_expect(0, 128 + index, expected0[index])
        check.bank_expect(1, 128 + index, expected1[index])

    # A token for a disabled collector sets ERRORS[3], and a new run clears it.
    errors.write(feeder_reg(0, 1), 0)
    errors.collector(0, 0, 0)
    errors.collector(1, 0, 0)
    errors.program({key(0, 1, 0, 0): op_slot(OP_SUB, 1, to_ext(2, EP_COLLECTOR), to_ext(1, EP_WINDOW))})
    errors.write(feeder_reg(1, 1), 1)
    errors.write(CONTROL, 1)
    errors.poll(RETIRED, 1, 0xFFFF)
    errors.poll(ERRORS, 0b1000)
    errors.expect(STATUS, 0b1000, 0b1000)
    errors.write(CONTROL, 0)
    errors.write(feeder_reg(1, 1), 0)
    errors.write(CONTROL, 1)
    errors.expect(ERRORS, 0)
    errors.expect(STATUS, 0, 0b1000)
    errors.write(CONTROL, 0)
    return setup, check, errors


# COLLECTOR RESTART
# Feeder 3 sends a value to collector 3 as a low half, and an address to memory unit
# 0, whose load data goes on to the high half. The testbench holds the read address
# channel until the run has stopped, so the high half arrives after the flush and
# is held. The next run, from the following feeder word, must start without it.
COLLECTOR_RESTART_BASE = 100
COLLECTOR_RESTART_WORD = 240
COLLECTOR_RESTART_ADDRESS = 0xE00


def gen_collector_restart(rng):
    first = Script("collector_restart_setup")
    first_check = Script("collector_restart_check")
    second = Script("collector_restart2_setup")
    second_check = Script("collector_restart2_check")
    slots = {
        key(0, 3, 0, 0): op_slot(OP_OR, 0, to_ext(3, EP_COLLECTOR, 0)),
        key(0, 3, 1, 0): op_slot(OP_OR, 0, to_ext(3, EP_MEM0, memory_info(KIND_LOAD, 0))),
        key(0, 3, 1, 1): op_slot(OP_OR, 0, to_ext(3, EP_COLLECTOR, 1), to_ext(3, EP_WINDOW)),
    }
    for unit in range(4):
        first.write(feeder_reg(unit, 1), 0)
        first.collector(unit, 0, 0)
    first.program(slots)
    values = [rng.getrandbits(32) for _ in range(2)]
    loaded = [rng.getrandbits(32) for _ in range(2)]
    for index in range(2):
        address = COLLECTOR_RESTART_ADDRESS + 4 * index
        first.mem_poke(address, loaded[index])
        first.bank_write(3, COLLECTOR_RESTART_BASE + index, word64(address, values[index]))
    first.feeder(3, COLLECTOR_RESTART_BASE, 1, to_pe(0, 3, 0, 0), to_pe(0, 3, 1, 0))
    first.collector(3, COLLECTOR_RESTART_WORD, 3)
    first.memunit(0, 1, [to_pe(0, 3, 1, 1)])
    first.write(WINDOW, 1)

    first_check.poll(collector_reg(3, 2), 1, 0xFFFF)
    first_check.bank_expect(3, COLLECTOR_RESTART_WORD, word64(0, values[0]))

    second.write(feeder_reg(3, 0), COLLECTOR_RESTART_BASE + 1)
    second_check.poll(RETIRED, 1, 0xFFFF)
    second_check.expect(ERRORS, 0)
    second_check.write(CONTROL, 0)
    second_check.expect(collector_reg(3, 2), 1, 0xFFFF)
    second_check.bank_expect(3, COLLECTOR_RESTART_WORD, word64(loaded[1], values[1]))
    second_check.memunit(0, 0, [])
    return first, first_check, second, second_check


# REGISTER PORT
def gen_regport(rng):
    script = Script("regport")

    # tile slots, every tile
    for tile in range(8):
        pe, slot = rng.randrange(2), rng.randrange(8)
        base = (pe << 7) | (slot << 4)
        imm = rng.getrandbits(32)
        script.write(tile_reg(tile, base | 0), MASK32)
        script.write(tile_reg(tile, base | 1), imm)
        script.write(tile_reg(tile, base | 2), MASK32)
        script.write(tile_reg(tile, base | 3), MASK32)
        script.expect(tile_reg(tile, base | 0), 0x3F)
        script.expect(tile_reg(tile, base | 1), imm)
        script.expect(tile_reg(tile, base | 2), 0x03FF_03FF)
        script.expect(tile_reg(tile, base | 3), 0)
        script.expect(tile_reg(tile, FIRES0), 0)
        script.expect(tile_reg(tile, STALLS1), 0)
        script.expect(tile_reg(tile, 0x106), 0)
    for tile in range(8):
        script.expect(tile_reg(tile, 0x7F), 0)

    # top registers and their fields
    fields = [(WINDOW, 0x1F)]
    for unit in range(4):
        fields += [(feeder_reg(unit, 0), 0xFF), (feeder_reg(unit, 1), 0xFFFF),
                   (feeder_reg(unit, 2), 0x2FF), (feeder_reg(unit, 3), 0x2FF),
                   (collector_reg(unit, 0), 0xFF), (collector_reg(unit, 1), 0x3)]
    for unit in range(2):
        fields += [(memunit_reg(unit, 0), 0x7)] + [(memunit_reg(unit, 1 + n), 0xFF) for n in range(4)]
    for address, mask in fields:
        value = rng.getrandbits(32)
        script.write(address, value)
        script.expect(address, value & mask)
    for address, mask in fields:
        script.write(address, MASK32)
        script.expect(address, mask)
        script.write(address, 0)
    for address in (feeder_reg(0, 4), collector_reg(3, 2), memunit_reg(1, 5), memunit_reg(1, 6),
                    RETIRED, CYCLES, ERRORS):
        script.write(address, MASK32)
        script.expect(address, 0)
    for address in (0x1006, 0x10FF, feeder_reg(0, 5), collector_reg(0, 3), memunit_reg(0, 7),
                    0x1140, 0x11C0, 0x1220, 0x2000, 0x3FFF, 0x5000, 0x8000, 0xFFFF):
        script.write(address, MASK32)
        script.expect(address, 0)
    script.expect(CONTROL, 0)
    script.expect(STATUS, 0, 0b1011)

    # staging register: low then high, high before low, and across banks
    script.write(bank_reg(0, 10, 0), 0x1111_0000)
    script.write(bank_reg(0, 10, 1), 0x2222_0000)
    script.write(bank_reg(1, 20, 1), 0x3333_0000)
    script.write(bank_reg(2, 30, 0), 0x4444_0000)
    script.write(bank_reg(3, 40, 0), 0x5555_0000)
    script.write(bank_reg(3, 40, 1), 0x6666_0000)
    script.write(bank_reg(2, 30, 1), 0x7777_0000)
    script.write(bank_reg(2, 31, 0), 0x8888_0000)
    script.write(bank_reg(1, 21, 0), 0x9999_0000)
    script.write(bank_reg(1, 21, 1), 0xAAAA_0000)
    script.write(bank_reg(2, 31, 1), 0xBBBB_0000)
    script.bank_expect(0, 10, word64(0x2222_0000, 0x1111_0000))
    script.bank_expect(1, 20, word64(0x3333_0000, 0x1111_0000))
    script.bank_expect(3, 40, word64(0x6666_0000, 0x5555_0000))
    script.bank_expect(2, 30, word64(0x7777_0000, 0x5555_0000))
    script.bank_expect(1, 21, word64(0xAAAA_0000, 0x9999_0000))
    script.bank_expect(2, 31, word64(0xBBBB_0000, 0x9999_0000))

    # every bank, a spread of words
    script.staging = None
    values = {}
    for bank in range(4):
        for word in (0, 1, 127, 128, 254, 255):
            values[(bank, word)] = rng.getrandbits(64)
            script.bank_write(bank, word, values[(bank, word)])
    for (bank, word), value in values.items():
        script.bank_expect(bank, word, value)
    return script


# RESETS
RESET_REG_WORDS = 48


def gen_reset_reg(rng):
    setup = Script("reset_reg_setup")
    check = Script("reset_reg_check")
    chain = [(OP_ADD, rng.getrandbits(32)), (OP_XOR, rng.getrandbits(32)), (OP_SUB, rng.getrandbits(32)),
             (OP_XOR, rng.getrandbits(32))]
    slots = {}
    for index, (opcode, imm) in enumerate(chain):
        last = index == len(chain) - 1
        slots[key(0, 0, index % 2, index)] = op_slot(
            opcode, imm, to_ext(0, EP_COLLECTOR, 0) if last else to_pe(0, 0, (index + 1) % 2, index + 1),
            to_ext(0, EP_WINDOW) if last else None)
    setup.program(slots)
    data = [word64(0, rng.getrandbits(32)) for _ in range(RESET_REG_WORDS)]
    for index, value in enumerate(data):
        setup.bank_write(0, index, value)
    feeds = {0: (to_pe(0, 0, 0, 0), None, data)}
    setup.feeder(0, 0, RESET_REG_WORDS, to_pe(0, 0, 0, 0), None)
    setup.collector(0, 128, 1)
    setup.write(WINDOW, min(2, window_for(slots)))

    words = run_iterations(slots, feeds, RESET_REG_WORDS)
    check.poll(RETIRED, RESET_REG_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for index, value in enumerate(words[0]):
        check.bank_expect(0, 128 + index, value)
    return setup, check


# Unit 1 receives the store address of sequence 0 in iteration 0 and never its data, and
# holds half a store with no transfer outstanding. The testbench stops the run there and
# resets the core, after which the unit must read idle. The setup follows a core reset and
# writes only the slot words that differ from their reset values.
RESET_STORE_WORD = 64
RESET_STORE_ADDRESS = 0x840


def gen_reset_core_store():
    setup = Script("reset_core_store_setup")
    hold = Script("reset_core_store_hold")
    check = Script("reset_core_store_check")
    slots = {key(0, 1, 0, 0): op_slot(OP_OR, 0, to_ext(1, EP_MEM1, memory_info(KIND_STORE_ADDR, 0)))}
    setup.program(slots, known={})
    setup.bank_write(1, RESET_STORE_WORD, RESET_STORE_ADDRESS)
    setup.feeder(1, RESET_STORE_WORD, 1, to_pe(0, 1, 0, 0))
    setup.memunit(1, 1, [])

    # stopped with the address in the unit
    hold.poll(feeder_reg(1, 4), 1, 0xFFFF)
    hold.write(CONTROL, 0)
    hold.expect(tile_reg(1, TILE_STATUS), 0, 0b1)
    hold.expect(STATUS, 0b0110)

    # STATUS[2] stays set because no feeder is enabled after the reset
    check.expect(STATUS, 0b0100)
    check.expect(ERRORS, 0)
    return setup, hold, check


# A lone high half in every iteration. Collector 1 expects both halves, so it
# holds each one, nothing retires, and every held half is written with a zero
# low half when the run stops.
COLLECTOR_FLUSH_WORDS = 4
COLLECTOR_FLUSH_BASE = 160


def gen_collector_flush(rng):
    setup = Script("collector_flush_setup")
    check = Script("collector_flush_check")
    k = rng.getrandbits(32)
    slots = {key(0, 1, 0, 0): op_slot(OP_SUB, k, to_ext(1, EP_COLLECTOR, 1), to_ext(1, EP_WINDOW))}
    for unit in range(4):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 0)
    setup.program(slots)
    data = [rng.getrandbits(32) for _ in range(COLLECTOR_FLUSH_WORDS)]
    for index, value in enumerate(data):
        setup.bank_write(1, index, value)
        setup.bank_write(1, COLLECTOR_FLUSH_BASE + index, rng.getrandbits(64))
    setup.feeder(1, 0, COLLECTOR_FLUSH_WORDS, to_pe(0, 1, 0, 0), None)
    setup.collector(1, COLLECTOR_FLUSH_BASE, 3)
    setup.write(WINDOW, window_for(slots))

    check.poll(feeder_reg(1, 4), COLLECTOR_FLUSH_WORDS, 0xFFFF)
    check.wait(100)
    check.poll(STATUS, 0, 0b10)
    check.expect(RETIRED, 0, 0xFFFF)
    check.expect(collector_reg(1, 2), 0, 0xFFFF)
    check.write(CONTROL, 0)
    check.poll(collector_reg(1, 2), COLLECTOR_FLUSH_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    for index, value in enumerate(data):
        check.bank_expect(1, COLLECTOR_FLUSH_BASE + index, word64(value - k, 0))
    return setup, check


# Slot 1 of PE 1 in tile (0,2) sends both of its results to the iteration
# window, one cycle apart, while the collector word of the iteration is still
# on its way through tile (1,2). The second token finds its tag marked, sets
# ERRORS[0] and is dropped, so each iteration retires once. Twenty iterations
# take every tag past a wrap. No result returns to the table of its own PE,
# which keeps the program clear of the stop in design review S7.
WINDOW_DOUBLE_WORDS = 20
WINDOW_DOUBLE_FEEDER_BASE = 120
WINDOW_DOUBLE_COLLECTOR_BASE = 200


def gen_window_double(rng):
    setup = Script("window_double_setup")
    check = Script("window_double_check")
    keys = [rng.getrandbits(32) for _ in range(3)]
    slots = {
        key(0, 2, 0, 0): op_slot(OP_ADD, keys[0], to_pe(0, 2, 1, 1), to_pe(1, 2, 0, 0)),
        key(0, 2, 1, 1): op_slot(OP_OR, 0, to_ext(2, EP_WINDOW), to_ext(2, EP_WINDOW)),
        key(1, 2, 0, 0): op_slot(OP_XOR, keys[1], to_pe(1, 2, 1, 0)),
        key(1, 2, 1, 0): op_slot(OP_SUB, keys[2], to_ext(2, EP_COLLECTOR, 0)),
    }
    for unit in range(4):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 0)
    setup.memunit(0, 0, [])
    setup.memunit(1, 0, [])
    setup.program(slots)
    data = [rng.getrandbits(32) for _ in range(WINDOW_DOUBLE_WORDS)]
    for index, value in enumerate(data):
        setup.bank_write(2, WINDOW_DOUBLE_FEEDER_BASE + index, value)
    setup.feeder(2, WINDOW_DOUBLE_FEEDER_BASE, WINDOW_DOUBLE_WORDS, to_pe(0, 2, 0, 0), None)
    setup.collector(2, WINDOW_DOUBLE_COLLECTOR_BASE, 1)
    setup.write(WINDOW, window_for(slots))

    check.poll(RETIRED, WINDOW_DOUBLE_WORDS, 0xFFFF)
    check.expect(ERRORS, 0b0001)
    check.expect(STATUS, 0b1000, 0b1000)
    check.write(CONTROL, 0)
    check.expect(RETIRED, WINDOW_DOUBLE_WORDS, 0xFFFF)
    check.expect(collector_reg(2, 2), WINDOW_DOUBLE_WORDS, 0xFFFF)
    for index, value in enumerate(data):
        outputs, _, waiting = simulate(slots, [(value, index % 16, pe_dst(0, 2, 0, 0, 0), 0)])
        assert not waiting
        assert sum((token.dst >> 4) & 3 == EP_WINDOW for token in outputs) == 2
        low = [token.data for token in outputs if (token.dst >> 4) & 3 == EP_COLLECTOR]
        check.bank_expect(2, WINDOW_DOUBLE_COLLECTOR_BASE + index, word64(0, low[0]))

    # a new run clears ERRORS
    check.write(feeder_reg(2, 1), 0)
    check.write(CONTROL, 1)
    check.expect(ERRORS, 0)
    check.expect(STATUS, 0, 0b1000)
    check.write(CONTROL, 0)
    return setup, check


# Unit 0 loads one word per iteration and also gets a load for sequence number
# 2 while OPS is 1, which is dropped and sets ERRORS[1]. Unit 1 stores one word
# per iteration. The AXI slave answers one load and one store with SLVERR,
# which sets ERRORS[2]. Both still finish, so every iteration retires. The
# load data of the refused read is not checked.
MEMORY_ERROR_WORDS = 12
MEMORY_ERROR_LOAD_BASE = 0xC00
MEMORY_ERROR_STORE_BASE = 0xD00
MEMORY_ERROR_FEEDER_BASE = 160
MEMORY_ERROR_COLLECTOR_BASE = 224


def gen_memory_errors(rng):
    setup = Script("memory_errors_setup")
    check = Script("memory_errors_check")

    def mem(column, unit_endpoint, kind, sequence):
        return to_ext(column, unit_endpoint, memory_info(kind, sequence))

    slots = {
        key(0, 0, 0, 0): op_slot(OP_OR, 0, mem(0, EP_MEM0, KIND_LOAD, 0), mem(0, EP_MEM0, KIND_LOAD, 2)),
        key(1, 0, 0, 0): op_slot(OP_OR, 0, to_ext(0, EP_COLLECTOR, 0), to_ext(0, EP_WINDOW)),
        key(0, 1, 0, 0): op_slot(OP_OR, 0, mem(1, EP_MEM1, KIND_STORE_ADDR, 0)),
        key(0, 1, 1, 0): op_slot(OP_OR, 0, mem(1, EP_MEM1, KIND_STORE_DATA, 0)),
    }
    for unit in range(4):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 0)
    setup.program(slots)

    memory = {}
    for address in range(MEMORY_ERROR_LOAD_BASE, MEMORY_ERROR_LOAD_BASE + 0x40, 4):
        memory[address] = rng.getrandbits(32)
        setup.mem_poke(address, memory[address])
    loads = [MEMORY_ERROR_LOAD_BASE + 4 * rng.randrange(16) for _ in range(MEMORY_ERROR_WORDS)]
    stores = [(MEMORY_ERROR_STORE_BASE + 4 * index, rng.getrandbits(32)) for index in range(MEMORY_ERROR_WORDS)]
    refused_load = rng.randrange(2, MEMORY_ERROR_WORDS - 2)
    refused_store = rng.randrange(2, MEMORY_ERROR_WORDS - 2)
    refused_load_address = MEMORY_ERROR_LOAD_BASE + 0x40
    loads[refused_load] = refused_load_address
    setup.axi_error(refused_load_address)
    setup.axi_error(stores[refused_store][0])

    for index in range(MEMORY_ERROR_WORDS):
        setup.bank_write(0, MEMORY_ERROR_FEEDER_BASE + index, loads[index])
        setup.bank_write(1, MEMORY_ERROR_FEEDER_BASE + index, word64(stores[index][1], stores[index][0]))
    setup.feeder(0, MEMORY_ERROR_FEEDER_BASE, MEMORY_ERROR_WORDS, to_pe(0, 0, 0, 0), None)
    setup.feeder(1, MEMORY_ERROR_FEEDER_BASE, MEMORY_ERROR_WORDS, to_pe(0, 1, 0, 0), to_pe(0, 1, 1, 0))
    setup.collector(0, MEMORY_ERROR_COLLECTOR_BASE, 1)
    setup.memunit(0, 1, [to_pe(1, 0, 0, 0)])
    setup.memunit(1, 1, [])
    setup.write(WINDOW, window_for(slots))

    check.poll(RETIRED, MEMORY_ERROR_WORDS, 0xFFFF)
    check.expect(ERRORS, 0b0110)
    check.expect(STATUS, 0b1000, 0b1000)
    check.write(CONTROL, 0)
    check.expect(memunit_reg(0, 5), MEMORY_ERROR_WORDS)
    check.expect(memunit_reg(1, 6), MEMORY_ERROR_WORDS)
    check.expect(collector_reg(0, 2), MEMORY_ERROR_WORDS, 0xFFFF)
    for index, address in enumerate(loads):
        if index != refused_load:
            check.bank_expect(0, MEMORY_ERROR_COLLECTOR_BASE + index, word64(0, memory[address]))
    for index, (address, value) in enumerate(stores):
        if index != refused_store:
            check.mem_expect(address, value)
    check.axi_error(0, False)

    # a new run clears ERRORS
    check.write(feeder_reg(0, 1), 0)
    check.write(feeder_reg(1, 1), 0)
    check.write(CONTROL, 1)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.memunit(0, 0, [])
    check.memunit(1, 0, [])
    return setup, check


# LOADS ACROSS A RESTART
# Feeder 2 sends one load address per iteration to unit 0, and the load data goes on
# to collector 2 and retires the iteration. The testbench makes every read wait 6,000
# cycles, and once all eight reads are accepted the _change script writes other
# addresses into the feeder words. The testbench then
# stops the run and starts it again at once, with the eight reads still open. Their data
# must be discarded, and the loads of the new run must wait for them at the limit of
# eight loads in flight.
RESTART_WORDS = 8
RESTART_FEEDER_BASE = 0
RESTART_COLLECTOR_BASE = 128
RESTART_ADDRESSES = (0x1000, 0x1100)      # first run, second run


def gen_memory_restart(rng):
    setup = Script("memory_restart_setup")
    change = Script("memory_restart_change")
    check = Script("memory_restart_check")
    slots = {
        key(0, 2, 0, 0): op_slot(OP_OR, 0, to_ext(2, EP_MEM0, memory_info(KIND_LOAD, 0))),
        key(0, 2, 1, 0): op_slot(OP_OR, 0, to_ext(2, EP_COLLECTOR, 0), to_ext(2, EP_WINDOW)),
    }
    for unit in (0, 1, 3):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 0)
    setup.memunit(1, 0, [])
    setup.program(slots)

    addresses = []
    memory = {}
    for base in RESTART_ADDRESSES:
        run = [base + 4 * rng.randrange(64) for _ in range(RESTART_WORDS)]
        for address in run:
            memory[address] = rng.getrandbits(32)
            setup.mem_poke(address, memory[address])
        addresses.append(run)
    assert not set(memory[address] for address in addresses[0]) & set(memory[address] for address in addresses[1])
    for index, address in enumerate(addresses[0]):
        setup.bank_write(2, RESTART_FEEDER_BASE + index, address)
    setup.feeder(2, RESTART_FEEDER_BASE, RESTART_WORDS, to_pe(0, 2, 0, 0))
    setup.collector(2, RESTART_COLLECTOR_BASE, 1)
    setup.memunit(0, 1, [to_pe(0, 2, 1, 0)])
    assert window_for(slots) >= RESTART_WORDS
    setup.write(WINDOW, window_for(slots))

    for index, address in enumerate(addresses[1]):
        change.bank_write(2, RESTART_FEEDER_BASE + index, address)

    check.poll(RETIRED, RESTART_WORDS, 0xFFFF)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    check.expect(memunit_reg(0, 5), RESTART_WORDS)
    check.expect(collector_reg(2, 2), RESTART_WORDS, 0xFFFF)
    for index, address in enumerate(addresses[1]):
        check.bank_expect(2, RESTART_COLLECTOR_BASE + index, memory[address])
    check.memunit(0, 0, [])
    check.write(feeder_reg(2, 1), 0)
    return setup, change, check


# OWN-RESULT QUEUE
# The cases run on PE 0 of tile (0,0), in groups that the testbench starts from a
# core reset. Every setup stops the feeders and collectors that it does not use,
# because later cases of a group follow a case without a reset between them.
# Each check is split in two: the _wait script holds the bounded polls, and the
# testbench runs the _check script only when they pass, so a case that stops
# costs one error.
OWN_TILE = 0
OWN_BASE = 64               # feeder words
OWN_COLLECTOR_BASE = 160
OWN_TWO_WORDS = 8
OWN_TWO_WINDOW = 2
OWN_PAIR_WORDS = 8
OWN_PAIR_BASE = OWN_BASE + 16
OWN_CHAIN_WORDS = 16
OWN_TAGINC_WORDS = 12
OWN_LOAD_BASE = 0x400
OWN_RESERVE_WORDS = 8
OWN_STREAM_WORDS = 64
OWN_CHAIN = 3               # own slots behind slot 0 after the DEST write of own_dest_c


# A program past the rule is refused, unless the case says it breaks the rule on purpose.
def own_program(setup, slots, window, past_rule=False):
    for unit in range(4):
        setup.write(feeder_reg(unit, 1), 0)
        setup.collector(unit, 0, 0)
    setup.program(slots)
    setup.write(tile_reg(OWN_TILE, TILE_CONTROL), 1)
    if not past_rule and window > window_for(slots):
        sys.exit(f"gen_cases.py: W = {window} breaks the program rule, which allows {window_for(slots)}")
    setup.write(WINDOW, window)


def dest_word(dest0, dest1=None):
    return Slot(OP_NOP, False, 0, dest0, dest1).words()[2]


def own_results(wait, check, words, fires0, fires1=None):
    wait.poll(RETIRED, words, 0xFFFF)
    check.expect(RETIRED, words, 0xFFFF)
    check.expect(ERRORS, 0)
    check.expect(STATUS, 0, 0b1000)
    check.write(CONTROL, 0)
    check.expect(collector_reg(0, 2), words, 0xFFFF)
    check.expect(tile_reg(OWN_TILE, TILE_STATUS), 0, 0b1110)
    if fires0 is not None:
        check.expect(tile_reg(OWN_TILE, FIRES0), fires0)
    if fires1 is not None:
        check.expect(tile_reg(OWN_TILE, FIRES1), fires1)


# Slot 1 sends both of its results back to PE 0, to operand B of the two-input
# slot 2 and to slot 3, which retires the iteration. Slot 2 takes A from feeder 1
# through tile (0,1), and both A halves of the window are in the table before
# the first result of slot 1 returns. W = 2 is one above the program rule, on
# purpose, because it is the case of design review O1 that the RTL handles.
def gen_own_two(rng):
    setup = Script("own_two_setup")
    wait = Script("own_two_wait")
    check = Script("own_two_check")
    slots = {
        key(0, 0, 0, 0): op_slot(OP_FMUL, None, to_pe(0, 0, 0, 1)),
        key(0, 0, 0, 1): op_slot(OP_AND, 0xFFFF_0000, to_pe(0, 0, 0, 2, 1), to_pe(0, 0, 0, 3)),
        key(0, 0, 0, 2): op_slot(OP_FADD, None, to_ext(0, EP_COLLECTOR, 0)),
        key(0, 0, 0, 3): op_slot(OP_OR, 0, to_ext(0, EP_WINDOW)),
    }
    own_program(setup, slots, OWN_TWO_WINDOW, past_rule=True)
    x = [pair(bf16(rng.uniform(-2, 2)), bf16(rng.uniform(-2, 2))) for _ in range(OWN_TWO_WORDS)]
    y = [fp32(rng.uniform(-4, 4)) for _ in range(OWN_TWO_WORDS)]
    for index in range(OWN_TWO_WORDS):
        setup.bank_write(0, OWN_BASE + index, x[index])
        setup.bank_write(1, OWN_BASE + index, y[index])
    feeds = {0: (to_pe(0, 0, 0, 0), None, x), 1: (to_pe(0, 0, 0, 2, 0), None, y)}
    for feeder, (dest_lo, dest_hi, _) in feeds.items():
        setup.feeder(feeder, OWN_BASE, OWN_TWO_WORDS, dest_lo, dest_hi)
    setup.collector(0, OWN_COLLECTOR_BASE, 1)

    words = run_iterations(slots, feeds, OWN_TWO_WORDS)
    own_results(wait, check, OWN_TWO_WORDS, 4 * OWN_TWO_WORDS)
    for index, value in enumerate(words[0]):
        check.bank_expect(0, OWN_COLLECTOR_BASE + index, value)
    return setup, wait, check


# Slot 0 is two-input and two-own. It adds A from feeder 0 and B from feeder 1
# through tile (0,1), and sends the sum to slot 1, which retires the iteration,
# and to slot 2, which sends it to the collector. An A half that the switch
# brings holds a second entry until the second result returns, so W is the
# one that the program rule gives.
def own_pair_slots(k):
    return {
        key(0, 0, 0, 0): op_slot(OP_ADD, None, to_pe(0, 0, 0, 1), to_pe(0, 0, 0, 2)),
        key(0, 0, 0, 1): op_slot(OP_OR, 0, to_ext(0, EP_WINDOW)),
        key(0, 0, 0, 2): op_slot(OP_XOR, k, to_ext(0, EP_COLLECTOR, 0)),
    }


def gen_own_pair(rng):
    setup = Script("own_pair_setup")
    wait = Script("own_pair_wait")
    check = Script("own_pair_check")
    slots = own_pair_slots(rng.getrandbits(32))
    own_program(setup, slots, window_for(slots))
    feeds = {feeder: (to_pe(0, 0, 0, 0, feeder), None, [rng.getrandbits(32) for _ in range(OWN_PAIR_WORDS)])
             for feeder in (0, 1)}
    for feeder, (dest_lo, dest_hi, data) in feeds.items():
        for index, value in enumerate(data):
            setup.bank_write(feeder, OWN_PAIR_BASE + index, value)
        setup.feeder(feeder, OWN_PAIR_BASE, OWN_PAIR_WORDS, dest_lo, dest_hi)
    collector_base = OWN_COLLECTOR_BASE + 16
    setup.collector(0, collector_base, 1)

    words = run_iterations(slots, feeds, OWN_PAIR_WORDS)
    own_results(wait, check, OWN_PAIR_WORDS, 3 * OWN_PAIR_WORDS, 0)
    for index, value in enumerate(words[0]):
        check.bank_expect(0, collector_base + index, value)
    return setup, wait, check


# An own chain into a two-own slot. Slot 0 takes the low half from feeder 0 and
# feeds slot 1, which sends both results back, to slot 2 for the collector and to
# slot 3, which retires the iteration. The high half floods the same table through
# slot 4. Every pick of slot 1 holds an entry, so the rule gives W = MT_DEPTH - 1.
# At W = MT_DEPTH those picks can hold every entry that the flood leaves.
def gen_own_chain(rng):
    setup = Script("own_chain_setup")
    wait = Script("own_chain_wait")
    check = Script("own_chain_check")
    slots = {
        key(0, 0, 0, 0): op_slot(OP_OR, 0, to_pe(0, 0, 0, 1)),
        key(0, 0, 0, 1): op_slot(OP_XOR, rng.getrandbits(32), to_pe(0, 0, 0, 2), to_pe(0, 0, 0, 3)),
        key(0, 0, 0, 2): op_slot(OP_OR, 0, to_ext(0, EP_COLLECTOR, 0)),
        key(0, 0, 0, 3): op_slot(OP_OR, 0, to_ext(0, EP_WINDOW)),
        key(0, 0, 0, 4): op_slot(OP_ADD, rng.getrandbits(32), to_ext(0, EP_COLLECTOR, 1)),
    }
    own_program(setup, slots, window_for(slots))
    feeds = {0: (to_pe(0, 0, 0, 0), to_pe(0, 0, 0, 4), [rng.getrandbits(64) for _ in range(OWN_CHAIN_WORDS)])}
    for index, value in enumerate(feeds[0][2]):
        setup.bank_write(0, OWN_PAIR_BASE + index, value)
    setup.feeder(0, OWN_PAIR_BASE, OWN_CHAIN_WORDS, *feeds[0][:2])
    collector_base = OWN_COLLECTOR_BASE + 64
    setup.collector(0, collector_base, 3)

    words = run_iterations(slots, feeds, OWN_CHAIN_WORDS)
    own_results(wait, check, OWN_CHAIN_WORDS, 5 * OWN_CHAIN_WORDS, 0)
    for index, value in enumerate(words[0]):
        check.bank_expect(0, collector_base + index, value)
    return setup, wait, check


# A TAGINC loop makes the load addresses: slot 2 adds 4, sends the address to
# unit 0 and its result to TAGINC slot 1, which returns it to slot 2 with the
# next tag. The load data is operand B of FADD slot 0, whose A comes from
# feeder 0. Feeder 1 seeds slot 2 once. The testbench makes loads slow, so A
# halves, own results and a waiting TAGINC entry meet in the table. The loop
# runs on past the last word and stops at the window, because no A comes.
# W is the largest that the program rule allows, which is 3 while the rule
# counts two-input slots alone.
def own_taginc_slots():
    return {
        key(0, 0, 0, 0): op_slot(OP_FADD, None, to_ext(0, EP_COLLECTOR, 0), to_ext(0, EP_WINDOW)),
        key(0, 0, 0, 1): op_slot(OP_TAGINC, None, to_pe(0, 0, 0, 2)),
        key(0, 0, 0, 2): op_slot(OP_ADD, 4, to_pe(0, 0, 0, 1), to_ext(0, EP_MEM0, memory_info(KIND_LOAD, 0))),
    }


def gen_own_taginc(rng):
    setup = Script("own_taginc_setup")
    wait = Script("own_taginc_wait")
    check = Script("own_taginc_check")
    slots = own_taginc_slots()
    window = window_for(slots)
    own_program(setup, slots, window)
    memory = {}
    for index in range(OWN_TAGINC_WORDS + window + 1):
        address = OWN_LOAD_BASE + 4 * (index + 1)
        memory[address] = fp32(rng.uniform(-4, 4))
        setup.mem_poke(address, memory[address])
    x = [fp32(rng.uniform(-4, 4)) for _ in range(OWN_TAGINC_WORDS)]
    for index, value in enumerate(x):
        setup.bank_write(0, OWN_BASE + index, value)
    setup.bank_write(1, OWN_BASE, OWN_LOAD_BASE)
    setup.feeder(0, OWN_BASE, OWN_TAGINC_WORDS, to_pe(0, 0, 0, 0, 0))
    setup.feeder(1, OWN_BASE, 1, to_pe(0, 0, 0, 2))
    setup.memunit(0, 1, [to_pe(0, 0, 0, 0, 1)])
    setup.collector(0, OWN_COLLECTOR_BASE, 1)

    own_results(wait, check, OWN_TAGINC_WORDS, None)
    for index in range(OWN_TAGINC_WORDS):
        value = fadd(x[index], memory[OWN_LOAD_BASE + 4 * (index + 1)])
        check.bank_expect(0, OWN_COLLECTOR_BASE + index, value)
    return setup, wait, check


# The one-input case of design review S3. Slot 5 takes A from feeder 0 and B from
# the one-input slot 6, whose token comes from feeder 1 through four slots in tile
# (0,1). At W = MT_DEPTH - 1 the A halves hold every entry but one when that token
# arrives, so it needs the last entry. The case runs before and after a DEST write
# in flight (number 0 and 1), and needs every entry of the table.
def gen_own_reserve(rng, number):
    setup = Script(f"own_reserve{number}_setup")
    wait = Script(f"own_reserve{number}_wait")
    check = Script(f"own_reserve{number}_check")
    slots = {
        key(0, 0, 0, 5): op_slot(OP_ADD, None, to_ext(0, EP_COLLECTOR, 0), to_ext(0, EP_WINDOW)),
        key(0, 0, 0, 6): op_slot(OP_XOR, rng.getrandbits(32), to_pe(0, 0, 0, 5, 1)),
    }
    for step in range(4):
        following = to_pe(0, 0, 0, 6) if step == 3 else to_pe(0, 1, 0, step + 1)
        slots[key(0, 1, 0, step)] = op_slot((OP_ADD, OP_XOR)[step % 2], rng.getrandbits(32), following)
    own_program(setup, slots, MT_DEPTH - 1)
    setup.memunit(0, 0, [])
    base = OWN_BASE + 32 * number
    feeds = {
        0: (to_pe(0, 0, 0, 5, 0), None, [rng.getrandbits(32) for _ in range(OWN_RESERVE_WORDS)]),
        1: (to_pe(0, 1, 0, 0), None, [rng.getrandbits(32) for _ in range(OWN_RESERVE_WORDS)]),
    }
    for feeder, (dest_lo, dest_hi, data) in feeds.items():
        for index, value in enumerate(data):
            setup.bank_write(feeder, base + index, value)
        setup.feeder(feeder, base, OWN_RESERVE_WORDS, dest_lo, dest_hi)
    collector_base = OWN_COLLECTOR_BASE + 32 * number
    setup.collector(0, collector_base, 1)

    words = run_iterations(slots, feeds, OWN_RESERVE_WORDS)
    own_results(wait, check, OWN_RESERVE_WORDS, 2 * OWN_RESERVE_WORDS)
    for index, value in enumerate(words[0]):
        check.bank_expect(0, collector_base + index, value)
    return setup, wait, check


# Four TAGINC entries fill the table of PE 0, and a fifth token for slot 4 arrives
# right behind the fourth. It must wait until they fire. Tile (0,1) sends the five
# tokens from a chain of four slots fed by feeder 1, two words at W = 2, and PE 1
# sends the high half of each word to unit 0 as a load address. The testbench holds
# the read address channel, so iteration 0 cannot retire. Its own tokens go to the
# operand store, and its TAGINCs fire, because they start iteration 1. The TAGINCs of
# iteration 1 start iteration 2, which is not admitted while iteration 0 is the
# oldest, so their entries fill the table and the fifth token of iteration 1 waits
# until the loads are let through. Four TAGINC slots on one PE break the program
# rule, on purpose. Number 0 runs before a DEST write in flight and number 1 after it.
OWN_FULL_WORDS = 2
OWN_FULL_WINDOW = 2


def gen_own_full(rng, number):
    setup = Script(f"own_full{number}_setup")
    wait = Script(f"own_full{number}_wait")
    check = Script(f"own_full{number}_check")
    # two draws, as before the second word, so the cases generated after these keep their data
    k = rng.getrandbits(32)
    words = random.Random(rng.getrandbits(32))
    slots = {key(0, 0, 0, 4): op_slot(OP_XOR, k, to_ext(0, EP_COLLECTOR, 0), to_ext(0, EP_WINDOW))}
    for target in range(4):
        slots[key(0, 0, 0, target)] = op_slot(OP_TAGINC, None, to_pe(0, 0, 0, 7))
        following = to_pe(0, 0, 0, 4) if target == 3 else to_pe(0, 1, 0, target + 1)
        slots[key(0, 1, 0, target)] = op_slot(OP_OR, 0, to_pe(0, 0, 0, target), following)
    slots[key(0, 0, 0, 7)] = op_slot(OP_NOP)
    slots[key(0, 0, 1, 0)] = op_slot(OP_OR, 0, to_ext(0, EP_MEM0, memory_info(KIND_LOAD, 0)))
    own_program(setup, slots, OWN_FULL_WINDOW, past_rule=True)
    setup.memunit(0, 1, [to_pe(0, 0, 0, 7)])
    base = OWN_BASE + 40 + OWN_FULL_WORDS * number
    values = [words.getrandbits(32) for _ in range(OWN_FULL_WORDS)]
    for index, value in enumerate(values):
        address = OWN_LOAD_BASE + 0x180 + 4 * (OWN_FULL_WORDS * number + index)
        setup.mem_poke(address, words.getrandbits(32))
        setup.bank_write(1, base + index, word64(address, value))
    setup.feeder(1, base, OWN_FULL_WORDS, to_pe(0, 1, 0, 0), to_pe(0, 0, 1, 0))
    collector_base = OWN_COLLECTOR_BASE + 40 + OWN_FULL_WORDS * number
    setup.collector(0, collector_base, 1)

    own_results(wait, check, OWN_FULL_WORDS, 5 * OWN_FULL_WORDS, OWN_FULL_WORDS)
    for index, value in enumerate(values):
        check.bank_expect(0, collector_base + index, value ^ k)
    return setup, wait, check


# Slot 1 is an ADD with A from feeder 0 and B from a load, whose address PE 1
# sends to unit 0 from the high half of the same word. The testbench holds the
# read address channel while the A half waits in the table and rewrites the
# DEST of slot 1 through the _change script, so the one firing is picked after
# the write. Case a goes from two own destinations to one, case b from one to two.
OWN_DEST_CASES = {
    "a": ((to_pe(0, 0, 0, 3), to_pe(0, 0, 0, 4)), (to_pe(0, 0, 0, 3), to_ext(0, EP_COLLECTOR, 0))),
    "b": ((to_pe(0, 0, 0, 3), to_ext(0, EP_COLLECTOR, 0)), (to_pe(0, 0, 0, 3), to_pe(0, 0, 0, 4))),
}


def gen_own_dest(rng, case):
    setup = Script(f"own_dest_{case}_setup")
    change = Script(f"own_dest_{case}_change")
    wait = Script(f"own_dest_{case}_wait")
    check = Script(f"own_dest_{case}_check")
    before, after = OWN_DEST_CASES[case]
    k = rng.getrandbits(32)
    slots = {
        key(0, 0, 0, 1): op_slot(OP_ADD, None, *before),
        key(0, 0, 0, 3): op_slot(OP_OR, 0, to_ext(0, EP_WINDOW)),
        key(0, 0, 0, 4): op_slot(OP_XOR, k, to_ext(0, EP_COLLECTOR, 0)),
        key(0, 0, 1, 0): op_slot(OP_OR, 0, to_ext(0, EP_MEM0, memory_info(KIND_LOAD, 0))),
    }
    own_program(setup, slots, 1)
    address = OWN_LOAD_BASE + 0x100 + (8 if case == "b" else 0)
    loaded = rng.getrandbits(32)
    setup.mem_poke(address, loaded)
    x = rng.getrandbits(32)
    base = OWN_BASE + 48 + (1 if case == "b" else 0)
    setup.bank_write(0, base, word64(address, x))
    setup.feeder(0, base, 1, to_pe(0, 0, 0, 1, 0), to_pe(0, 0, 1, 0))
    setup.memunit(0, 1, [to_pe(0, 0, 0, 1, 1)])
    collector_base = OWN_COLLECTOR_BASE + 48 + (1 if case == "b" else 0)
    setup.collector(0, collector_base, 1)
    change.write(slot_reg(key(0, 0, 0, 1), 2), dest_word(*after))

    total = (x + loaded) & MASK32
    own = sum(not dest.ext for dest in after)
    own_results(wait, check, 1, 1 + own, 1)
    check.bank_expect(0, collector_base, total ^ k if own == 2 else total)
    return setup, change, wait, check


# Slot 0 sends a stream to the collector until the _change script, written while
# the stream runs, sends it through a chain of three own slots instead. Both
# paths give the same word, so every word is checked, and the testbench counts
# the words that took the chain from FIRES0.
def gen_own_dest_stream(rng):
    setup = Script("own_dest_c_setup")
    change = Script("own_dest_c_change")
    wait = Script("own_dest_c_wait")
    check = Script("own_dest_c_check")
    k = rng.getrandbits(32)
    slots = {key(0, 0, 0, 0): op_slot(OP_XOR, k, to_ext(0, EP_COLLECTOR, 0), to_ext(0, EP_WINDOW))}
    for step in range(OWN_CHAIN):
        following = to_ext(0, EP_COLLECTOR, 0) if step == OWN_CHAIN - 1 else to_pe(0, 0, 0, step + 2)
        slots[key(0, 0, 0, step + 1)] = op_slot(OP_OR, 0, following)
    own_program(setup, slots, WINDOW_LIMIT)
    setup.memunit(0, 0, [])
    x = [rng.getrandbits(32) for _ in range(OWN_STREAM_WORDS)]
    for index, value in enumerate(x):
        setup.bank_write(0, OWN_BASE + index, value)
    setup.feeder(0, OWN_BASE, OWN_STREAM_WORDS, to_pe(0, 0, 0, 0))
    setup.collector(0, OWN_COLLECTOR_BASE, 1)
    change.write(slot_reg(key(0, 0, 0, 0), 2), dest_word(to_pe(0, 0, 0, 1), to_ext(0, EP_WINDOW)))

    own_results(wait, check, OWN_STREAM_WORDS, None, 0)
    for index, value in enumerate(x):
        check.expect(bank_reg(0, OWN_COLLECTOR_BASE + index, 0), value ^ k)
    return setup, change, wait, check


# A loop with one-input slots only: TAGINC slot 0 feeds slot 1, which adds 4,
# returns the sum to slot 0 and sends it to unit 0 as a load address. The load
# data goes to slot 2, which retires the iteration. Feeder 0 seeds slot 1 once.
# The testbench holds the read address channel at the start, so the loop reaches
# the end of the window before iteration 0 retires. The loop never ends, and the
# testbench resets the core after the check.
def gen_own_loop(window):
    setup = Script(f"own_loop{window}_setup")
    check = Script(f"own_loop{window}_check")
    slots = {
        key(0, 0, 0, 0): op_slot(OP_TAGINC, None, to_pe(0, 0, 0, 1)),
        key(0, 0, 0, 1): op_slot(OP_ADD, 4, to_pe(0, 0, 0, 0), to_ext(0, EP_MEM0, memory_info(KIND_LOAD, 0))),
        key(0, 0, 0, 2): op_slot(OP_OR, 0, to_ext(0, EP_WINDOW)),
    }
    own_program(setup, slots, window)
    setup.bank_write(0, OWN_BASE + 56, OWN_LOAD_BASE)
    setup.feeder(0, OWN_BASE + 56, 1, to_pe(0, 0, 0, 1))
    setup.memunit(0, 1, [to_pe(0, 0, 0, 2)])

    check.expect(ERRORS, 0)
    check.expect(STATUS, 0, 0b1000)
    return setup, check


def gen_own(rng):
    scripts = []
    scripts += gen_own_two(rng)
    scripts += gen_own_taginc(rng)
    for number in (0, 1):
        scripts += gen_own_reserve(rng, number)
        scripts += gen_own_full(rng, number)
    for case in OWN_DEST_CASES:
        scripts += gen_own_dest(rng, case)
    scripts += gen_own_dest_stream(rng)
    for window in (WINDOW_LIMIT - 1, WINDOW_LIMIT):
        scripts += gen_own_loop(window)
    scripts += gen_own_pair(rng)
    scripts += gen_own_chain(rng)
    return scripts


# EXCHANGE BETWEEN TILES
# Programs of one-input slots whose tokens cross between PEs both ways, at windows that
# the program rule allows. Each must run to completion. The testbench resets the core
# before every case, so a setup writes only what its case uses, and the bank words come
# from the exchange_data script, which the testbench runs once. Every word of banks 0 and
# 1, and the first EXCHANGE_RANDOM_WORDS of banks 2 and 3, share a low half across the
# banks, which then takes one staging write.
EXCHANGE_WORDS = 120
EXCHANGE_RANDOM_WORDS = 40
EXCHANGE_COLLECTOR_BASE = 128
EXCHANGE_PAIR_WORDS = 100
EXCHANGE_PAIRS = ((0, 1), (2, 6))            # tile with PE 1 in the chains, tile with PE 0
EXCHANGE_PARTNER_WORDS = 120
EXCHANGE_RING_WORDS = 120
EXCHANGE_RING_SAMPLE = 8                     # every eighth collector word is read back
EXCHANGE_OPCODES = (OP_ADD, OP_XOR)


def tile_key(tile, pe, slot):
    return key(tile >> 2, tile & 3, pe, slot)


def to_tile(tile, pe, slot):
    return to_pe(tile >> 2, tile & 3, pe, slot)


def gen_exchange_data(rng):
    script = Script("exchange_data")
    banks = [[] for _ in range(4)]
    for index in range(EXCHANGE_WORDS):
        low = rng.getrandbits(32)
        for bank in range(4 if index < EXCHANGE_RANDOM_WORDS else 2):
            banks[bank].append(word64(rng.getrandbits(32), low))
            script.bank_write(bank, index, banks[bank][index])
    return script, banks


# Firings of each PE in one iteration, for programs of one-input slots fed once per half.
def fires_per_iteration(slots, feeds):
    fires = Counter()
    pending = deque(dest.dst >> 1 for dest_lo, dest_hi, _ in feeds.values() for dest in (dest_lo, dest_hi)
                    if dest is not None)
    while pending:
        address = pending.popleft()
        slot = slots.get(address)
        if slot is None or slot.opcode == OP_NOP:
            continue
        assert not slot.two_input()
        fires[address >> 3] += 1
        targets = (slot.dest0, slot.dest1)
        if slot.opcode == OP_STEER:
            targets = (slot.dest0,) if slot.imm else (slot.dest1,)
        pending.extend(dest.dst >> 1 for dest in targets if dest is not None and not dest.ext)
    return fires


# Slots whose results the window does not wait for may still fire after the last
# retirement, and FIRES stops at the stop, so the check waits for the array to drain.
# Collector words are read back in full, or for every sample-th iteration, and the high
# half only where high is true.
def exchange_results(check, slots, feeds, iterations, sample=1, high=True):
    words = run_iterations(slots, feeds, iterations)
    check.expect(RETIRED, iterations, 0xFFFF)
    check.poll(STATUS, 0, 0b10)
    check.expect(ERRORS, 0)
    check.write(CONTROL, 0)
    for feeder in feeds:
        check.expect(feeder_reg(feeder, 4), iterations, 0xFFFF)
    for pe, count in sorted(fires_per_iteration(slots, feeds).items()):
        check.expect(tile_reg(pe >> 1, FIRES0 + (pe & 1)), count * iterations)
    for column, values in sorted(words.items()):
        check.expect(collector_reg(column, 2), iterations, 0xFFFF)
        for index in range(0, iterations, sample):
            check.expect(bank_reg(column, EXCHANGE_COLLECTOR_BASE + index, 0), values[index] & MASK32)
            if high or index in (0, iterations - 1):
                check.expect(bank_reg(column, EXCHANGE_COLLECTOR_BASE + index, 1), values[index] >> 32)
    return words


def exchange_slot(rng, *dests):
    return op_slot(rng.choice(EXCHANGE_OPCODES), rng.getrandbits(32), *dests)


# Four chains cross from PE 1 of the first tile to PE 0 of the second and back, twice,
# so both links between the tiles carry every chain. Feeder 0 starts chains 0 and 1 and
# feeder 1 chains 2 and 3, and chain c ends at collector c. Chain 0 retires the iteration
# at the column of the second tile. Only the first pair reads back every high half.
def gen_exchange_pair(rng, banks, first, second, high):
    setup = Script(f"exchange_pair{first}{second}_setup")
    check = Script(f"exchange_pair{first}{second}_check")
    slots = {}
    for chain in range(4):
        path = [(first, 1, 2 * chain), (second, 0, 2 * chain), (first, 1, 2 * chain + 1), (second, 0, 2 * chain + 1)]
        for step, place in enumerate(path[:-1]):
            slots[tile_key(*place)] = exchange_slot(rng, to_tile(*path[step + 1]))
        retire = to_ext(second & 3, EP_WINDOW) if chain == 0 else None
        slots[tile_key(*path[-1])] = exchange_slot(rng, to_ext(chain, EP_COLLECTOR, 0), retire)
    setup.program(slots)
    feeds = {feeder: (to_tile(first, 1, 4 * feeder), to_tile(first, 1, 4 * feeder + 2), banks[feeder])
             for feeder in (0, 1)}
    for feeder, (dest_lo, dest_hi, _) in feeds.items():
        setup.feeder(feeder, 0, EXCHANGE_PAIR_WORDS, dest_lo, dest_hi)
    for column in range(4):
        setup.collector(column, EXCHANGE_COLLECTOR_BASE, 1)
    assert window_for(slots) == WINDOW_LIMIT
    setup.write(WINDOW, WINDOW_LIMIT)

    exchange_results(check, slots, feeds, EXCHANGE_PAIR_WORDS, high=high)
    return setup, check


# Each PE of tile (0,0) adds to its half and passes the sum to slot 2 of its partner over
# the pod bypass. Slot 2 sends north to a NOP slot in tile (1,0) and back to its own slot 3,
# which sends east to a NOP slot in tile (0,1). Feeder 1 sends the retire tokens through
# tile (1,1), so the bypass traffic holds back retirement only through collector 0.
def gen_exchange_partner(banks):
    setup = Script("exchange_partner_setup")
    check = Script("exchange_partner_check")
    slots = {key(1, 1, 0, 0): op_slot(OP_OR, 0, to_ext(1, EP_WINDOW))}
    for pe in (0, 1):
        slots[key(0, 0, pe, 0)] = op_slot(OP_ADD, 1 + pe, to_ext(0, EP_COLLECTOR, pe), to_pe(0, 0, 1 - pe, 2))
        slots[key(0, 0, pe, 2)] = op_slot(OP_SUB, 7, to_pe(1, 0, pe, 6), to_pe(0, 0, pe, 3))
        slots[key(0, 0, pe, 3)] = op_slot(OP_OR, 1, to_pe(0, 1, pe, 7))
        slots[key(1, 0, pe, 6)] = op_slot(OP_NOP)
        slots[key(0, 1, pe, 7)] = op_slot(OP_NOP)
    setup.program(slots)
    feeds = {0: (to_pe(0, 0, 0, 0), to_pe(0, 0, 1, 0), banks[0]), 1: (to_pe(1, 1, 0, 0), None, banks[1])}
    for feeder, (dest_lo, dest_hi, _) in feeds.items():
        setup.feeder(feeder, 0, EXCHANGE_PARTNER_WORDS, dest_lo, dest_hi)
    setup.collector(0, EXCHANGE_COLLECTOR_BASE, 3)
    assert window_for(slots) == WINDOW_LIMIT
    setup.write(WINDOW, WINDOW_LIMIT)

    words = exchange_results(check, slots, feeds, EXCHANGE_PARTNER_WORDS)
    for index, value in enumerate(words[0]):
        word = banks[0][index]
        assert value == word64((word >> 32) + 2, word + 1)
    return setup, check


# PE 0 of tile (1,1) sends both halves to tile (0,3), east along row 1 and south, and
# tile (0,3) returns every token west along row 0 and north to PE 1 of tile (1,1). The
# PEs form a chain, but the links form a ring, and the returning tokens share the north
# link into tile (1,1) with the feeder's. Half of them end in NOP slots.
def gen_exchange_ring(rng, banks):
    setup = Script("exchange_ring_setup")
    check = Script("exchange_ring_check")
    slots = {}
    for half in (0, 1):
        slots[key(1, 1, 0, half)] = exchange_slot(rng, to_pe(0, 3, 0, half), to_pe(0, 3, 0, 2 + half))
    for slot in range(4):
        slots[key(0, 3, 0, slot)] = exchange_slot(rng, to_pe(1, 1, 1, slot), to_pe(1, 1, 1, 4 + slot))
        slots[key(1, 1, 1, 4 + slot)] = op_slot(OP_NOP)
    slots[key(1, 1, 1, 0)] = exchange_slot(rng, to_ext(1, EP_COLLECTOR, 0), to_ext(1, EP_WINDOW))
    slots[key(1, 1, 1, 1)] = exchange_slot(rng, to_ext(1, EP_COLLECTOR, 1))
    slots[key(1, 1, 1, 2)] = exchange_slot(rng)
    slots[key(1, 1, 1, 3)] = exchange_slot(rng)
    setup.program(slots)
    feeds = {1: (to_pe(1, 1, 0, 0), to_pe(1, 1, 0, 1), banks[1])}
    setup.feeder(1, 0, EXCHANGE_RING_WORDS, *feeds[1][:2])
    setup.collector(1, EXCHANGE_COLLECTOR_BASE, 3)
    assert window_for(slots) == WINDOW_LIMIT
    setup.write(WINDOW, WINDOW_LIMIT)

    exchange_results(check, slots, feeds, EXCHANGE_RING_WORDS, sample=EXCHANGE_RING_SAMPLE)
    return setup, check


# RANDOM FEED-FORWARD PROGRAMS
# Each fed half starts a tree of one-input slots over the PEs taken in a random order. A
# slot sends only to PEs later in that order, so the PEs form no cycle (partners included),
# and every slot fires once per iteration. A leaf retires the iteration, fills a half of
# the program's collector, ends in a NOP slot of a later PE, or sends nothing. STEER slots
# take their condition from IMM and send their other destination to a NOP slot.
RANDOM_SLOTS = 32
RANDOM_BRANCH = 0.45                         # chance of a second destination
RANDOM_OPCODES = (OP_ADD, OP_SUB, OP_AND, OP_OR, OP_XOR, OP_SHL, OP_SHR, OP_SRA, OP_EQ, OP_LT, OP_LTU,
                  OP_FADD, OP_FMA, OP_FMUL, OP_STEER)

# (seed, W). On the RTL of top-r11, seeds 41, 35 and 36 stop the array at W = 12 and at
# W = 14, and the others complete.
EXCHANGE_RANDOM_CASES = ((41, 12), (35, 14), (36, 12), (58, 12), (51, 14), (4, 14))


class RandomProgram:

    def __init__(self, seed):
        self.rng = random.Random(seed)
        self.order = [(tile, pe) for tile in range(8) for pe in range(2)]
        self.rng.shuffle(self.order)
        self.free = {node: self.rng.sample(range(8), 8) for node in self.order}
        self.slots = {}
        self.outputs = {}
        self.feeds = {}
        self.grow()
        self.assign()

    # A free slot in a PE at or after rank, as (rank, tile, pe, slot).
    def take(self, rank):
        later = [node for node in self.order[rank:] if self.free[node]]
        if not later or len(self.slots) >= RANDOM_SLOTS:
            return None
        node = self.rng.choice(later)
        place = (self.order.index(node), *node, self.free[node].pop())
        self.slots[tile_key(*place[1:])] = op_slot(OP_NOP)
        return place

    def nop_after(self, rank):
        place = self.take(rank + 1)
        return None if place is None else to_tile(*place[1:])

    def grow(self):
        pending = deque()
        for feeder in sorted(self.rng.sample(range(4), self.rng.randint(2, 4))):
            dests = []
            for half in (0, 1):
                place = self.take(0) if half == 0 or self.rng.random() < 0.7 else None
                if place is not None:
                    pending.append(place)
                dests.append(None if place is None else to_tile(*place[1:]))
            self.feeds[feeder] = tuple(dests)
        while pending:
            place = pending.popleft()
            outputs = []
            for _ in range(2 if self.rng.random() < RANDOM_BRANCH else 1):
                child = self.take(place[0] + 1) if self.rng.random() < 0.8 else None
                if child is not None:
                    pending.append(child)
                outputs.append(None if child is None else to_tile(*child[1:]))
            self.outputs[place] = outputs

    # One leaf retires, two fill the collector halves, and the rest end in NOP slots or
    # send nothing.
    def assign(self):
        leaves = [(place, output) for place, outputs in self.outputs.items()
                  for output, dest in enumerate(outputs) if dest is None]
        assert leaves, "a program needs a leaf for its retire token"
        self.rng.shuffle(leaves)
        self.column = self.rng.randrange(4)
        self.halves = 0
        for index, (place, output) in enumerate(leaves):
            if index == 0:
                dest = to_ext(self.rng.randrange(4), EP_WINDOW)
            elif index <= 2:
                dest = to_ext(self.column, EP_COLLECTOR, index - 1)
                self.halves |= 1 << (index - 1)
            elif self.rng.random() < 0.5:
                dest = self.nop_after(place[0])
            else:
                dest = None
            self.outputs[place][output] = dest

        for place, outputs in self.outputs.items():
            opcode = self.rng.choice(RANDOM_OPCODES)
            if opcode == OP_STEER and len(outputs) == 1:
                taken = self.rng.randrange(2)
                dests = [None, None]
                dests[taken] = outputs[0]
                dests[1 - taken] = self.nop_after(place[0])
                imm = self.rng.getrandbits(32) | 1 if taken == 0 else 0
            else:
                if opcode == OP_STEER:
                    opcode = OP_XOR
                dests = outputs + [None] * (2 - len(outputs))
                imm = None if opcode == OP_FMUL else self.rng.getrandbits(32)
            self.slots[tile_key(*place[1:])] = op_slot(opcode, imm, *dests)


def gen_exchange_random(banks, number, seed, window):
    setup = Script(f"exchange_random{number}_setup")
    check = Script(f"exchange_random{number}_check")
    program = RandomProgram(seed)
    slots = program.slots
    setup.program(slots)
    feeds = {feeder: (*dests, banks[feeder]) for feeder, dests in program.feeds.items()}
    for feeder, (dest_lo, dest_hi, _) in feeds.items():
        setup.feeder(feeder, 0, EXCHANGE_RANDOM_WORDS, dest_lo, dest_hi)
    if program.halves:
        setup.collector(program.column, EXCHANGE_COLLECTOR_BASE, program.halves)
    assert window <= window_for(slots)
    setup.write(WINDOW, window)

    exchange_results(check, slots, feeds, EXCHANGE_RANDOM_WORDS)
    return setup, check


def gen_exchange(rng):
    data, banks = gen_exchange_data(rng)
    scripts = [data]
    for number, (first, second) in enumerate(EXCHANGE_PAIRS):
        scripts += gen_exchange_pair(rng, banks, first, second, high=number == 0)
    scripts += gen_exchange_partner(banks)
    scripts += gen_exchange_ring(rng, banks)
    for number, (seed, window) in enumerate(EXCHANGE_RANDOM_CASES):
        scripts += gen_exchange_random(banks, number, seed, window)
    return scripts


def main():
    rng = random.Random(20240611)
    scripts = []
    scripts += gen_workload(rng)
    scripts += gen_ops(rng)
    scripts += gen_matching(rng)
    scripts += gen_credits(rng)
    scripts += gen_memory(rng, "memory", MEMORY_WORDS)
    scripts += gen_memory(rng, "reset_core", 16)
    scripts += gen_reset_core_store()
    scripts += gen_window(rng)
    scripts += gen_collector(rng)
    scripts.append(gen_regport(rng))
    scripts += gen_reset_reg(rng)
    scripts += gen_credits_merge(rng)
    scripts += gen_credits_blocked(rng)
    scripts += gen_credits_fanout(rng)
    scripts += gen_memory_wrap(rng)
    scripts += gen_window_late(rng)
    scripts += gen_matching_peer(rng)
    scripts += gen_window_loop(rng, 1)
    scripts += gen_window_loop(rng, 2)
    scripts += gen_workload_hold(rng)
    scripts += gen_collector_flush(rng)
    scripts += gen_window_double(rng)
    scripts += gen_memory_errors(rng)
    scripts += gen_bypass_partner(rng)
    scripts += gen_float(rng)
    scripts += gen_matching_full()
    scripts += gen_bypass_reserve(rng)
    scripts += gen_collector_restart(rng)
    scripts += gen_bypass_fresh(rng)
    scripts += gen_credits_local()
    scripts += gen_own(rng)
    scripts += gen_memory_merge()
    scripts += gen_matching_present(rng)
    scripts += gen_memory_restart(rng)
    scripts += gen_exchange(rng)
    scripts += gen_matching_store()

    # GENERATION
    # Taken over the content of every script, so a rerun that changes nothing keeps it.
    generation = zlib.crc32(repr([(script.name, script.lines) for script in scripts]).encode())
    for script in scripts:
        script.save(generation)


if __name__ == "__main__":
    main()

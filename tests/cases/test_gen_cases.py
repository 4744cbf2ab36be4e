import pathlib
import re
import unittest
from collections import Counter

from tests.cases import gen_cases


class ProgramRule(unittest.TestCase):

    # A TAGINC entry that waits for its iteration takes room as a half-pair does, so the
    # loop of own_taginc stops at W = 3 with MT_DEPTH 4 and must be refused there.
    def test_taginc_counts_against_the_window(self):
        slots = gen_cases.own_taginc_slots()
        self.assertEqual(gen_cases.two_input_per_pe(slots), 1)
        self.assertLess(gen_cases.window_for(slots), gen_cases.MT_DEPTH - 1)

    def test_one_input_loop_keeps_the_full_window(self):
        slots = {gen_cases.key(0, 0, 0, 0): gen_cases.op_slot(gen_cases.OP_TAGINC, None, gen_cases.to_pe(0, 0, 0, 1)),
                 gen_cases.key(0, 0, 0, 1): gen_cases.op_slot(gen_cases.OP_ADD, 4, gen_cases.to_pe(0, 0, 0, 0))}
        self.assertEqual(gen_cases.window_for(slots), gen_cases.WINDOW_LIMIT)

    # Slot 0 is two-input and sends both results home, so it counts twice.
    def test_two_own_two_input_slot_counts_twice(self):
        slots = self.pair()
        self.assertEqual(gen_cases.window_for(slots), (gen_cases.MT_DEPTH - 1) // 2)

    # W = MT_DEPTH - 1 is what the two-input slot alone would allow.
    def test_window_past_the_rule_is_refused(self):
        slots = self.pair()
        window = gen_cases.MT_DEPTH - 1
        with self.assertRaises(SystemExit) as refusal:
            gen_cases.own_program(gen_cases.Script("refused"), slots, window)
        self.assertIn(f"W = {window} breaks the program rule", str(refusal.exception))

    # Fed from the switch, a two-own slot takes its held entry at allocation, and a PE of
    # one-input slots has no half-pairs for it to crowd out.
    def test_switch_fed_two_own_slot_keeps_the_full_window(self):
        slots = self.chain(fed_from_own_slot=False)
        self.assertEqual(gen_cases.window_for(slots), gen_cases.WINDOW_LIMIT)

    # Fed from its own PE, every pick of the two-own slot holds an entry.
    def test_own_chain_into_a_two_own_slot_counts(self):
        slots = self.chain(fed_from_own_slot=True)
        self.assertEqual(gen_cases.window_for(slots), gen_cases.MT_DEPTH - 1)

    @staticmethod
    def pair():
        to_pe = gen_cases.to_pe
        return {gen_cases.key(0, 0, 0, 0): gen_cases.op_slot(gen_cases.OP_ADD, None, to_pe(0, 0, 0, 1), to_pe(0, 0, 0, 2)),
                gen_cases.key(0, 0, 0, 1): gen_cases.op_slot(gen_cases.OP_OR, 0, gen_cases.to_ext(0, gen_cases.EP_WINDOW)),
                gen_cases.key(0, 0, 0, 2): gen_cases.op_slot(gen_cases.OP_OR, 0, gen_cases.to_ext(0, gen_cases.EP_COLLECTOR))}

    @staticmethod
    def chain(fed_from_own_slot):
        to_pe = gen_cases.to_pe
        slots = {gen_cases.key(0, 0, 0, 1): gen_cases.op_slot(gen_cases.OP_OR, 0, to_pe(0, 0, 0, 2), to_pe(0, 0, 0, 3)),
                 gen_cases.key(0, 0, 0, 2): gen_cases.op_slot(gen_cases.OP_OR, 0, gen_cases.to_ext(0, gen_cases.EP_WINDOW)),
                 gen_cases.key(0, 0, 0, 3): gen_cases.op_slot(gen_cases.OP_OR, 0, gen_cases.to_ext(0, gen_cases.EP_COLLECTOR))}
        if fed_from_own_slot:
            slots[gen_cases.key(0, 0, 0, 0)] = gen_cases.op_slot(gen_cases.OP_OR, 0, to_pe(0, 0, 0, 1))
        return slots


class RandomPrograms(unittest.TestCase):

    def programs(self):
        for seed, window in gen_cases.EXCHANGE_RANDOM_CASES:
            yield gen_cases.RandomProgram(seed), window

    # Every destination in the array lies in a PE later in the program's order.
    def test_no_cycle_between_pes(self):
        for program, _ in self.programs():
            rank = {node: index for index, node in enumerate(program.order)}
            for address, slot in program.slots.items():
                source = (address >> 4, (address >> 3) & 1)
                for dest in (slot.dest0, slot.dest1):
                    if dest is not None and not dest.ext:
                        self.assertGreater(rank[(dest.dst >> 5, (dest.dst >> 4) & 1)], rank[source])

    def test_inside_the_program_rule(self):
        for program, window in self.programs():
            self.assertLessEqual(window, gen_cases.window_for(program.slots))
            for slot in program.slots.values():
                self.assertFalse(slot.two_input())
                self.assertNotEqual(slot.opcode, gen_cases.OP_TAGINC)

    # One retire token and at most one token for each collector half in every iteration.
    def test_one_token_per_half(self):
        for program, _ in self.programs():
            tokens = [(index + 1, 0, dest.dst, 0) for dests in program.feeds.values()
                      for index, dest in enumerate(dests) if dest is not None]
            outputs, _, waiting = gen_cases.simulate(program.slots, tokens)
            self.assertEqual(waiting, [])
            endpoints = Counter(((token.dst >> 4) & 3, token.dst >> 6, token.dst & 1) for token in outputs)
            self.assertEqual(sum(count for (endpoint, _, _), count in endpoints.items()
                                 if endpoint == gen_cases.EP_WINDOW), 1)
            for (endpoint, column, half), count in endpoints.items():
                if endpoint == gen_cases.EP_COLLECTOR:
                    self.assertEqual(count, 1)
                    self.assertEqual(column, program.column)
                    self.assertTrue(program.halves >> half & 1)
                else:
                    self.assertEqual(endpoint, gen_cases.EP_WINDOW)

    def test_fires_follow_the_tree(self):
        for program, _ in self.programs():
            feeds = {feeder: (*dests, None) for feeder, dests in program.feeds.items()}
            tokens = [(0, 0, dest.dst, 0) for dests in program.feeds.values() for dest in dests if dest is not None]
            _, fires, _ = gen_cases.simulate(program.slots, tokens)
            self.assertEqual(sum(gen_cases.fires_per_iteration(program.slots, feeds).values()), fires)

    # The testbench runs cases exchange_random0 to N - 1, with N set in its own source.
    def test_bench_runs_every_case(self):
        bench = pathlib.Path(gen_cases.HERE).parents[1] / "tb" / "anvil_tb.sv"
        found = re.findall(r"localparam int EXCHANGE_RANDOM_CASES = (\d+);", bench.read_text())
        self.assertEqual([int(count) for count in found], [len(gen_cases.EXCHANGE_RANDOM_CASES)])


if __name__ == "__main__":
    unittest.main()

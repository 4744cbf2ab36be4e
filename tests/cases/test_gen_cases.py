import unittest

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


if __name__ == "__main__":
    unittest.main()

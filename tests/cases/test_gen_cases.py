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


if __name__ == "__main__":
    unittest.main()

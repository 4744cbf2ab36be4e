Trial synthesis and the matching-table depth
============================================

The matching-table depth ``MT_DEPTH`` is chosen at the first synthesis of the tile, within 4 to
16, to come nearest 24,000 cells per tile. We synthesized ``anvil_tile`` from the same RTL at
three depths with Yosys (``read_slang``, ``synth -flatten``, generic cells, no technology
mapping), changing only the package constant.

.. list-table::
   :header-rows: 1

   * - ``MT_DEPTH``
     - Cells
     - Flops
   * - 4
     - 28,840
     - 5,061
   * - 8
     - 34,383
     - 5,737
   * - 16
     - 54,126
     - 7,185

The first ORFS synthesis at depth 8 (run ``tile-p1`` in the table of runs) gave 44,579 placed
instances including taps, scan flops and placement buffers, and a core of 101.5 um at 58%,
against the plan's 82 um.

We set ``MT_DEPTH`` to 4, the depth nearest the planned 24,000 cells. The size is still 20%
over the estimate, because the plan counted neither the output queue (eight entries with both
destinations) nor the per-stage copies of the execute controls. No function was cut or added
to reach a size.

With depth 4 a program keeps W times the two-input slots of a PE at most 3. The sustained
workload uses one-input slots only, so it keeps W = 16. Its rate was 11.93 fires per cycle at
depth 8 and 11.96 at depth 4 (testbench run ``test=workload`` under ``signoff run --only
bench``). Two directed runs, ``test=matching`` and ``test=collector``, were written for W = 7
and hang at depth 4 because they break that rule. They were rewritten for the new bound.

Tile outline: three attempts at the 10,750 um2 goal
===================================================

The specification's outline at RTL freeze is a 103.68 um tile (10,750 um2) at a starting
utilization of 58%. Tile-r9's netlist of the previous RTL (5,993 um2 of cells with scan flops)
already filled that side to 59.6% by the size step, within the floorplan check's 1.5 points but
with no room for more cells. The oldest-iteration mechanism of this RTL (specification, Oldest
iteration) takes the tile to 8,828.3 um2 at synthesis and 8,890.9 um2 with scan flops
(clean-11's size step on 4d5643a, the same as clean-10's), which needs a 127.44 um side for 58%.
To fit the outline the tile must come back to about 6,170 um2 of synthesized cells.

Where the area is
-----------------

The flow's synthesis report (synth_stat.txt of clean-11) gives, in um2:

.. list-table::
   :header-rows: 1

   * - Unit
     - PE 0
     - PE 1
   * - Operand store (``anvil_oldest_store``)
     - 730.9
     - 780.7
   * - Match table, without its store
     - 642.5
     - 639.2
   * - Execute
     - 592.4
     - 592.8
   * - Output queue
     - 500.7
     - 500.7
   * - Own queue
     - 455.8
     - 455.8
   * - PE input buffer
     - 245.0
     - 243.0

The four link buffers are 179.0 um2 each and the switch 299.5 um2. The tile has 9,257 flops
against 7,038 in tile-r10 (the scan check's count on run scan-r11). The 2,219 flops that the
mechanism adds, operand places, kept queue places and the fourth entries of the buffers, are
809 um2 as scan flops (SDFHx1, 0.3645 um2) before any logic around them. Most of a store's area
is that logic: its 600 flops are 175 um2 of 730.9.

Attempts
--------

We tried three different ways to bring the tile back, each on the RTL of 4d5643a:

1. Storage words behind clock gates (``runs/outline/gated_words.patch``). Every operand place of
   the store, every queue place, every link-buffer entry and every PE input-buffer place is
   written through an ICG whose enable is the word's write condition, so the per-bit hold path
   goes and only the choice between write sources is left. Behaviour is cycle-exact: all twelve
   bench runs give logs equal to the unchanged RTL's apart from run times (all pass, ``steps``
   54 cycles, 11.921 fires per cycle).
2. A smaller operand store (``runs/outline/smaller_store.patch``). One write port, which the
   bypass token takes first while a switch token waits a cycle, one clock gate per place that
   loads the port data directly, operands held inverted behind the QN-only flops, no pending
   TAGINC register (a TAGINC takes place A or B by the low bit of its tag, since a one-input slot
   never uses B), and a same-cycle pick only for a bypass token that completes a one-input slot.
   All bench runs pass (``test=exchange`` included, ``steps`` 54 cycles, 11.918 fires per cycle),
   with new assertions on the tag that each place implies and on the single write.
3. Synthesis for area (``runs/outline/abc_area_map.script``). The flow's ABC script maps for
   delay. A copy of the flow's scripts with ``map -a`` in place of ABC's area script maps for
   least area, and placement repair then restores timing. The flow's own ``ABC_AREA = 1`` is
   no help, since its script also maps for delay: 9,322.2 um2.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Synthesis (um2)
     - Placed, after repair
     - Against 6,170 um2
   * - None (clean-11)
     - 8,828.3
     - 9,296 um2, +0.1 ps
     - +2,658
   * - 1, gated words
     - 7,931.1
     - not placed
     - +1,761
   * - 2, smaller store
     - 8,044.3 (stores 327.6 and 335.3)
     - not placed
     - +1,874
   * - 3, area mapping
     - 8,229.2 (8,506.8 with scan flops)
     - 8,921 um2, -13.0 ps
     - +2,059
   * - 1 and 3 together
     - 7,539.4
     - not placed
     - +1,369

Each attempt misses by more than a thousand um2. The smaller store halves the two stores (784
um2 saved), and its floor is close: the argument needs 512 operand bits, 16 presence bits and a
4-bit tag per slot (a token left over from a stopped run counts for its own tag in the next run,
interface specification, Run control), 560 flops or 163 um2, and about 220 um2 of store with its
read multiplexers. It also changes the mechanism as specified (no switch-side same-cycle pick, no
pending register, which the Murphi model still has), and no bench run puts two TAGINC tokens in
one slot. The gated words save 897 um2, but the store's and the PE input buffer's enables are 23 to 30 cells deep, as deep as the data paths that they
replace, and a clock gate needs 54 to 61 ps of setup against 16 to 20 ps at a flop. PE 0's
input buffer enable misses by 50 ps already at synthesis (ideal clocks, no wires), and RTL
simulation takes 2.2 to 2.8 times as long, because of the 128 new gated clocks. The area mapping
saves 599 um2 at synthesis, but placement repair starts from -341.6 ps (against -261.4 ps) and
ends at -13.0 ps with 8,921 um2, only 375 um2 below the delay mapping.

The cause is the mechanism's storage, not its implementation. The outline had no room for any
added cells, and the mechanism's flops alone take 809 um2 with scan before any logic. The
argument under Oldest iteration needs the operand places among them: a token of the oldest iteration must be
accepted without condition, so each PE keeps a place for every operand of every slot, and a
smaller store deadlocks once one iteration has more tokens on a cycle than the store has places
(Murphi model ``array_escape.m``). The outline goal is therefore listed as a miss in
``signoff/pending`` with the tile's figure of 8,890.9 um2 at 127.44 um, and the layout goes on
from that netlist. Even the sum of the three savings at synthesis (2,280 um2, which overlap in the
stores and were not measured together) leaves the tile at about 6,550 um2, above 6,170. None of
the three changes is taken into the RTL: none fits, the first costs clock-gating timing and
simulation time for 10% of the area, and the second changes the mechanism that the Murphi models
and the review cover.

What was not checked: none of the attempts was placed with a clock tree or routed, the gated
words and the smaller store were not run through scan, equivalence, gate-level simulation or mutants, and the area
mapping was not simulated, since it changes no RTL.

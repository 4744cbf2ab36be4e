Top clock tree (run top-c1)
===========================

The top was placed on the views of the tile's built tree (tile-c2, commit 3bf42ec) and its tree
was built by the flow's builder (``make top-cts``, commit 818b01a, 4 threads). The SRAM clock
pins were held off the tree and then hung on the nearest leaf of the register tree. Figures are
at SS with placement parasitics, the tile's mean insertion of 354.9 ps and the typical-only SRAM
views, so they are estimates. The run was stopped in hold repair, which had stopped converging,
so it left no database; the figures come from its log and from a second session that built the
same tree without repair.

Result
------

.. list-table::
   :header-rows: 1

   * - Figure
     - top-c1
     - Target
   * - Mean insertion, flat (top registers and each tile's registers)
     - 722.8 ps
     - 595 ps within 30
   * - Tile clock pins
     - 308 to 376 ps, no delay buffer on the way
     -
   * - Strip registers
     - 767 to 833 ps, behind 13 to 21 delay buffers
     -
   * - Delay buffers added by the builder to balance
     - 148
     -
   * - Setup, after a repair bounded at 300 passes
     - -217.6 ps, TNS -951 ps, 13 endpoints (scan inputs into the tiles)
     - >= 0
   * - Hold, when stopped
     - -123.7 ps, TNS -51,700 ps, 6,134 endpoints at the start, about 6,300 buffers added
     - >= 0

Cause
-----

The builder put the eight tile clock pins on the same macro tree as the strip's 107 clock gates.
That tree spans the die with an average sink wire of 336 um, so the pins came 308 to 376 ps
after the root. The builder balances every branch against the tiles' insertion from their views
(313 to 399 ps), so it delayed the strip's registers to about 820 ps, 200 ps behind the tiles'
own registers. Paths from the strip into the tiles then lose that much setup, and paths from
the tiles into the strip and the SRAMs need hold buffers::

    Startpoint: u_control/admit_window[2]   clock 845.0
    Endpoint:   u_tile_3/iter_window[2]      clock pin 1337.9 (1066.6 + 271.3)   -132.9 slack (VIOLATED)
    Startpoint: scan_in[3] (500 ps after the strip's mean arrival)
    Endpoint:   u_tile_3/scan_in[0]                                             -224.5 slack (VIOLATED)

A trial that gave the tile pins a net of their own behind one buffer at the root made things
worse (787.0 ps), because the builder hung that buffer on the strip's tree.

Fix
---

The plan's trunk in the channels replaced the builder's handling of the tile pins (commit
56f48d6). The tile pins leave the clock net before the tree is built, together with the SRAM
pins, so the builder sees only the strip. After the tree is built, the hook adds:

- an H-tree of eight BUFx12f in the channels to the tile pins,
- one clock buffer per SRAM, fed from the net that drives the nearest register leaf,
- delay buffers ahead of every register leaf that comes more than 40 ps before the latest,
- a delay chain ahead of the strip's tree, until the strip's registers are level with the tiles'.

Trials on the placed top of top-c1 (placement parasitics, SS) showed two things that shaped the
hook. With the SRAM pins hung straight on the nearest leaf, those leaves carried the long wire to
the macro's west edge and came 50 ps late. A first leaf balance, which counted every buffer
named as a leaf by the builder, missed the leaves behind the clock gates, whose names differ.
The analysis sessions also have to set the M5 clock wires as the flow does, or the strip's
spread reads 120 ps where the flow sees 55.

.. list-table::
   :header-rows: 1

   * - Figure (trial on top-c1's placement, SS)
     - Builder only, tile pins on the trunk
     - With SRAM buffers, leaf balance and strip chain
   * - Tile clock pins
     - 238 to 239 ps
     - 238 to 239 ps
   * - Strip leaves (mean of each leaf's sinks, before the chain)
     - 324 to 432 ps
     - 382 to 431 ps, 877 balance buffers
   * - Strip registers
     - 375 ps mean
     - 566 to 622 ps, behind 7 chain buffers
   * - Mean insertion, tiles counted at pin plus 354.9 ps
     - 577.6 ps
     - 593.2 ps

Result (run top-c2)
-------------------

top-c2 places the top of commit 12f8053 on the views of tile-r2's tree (mean insertion 348.1 ps)
and builds its tree with the hook above (``make top-cts``, 4 threads, 43 min). The die is now
457.5 x 283.0 um, since the tile grew to 103.68 um.

.. list-table::
   :header-rows: 1

   * - Figure (SS, placement parasitics with M5 clock wires, estimate)
     - top-c1
     - top-c2
   * - Tile clock pins
     - 308 to 376 ps
     - about 244 ps (tile registers at 592.0 ps with the tile's 348.1 ps)
   * - Strip leaves before the chain
     - not balanced
     - 380 to 433 ps, 1,006 balance buffers
   * - Strip registers
     - 767 to 833 ps
     - 589.8 ps mean, behind 7 chain buffers
   * - Mean insertion
     - 722.8 ps
     - 591.8 ps, no root buffers needed
   * - Setup after repair (300 passes)
     - -217.6 ps
     - +0.6 ps
   * - Hold after repair, margin 15 ps
     - -123.7 ps when stopped
     - -42.9 ps after 5,960 buffers, on shift paths at FF

The balance holds at SS, where it was measured. At FF the chains of BUFx4 in front of the leaves
shrink less than the gated branches do, so a register behind a clock gate can be clocked 80 ps
before its neighbour on a balanced leaf. The scan chains join such neighbours, and those shift
paths are most of the hold repair::

    Startpoint: u_mem_0/read_fifo[5]  (behind u_mem_0/u_table_gate, clock at 299.6 ps, FF)
    Endpoint:   u_mem_0/fifo_wr[0]/SI (balanced leaf, clock at 380.9 ps, FF)  -42.6 slack (VIOLATED)

The first global route on this placement kept 2,768 gcells over capacity between the reorder
buffers and bank 2 (``runs/runs.rst``, commit 4b50a7f); the clock nets now route at normal
spacing, and the flow's global route then finished with no overflow.

Global route (run top-g1)
-------------------------

With the clock nets at normal spacing, global routing of top-c2 finished with no overflow (M2
20%, M3 15%, M4 20%, M5 7%, M6 18%, M7 1% of capacity; 586 mm of wire). Its hold repair took
1,770 passes over most of an hour, brought the shift paths from -21,601 ps to -4,225 ps in all,
and then stopped gaining with its worst endpoint at -76 ps, so it was taken out (commit 3b726ff).
The rerun repaired setup to +0.07 ps and ended at -2.1 ps setup and -98.9 ps hold (21,810 ps in
all, shift paths at FF) on global-route wires. Detailed routing started, finished its first pass with 18,179 violations, and was stopped in
its second pass.

Tile clock tree: delay chains and neighbour skew (runs tile-c3 and tile-c4)
===========================================================================

Flat on top-r6 and tile-r6, neighbour skew read 64.1 ps at SS and 72.3 ps at FF, over the 60 ps
that the tiles' port hold budgets assume. The worst pair ran from ``u_tile_0/u_switch/n_out_crd``
to ``u_tile_4/u_pe0/u_output_queue/byp_out_tok``. The tile's own flops spanned 67.9 ps at SS.
Both runs rebuild only the tile's tree stage and its global route on tile-r6's placement
(``make tile-cts tile-grt TILE_CORES=4``). Synthesis and placement were not rerun.

Spreads below are from ``scripts/flow/clock_spread.tcl``. It runs one session per corner, with
only that corner's Liberty loaded, propagated clocks and M5 clock wires. Each arrival is taken
midway between early and late, as the flat clock check takes it.

Cause
-----

The builder puts the ICG cells on the clock root as sinks. Each gated branch has its own
subtree behind its gate. The two PE root gates and the stage gates behind them are RVT
``ICGx1`` cells. To level the rest with them, the builder put chains of LVT ``BUFx24`` delay
buffers on three branches:

- ``delaybuf_24`` to ``delaybuf_32`` (9) ahead of the ungated tree (``clk_regs``). This tree
  holds the 572 link-input flops, the credit flops, ``admit_q`` and the control registers.
- ``u_switch/delaybuf_3`` to ``delaybuf_11`` (9) ahead of three switch port gates.
- ``delaybuf_16`` to ``delaybuf_22`` (7), then ``delaybuf_15``, ahead of the other two port
  gates and the control read gate.

The chains came out too long at SS already. They are also worse at FF, because an RVT gate
speeds up more from SS to FF than an LVT buffer does. Traced on tile-r6's tree, a chain buffer
took 26.1 ps at SS and 16.3 ps at FF (0.62), while the PE root gate took 82.2 and 38.8 ps
(0.47). Every register behind a chain was therefore late, by more at FF than at SS (tile-r6)::

    clock spread at SS (placement wires)
    gate u_pe*/u_root_gate                             3836    376.2    366.7    387.3     20.6
    gate u_switch/g_output[*].u_gate                    263    402.0    379.7    409.6     29.9
    gate ungated                                        654    398.1    377.1    416.2     39.1
    port registers                                     1121    395.7    362.7    416.2     53.4
    clock spread at FF (placement wires)
    gate u_pe*/u_root_gate                             3836    218.1    208.6    225.6     17.0
    gate ungated                                        654    248.5    231.0    264.9     33.8
    port registers                                     1121    241.4    204.1    264.9     60.8

The port registers were therefore the latest flops in the tile, while the PE output and own
queues (behind their own gates) were the earliest. The worst flat pair joins exactly these two
groups. Leaf clustering is not the main cause. Inside the ungated tree, the leaves of each
level-2 buffer land within a few ps of each other. The ungated tree spreads over 39 ps because
its level-2 buffers reach the four edges over wires of different length. The M5 wire model
reads every group alike, so it is not the cause either. On the routed tile, every chained
group came 6 to 11 ps later at SS than the estimate, against the PE branches.

Fix
---

The tree hook (``flow/anvil_tile/post_cts.tcl``) trims the chains right after the tree is
built, ahead of the leaf split and the repairs (``scripts/flow/clock_balance.tcl``):

- A chain is a run of three or more builder delay buffers. A shorter run that hangs on a
  chain is handled first, by itself.
- For each chain, the mean arrival of its registers is compared with that of every register
  behind no chain. The slow corner gives the late arrival and the fast corner the early one.
- One buffer is timed as LVT and as its RVT twin. From those steps the hook picks how many
  buffers to cut from the load end and how many LVT buffers to swap to RVT. It takes the pair
  that leaves the larger of the two gaps smallest. A cut removes about 26/16 ps (SS/FF) and a
  swap adds about 7.5/2.3 ps, so cuts correct mostly FF and swaps give back SS.

On this tile the hook cuts 7 buffers and swaps 12 to RVT::

    [INFO FLW-0981] balance: delaybuf_15_clk, 1 buffers, 86 registers: SS +30.3 to +3.5 ps, FF +28.9 to +13.9 ps (1 cut, 0 to RVT)
    [INFO FLW-0981] balance: delaybuf_16_clk, 7 buffers, 139 registers: SS +4.5 to +1.7 ps, FF +14.6 to +6.8 ps (1 cut, 3 to RVT)
    [INFO FLW-0981] balance: delaybuf_24_clk, 9 buffers, 654 registers: SS +22.6 to -3.1 ps, FF +37.1 to +9.5 ps (3 cut, 6 to RVT)
    [INFO FLW-0981] balance: u_switch/delaybuf_3_clk, 9 buffers, 157 registers: SS +27.7 to -0.5 ps, FF +27.7 to +6.0 ps (2 cut, 3 to RVT)

The leaf split then takes port leaves more than 10 ps after the mean (30 ps before). Once the
chain is trimmed, the ungated branch sits at the mean, and its late tail is the eight leaves of
``clkbuf_2_1_0_clk_regs`` at the far end of its wire. The split no longer copies a parent that
hangs on a clock gate. With a 10 ps margin it first copied the control read gate's parent beside
its leaves, and the extra load on the ICGx1 output made all 33 registers of that gate 19 ps
later at SS.

tile-c3 (commit ace0e36) had the chain trim without the nested run and without the LVT-only
swap. Its read gate's registers came 14.9 ps after the PE root gate's at SS, and the switch
port gates' spread over 28.5 ps. tile-c4 (commit 5640a49) is the version in the flow. Its tree
stage ran again on commit 3c561e9, which only guards a run fed from a port, and gave the same
cuts, swaps, split and repair figures.

Result
------

Tree stage, after the hook and the repair, placement wires (M5 clock wires):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r6
     - tile-c4
   * - All flops, SS / FF (ps)
     - 57.9 / 62.4
     - 42.9 / 33.4
   * - Port registers, SS / FF (ps)
     - 53.4 / 60.8
     - 35.9 / 31.9
   * - Port registers' mean less the others', SS / FF (ps)
     - +19.1 / +24.7
     - -1.0 / +2.3
   * - Link-input flops, SS (ps)
     - 386.1 to 412.2
     - 359.5 to 387.6
   * - Mean arrival at SS, all flops (ps)
     - 379.7
     - 376.1
   * - Setup before / after the repair (ps)
     - -63.2 / +11.9
     - -57.6 / +14.8
   * - Hold before / after the repair (ps)
     - -66.3 / -30.5 (RSZ-0064)
     - -38.4 / +15.0
   * - Cells after the stage
     - 51,828
     - 51,431

Global route (the flow's estimates, then ``scripts/flow/clock_spread.tcl`` on the guides):

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-r6
     - tile-c4
   * - All flops, SS / FF (ps)
     - 73.4 / 55.4
     - 47.6 / 33.2
   * - Port registers, SS / FF (ps)
     - 70.6 / 53.6
     - 44.8 / 31.5
   * - Overflow
     - 0
     - 0
   * - Setup before / after the repair (ps)
     - -28.9 / +10.3
     - -30.3 / +10.5
   * - Hold before / after the repair (ps)
     - -39.1 / +15.0
     - +8.3 / +15.0
   * - Cells after the stage, design area
     - 52,771, 6,860 um2
     - 51,760, 6,784 um2

At global route, the switch port gates' and the read gate's registers still come 31 ps after
the PE root gate's at SS and 20 ps at FF, while the ungated branch sits level with the PE
branches. The global-route estimate makes the chained branches later than extraction does. On
tile-r6 the switch port gates came 26 ps after the PE root gate at the tree stage, 36 ps on the
routed tile and 52 ps at global route. The same groups on tile-c4::

    clock spread at SS (global route)
    gate u_pe*/u_root_gate                             3836    309.7    301.6    317.4     15.8
    gate u_switch/g_output[*].u_gate                    263    340.8    339.2    344.4      5.2
    gate ungated                                        654    311.3    303.7    323.3     19.6
    port registers                                     1121    318.9    299.6    344.4     44.8

The routed tile-r6 read 68.0 ps at SS and 69.1 ps at FF over all flops (port registers 60.9 and
68.0). The check's 67.9 ps is the same tree. Mean insertion drops by 3.6 ps at SS at the tree
stage. If the routed tile follows, the top's flat mean goes from 575.4 ps to about 572 ps,
which is inside 595 ps within 30. The tile's spread now sits inside the PE branches' own
40.6 ps at SS, so the flat skew across the hierarchy (91.1 ps on top-r6) should not rise.

Not checked
-----------

- Nothing was routed or extracted, and neither the ECO stage nor a flat check ran on the new
  tree. The ECO's own leaf split (35 ps margin, only past the 53.3 ps bar) now also skips a
  parent that hangs on a clock gate. Neighbour skew, flat hold and the hierarchy skew are judged
  only after the rebuild of both levels. For the worst flat pair of top-r6, the tile's share at
  the tree stage went from -33.9 to -9.6 ps at SS and from -48.5 to -19.6 ps at FF.
- The rest of the flat pair is the top's trunk. On top-r6, ``u_tile_0`` to ``u_tile_3`` had mean
  arrivals 13 to 23 ps after ``u_tile_4`` to ``u_tile_7`` at SS and 12 to 22 ps at FF. Between
  ``u_tile_0`` and ``u_tile_4`` that is 19.9 ps of the 64.1 ps. The tile's own share cannot
  remove it. If the rebuilt top still misses 60 ps, that offset between the trunk's rows is the
  next item.
- The trim reads the slow corner from the late arrival and the fast corner from the early one,
  since the flow's session holds both corners. For the ungated branch it read +9.5 ps at FF,
  where the midway arrivals of a fast-corner session give +2.7 ps, so at FF it stops slightly
  short.
- The PE branches keep their own 40.6 ps at SS, set by the execute stage gates' subtrees, which
  is most of the tile's 42.9 ps.
- The lone ``u_switch/w_out_crd`` flop sits about 10 ps after the other flops on its leaf at SS
  (416.2 ps against at most 405.6 ps on tile-r6) and is the latest port register at both
  corners on tile-c4.

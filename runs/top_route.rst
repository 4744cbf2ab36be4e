Top tree, global and detailed route (runs top-c3, top-g2, top-r1)
=================================================================

The top of commit 2842862 was built on an empty build folder on the views of tile-r3's tree
(``make top-grt``, 4 threads; ``make top-route``, 8 threads), then renamed (below), finished and
streamed with tile-r3's GDS. The flow change that came in with it concerns the shift paths.

Shift paths in the flow's repairs
---------------------------------

The flow leaves the test pins free, so that it repairs hold on the shift paths as well. It then
also held those paths to the functional period for setup, so a hold buffer on a shift path had
to meet a setup check that no functional data makes, and top-c2's hold repair stopped at
-42.9 ps on such paths after 5,960 buffers. ``flow/anvil/post_cts.tcl`` now gives the scan data
pins (the SI pin of every scan flop and each tile's ``scan_in``) nine functional cycles
(9.6 ns) for setup, with the hold check at the same edge.

Why the relaxation is safe: by the Liberty function of SDFH, a flop takes SI only with SE at 1.
Every SE pin and every tile's ``scan_en`` is driven from the ``scan_en`` port, which functional
mode holds at 0, so SI carries no data at the functional period. In shift mode, data on SI
changes only at the 10 ns shift period, and sign-off times those paths in its ``shift`` mode
with the full setup check; the flow's 9.6 ns is the tighter of the two. The relaxation lives in
the flow only; the sign-off SDC has no such exception.

Tree (top-c3)
-------------

Figures at SS with placement parasitics, M5 clock wires and the tile's tree views, so they are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-c2
     - top-c3
   * - Strip leaves before and after balancing
     - 380 to 433 ps, 1,006 balance buffers
     - 369.8 to 430.0 ps, then 377.4 to 430.0 ps after 949 balance buffers
   * - Strip registers
     - 589.8 ps behind 7 chain buffers
     - 585.4 ps behind 7 chain buffers
   * - Mean insertion
     - 591.8 ps
     - 590.9 ps (strip 585.4, tiles 591.5), no root buffers
   * - Setup after repair (300 passes)
     - +0.6 ps
     - +0.67 ps
   * - Hold after repair, margin 15 ps
     - -42.9 ps after 5,960 buffers
     - -34.9 ps after 6,034 buffers (5,238 endpoints at the start, -6,483 ps in all at the
       end); the worst endpoint, ``u_axi/u0_r_resp[1]``, stayed at -34.9 ps throughout and was
       not examined

Global route (top-g2)
---------------------

No overflow (M2 19.4%, M3 14.5%, M4 19.3%, M5 6.4%, M6 18.9%, M7 0.8% of capacity; 575,897 um of
wire). Setup repair at global route (300 passes, setup only, as in top-g1) ended at +1.02 ps;
the global-route report reads setup +0.58 ps. A separate session on the global-route database
(``estimate_parasitics -global_routing``) read hold -58.0 ps and -10,015 ps in all at FF, against
-98.9 ps and -21,810 ps for top-g1. The worst hold path runs from ``u_cfg/access_rdata[18]``,
behind the ``u_cfg`` data clock gate (clock at 314.8 ps at FF), to ``u_mem_0/load_dest[19]`` on a
balanced leaf (421.4 ps), whose input wire alone takes 73 ps.

Detailed route (top-r1)
-----------------------

0 violations after 16,880, 4,227, 3,550, 233 and 30 in the first five passes, in 57.8 minutes at 8
threads (17.0 GB peak).

Names
-----

The netlist that sign-off writes from top-r1's first final database did not read back: 839 nets
shared a name with an instance (``clk_balance10000``), because the leaf balance gives its buffers
and their nets one numbered stem, and the tie cells of 33 constant AXI outputs drove nets named
after the outputs ahead of the port buffers, which the netlist showed as loops and fighting
drivers. The new stage ``top-names`` (``flow/anvil/names.tcl``, ``scripts/flow/unique_names.tcl``)
renames those 872 nets on the routed database before the final stage; no cell or wire moves.

Sign-off (top-r1)
-----------------

``signoff run signoff/anvil.toml -j 6 --record`` (signoff 1.6d) ran whole on top-r1 with tile-r3's
views and GDS and ended SIGNOFF FAIL, before the pending rows below were written. Two earlier starts on top-r1 were stopped once a check had found a fault of the
flow: the netlist did not read back (names), and then the top had no supply pins and 33 constant
outputs were not listed. The whole run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, design, structure, crossings, grid, equiv, parasitics, corners,
       constrained, sdc, lvs, power, coverage, bench, ir, macros, routing, gatesim, rtl, mutants,
       drc, goals
     - pass (24 checks). Among their figures: 43,968 placed cells (6,109 um2, utilization 74.9% as sign-off counts
       it), 495,072 um of wire, 46.2 mW at the workload, drop 0.70% on VDD and 0.74%
       on VSS fed at the M9 pins (SRAM views typical only, estimate), lines 99.7% and
       branches 99.9%, mutants 29 of 30 and 19 of 20 in control; drc took 74 minutes
   * - levels
     - the tile's passing run (tile-r3) ended after this run had started, so no run of the
       tile's own had yet judged its GDS; a later ``--only levels`` run reads it (below)
   * - electrical
     - slew: 199 pins over 0.32 ns at SS (worst ``place7767/Y`` 0.4425 ns), 66 at TT, 96 at FF,
       in both modes
   * - slack
     - setup in functional mode at SS: -81.1 ps from ``scan_in[7]`` to ``u_tile_7/scan_in[0]``
       (42 endpoints, 0.777 ns in all); hold in functional mode -33.4 ps (SS, AXI read data),
       -41.1 ps (TT), -47.6 ps (FF, 895 endpoints, 8.66 ns in all); in shift mode -45.3, -47.7
       and -49.7 ps (``rst_n`` into the reset synchroniser; 896 endpoints at FF)
   * - clocks
     - clock slew 124.5 ps at TT on ``u_collector_0/written[15]`` against 60 ps (7 of 6,595
       pins), in both modes
   * - exceptions
     - the two false paths between ``clk`` and ``reg_clk`` through the scan outputs matched no
       path. Taken out on trial, flat timing in shift mode at FF read ``scan_out[6]`` at
       -4,200.4 ps (the clk-launched scan outputs then fall under the 1,066.6 ps crossing bound
       against their 5,000 ps output budget), so they stay, and the item is listed as the
       command's (a 'tool:' row)

Project checks (top-r1 on tile-r3)
----------------------------------

Run directly on the final databases, netlists and SPEF files of both levels.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Scan shift (``scripts/checks/scan_shift.sh``, Verilator, routed netlists)
     - pass: all eight top chains (7,578 and 7,579 flops, with the lockup latch and the gated
       outputs) and all four tile chains shift a pattern out after exactly their length
   * - SLVT share
     - 14.05% (6,179 of 43,968 cells), limit 25%, pass
   * - Four-state simulation (RTL)
     - reg_ack, the five AXI valid and ready signals and scan_out known for 200 cycles after
       reset, pass
   * - Flat timing, functional mode
     - fail: setup -260.0 ps at SS (9,292.9 ps in all), hold -36.8 ps at SS and -47.6 ps at FF
       (7,620.1 ps in all); setup at FF +128.7 ps
   * - Flat timing, shift mode
     - fail: hold -48.7 ps at SS and -47.6 ps at FF; setup +794.3 ps at SS and +930.5 ps at FF
   * - Flat clock tree, SS
     - fail: mean insertion 561.5 ps (595 within 30), skew 116.9 ps (the tiles 514.3 to
       631.2 ps, the strip 519.2 to 626.4 ps), neighbour skew 91.3 ps (limit 60)
   * - Flat clock tree, FF
     - fail: skew 106.0 ps, neighbour skew 88.0 ps (mean insertion 349.0 ps, judged at SS only)
   * - Idle power, summed drop
     - not measured: the idle-power check finds only 83.6% of the tile's flops in the RTL's VCD
       by name (``slot_q`` is flattened to bit indices in the netlist) and stops, and the summed
       drop takes its activity

The worst flat setup path runs from ``u_control/admit_window[1]`` through ``place8469``, a
BUFx5 that drives 118 fF at a 246.7 ps slew, into a hold buffer at tile 7's input that then
takes 650 ps. The tiles' views do not show it, since they assume a sharp input edge; flat timing
and the top's slew misses point at the same nets.

The project's own flat-timing script first stopped on 3,540 drivers without parasitics: the Y
pins of the tree builder's dummy loads (``clkload*``), which are on no net. It now counts outputs
on no net apart (``scripts/checks/flat_design.tcl``) and still fails on any driven net without
parasitics.

After the pending rows were written, ``signoff run signoff/anvil.toml --only
levels,structure,grid,electrical,slack,clocks,exceptions`` (a partial run, so no sign-off) read
structure, grid and levels as passing (the tile's own passing run now stands for its GDS) and
slack, clocks, electrical and exceptions as open on their rows. The exceptions row is the
command's: with the two false paths, flat timing in shift mode at FF reads setup +930.5 ps;
taken out on trial, it read ``scan_out[6]`` at -4,200.4 ps.

The flat clock check first read 645.5 ps of skew at SS, from one strip register at 1,159.7 ps.
That register is the scan lockup latch (``scan_lockup``, DLLx1), whose active edge is the falling
one, and the check took its arrival from the rising edge, half a period (533.3 ps) early. It now
measures each register from its own edge at the source (``scripts/checks/clock_tree.tcl``), and
reads 116.9 ps at SS and 106.0 ps at FF (590.7 ps before).

Second whole run
----------------

With the rows in place and the tile's passing run on record, ``signoff run signoff/anvil.toml
-j 12 --record`` ran whole again on the same top-r1 (41 minutes, drc 37 of them) and ended
**SIGNOFF OPEN**: 25 checks passed, levels among them (373,063 cells over both levels), and
slack, clocks, electrical and exceptions open on their rows (``runs/signoff.csv``). With the
tiles now counted at their own run's power, the top reads 69.9 mW at the workload; the drop
stayed at 0.70% on VDD and 0.74% on VSS (estimate).

The picture ``runs/anvil_route.png`` is top-r1's GDS with the tiles', routing metals M2 to M7, drawn
by ``scripts/flow/gds_picture.py``.

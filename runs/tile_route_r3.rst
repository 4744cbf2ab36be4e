Tile with the clock-leaf split and the drive rule (run tile-r3)
===============================================================

tile-r3 takes the tile of commit 62ed393 (the RTL of tile-r2, unchanged) from synthesis to GDS
and views on an empty build folder (``make tile-views-cts`` then ``make tile-abstract``, 8
threads). Two flow changes came in with it, both in the tree hook (``flow/anvil_tile/post_cts.tcl``),
each from a miss of tile-r2's sign-off run:

- Port registers. tile-r2's routed tree clocked registers at the bottom edge up to 61.1 ps after
  the mean arrival, against the 53.3 ps bar, through leaf buffers at the far end of their
  parent's wire. After the tree, a leaf that clocks a port register more than 30 ps after the
  mean moves, with the other late leaves of its parent, onto a copy of the parent placed among
  them (``scripts/flow/clock_split.tcl``).
- Drive. tile-r2's arbiter grant driven by an AO32x1 (47 selects) reached 0.343 ns on routed
  wires against the 0.32 ns limit, while global-route estimates kept it inside the flow's 20%
  slew margin. A drive-1 logic cell on more than 32 sinks now takes its drive-2 twin.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Synthesis to placement
     - 14 min; 58% utilization at global placement (5,964 um2), four chains of 1,688 and 1,689
       flops
   * - Leaf split after the tree (placement wires, M5 clock wires)
     - 9 leaves of ``clkbuf_2_1_0_clk_regs`` moved to ``clkbuf_split_0``; worst port register
       40.6 ps from the mean before, 34.5 ps after
   * - Drive rule
     - one cell: ``u_switch/g_output[2].u_arbiter/_68_``, AO32x1 to AO32x2 (47 sinks)
   * - Tree repair
     - setup +11.9 ps; hold repair stopped at -30.5 ps after 731 buffers (RSZ-0064), on shift
       paths, and global routing finished it
   * - Global route
     - no overflow (M2 57.0%, M3 44.2%, M4 25.9%, M5 7.6%, M6 1.4%; 319,159 um); setup +10.3 ps
       after repair, hold +15.0 ps after 305 buffers
   * - Detailed route
     - 0 violations after 12,749 and 2,362 in the first passes; 49 min
   * - Extracted, in the ECO stage's session (SS, FF)
     - setup +8.20 ps, hold +3.61 ps, no pin over the slew limit with a 10% margin; worst port
       register 43.9 ps from the mean of 392.9 ps
   * - Final report
     - setup +8.20 ps, hold +3.61 ps, slew slack +43.7 ps
   * - Cells
     - 54,279 without fill, 6,860 um2, 66.6% of the core

The ECO stage
-------------

The new stage ``tile-eco`` (``flow/anvil_tile/eco.tcl``, ``scripts/flow/eco.tcl``) extracts the
routed tile, moves clock leaves by the same rule with a 35 ps margin, repairs slew on the
extracted wires, and routes again only when a net changed. Because the router reported over
600,000 violations when started on a routed database (tile-r2's attempt), the stage takes every
signal wire off and routes afresh on the first global route's guides.

Its first version (commit 62ed393) split whenever a leaf was 35 ps late. On tile-r3 it moved
19 leaves of four parents (12 nets changed), and the full route again took about 50 minutes
(2,446 violations after the second pass, 101 after the fourth, then 0). Extracted again, the
worst port register was 69.0 ps from the mean (43.9 before) and hold read -5.18 ps. That result
was discarded. The stage now splits only when the worst port register is beyond the 53.3 ps bar
(commit 6002271); on tile-r3 it changed nothing, so the first routing stands.

Project checks (tile-r3)
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Stage slack spread (6_final.spef)
     - 78.3 ps in ``u_pe0/u_execute``, limit 160 ps, pass
   * - Pipeline register sinks
     - worst 16 over 1,814 registers, pass
   * - SLVT share
     - 21.37% (11,279 of 52,771 cells), limit 25%, pass

Sign-off
--------

``signoff run signoff/anvil_tile.toml -j 8 --record`` (signoff 1.6d, 26 min) ended **SIGNOFF
PASS** with 26 checks passed (``runs/signoff.csv``). Its figures: setup +12.6 ps and hold
+6.7 ps over all modes and corners, 52,771 placed cells (6,816 um2, 66.6% of the core), 238,220
um of wire, 2.96 mW at the workload, lines and branches 100% (with the listed exclusions),
mutants 29 of 30 (96.7%) and 17 of 20 in control (85%).

The two whole runs before it on tile-r3 failed on the flow's own faults, both now mended:

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - On the ECO's first database (commit 62ed393)
     - routing: 14,421 M2 and 1,163 M3 minimum-area markers and 5,339 corner-spacing markers,
       because the ECO wrote the database after extraction, which takes off the router's patches;
       lvs: three M2 shapes of the database missing from the GDS. The slew, port-skew and
       gate-level pending rows had nothing left to cover, so they went
   * - On the ECO's copy of the router's database (commit 446f6fc)
     - every check passed; lvs failed only because its pending row, written for the run
       before, had nothing left to cover

The picture ``runs/anvil_tile_route.png`` was drawn from tile-r3's GDS, routing metals M2 to M6,
by ``scripts/flow/gds_picture.py``; it now shows tile-r6's (``runs/top_eco.rst``).

Tile on the own-result queue RTL (run tile-r2)
==============================================

tile-r2 takes the tile of commit 34ac7f6 (the RTL of 0f4ba72, with the own-result queue) from
synthesis to GDS and views (``make tile-views-cts tile-abstract``, 8 threads, 3 h 0 min). Two
flow changes came in with it (commit 2990432): a port buffer on every output after scan stitching,
and repairs that aim 10 ps and 20% short of the setup and slew limits. ``signoff run
signoff/anvil_tile.toml -j 6`` then ran whole on it.

Flow
----

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Utilization at global placement
     - 58% in a 103.68 um square, four chains of 1,688 and 1,689 flops
   * - Tree and its repair
     - mean insertion 348.1 ps at SS with placement wires; setup +11.8 ps; hold repair stopped
       at -36.3 ps on shift paths after 92 buffers, and global routing finished it
   * - Global route
     - no overflow (M2 57%, M3 45%, M4 26%, M5 7%, M6 2%); setup +9.4 ps, hold +9.9 ps
   * - Detailed route
     - 0 violations after 12,937 and 2,297 in the first passes; 1 h 42 min
   * - Final report (SS, extracted)
     - setup -3.33 ps on ``s_out_crd``; hold +0.14 ps; 48 pins over the slew limit
   * - Cells
     - 54,645 without fill (6,754 flops, 10,250 repair buffers, 941 clock buffers and
       inverters, 26 clock gates), 6,887 um2, 66.8% of the core
   * - Mean insertion of the routed tile (its view)
     - 337.0 ps at SS

The worst setup path is the output ``s_out_crd``. Its register sits on the builder's ungated
branch, which follows ten BUFx24 delay buffers and arrives 59 ps after the register that the
port budget counts from. Sign-off's own timing passes it.

The project's own checks
------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Stage slack spread (SPEF)
     - 74.7 ps in ``u_pe0/u_execute``, limit 160 ps, pass
   * - Pipeline register sinks
     - worst 16 over 1,814 registers, pass
   * - Utilization at global placement
     - pass
   * - Four-state simulation (RTL)
     - control outputs known for 200 cycles after reset, pass

Sign-off
--------

The first whole run (43 min) ended SIGNOFF FAIL with 22 checks passed. After the pending rows
were brought up to date, a second whole run with ``--record`` (44 min, ``runs/signoff.csv``)
ended SIGNOFF OPEN: 23 checks passed, and gatesim, clocks and electrical are open on their rows.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, placement, size, grid, structure, design, equiv, lvs, parasitics, corners,
       crossings, exceptions, constrained, sdc, coverage, bench, power, routing, drc, rtl, ir,
       mutants
     - pass; the tile's mutants are caught at 29 of 30 and 17 of 20, with the bench's newer cases
   * - slack
     - passes; the pending row for the old miss had to go
   * - electrical
     - 48 pins at 0.343 ns against 0.32 ns (the arbiter grants, 47 loads each); the scan-out
       buffers pass, and their row had to go
   * - clocks
     - port skew 56.0 ps (SS), 59.0 ps (TT), 61.1 ps (FF) against 53.3 ps, on registers of the
       ungated branch
   * - gatesim
     - the all-ones start of every run passes on the synthesized netlist. The final netlist fails
       one run in each whole run, a different one each time: ``test=matching`` from the second
       random start in the first (none of the 20 result words of the peer-matching phase is
       written), and ``test=memory`` from the all-ones start in the second (RETIRED held at 28
       with AWREADY low). The bench had gained cases between the two runs
   * - record
     - figures differ from tile-r1's

An ECO on the routed tile was tried for the slew pins: extraction, ``repair_design`` and
``repair_timing`` on the extracted wires (one buffer, two cells swapped in threshold, three hold
buffers), legalisation of the twelve touched cells and an incremental route of the 26 nets that
changed. The router reported 604,553 violations at 30% of its first pass, so the run was stopped
and the script was not kept.

Open
----

- The slew pins and the port skew, which need either a fanout limit and a tree built with the
  port registers near the mean, or an ECO flow whose routing holds.
- The gate-level failure from the second random start.

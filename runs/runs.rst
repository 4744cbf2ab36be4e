Runs
====

Figures at SS with placement parasitics and ideal clocks unless the record says otherwise. Runs
from tile-c1 on have built clock trees (propagated clocks), and tile-r1 is routed and extracted.
``runs/signoff.csv`` holds the figures written by ``signoff run --record``: the tile's from
tile-s13, the whole run on this RTL's routed tile (clean-13); the top's bench figures from the
record run rec-bench-a (``--only bench --record``) of this RTL, and its other figures from
top-r11's record run on the previous RTL, until a whole run on this RTL's top replaces them.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - exec-base
     - 26c277d
     - execute unit alone, detailed placement
     - +165 (E2)
     - 0
     - not run
     - not run
     - not run
     - 544
     - exec_stage_balance.rst
   * - exec-r5
     - 7602138
     - execute unit alone, detailed placement
     - +458 (E2)
     - 0
     - not run
     - not run
     - not run
     - 669
     - exec_stage_balance.rst
   * - bank-trial
     - a78be74
     - one rotated bank, detailed route
     - not run
     - not run
     - not run
     - not run
     - DRT-0073, no access
     - not recorded
     - bank_pin_access.rst
   * - tile-p1
     - 26c277d
     - placement repair
     - -7.8
     - -12.8
     - +0.2
     - 0.10 (placement)
     - not run
     - 5,692
     - tile_place.rst
   * - tile-p2
     - working tree at depth 4, before bbb0764
     - placement repair
     - +6.1
     - 0
     - +0.2
     - not run
     - not run
     - 4,944
     - tile_place.rst
   * - tile-p3
     - working tree with the PE rework, before 7602138
     - placement repair
     - +8.1
     - 0
     - +0.4
     - 0.19 (placement)
     - not run
     - 5,176
     - tile_place.rst
   * - tile-p4
     - 0e6d743
     - placement repair
     - -2.0
     - -5.6
     - -0.1
     - 0.17 (placement)
     - not run
     - 5,176
     - tile_place.rst
   * - tile-p5
     - 8e73103
     - detailed placement
     - +6.8
     - 0
     - -41.9 (before hold repair)
     - not recorded
     - not run
     - 5,196
     - tile_place.rst
   * - tile-p6
     - 8e73103
     - placement repair
     - +5.2
     - 0
     - +0.7
     - 0.19 (placement)
     - not run
     - 5,216
     - tile_place.rst
   * - top-p1
     - on tile-p2 views
     - placement repair
     - +2.1
     - 0
     - 0.0
     - 0.19 (placement)
     - not run
     - 5,082 own
     - top_place.rst
   * - top-p2
     - 0e6d743, on tile-p4 views
     - placement repair
     - -0.5
     - -0.5
     - 0.0
     - 0.19 (placement)
     - not run
     - 5,092 own
     - top_place.rst
   * - top-p3
     - 8e73103, on tile-p6 views
     - placement repair
     - -33.6
     - -34.3
     - 0.0
     - 0.19 (placement)
     - not run
     - 5,097 own
     - top_place.rst
   * - tile-c1
     - 8780142
     - clock tree, repair stopped
     - -98.6 (gating checks)
     - not recorded
     - not reached
     - not run
     - not run
     - not recorded
     - clock_gates.rst
   * - tile-c2
     - 3bf42ec
     - clock tree and repair
     - +5.0
     - 0
     - -28.4 (scan inputs)
     - not run
     - not run
     - 5,530 (61%)
     - clock_gates.rst
   * - tile-r1
     - 3bf42ec
     - routed, GDS, whole sign-off
     - -3.0 (extracted)
     - -17.7
     - +5.2
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,017 (67%)
     - tile_route.rst
   * - top-p4
     - aafcbdd, on tile-c2 views
     - placement repair
     - -38.3
     - -38.3
     - 0.0
     - not run
     - not run
     - not recorded
     - top_cts.rst
   * - top-c1
     - 818b01a, on tile-c2 views
     - clock tree, repair stopped
     - -217.6 (scan inputs into the tiles)
     - -951
     - -123.7 (stopped)
     - not run
     - not run
     - not recorded
     - top_cts.rst
   * - tile-r2
     - 34ac7f6 (RTL of 0f4ba72)
     - routed, GDS, whole sign-off
     - -3.33 (flow, extracted); sign-off setup passes
     - -3.33
     - +0.14
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,887 (66.8%)
     - tile_route_r2.rst
   * - top-c2
     - 12f8053, on tile-r2's tree views
     - clock tree and repair
     - +0.6
     - 0
     - -42.9 (shift paths, after 5,960 buffers)
     - 0 (global route, 4b50a7f)
     - not run
     - not recorded
     - top_cts.rst
   * - top-g1
     - 3b726ff, on tile-r2's tree views
     - global route and setup repair; detailed route started, stopped at the session's end
     - -2.1
     - -2.1
     - -98.9 (shift paths at FF, TNS -21,810)
     - 0
     - not reached
     - not recorded
     - top_cts.rst
   * - tile-r3
     - 62ed393 (RTL of 0f4ba72), ECO stage of 446f6fc
     - routed, GDS, whole sign-off
     - +8.20 (flow, extracted)
     - 0
     - +3.61
     - 0 (global route)
     - 0 (router)
     - 6,860 (66.6%)
     - tile_route_r3.rst
   * - top-c3
     - 2842862, on tile-r3's tree views
     - clock tree and repair
     - +0.67
     - 0
     - -34.9 (after 6,034 buffers)
     - not run
     - not run
     - not recorded
     - top_route.rst
   * - top-g2
     - 2842862, on tile-r3's tree views
     - global route and setup repair
     - +0.58
     - 0
     - -58.0 (FF, TNS -10,015)
     - 0
     - not run
     - not recorded
     - top_route.rst
   * - top-r1
     - 2842862 with the name and pin stage of 6cb8e50, on tile-r3
     - routed, GDS, whole sign-off (SIGNOFF OPEN, misses listed)
     - -81.1 (sign-off, scan inputs into the tiles); -260.0 flat
     - -777 (sign-off, setup)
     - -49.7 (sign-off, shift mode at FF)
     - 0
     - 0 (router), sign-off DRC pass
     - 6,109 (strip cells)
     - top_route.rst
   * - top-e1
     - working tree on 2f084ab, on top-r1's routed database
     - ECO repairs done; detailed route killed out of memory
     - +0.8 (stage's estimate before routing)
     - not recorded
     - +15.0 (stage's estimate before routing)
     - not run
     - 2 (router, eighth iteration, when killed)
     - not recorded
     - top_eco.rst
   * - tile-r4
     - dc4a6b0 (clean-3)
     - routed, GDS, whole sign-off (SIGNOFF PASS, 27 checks)
     - +12.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,816.3
     - clean_build.rst
   * - top-r2
     - dc4a6b0 (clean-3), on tile-r4, with the ECO stage
     - routed, ECO, GDS, whole sign-off (SIGNOFF FAIL, 23 passed, misses listed)
     - -211.9 (sign-off, into a bank SRAM, estimate)
     - -3,704 (sign-off, setup)
     - -16.6 (sign-off, FF, 7 endpoints)
     - 0
     - 0 (router), sign-off DRC pass
     - 6,540.2 (strip cells)
     - clean_build.rst, top_eco.rst
   * - tile-r5
     - acc1cc0 (clean-4)
     - routed, GDS, whole sign-off (SIGNOFF PASS, 27 checks); equal to tile-r4
     - +12.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,816.3
     - clean_build.rst
   * - top-r3
     - acc1cc0 (clean-4), on tile-r5, with the ECO stage of 62a6848
     - routed, ECO, GDS, whole sign-off (SIGNOFF FAIL, 23 passed, misses listed)
     - -5.1 (sign-off)
     - -15.1 (sign-off, setup)
     - -11.7 (sign-off, TT)
     - 0
     - 0 (router), sign-off DRC pass
     - 6,545.8 (strip cells)
     - clean_build.rst, top_eco.rst
   * - top-r4
     - 676564b, top-r3's first round with the second round (by hand, then carried through make)
     - routed, two ECO rounds, GDS, whole sign-off (SIGNOFF FAIL, 23 passed, misses listed)
     - -20.4 (sign-off, AXI inputs)
     - -120.9 (sign-off, setup)
     - +8.9 (sign-off)
     - 0
     - 0 (router), sign-off DRC pass
     - 6,574.6 (strip cells)
     - top_eco.rst
   * - top-x5
     - 5e34e5f's second round, by hand on top-r3's first-round database
     - second ECO round, name and final stages, flat timing (no sign-off)
     - +2.24 (own report); -3.0 flat at SS
     - -9.0 (flat at SS)
     - +4.23 (own report); +18.5 / +5.4 flat at SS / FF
     - 0
     - 0 (router)
     - not read
     - top_eco.rst
   * - top-g1
     - 54f08d6's grid, made again on top-r4's routed database
     - drop only (``scripts/checks/ir_sum.tcl``, top session)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - top_grid.rst
   * - tile-r6
     - 41d3057 (make -j 4 -k signoff, top-r5's build)
     - routed, GDS, whole sign-off (SIGNOFF PASS, 27 checks); equal to tile-r5
     - +12.6 (sign-off)
     - 0
     - +6.7 (sign-off)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,816.3
     - top_eco.rst
   * - top-r5
     - 41d3057, then 7347d7f for the second ECO round; on tile-r6
     - routed, first ECO round; second round stopped by the router (DRT-1231) twice; no GDS or sign-off
     - +4.79 (first round, own report)
     - 0 (own report)
     - -10.26 (first round, own report, 35 endpoints)
     - 0
     - 0 after the first round; second round not finished
     - not read
     - top_eco.rst
   * - top-r6
     - 0c48758, then f30c0bd (make -j 4 -k signoff, top-r5's build, from the second ECO round); on tile-r6, whose sign-off passed again
     - routed, both ECO rounds, GDS, whole sign-off (SIGNOFF FAIL, 26 checks passed: slew at FF, exceptions tool row, record, stale setup row), then --record, then whole sign-off again: SIGNOFF OPEN, 28 passed, open: slew at FF, exceptions tool row
     - +3.64 (sign-off); -8.8 flat at SS
     - 0 (sign-off); -9.2 flat at SS
     - +4.75 (sign-off, FF); +18.8 / +4.8 flat at SS / FF
     - 0
     - 0 (router), sign-off DRC pass
     - 6,713.4 (strip cells)
     - top_eco.rst
   * - top-g2
     - 28d3e7e (make top-grt in a copy of top-r6's build); on tile-r6's views
     - global route with channels of 9.936 um and 8.64 um
     - -0.11 (flow's report)
     - -0.14 (flow's report)
     - not read
     - 0
     - not run
     - 6,414.4 (strip cells)
     - top_place.rst
   * - handoff-1
     - ebba538, in a copy of top-r6's build folder, on top-r6 and tile-r6
     - hand-off views and reports of both levels (``make -o ... handoff``, 45 min 22 s), no stage run again
     - +4.4 (top's own, SS); -8.8 flat at SS
     - -9.2 flat at SS
     - +4.8 (top and flat, FF); +6.7 (tile, FF)
     - not run
     - not run
     - not read
     - handoff.rst
   * - tile-c3
     - ace0e36, on tile-r6's placement
     - clock tree and repair, global route (no detailed route)
     - +14.8 (tree), +10.4 (global route)
     - 0
     - +0.01 (tree, RSZ-0064), +15.0 (global route)
     - 0
     - not run
     - 6,781 (global route)
     - tile_cts_skew.rst
   * - tile-c4
     - 5640a49, on tile-r6's placement
     - clock tree and repair, global route (no detailed route); flops span 42.9 ps at SS and 33.4 ps at FF at the tree stage (tile-r6: 57.9 and 62.4)
     - +14.8 (tree), +10.5 (global route)
     - 0
     - +15.0 (tree), +15.0 (global route)
     - 0
     - not run
     - 6,784 (global route)
     - tile_cts_skew.rst
   * - tile-r8
     - 62452d2 (clean-6, make -j 4 -k signoff from an empty build folder)
     - routed, GDS, whole sign-off with --record (SIGNOFF PASS, 27 checks) and release run (SIGNOFF PASS, 28 checks)
     - +15.4 (sign-off)
     - 0
     - +6.9 (sign-off, FF)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,954.3
     - clean_build.rst
   * - top-r9
     - 62452d2 (clean-6), on tile-r8
     - routed, GDS, whole sign-off (SIGNOFF FAIL, 26 passed: one unwired net, one hold endpoint open)
     - +8.5 (sign-off); -24.3 flat at SS (by hand past the unwired net)
     - 0 (sign-off)
     - -18.2 (sign-off, FF, one endpoint)
     - 0 (global route)
     - 0 (router), sign-off DRC pass; one net left without a wire
     - 6,758.9 (strip cells)
     - clean_build.rst
   * - tile-r9
     - f2fc0f7 (clean-7, the flow from an empty build folder; flow inputs of the tile as at cd5bddb)
     - routed, GDS, whole sign-off with --record (SIGNOFF PASS, 27 checks) and release run (SIGNOFF PASS, 28 checks)
     - +12.0 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,966.9
     - clean_build.rst
   * - top-r10
     - 53e0930 (clean-7), on tile-r9
     - routed, GDS, whole sign-off with --record (SIGNOFF FAIL, 27 passed: setup, hold, port skew and clock slew open)
     - -12.0 (sign-off, 15 AXI endpoints)
     - -40.4 (sign-off)
     - -11.2 (sign-off, FF, 3 endpoints)
     - 0 (global route)
     - 0 (router), sign-off DRC, routing and LVS pass
     - 6,835 (strip cells)
     - clean_build.rst, top_eco.rst
   * - tile-r10
     - f9b464d (clean-8, same flow inputs as tile-r9)
     - routed, GDS, whole sign-off (SIGNOFF PASS, 28 checks) and release run (SIGNOFF PASS, 28 checks)
     - +12.0 (sign-off)
     - 0
     - +4.6 (sign-off, FF)
     - 0 (global route)
     - 0 (router), sign-off DRC pass
     - 6,966.9
     - clean_build.rst
   * - top-r11
     - 500bb23 (clean-8), on tile-r10
     - routed, GDS, whole sign-off with --record (SIGNOFF PASS, 29 checks) and release run (SIGNOFF PASS, 30 checks)
     - +9.6 (sign-off)
     - 0
     - +0.3 (sign-off, FF)
     - 0 (global route)
     - 0 (router), sign-off DRC, routing and LVS pass
     - 6,804.3 (strip cells)
     - clean_build.rst, top_eco.rst
   * - tile, clean-9
     - 89f4f41 (flow inputs as at e5e83d6, 127.44 um)
     - routed (no violations), ECO repaired on extracted wires; the ECO's route stopped
     - -85.7 (routed, extracted); -11.1 after the ECO's repair (changed nets estimated)
     - -16.8 after the ECO's repair
     - -4.77 before the ECO, +10.7 after its repair
     - 0 (global route)
     - 0 (router)
     - 8,843.8 (cells with scan flops, size-e2)
     - oldest_iteration.rst
   * - top, clean-9 (second run)
     - c618577, on clean-9's tile views after the tree
     - tree built, repair stopped after 1,540 passes
     - -35.1 (tree repair)
     - -513.5 (tree repair)
     - not read
     - not run
     - not run
     - not read
     - oldest_iteration.rst
   * - tile, clean-10
     - 4d5643a (127.44 um)
     - tree built, global route, detailed route started
     - +0.1 (placement repair); -38.2 (tree repair, 772 endpoints)
     - -319.7 (tree repair)
     - +15.0 (tree repair)
     - 0 (global route)
     - not run
     - 8,890.9 (cells with scan flops, size step)
     - oldest_iteration.rst
   * - top, clean-10
     - 9206258 (SDC as at c618577), on clean-10's tile views after the tree
     - placed
     - -120.8 (placement repair; three scan-input endpoints, held false in the functional mode)
     - -203.7 (placement repair, the same three)
     - +0.002 (placement repair)
     - not run
     - not run
     - not read
     - oldest_iteration.rst
   * - scan-r11
     - 364ff34, rebuilt through the top's placement
     - placed; scan check on the placed netlists of both levels
     - not read
     - not read
     - not read
     - not run
     - not run
     - not read
     - handoff.rst
   * - top, clean-11
     - 4ec0bfc (RTL as at 4d5643a), on clean-11's tile views after the tree
     - tree built; global route stopped on overflow (GRT-0116)
     - -120.8 (placement repair, the three scan inputs); -33.6 (tree repair, 526 endpoints)
     - -458.3 (tree repair)
     - -59.8 (tree repair, FF)
     - 15 (M4 12, M2 2, M6 1)
     - not run
     - not read
     - oldest_iteration.rst
   * - outline attempts
     - 4d5643a with runs/outline patches
     - tile synthesis; area mapping also placed
     - -13.0 (area mapping, placement repair)
     - not read
     - not read
     - not run
     - not run
     - 7,931.1, 8,044.3 and 8,229.2 (synthesis)
     - tile_outline.rst
   * - place-t1
     - fb9fea4's output and own queues (4 threads)
     - placed (make tile-place TILE_CORES=4)
     - -111.4 at the start of placement repair, +0.107 after
     - -1,725 (start of repair)
     - not read
     - not run
     - not run
     - 8,952.4 (cells with scan flops, size step)
     - oldest_iteration.rst
   * - top, clean-11b
     - b5917c9 (strip timing repairs), on clean-11's tile views after the tree
     - tree built
     - +10.0 (tree repair, no failing endpoint)
     - 0 (tree repair)
     - -40.1 (tree repair, FF, AXI read-data inputs)
     - not run
     - not run
     - not read
     - oldest_iteration.rst
   * - tile, clean-12
     - 986a634 (RTL as at fb9fea4), ECO script of 4b606d8
     - routed; ECO repaired, its route started
     - +0.107 (placement repair); -10.4 (tree repair, 106 endpoints); -87.8 (extracted, before the ECO); -10.9 (ECO's repair on its estimates, 81 endpoints)
     - -1,727.9 (extracted, before the ECO)
     - -12.8 (tree repair, one scan hop); -18.8 (extracted, before the ECO); +15.0 (ECO's repair on its estimates)
     - 0 (global route)
     - 0 (detailed route)
     - 8,952.4 (cells with scan flops, size step)
     - oldest_iteration.rst
   * - top, clean-12
     - 986a634, on clean-12's tile views after the tree
     - global route
     - -112.0 (placement repair, the two scan inputs of tile 7); -16.5 (tree repair, 5 endpoints); -189.5 (global route, before its repair)
     - -164.0 (tree repair)
     - -80.3 (tree repair, the register bridge's scan input)
     - 0 (global route)
     - not run
     - not read
     - oldest_iteration.rst
   * - rec-bench-t
     - d0ef596's RTL and testbench
     - bench of the tile's configuration (``signoff run signoff/anvil_tile.toml --only bench --record -j 4``, 3 min)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - runs/signoff.csv: 11.921 fires per cycle, 0.998 link tokens per cycle
   * - rec-bench-a
     - d0ef596's RTL and testbench
     - bench of the top's configuration (``signoff run signoff/anvil.toml --only bench --record -j 4``, 3 min)
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - runs/signoff.csv: 11.921 fires per cycle, 0.998 link tokens per cycle
   * - tile, clean-13
     - b56b4ce's RTL and constraints (as d0ef596), flow of bfbcc90 and 77671e7
     - final database and GDS (tree, route, ECO, hold stage)
     - -0.21 (tree repair, 3 endpoints); -76.5 (extracted, before the ECO); -33.6 (after the ECO's route); +8.2 (after its swaps); +4.85 (after the hold stage)
     - not read
     - -23.8 (extracted, before the ECO); -3.5 (after the ECO); +7.11 (after the hold stage)
     - 0 (global route)
     - 0 (detailed route, the ECO's route and the hold stage's route)
     - 10,311 (the flow's final report, 66% of the core)
     - oldest_iteration.rst, runs/anvil_tile_route_clean13.png
   * - sq-13a
     - clean-13's ECO database (before the hold stage)
     - sign-off, slack, electrical and clocks only (10 min)
     - +0.45
     - not read
     - -11.0 at FF (``n_in_crd`` to a credit counter, both modes)
     - not run
     - not run
     - not read
     - oldest_iteration.rst
   * - sq-13b
     - clean-13 with the second version of the hold stage
     - sign-off, slack, electrical and clocks only (12 min)
     - -0.15 (output ``e_out_old_crd``)
     - not read
     - +5.8
     - not run
     - not run
     - not read
     - oldest_iteration.rst
   * - tile-s13
     - clean-13's final database (flow of 77671e7)
     - whole sign-off with record (``signoff run signoff/anvil_tile.toml --record -j 10``, 41 min): SIGNOFF OPEN, goals only (die area, pending)
     - +5.9
     - not read
     - +5.6
     - not run
     - 0 (drc and routing pass)
     - 10,250 (sign-off's cell area)
     - runs/signoff.csv, oldest_iteration.rst
   * - ci-e14
     - e91a252
     - ``.ci/run`` in a fresh clone with an empty ``HOME``, beside the top's ECO: passed in 38 min 28 s
     - not timed
     - not timed
     - not timed
     - not run
     - not run
     - not read
     - oldest_iteration.rst
   * - top, clean-14
     - 7aaef81 (RTL and constraints as d0ef596), on clean-13's routed tile views
     - routed; the ECO's full route stopped before it converged
     - -197.8 to +10.2 (tree repair); -113.4 to +10.0 (global route); -48.4 (extracted, before the ECO); +7.6 (ECO's repair on its estimates)
     - not read
     - -37.5 (tree repair, FF, AXI read data); -59.9 (extracted, before the ECO); 15 ps margin (ECO's repair on its estimates)
     - 0 (global route)
     - 4 (detailed route); 88 after 15 passes of the ECO's route, when it was stopped
     - not read
     - oldest_iteration.rst, runs/anvil_route_clean14_cells.png
   * - flat-p14
     - clean-14's routed top before the ECO (``5_route_drt.odb``, ``5_eco_before.spef``) on clean-13's tile
     - flat timing at SS in ``func`` (``scripts/checks/flat_timing.tcl``); the FF session was stopped
     - -70.4 (tile 7's configuration registers)
     - -8,508.5
     - -50.8 at SS (strip scan inputs)
     - not run
     - not run
     - not read
     - oldest_iteration.rst

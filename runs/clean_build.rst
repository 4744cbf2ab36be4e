Whole builds from a clean checkout (runs clean-1 to clean-6)
=============================================================

``make -j 4 -k signoff`` in a fresh clone with an empty build folder: both levels from the RTL
to GDS, ``signoff run`` whole at each level, the hand-off views and the project's own checks.

clean-1 (commit 2f084ab): stopped at once
-----------------------------------------

The first call failed in its first minute: under ``make -j`` the stock flow Makefile, called
with several targets at once, started synthesis before its canonicalization step had written
the netlist that synthesis reads. Fix (commit 31a358c): every call into the stock flow runs with
``-j1``, so the targets named in one call run in order, while the project's own stages still
run side by side.

clean-2 (commit 31a358c): ended by a machine stop
-------------------------------------------------

Started again in a fresh clone. The tile went from synthesis to its abstract in about 1.5 hours
and its ``signoff run`` ended **SIGNOFF PASS** with 26 checks (setup +12.6 ps, hold +6.7 ps,
52,771 cells), the same figures as tile-r3, which the flow's fixed thread counts make
repeatable. The top had been routed, renamed and finished, and its sign-off run was under way,
when the machine was stopped; the build folder did not survive, so neither the top's sign-off,
the checks nor the hand-off views of this run are on record.

clean-3 (commit dc4a6b0): tile-r4 and top-r2
--------------------------------------------

Started at 04:51 in a fresh clone with an empty build folder, with the top's ECO stage in the
flow. The tile (tile-r4) was routed and had its abstract by 07:25; its tree views let the top
start at synthesis at about 05:40. With the top's detailed route beside the tile's routing and
sign-off (16 threads on 15 cores), the top's first routing iterations took about twice as long
as top-r1's alone.

tile-r4's ``signoff run`` ended **SIGNOFF PASS, 27 checks** (the lock compared this time):
setup +12.6 ps, hold +6.7 ps, 27,550 timed endpoints, 2.958 mW at the workload, 12.235 fires a
cycle, the same figures as tile-r3 and clean-2. The tile-level project checks under the same
call: stage-slack spread 78.3 ps (limit 160), register sinks at most 16 (1,814 registers),
tile utilization 57.9% at global placement (target 58%) with 4 chains of 1,688 and 1,689 flops, and the
four-state run passes.

top-r2's whole ``signoff run`` (started 10:29, 8 jobs, drc 87 minutes of it) ended **SIGNOFF
FAIL, 23 passed**: drc, lvs, levels, routing, grid, ir, power, gatesim, bench, coverage,
mutants and equiv among the passes; failed crossings, electrical, constrained and record; open
on their rows slack, clocks and exceptions. Against top-r1:

.. list-table::
   :header-rows: 1

   * - Item
     - top-r1
     - top-r2
   * - Setup, functional, SS
     - -81.1 ps (scan inputs into the tiles)
     - -211.9 ps, ``u_bridge/u_core/access_wdata[27]`` into u_bank_3's SRAM, 86 endpoints
       (estimate: typical-only SRAM view)
   * - Hold, worst
     - -49.7 ps at FF in shift mode, 896 endpoints
     - -16.6 ps at FF (7 endpoints), -4.0 ps at TT (1); SS passes
   * - Slew, SS
     - 199 pins, worst 0.4425 ns
     - 141 pins, worst 0.9121 ns in ``u_cfg``
   * - Capacitance
     - passes
     - 22 pins, worst ``u_cfg/wire17151/Y`` 36.82 fF against 23.04 fF
   * - Clock slew, TT
     - 124.5 ps, 7 pins
     - 117.7 ps, 7 pins
   * - Crossings
     - passes
     - 8 unlisted: the scan inputs into the tiles, now cut in the functional SDC
   * - Constrained
     - passes
     - ``rst_n``: hold cut in both modes, with no set_max_delay
   * - Record
     - written by that run
     - differs from top-r1's recorded figures (not run with ``--record``)

The ECO stage mended hold (895 endpoints at FF down to 7) and lost setup and slew on the
register-port bridge's broadcast nets, where its own slew-repair buffers ended over their load
limit after the full reroute. The two new SDC misses come from last session's constraint
changes, which this was the first whole run to judge. The failed top sign-off then stopped the call: the checks that wait for
the top's sign-off (flat timing, the flat clock tree, idle power and the summed drop) and the
hand-off views had it as a prerequisite, so ``-k`` left them unmade, and the call ended with
exit status 2 after 7 h 7 min. Fix (commit 19caf3f): each sign-off run writes its exit status,
the checks wait for the run to end, and ``signoff-tile`` and ``signoff-top`` fail on the status
afterwards. The heavy checks of top-r2 were then started by hand in the same clone
(``make -k -j 3 check-flat check-clock-tree check-ir``); the hand-off views of top-r2 were not
built. Scan shift (all four tile chains and all eight top chains) and the SLVT share (12.86% at
the top) passed within the call.

Of those, idle power (``scripts/checks/idle_power.sh``) passed on tile-r4 and top-r2 at 12.6%
(die 26.196 mW idle, 207.760 mW busy; tiles 10.0% each, top 65.7%). Flat timing, the flat clock
tree and the summed drop had not ended when this record was last written, so none of their
figures for top-r2 is on record.

clean-4 (commit acc1cc0): tile-r5 and top-r3
--------------------------------------------

``make -j 4 -k signoff`` in the working checkout (not a fresh clone) with an empty build folder,
started at 13:39 on commit acc1cc0, which moves ``rst_n`` in the shift SDC to a maximum delay
and lists the scan inputs as a functional-mode crossing. The top's ECO script of commit 62a6848
was in place before that stage began (``runs/top_eco.rst``, third attempt). Times from the
files' dates and the logs: the tile's abstract at about 14:50, the top routed at 15:05 (detailed
route 40.9 minutes, 8 threads, 17.6 GB peak), the ECO stage until 16:05, the top's GDS at
16:07 (2 h 28 min from the start), the top's sign-off ended at about 17:00. Memory over the
whole call was not logged. clean-3 took 5 h 38 min to the top's GDS while a by-hand ECO run
(top-e1) shared the machine with it.

- tile-r5: **SIGNOFF PASS**, 27 checks, with every figure equal to tile-r4's (setup +12.6 ps,
  hold +6.7 ps, cell area 6,816.3 um2, 2.958 mW); stage-slack spread 78.3 ps, register sinks at
  most 16, four-state and scan shift (4 tile and 8 top chains) pass; SLVT 21.37% in the tile and
  12.88% at the top.
- top-r3: **SIGNOFF FAIL, 23 passed** (``runs/top_eco.rst``): setup -5.1 ps, hold -11.7 ps,
  30 slew pins, clock slew 116.8 ps on 7 pins; the crossings and constrained misses of top-r2
  are gone, and both checks now fail only on their stale pending rows.
- Idle power 12.6% (pass); summed drop 2.07% on VDD and 2.18% on VSS (fail, the same figures as
  on top-r1). Flat on top-r3: setup -204.3 ps at SS into tile 7, hold -10.2 ps at SS and
  -10.5 ps at FF; mean insertion 576.3 ps and skew 91.2 ps (pass), neighbour skew 64.0 ps at SS
  and 74.4 ps at FF (fail).
- The hand-off views stopped at the typical corner (the top's configuration has no typical
  Liberty list); fixed in commit 1218027, after which ``make handoff`` on top-r4 wrote the GDS,
  LEF, Liberty at slow, fast and typical, netlist, SPEF and SDC.

The call ended with exit status 2 at 17:15 (3 h 36 min), on the failing top sign-off, flat
timing, clock tree and summed-drop checks and the hand-off views; every other target was made.
top-r4 (``runs/top_eco.rst``) was then made in a copy of this build folder.


clean-5 (commit d702072): ended by a machine stop
-------------------------------------------------

Started at 09:31 in a fresh clone with an empty build folder. The tile (tile-r7) had reached
global route (setup +10.10 ps, hold +15.0 ps after 3,002 hold buffers) and the top (top-r8) its
placement when the machine stopped at about 10:20. Its build folder did not survive.


clean-6 (commit 62452d2): tile-r8 and top-r9
--------------------------------------------

``make -j 4 -k signoff`` in a fresh clone with an empty build folder, started at 11:41. The
commits that followed 62452d2 change no input of a flow stage (only tests, records, CI targets
and documents), so the build stands for them too. Times are from the logs and stamps.

- tile-r8: synthesis 48,125 cells (5,854 um2, 5,988 um2 with scan flops by the size script,
  which warns FLW-0933 at 59.6% on the fixed 103.68 um side); 58.9% at global placement; detailed
  route 50 min (8 threads, 16.8 GB peak); the ECO changed 2 nets and read setup +14.31 ps and
  hold +6.58 ps. The first whole sign-off run failed only ``record``, since the recorded figures
  were tile-r6's (cell area 6,954.3 um2 against 6,816.3, timed endpoints 28,686 against 27,550,
  power 2.847 mW against 2.958). The run with ``--record`` then ended **SIGNOFF PASS, 27 checks**,
  and the release run (``signoff run --release``) **SIGNOFF PASS, 28 checks**: setup +15.4 ps,
  hold +6.9 ps at FF, coverage 100% of lines and branches, mutants 29 of 30 and 17 of 20.
- top-r9: synthesis 35,644 cells of its own (as sign-off counts them); the tree at a mean
  insertion of 588.5 ps (strip 581.9 ps, tiles 589.3 ps); global route at 12:46 with no
  overflow, 577,893 um of wire and setup -0.26 ps in the flow's report. After detailed routing
  the first ECO round found setup -86.2 ps and hold -77.5 ps on 1,215 endpoints, and left setup
  -3.87 ps and hold -21.4 ps on 34 endpoints. The second round put in 1,157 repeaters in 898
  nets and 7 hold buffers, moved two far collector leaves, and laid every signal wire anew: 0
  violations after 20 guide iterations (about 90 minutes, 15:10 to 16:39). Its own report after
  the route and the swaps read setup +10.04 ps and hold -18.17 ps on one endpoint. The top's GDS
  was written at about 16:50 (5 h 9 min from the start).
- The top's figures were recorded by a run of their own,
  ``signoff run signoff/anvil.toml --record --only lock,design,bench,size,placement,routing,power,slack,constrained,exceptions,electrical,goals,corners,clocks``,
  which passed lock, size, placement, design, corners, bench, power, exceptions, constrained,
  clocks and goals, and failed three checks::

      fail pending/slew/*: nothing fails under the pending row anvil:electrical:slew/*: remove the row
      fail hold/func/FF: -0.01817 ns (at least 0), u_collector_1/halves[0]$_SDFFE_PN0P_/QN to u_collector_0/written[5]$_SDFFE_PP0P_/SI; 1 of 15424 endpoints miss
      fail opens: 1 of 52196 signal nets open: net21883 (u_mem_0/_5885_/B on M1 at 206.685 23.895 um does not reach u_mem_0/_5688_/A)

  Setup passes at every corner (+8.5 ps at SS), the die is 127,735 um2 within its goal, and no
  pin is over the slew limit, so the fanout limit of 40 closed the FF slew miss of top-r6.
  ``net21883`` is the output of hold buffer ``hold21993`` (HB4xp67), one of the second round's
  seven, with three loads. It has no wire in the database that the round's router session
  wrote (``5_route_eco_fix.odb``), although the router reported 0 violations, so the router
  passed it by. The hold miss is on a scan path whose capture leaf the round moved; the round's
  hold repair came before its full route. Both are listed in ``signoff/pending`` with their
  fix, a scripted stage on the routed database.
- The ``make`` call ended at about 17:00 without the flat checks and the hand-off views: the
  top's sign-off recipe was stopped by hand to make room for the record run, and its shell went
  with it, so the targets ordered after it were not made. They were run after it with
  ``make -j 4 -k checks handoff`` in the same build folder, beside a whole sign-off run of the
  top.
- The whole sign-off run of top-r9 (``signoff run signoff/anvil.toml``, with the pending rows
  of the hold miss and the open net) ended **SIGNOFF FAIL, 26 passed**: routing, LVS and
  parasitics fail on ``net21883`` alone, and slack is open on the listed hold endpoint. Bench,
  coverage, mutants (2 of 2 items), gatesim, equivalence, crossings, DRC, IR, macros and the
  outline goal pass, and the record check passes against the record run's figures.
- ``make -k checks handoff`` on tile-r8 and top-r9: scan shift passes on all four tile chains
  (1,759 and 1,760 flops) and all eight top chains, SLVT share 20.48% (tile) and 12.64% (top),
  idle power 11.6% of busy, summed drop 1.34% on VDD and 1.08% on VSS (estimate), four-state and
  both mutant proofs pass. The flat timing and clock-tree checks, and the hand-off's flat timing
  reports, stop at once on the unwired net::

      FAIL flat_timing: 1 drivers without full parasitics (limit 0), first hold21993/Y

  Read by hand with that net allowed (``FLAT_UNANNOTATED_MAX=1``, not a pass of the check):
  functional setup -24.3 ps at SS (worst from the strip's ``g_column[0].u_port/from_tile_crd``
  into tile 0) and hold -18.2 ps at FF on the endpoint above; mean insertion 570.1 ps at SS,
  skew 128.4 ps at SS and 81.9 ps at FF (the strip's leaves span 565.7 to 667.1 ps), and
  neighbour skew 49.8 ps at SS and 51.3 ps at FF, within 60.
- The execute unit's slot register copies that answer the register-sinks miss were tried after
  clean-6 (commit 3239fed): 16 sinks at global placement and the bench passing at both levels,
  but 614 more cells and 59.7% at global placement on the tile's fixed side, which the floorplan
  check fails (58% within 1.5 points). They were reverted.
- Own checks on tile-r8: the floorplan and scan check passes (4 chains of 1,759 and 1,760
  flops), stage slack passes (144.2 ps against 160), the four-state run and the collector's
  mutant proof pass. Register sinks fails::

      160  u_pe0/u_execute/op_slot[0]$_DFF_P_
      160  u_pe1/u_execute/op_slot[0]$_DFF_P_
      FAIL register_sinks: 2026 registers, worst 160 sinks (u_pe0/u_execute/op_slot[0]$_DFF_P_), 6 above 16

  The register became the select of the DEST read when DEST began to travel with the
  operation (own-result queue finding O3); earlier builds read at most 16.


clean-7 (commit f2fc0f7 and on): tile-r9 and top-r10
----------------------------------------------------

The machine had been replaced again and the build folders were gone, so both levels were built
from an empty build folder. The tile's flow inputs are those of cd5bddb (the DEST read behind
the operand register, below); the top's first stages are those of cd5bddb too, and its second
ECO round and hold stage are those of cfd7adb. The build ran as ``make -j 4 -k top-eco`` from
19:41, and the stages after it as a second ``make`` call once the second ECO round's scripts had
landed; the tile's sign-off runs were made by hand once its abstract was written. Times are from
the logs and stamps.

- Register sinks: the first fix of the session decoded the slot behind the operand register in
  the PE itself (a178818). The tile's synthesis rebuilt the DEST read from the slot flops
  nonetheless, and the check at global placement read ``op_slot[2]`` at 116 sinks. With the
  read in a module of its own (``anvil_dest_read``, cd5bddb), kept as a level of hierarchy, it
  passed at global placement with a worst of 16 sinks, and synthesis gave 48,096 cells and
  5,861 um2 (tile-r8: 48,125 and 5,854).
- tile-r9: 59.0% at global placement on the fixed 103.68 um side; detailed route 40 min (8
  threads); the ECO changed no net and read setup +9.56 ps and hold +1.08 ps in its own report.
  The record run (``signoff run signoff/anvil_tile.toml --record``) ended **SIGNOFF PASS, 27
  checks**, and the release run (``signoff run --release``, into the build folder that the top's
  ``levels`` check reads) **SIGNOFF PASS, 28 checks**: setup +12.0 ps at SS, hold +4.6 ps at FF,
  cell area 6,966.9 um2, power 2.879 mW on the workload at TT, static drop 0.416% on VDD,
  coverage 100% of 769 lines and 351 branches, mutants 100% (30 of 30) and 90% (18 of 20 in
  control).
- Own checks on tile-r9 (``make -k check-register-sinks check-stage-slack check-utilization``):
  register sinks pass (worst 16 over 2,026 registers), stage slack passes (99.8 ps in
  ``u_pe1/u_execute`` against 160), and the floorplan check passes (59.0%, four chains of 1,759
  and 1,760 flops).
- top-r10: synthesis 35,644 cells of its own; the tree at a mean insertion of 586.4 ps (strip
  595.0 ps, tiles 585.4 ps); global route with no overflow, 573,104 um and setup +8.82 ps in the
  flow's report; detailed route 0 violations in 50 min (8 threads). The ECO took three tries
  (``runs/top_eco.rst``): the first stopped in its setup repair (GRT-0703), the second laid every
  net on a fresh global route and came out far off its repairs' estimates, and the third, on the
  first route's guides for unchanged nets, read setup -3.26 ps and hold -19.30 ps on 20
  endpoints after its swaps. The hold stage left -10.20 ps on 3 endpoints in its own report, and
  the GDS was written at 00:50.
- The record run of top-r10 (``signoff run signoff/anvil.toml --record``, whole, 00:51 to about
  01:44) ended **SIGNOFF FAIL, 27 passed**. Routing, LVS, parasitics, electrical (slew, load and
  fanout), DRC, IR (0.555% on VDD, estimate), equivalence, gatesim, crossings, coverage (100% and
  100%), mutants (30 of 30, 19 of 20), levels and the outline goal pass. It failed::

      fail setup/func/SS: -0.012038 ns (at least 0), m_axi_awready to u_axi/aw_out_id$_DFFE_PP_/D; 15 of 15477 endpoints miss, by 0.04044 ns in all
      fail hold/func/FF: -0.011193 ns (at least 0), u_reset/hold_count[3]$_SDFFE_PN0N_/QN to u_collector_0/g_entry[7].entry_data[15]$_DFF_P_/SI; 3 of 15424 endpoints miss, by 0.02203 ns in all
      fail port_skew/func/SS/clk: 0.061487 ns (at most 0.05333), u_axi/m_axi_araddr[20]$_DFFE_PP_/CLK at 0.5942, mean 0.6557; 26 of 248 port registers over
      fail slew/func/TT: 106.52 ps (at most 60), u_collector_1/written[8]$_SDFFE_PP0P_/CLK; 2 of 6595 pins over

  The hold misses also show at SS (-3.5 ps) and in shift mode. Each miss has a row in
  ``signoff/pending``. No release run was made.
- ``make -k checks`` on tile-r9 and top-r10, beside the record run (00:52 to about 02:24):
  scan shift passes on all four tile chains and all eight top chains (7,862 and 7,863 flops),
  register sinks (worst 16), stage slack (99.8 ps), SLVT share (20.88% tile, 12.52% top), idle
  power (11.9%), the four-state run and both mutant proofs pass. Three fail:

      FLAT func slow setup_wns_ps=-27.2 setup_tns_ps=-7972.1 hold_wns_ps=-9.4 hold_tns_ps=-47.0 FAIL
      FLAT func fast setup_wns_ps=308.0 setup_tns_ps=0.0 hold_wns_ps=-28.8 hold_tns_ps=-1585.9 FAIL
      CLOCK func slow skew_ps=204.8 limit=100 FAIL
      CLOCK func slow neighbour_skew_ps=111.4 limit=60 FAIL
      FAIL ir_sum: VDD drops 0.55% inside the tile, limit 0.5%

  The clock-tree check's table puts the strip's 6,499 flops at a mean of 655.7 ps (594.2 to
  736.5 ps) and each tile's at 555.5 to 573.4 ps within 47 to 51 ps, so the strip is about
  90 ps late: the ECO's strip balance delays early leaves toward the latest leaf (717.2 ps
  before it). Mean insertion is 573.2 ps, within 595 +- 30. The hand-off views were not made.

clean-8 (commit f9b464d and on): tile-r10 and top-r11
-----------------------------------------------------

Both levels were built again from an empty build folder, in a fresh clone. The build ran as
``make -j 4 -k top-route signoff-tile`` at f9b464d from 02:50, and the stages from the top's ECO
on as ``make -j 4 -k top-final`` at 1e95be7 from 04:47, once the ECO's strip balance had landed
(``runs/top_eco.rst``). No input of the stages before the ECO changed between the two commits,
and make ran none of them again.

- tile-r10: the same netlist as tile-r9 (same checksum of ``6_final.v``), setup +9.56 ps in the
  flow's final report. Its sign-off run (``make signoff-tile``) ended **SIGNOFF PASS, 28 checks**
  at 04:43, and the release run (``signoff run signoff/anvil_tile.toml --release``, 04:48 to
  about 05:30, beside the top's ECO) **SIGNOFF PASS, 28 checks** with tile-r9's figures: setup
  +12.0 ps at SS, hold +4.6 ps at FF, cell area 6,966.9 um2, power 2.879 mW.
- top-r11: the top's routed database before the ECO was byte for byte top-r10's.
- top-r11: the ECO cut three of the eight strip chain buffers, put in 1,446 leaf balance
  buffers, 19 buffers for far registers and one root buffer, and its router reached 0
  violations in 57 min (``runs/top_eco.rst``). The hold stage was run three times on the ECO's
  database, each in a ``make top-final`` call (commits 3f98f13, 5e1b560, 500bb23); the last one
  trimmed 402 strip leaves by threshold voltage and swapped 45 data-path cells and 42 clock
  cells for hold.
- The record run of top-r11's last database (``signoff run signoff/anvil.toml --record``, 07:22
  to 08:34) ended **SIGNOFF PASS, 29 checks**: setup +9.6 ps at SS, hold +3.2 ps at SS and
  +0.3 ps at FF, port skew 35.8 ps, clock slew 53.3 ps, IR 0.555% (estimate), DRC with no
  violation, coverage 100% and 100%, mutants 100% and 95% (19 of 20). A release run
  (``--release``) beside it passed every check but the record comparison, since
  ``runs/signoff.csv`` still held top-r10's setup figure. Run again on the new record (08:37 to
  09:37), the release run ended **SIGNOFF PASS, 30 checks**. Records of the two earlier hold stages: the first database's record run read hold
  -3.6 ps at FF on four scan hops, and a release run on the second read -1.5 ps at SS on three.
- ``make -k checks`` on tile-r10 and top-r11::

      FLAT func slow setup_wns_ps=8.3 setup_tns_ps=0.0 hold_wns_ps=3.2 hold_tns_ps=0.0 PASS
      FLAT func fast setup_wns_ps=302.3 setup_tns_ps=0.0 hold_wns_ps=-2.9 hold_tns_ps=-13.1 FAIL
      FLAT shift slow setup_wns_ps=4224.6 setup_tns_ps=0.0 hold_wns_ps=3.2 hold_tns_ps=0.0 PASS
      CLOCK func slow insertion_mean_ps=584.2 target=595+-30 PASS
      CLOCK func slow skew_ps=117.6 limit=100 FAIL
      CLOCK func slow neighbour_skew_ps=48.3 limit=60 PASS
      CLOCK func fast skew_ps=79.3 limit=100 PASS
      FAIL ir_sum: VDD drops 0.55% inside the tile, limit 0.5%

  Scan shift (eight top chains of 7,862 and 7,863 flops), register sinks, stage slack, SLVT
  share (20.88% and 14.82%), idle power (11.9%), four-state and the mutant proofs pass.
- Run handoff-2 (``make -j 2 -k checks handoff``, from 07:22 beside the two sign-off runs, done
  by 09:05) made every view and report. Its timing summary::

      TIMING flat func slow setup_wns_ps=8.3 setup_tns_ps=0.0 hold_wns_ps=3.2 hold_tns_ps=0.0
      TIMING flat func fast setup_wns_ps=302.3 setup_tns_ps=0.0 hold_wns_ps=-2.9 hold_tns_ps=-13.1
      TIMING anvil_tile func fast setup_wns_ps=81.0 setup_tns_ps=0.0 hold_wns_ps=4.6 hold_tns_ps=0.0
      TIMING anvil func fast setup_wns_ps=302.2 setup_tns_ps=0.0 hold_wns_ps=0.3 hold_tns_ps=0.0

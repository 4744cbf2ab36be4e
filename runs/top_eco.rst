Top ECO on the routed database (runs top-e1, top-r2)
====================================================

top-r1's misses (``runs/top_route.rst``) come from repairs that saw only global-route wires:
199 pins over the slew limit, about 900 hold endpoints at FF, a broadcast buffer into tile 7 at
a 246.7 ps slew, and a routed trunk that clocks tiles 0 to 3 about 45 ps after tiles 4 to 7.
The stage ``make top-eco`` (``flow/anvil/eco.tcl`` with ``scripts/flow/eco.tcl``, the tile's ECO
procedures) now stands between detailed routing and the name stage. It reads the router's
database with the routed tile's views, as sign-off does, extracts, and then:

1. levels the two tile rows: a chain of BUFx4 delay buffers ahead of the early row's trunk node
   (``clk_trunk_row<r>``), as many as the row gap divided by the first buffer's delay;
2. balances the strip's register leaves once more on the extracted wires, with the tree hook's
   procedure (``scripts/flow/strip_leaves.tcl``: each leaf more than 40 ps before the latest
   gets delay buffers of about 18 ps up to that bound);
3. repairs slew and capacitance with a 10% margin, then hold with the flow's margin, then setup
   (300 passes);
4. legalises only the new and resized cells, destroys every signal wire and routes again, keeping
   the global-route guides, then places fill.

It extracts again and reports both states in the same terms (FLW 986 counts hold endpoints
below zero). Nets that share a name with an instance lost their parasitics when the SPEF was read
back (STA-1652 on the balance buffers' nets), so the stage makes names unique first, as the name
stage does.

First attempt (top-e1, commit 2f084ab's top-r1 database, working tree)
----------------------------------------------------------------------

Run by hand on top-r1's routed database, 6 threads, while a clean build of the whole flow ran
beside it. Figures at SS and FF from the stage's own reports on extracted wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before
     - setup -49.55 ps, hold -43.00 ps, 952 hold endpoints below zero, 166 slew violators
   * - Slew and capacitance
     - 95 buffers inserted, 40 cells resized
   * - Tile rows
     - row gap 45.8 ps; one BUFx4 of 32.2 ps ahead of ``clk_trunk_row1``
   * - Strip leaves
     - 614 leaves from 558.2 to 642.4 ps; 427 balance buffers
   * - Hold
     - 3,715 buffers in 133 s, to +15.0 ps (the margin)
   * - Setup
     - +0.8 ps
   * - Detailed route
     - 8,389 nets changed; the full reroute was down to 2 violations in its eighth iteration
       when the kernel's out-of-memory killer ended it (17 GB, beside the clean build's own
       17 GB top detailed route and a tile sign-off run)

Diagnosis: two top-level detailed routes at once do not fit in the machine's 48 GB with a
sign-off run beside them. The stage was started again alone and was then ended by a machine
stop before it finished, so no routed ECO database came from this attempt. The next attempt is
part of a whole ``make signoff`` run (below), where only one top detailed route runs at a time.

Second attempt (top-r2, commit dc4a6b0, inside clean-3)
-------------------------------------------------------

The stage ran under ``make -j 4 -k signoff`` (``runs/clean_build.rst``) on top-r2's routed
database, 8 threads, alone in memory (16.8 GB). Its steps repeated top-e1's figures exactly:
setup -49.55 ps and hold -43.00 ps before, 952 hold endpoints, 166 slew violations (95 buffers,
40 resized), a 45.8 ps row gap with one 32.2 ps buffer ahead of ``clk_trunk_row1``, 614 strip
leaves from 558.2 to 642.4 ps with 427 balance buffers, 3,715 hold buffers to +15.0 ps, and setup
repair to +0.8 ps. The full reroute of 8,389 changed nets went from 4,487 violations after its
first pass to 0 in its tenth iteration.

Extracted again at the end of the stage, the top reads worse on setup than before it:

.. list-table::
   :header-rows: 1

   * - Figure (stage's own report, extracted)
     - before the ECO
     - after the ECO
   * - Worst setup slack
     - -49.55 ps
     - -211.87 ps (TNS -2,565.2 ps)
   * - Worst hold slack
     - -43.00 ps
     - -18.16 ps
   * - Hold endpoints below zero
     - 952
     - 10
   * - Slew and capacitance violator lines
     - 166 slew violations
     - 163 lines, among them the slew repair's own buffers in ``u_cfg`` (``wire17096`` to
       ``wire17161``) up to 12.6 ps over their limit

So hold and slew improved, and setup did not. Sign-off's view of top-r2 is in
``runs/clean_build.rst``.

Cause of top-r2's setup and slew loss
-------------------------------------

The stage never set a parasitics source (``estimate_parasitics``) before its repairs. The
resizer gives a net that it changes new wire parasitics only from such a source; with none, each
net that a repair made or split was timed with its pins' load alone. A probe on tile-r5's routed
database (by hand, 2 threads, two sessions side by side) put a BUFx4 on half the loads of a
39-load net after reading the extraction:

.. list-table::
   :header-rows: 1

   * - Session
     - wire capacitance of the buffer's new net
     - worst setup and hold slack after reading the extraction
   * - no source set (as in top-r2's stage)
     - 0.0000 fF
     - 8.20 ps, 3.61 ps
   * - ``estimate_parasitics -placement``, then the extraction read over it
     - 11.44 to 11.59 fF
     - 8.20 ps, 3.61 ps (the extraction's, unchanged)

So top-r2's slew buffers were sized for no wire (routed, they drove 36.8 fF against a 23.0 fF
limit), the setup repair's moves on changed nets saw no wire either, and its hold buffers were
judged on pins alone. The stage now makes placement estimates first and reads the extraction
over them, so unchanged nets keep their extracted wires and changed nets get Steiner estimates.

After its reroute the stage also repairs setup by threshold-voltage swaps alone on the new
extraction. A swap keeps the cell's footprint, pins and wires, so nothing is routed again; the
stage stops with an error (FLW 958) if the repair changed anything else. The swaps are made on
the written database, read anew, since the extraction takes the router's patches off the wires
in the session.

The tile's ECO stage has the same gap (its slew repair sets no source); the tile signs off
with it, and the tile's stage is left as it is. This is listed as a weakness, not yet tested.

Third attempt (top-r3, commit acc1cc0's build with the stage of 62a6848)
------------------------------------------------------------------------

``make -j 4 -k signoff`` in the working checkout with an empty build folder, started at 13:39
on commit acc1cc0; the stage's script of commit 62a6848 (placement estimates before the
repairs, threshold-voltage swaps after the reroute) was in place before the stage began at
15:05. tile-r5 is tile-r4 again (same inputs, same thread count, same sign-off figures). The
stage ran for about an hour, 8 threads. Its own figures (extracted, slow and fast corners):

.. list-table::
   :header-rows: 1

   * - Step
     - top-r2
     - top-r3
   * - Before
     - setup -49.55 ps, hold -43.00 ps, 952 hold endpoints, 166 slew violations
     - the same
   * - Tile rows
     - one BUFx4 of 32.2 ps for a 45.8 ps gap
     - one BUFx4 of 39.6 ps for the same gap
   * - Strip leaves
     - 427 balance buffers
     - 427 balance buffers
   * - Slew and capacitance
     - 95 buffers, 40 resized
     - 96 buffers, 40 resized
   * - Hold
     - 3,715 buffers to +15.0 ps
     - 174 buffers to +15.0 ps (3,548 endpoints under the margin)
   * - Setup
     - +0.8 ps
     - +0.12 ps (1 buffer taken out, 2 put in, 13 upsized, 22 swapped to a faster threshold)
   * - Detailed route
     - 8,389 nets changed; 0 violations in the tenth iteration
     - 8,375 nets changed, legalisation moved a cell at most 37.6 um; 24,334 violations after
       the first iteration, 0 in the tenth (21.9 minutes)
   * - After the reroute
     - setup -211.87 ps, hold -18.16 ps, 10 hold endpoints
     - setup -97.10 ps (TNS -437.8 ps), hold -10.23 ps, 32 hold endpoints, 30 slew pins
   * - After threshold-voltage swaps
     - (no such step)
     - 14 cells swapped: setup -5.12 ps (TNS -9.68 ps), hold unchanged

With wire estimates on the changed nets, hold repair put in 174 buffers instead of 3,715, and
setup after the reroute lost 47.6 ps instead of 162.3 ps. The reroute still lays every wire
anew, so slew and hold that the repairs judged on the old wires come out a little off on the new
ones.

Sign-off on top-r3 (``signoff run signoff/anvil.toml -j 8`` inside the call, about 16:08 to 17:00,
drc 45 minutes of it): **SIGNOFF FAIL, 23 passed**.

.. list-table::
   :header-rows: 1

   * - Check
     - top-r2
     - top-r3
   * - Setup, func, SS
     - -211.9 ps, 86 endpoints
     - -5.1 ps, 5 of 15,477 endpoints (15.1 ps in all), ``u_mem_1/ops[0]`` to
       ``g_column[0].u_port/fill[1]``
   * - Hold, both modes
     - -16.6 ps at FF, 7 endpoints
     - -10.2 ps SS (2 endpoints), -11.7 ps TT (6), -10.5 ps FF (47, 144.8 ps in all), from
       ``u_bridge/u_core/acknowledge`` to the SI pin of ``u_bridge/u_core/rdata[3]``
   * - Slew, both modes
     - 141 pins at SS, worst 0.9121 ns
     - 30 pins at SS (worst ``place7857/Y`` 0.4098 ns), 16 at TT, 22 at FF
   * - Capacitance
     - 22 pins, worst 36.82 fF
     - passes
   * - Clock slew, TT
     - 117.7 ps, 7 pins
     - 116.8 ps, the same 7 pins of ``u_collector_0``
   * - Crossings, constrained
     - fail (scan inputs unlisted; ``rst_n``'s hold cut with no maximum delay)
     - pass; the two checks fail only on their pending rows, which nothing fails under any more
   * - Exceptions
     - tool: row
     - unchanged
   * - Record
     - differs from top-r1's
     - differs from top-r1's (not run with ``--record``)

Power 69.92 mW, cell area 6,545.8 um2; drc, lvs, routing, grid, ir, gatesim, bench, coverage,
mutants, equiv and corners pass. The 7 registers with the slow clock edge hang on
``clkbuf_3_7__f_u_collector_0/data_clk``, a BUFx24 that the tree builder placed 65 um from them
(25.6 fF of wire, read by hand on top-r3's final database).

Second round (top-r4, commit 676564b)
-------------------------------------

The stage ``make top-eco-fix`` (``flow/anvil/eco_fix.tcl``) takes the first round's database,
repairs once more on its extraction and routes again only the nets that it changes. Two things
found on the way:

- An extraction in the same session takes the router's patches off the wires that the round
  keeps: the router then read over 1.6 million violations in its first pass (the try was
  stopped). The extraction now runs in a session of its own (``flow/anvil/eco_fix_extract.tcl``)
  and the round reads its SPEF.
- Taking the fill out invalidates nets for the estimator, and the repairs then stop with
  EST-0104 unless the estimates are made after the snapshot.

It also moves each strip leaf that stands more than 40 um from the middle of its sink pins
there. On top-r3 two do: ``clkbuf_3_7__f_u_collector_0/data_clk`` (67.0 um) and
``clkbuf_3_5__f_u_collector_1/data_clk`` (42.5 um); the next stand at 20 um or less.

Run by hand on top-r3's first-round database (own work folder, the committed scripts, extraction
4 threads, the round 8 threads, 16:29 to 16:58), then taken into the build as the stage's
output:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before (top-r3 after the first round)
     - setup -5.12 ps, hold -10.23 ps, 32 hold endpoints
   * - Slew
     - 57 violations found, 10 buffers, 6 resized
   * - Hold
     - 271 endpoints under the margin, 44 buffers to +15.0 ps
   * - Setup
     - 2 swapped to a faster threshold, 1 pin swap, to +0.77 ps on estimates
   * - Detailed route
     - 573 nets changed; 2,121 violations after the first iteration, 0 in the seventh
       (21.9 minutes)
   * - After
     - setup -40.47 ps, hold +9.10 ps, 0 hold endpoints below zero
   * - After threshold-voltage swaps
     - 11 cells swapped: setup +0.98 ps, hold +9.10 ps; 23 slew pins still over 0.32 ns at SS
       (worst ``wire9265/A`` 372.2 ps)

The slew repair found these pins and reported none left, yet they stand unchanged after the
round. The worst, ``wire9265/A``, is the only load of a BUFx12f whose own output slew is 19.6 ps,
at the end of 36.1 fF of routed wire (read by hand on top-r4's final database): the slope comes
from the wire alone, and the repair's Steiner estimate of that net is shorter than the route.

top-r4 is this database carried through ``make`` in a copy of clean-4's build folder (clone at
676564b): the second round's outputs were put in as the stage's own (the same committed scripts
and thread counts), and the name stage, the final stage and ``signoff run`` whole ran from
there (17:13 to 18:19; the top's run from about 17:28, drc 43 minutes of it). Sign-off on top-r4:
**SIGNOFF FAIL, 23 passed**; power 69.93 mW, cell area 6,574.6 um2, hold +8.9 ps, and drc, lvs,
routing, grid, ir, gatesim, bench, coverage (99.7% of lines, 99.9% of branches), mutants (96.7%,
95% in control), equiv and corners pass. The crossings, clocks and constrained checks and part
of slack fail only on pending rows that nothing fails under any more (that run read the pending
list of commit 676564b).

.. list-table::
   :header-rows: 1

   * - Check
     - top-r3
     - top-r4
   * - Setup, func, SS
     - -5.1 ps, 5 endpoints
     - -20.4 ps, 11 of 15,477 endpoints (120.9 ps in all), from ``m_axi_awready`` to
       ``u_axi/m_axi_awaddr[29]``
   * - Hold, both modes
     - -11.7 ps at TT, 47 endpoints at FF
     - passes at SS, TT and FF (worst +8.9 ps)
   * - Slew, both modes
     - 30 pins at SS
     - 23 pins at SS (worst ``wire9265/A`` 0.3722 ns), 18 at TT, 24 at FF
   * - Clock slew, TT
     - 116.8 ps, 7 pins
     - passes (the moved leaf)
   * - Exceptions
     - tool: row
     - unchanged

The round's own report had setup at +0.98 ps. It times the ports by the SDC that the route stage
wrote, whose input delays refer to the register the flow chose near the mean clock arrival
before the ECO (``u_control/cycles[27]``); sign-off chooses that register again on the final
tree, so the AXI input paths read later there. The second round now reads the source SDC again,
as the tile's ECO does.

Two by-hand variants of the second round on the same first-round database (own work folders,
8 threads):

.. list-table::
   :header-rows: 1

   * - Variant
     - Repairs
     - Own report after the threshold-voltage swaps
   * - repeaters on wires over 150 um (``repair_design -max_wire_length 150``)
     - 135 long wires, 214 buffers; 44 hold buffers; 906 nets routed again, 0 violations in
       the fifth iteration
     - setup +2.65 ps, hold +2.07 ps (on the route stage's SDC); the same 23 slew pins
   * - the same, and the source SDC read again
     - 214 buffers; 47 hold buffers; 859 nets routed again, 0 violations in the fifth iteration
     - setup +1.08 ps, hold +3.52 ps, 0 hold endpoints below zero (on port budgets chosen as
       sign-off chooses them)

The second is the stage's script as committed with this record; it has not yet been through
sign-off. Its database was carried through the name and final stages in a further copy of the
build folder and timed flat (``scripts/checks/flat_timing.tcl``, functional mode, SS, by hand):
setup -41.9 ps (294.1 ps in all) against top-r4's -204.1 ps (7,449.1 ps in all), hold +18.6 ps.
The worst path still runs from ``u_control/admit_window[4]`` into tile 7: a BUFx12f repeater
on 39.0 fF reaches the tile's input hold buffer in 215.5 ps, where top-r4 had 613.0 ps behind a
BUFx5 on 100.5 fF. The functional-mode flat run at FF, shift mode and sign-off were not run on
it.

Repeaters on wires over 100 um (by hand, on the same first-round database)
-------------------------------------------------------------------------

The 23 slew pins that sign-off read on top-r4 sit at the ends of routed wires of 118 to
142 um (``wire9265/A``: 142 um behind a BUFx12f, 372 ps at SS; ``u_cfg/_1401_/A2``: 118 um
behind a BUFx6f) and on a 74-load net of 30 um span in ``g_column[2].u_port`` behind a BUFx10
(329 ps). The slew repair judges new nets, and rebuilds the nets it takes from the extraction,
on Steiner estimates with the platform's wire values, which passed them with a 10% margin. The
round was run again in its own work folder (8 threads) with ``repair_design -slew_margin 25
-cap_margin 20 -max_wire_length 100``:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Slew, load and long wires
     - 253 slew violations and 852 long wires found; 71 cells resized, 1,172 buffers in 910 nets
       (the resizer warns that under 173 um a repeater adds delay)
   * - Hold
     - 47 hold buffers
   * - Setup (before routing)
     - 2 endpoints, one threshold-voltage swap
   * - Route
     - 2,650 nets routed again; 16,718 violations in the first iteration, 0 in the tenth
   * - After routing, own extraction
     - setup -19.53 ps (17 endpoints, 88.5 ps in all), hold +4.23 ps, no slew or load violation
   * - After 8 threshold-voltage swaps
     - setup +2.24 ps, hold +4.23 ps

Carried through the name and final stages in the same folder and timed flat on tile-r5
(``scripts/checks/flat_timing.tcl``, functional mode, by hand): setup -3.0 ps at SS on five
endpoints (9.0 ps in all; ``u_axi/m_axi_araddr[0]`` from ``m_axi_arready`` -3.0,
``u_tile_7/u_pe0/admit_q[12]`` -2.3, ``u_cfg/access_rdata[23]`` -1.6), against -41.9 ps with
repeaters over 150 um and -204.1 ps on top-r4; setup +280.9 ps at FF; hold +18.5 ps at SS and
+5.4 ps at FF. Shift mode and sign-off were not run on it.

Both settings are now in the round's script (commit 5e34e5f), and the threshold-voltage swaps of
both rounds aim 10 ps over zero (commit 41d3057), as the tile's repairs do, since this round's
own +2.24 ps read -3.0 ps flat.

top-r5: the second round stopped at the router (failed run)
-----------------------------------------------------------

In ``make -j 4 -k signoff`` at commit 41d3057's stage scripts (top-r5, on tile-r6 of the same
build), the first round ran as before: setup -49.00 ps and hold -42.92 ps before (954 hold
endpoints below zero), 97 slew buffers, 175 hold buffers, 8,382 nets routed again with 0
violations, then setup -89.50 ps and hold -10.26 ps (35 endpoints) on the new wires and +4.79 ps
after 31 threshold-voltage swaps. The second round found 246 slew violations and 852 long wires,
put in 1,170 buffers in 909 nets and 44 hold buffers, and routed 2,673 changed nets again; the
router stopped five minutes in, at its first iteration::

    [ERROR DRT-1231] Pin u_mem_1/load_dest\[11\]$_SDFFE_PN0P_/SE does not have access point

The pin's net (scan enable) was not among the changed ones; its cell stands beside cells that the
round put in or moved, and its kept wire left the pin no access. The round now also takes off
and routes again the wires of every net on a cell within one row and 0.5 um of a changed cell
(``eco_neighbour_nets`` in ``flow/anvil/eco_procs.tcl``, commit 7347d7f; on a test that marked
1% of the top's cells changed it found 14,143 nets in 3 s). The make was started again from the
second round; the first round's database was kept, since the change does not touch the
procedures that the first round calls.

With the neighbours' nets (7,210 more, 9,883 in all) the router passed its first iteration
(32,453 violations after it, 3,622 after the second) and stopped in the third, again on a scan
enable pin beside changed cells::

    [ERROR DRT-1231] Pin g_column\[3\].u_port/read_ptr\[1\]$_SDFFE_PN0P_/SE does not have access point

So taking the neighbours' wires off does not cure it; both stops are on the SE pin of an SDFHx1
next to cells that the round put in or moved. The by-hand run of the same round on top-r3's
first-round database (above) routed clean, so the stop depends on where the new cells land.
top-r5 has no second round, final database or sign-off run; the grid of commit 54f08d6 and the
round's repeaters of commit 5e34e5f are therefore not yet measured on a finished layout. Open:
why the router loses the SE pin's access (pin access of the scan flop beside the new cells, seen
in two places), to be looked at on this build's first-round database, which is kept.

top-r6: the second round lays every wire anew, and the top nearly signs off
-------------------------------------------------------------------------

``make -j 4 -k signoff`` in top-r5's build folder, at commit 0c48758 and then f30c0bd, on
tile-r6 (the tile's stages were unchanged and reused; its sign-off ran again and passed whole,
27 checks, with the figures of tile-r6). The first round's database of top-r5 was kept, since
the first round's procedures did not change.

The second round's repairs were those of top-r5 (246 slew violations, 852 long wires, 1,170
buffers in 909 nets, 44 hold buffers, 2,673 nets changed; before them setup +2.89 ps and hold
-10.26 ps on 35 endpoints). The router now runs in a session of its own on the database that
the repairs leave (``flow/anvil/eco_fix_route.tcl``). At commit 0c48758 it kept every other
wire and was started again when it stopped on a pin without access point, with that pin's net
freed as well:

- attempt 1 stopped three minutes into its first iteration on
  ``u_mem_1/load_dest\[11\]$_SDFFE_PN0P_/SE`` (as in top-r5);
- attempt 2, with that net freed, passed its first two iterations (17,150 and 1,154 violations)
  and stopped in the third on ``u_collector_1/written\[0\]$_SDFFE_PP0P_/SE``;
- attempt 3 took every signal wire off and routed on the guides, as the first round does:
  25,635 violations after the first iteration, 64 after the eighth, 0 after the twentieth, in
  76 minutes.

All three stops, and top-r5's two, are on scan-enable pins of SDFHx1 flops whose nets the round
had kept; read on the round's database, none of the three flops has a new, moved or resized
cell within 0.6 um in its row. So the router loses the access of pins on kept nets that it
rips up, not of pins beside new cells; freeing them one at a time moves the stop on. The round
now always lays every signal wire anew (commit f30c0bd), which ran exactly as attempt 3.

In the router's session, the threshold-voltage swaps that follow crashed (signal 11 in
``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``), and in a fresh session on the
routed database as well; with ``global_route -start_incremental`` ahead of them, in a session
of its own (``flow/anvil/eco_fix_swap.tcl``), they ran. That session was run by hand on the
routed database of attempt 3 with the committed script, and the stage stamps were renewed,
since the committed stage makes the same database.

=====================================  ================  ================
Own report, at SS and FF               setup (ps)        hold (ps)
=====================================  ================  ================
second round, before its repairs       +2.89             -10.26 (35)
routed anew                            -22.92 (36)       +1.57
after 17 threshold-voltage swaps       +10.42            +1.57
final stage (``6_finish.rpt``)         +10.60            not read
=====================================  ================  ================

The top's whole sign-off run (``signoff run signoff/anvil.toml``, signoff 1.6d) ended SIGNOFF
FAIL with 26 checks passed::

    slack      setup +3.64 ps at SS, +201.6 ps at TT, +300.0 ps at FF; hold +18.8, +15.5 and
               +4.75 ps; failed only on the pending setup row, under which nothing fails now
    electrical 9 pins over the 0.32 ns slew limit at FF in both modes, worst
               u_mem_0/_6196_/A 0.3219 ns; none at SS or TT (top-r4: 23 at SS)
    exceptions the two shift-mode scan-output false paths match no path (the 'tool:' row)
    record     figures of top-r1 in runs/signoff.csv (recorded afterwards, below)

Clock latency 576.0 ps, skew 65.5 ps, port skew 27.7 ps and clock slew 59.0 ps pass; so do
drc, lvs, ir (0.56%), power (69.93 mW), crossings and the constrained ports. The nine slew pins
are all on one 86-load net of ``u_mem_0`` (``u_mem_0/net17015``) behind the repeater
``wire17125``, a BUFx24 that the round put in; its wire sets the slope.

``signoff run signoff/anvil.toml --record --only
design,bench,size,placement,routing,power,slack,constrained,exceptions`` then wrote 19
figures to ``runs/signoff.csv`` (setup +3.64 ps, hold +4.75 ps, cell area 6,713.4 um2, 19
exceptions, 376 excepted endpoints, 31,466 timed endpoints). With the pending rows brought up to date (the setup
and record rows taken out, the slew and exceptions rows on top-r6), the whole run again on the
same layout (``signoff run signoff/anvil.toml``) ended::

    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN anvil (not signed off): 28 passed; open: electrical, exceptions; not applicable: frozen, antenna, rebuilt, faults

The project's checks on top-r6 and tile-r6 (same make):

- flat timing (``scripts/checks/flat_timing.tcl``): functional setup -8.8 ps at SS on two
  endpoints, 9.2 ps in all (``u_tile_7/u_pe1/admit_q[15]`` through the wire that the tile's
  view hides, and ``u_axi/u0_r_resp[0]`` at -0.5 ps), +289.2 ps at FF; hold +18.8 ps at SS and
  +4.8 ps at FF; shift setup +791.5 and +931.1 ps. Fails on the SS setup.
- clock tree (``scripts/checks/clock_tree.tcl``): mean insertion 575.4 ps at SS, skew 91.1 ps
  at SS and 91.2 ps at FF pass; neighbour skew 64.1 ps at SS and 72.3 ps at FF against 60
  fail.
- summed drop (``scripts/checks/ir_sum.sh``): 1.358% on VDD and 1.183% on VSS (tile 0.45% on
  VSS), passes; first finished layout with the denser M8 and M9 grid (estimate: per-macro SRAM
  power).
- idle power 12.61%, SLVT share 12.57% at the top and 21.37% in the tile, register sinks 16,
  stage slack 78.3 ps, scan shift on all eight top chains and four tile chains, four-state run:
  pass.

Why the ECO rounds left the FF slew pins: their sessions load the slow and the fast corner and
read each extraction once, which annotates the slow corner only. Read by hand on top-r6's final
database and SPEF in the flow's own load (``report_slews`` on ``u_mem_0/_6196_/A``)::

    SPEF read once               slow 226.47:293.85   fast 215.17:279.36 (rising, min:max, ps)
    SPEF read for each corner    slow 226.47:293.85   fast 248.73:321.90

The second line is sign-off's figure. The ECO procedures now read the extraction for each
corner (commit 3e49108, ``eco_read_spef`` in ``scripts/flow/eco.tcl``). In a build from the
tile's ECO on with it (top-r7, started in a copy of this build folder), the tile's ECO read hold
+6.72 ps in its own report, sign-off's +6.7 ps (+3.61 ps with the SPEF read once), and changed
no net, so the tile's layout stays tile-r6's. The top's first round of top-r7, read for both
corners, found 165 slew violations (98 buffers in 131 nets) and put in 418 hold buffers (175 in
top-r5's, which read the fast corner without the extraction), routed 7,645 changed nets again
with every signal wire laid anew, and ended at setup -66.18 ps and hold -8.25 ps on 29 endpoints
on the new wires, then setup +7.82 ps after 36 threshold-voltage swaps (own report). Its second
round, final stage and sign-off were still running when this record was written.

The picture ``runs/anvil_route.png`` is top-r6's GDS with the tiles', M2 to M7, and
``runs/anvil_tile_route.png`` is tile-r6's GDS, M2 to M6, both drawn by
``scripts/flow/gds_picture.py``.

One round with one route, then a hold stage (top-r10, clean-7)
---------------------------------------------------------------

On top-r9 the second round's own full route (about 90 minutes) left one net without a wire and
one hold miss, because its hold repair came before that route and timed two moved collector
leaves on their old wires. For top-r10 the second round's repairs moved into the first, ahead of
its one full route, and a hold stage of its own follows. Three tries on top-r10's routed database
(clean-7, 12 threads from the second on):

- Round as in top-r9 (19:41 build, stage from about 21:21): the setup repair stopped after its
  30th iteration with ``GRT-0703`` (no segment of the incremental global route reaches a pin
  position). The log does not name the move; the setup repairs now leave out buffer removal and
  pin swaps, the two moves that merge nets or move a net's pin (the next try's setup repair took
  80 s).
- One round on a fresh global route of every net (22:12 to 23:17, commit 7d8d6a0): far leaves
  moved first (``clkbuf_3_5_0_u_collector_0/data_clk`` 74.0 um, ``clkbuf_3_3__f_u_collector_1/data_clk``
  100.0 um, their four nets on placement estimates), 1,770 leaf balance buffers, 1,206 repeaters
  in 939 nets, 873 hold buffers, setup +10.06 ps and hold +15.0 ps in the repairs' own
  estimates; global route without overflow (596,940 um); the router reached 0 violations in its
  seventh iteration and every signal net had a wire. Extracted, the top then read setup
  -76.48 ps, hold -65.76 ps on 547 endpoints and slew up to 393.6 ps (``u_mem_0/_5226_/A2``),
  and the setup swaps stopped with ``EST-0104``. The fresh route laid the unchanged nets, the
  clock nets among them, on new guides, which the repairs had not seen; the route now keeps the
  first route's guides for unchanged nets, as the rounds up to top-r9 did.
- One round on the first route's guides for unchanged nets (23:17 to about 00:38): the same
  moves and repairs as the try before, no net without guides, and the router at 0 violations in
  its guide and stubborn-tile iterations (from 27,480 in the first pass); every signal net had
  a wire. Extracted, the round read setup -33.27 ps and hold -19.30 ps on 20 endpoints; its
  setup swaps (47 cells) left setup -3.26 ps (TNS -6.70 ps) in its own report.
- Hold stage (``make top-eco-hold``, same build): with the port budgets read again on the
  final tree it read setup -15.51 ps and hold -19.30 ps on 20 endpoints before its swaps;
  23 data-path cells went to a slower threshold voltage (mostly SDFHx1 LVT to RVT launch flops)
  in three passes, and it ended at hold -10.20 ps on 3 endpoints in its own report. The name
  and final stages followed; the top's GDS was written at 00:50.

The pictures ``runs/anvil_route.png`` (top-r10's GDS with the tiles', M2 to M7) and
``runs/anvil_tile_route.png`` (tile-r9's GDS, M2 to M6) were drawn by
``scripts/flow/gds_picture.py``.

Strip balance to the tiles' mean (clean-8)
------------------------------------------

top-r10's flat check put the strip's registers at a mean of 655.7 ps against 555.5 to 573.4 ps
for the tiles' (SS), for a flat skew of 204.8 ps and a neighbour skew of 111.4 ps. Read on its
final database and sign-off's SS extraction, the strip's balance had gone wrong in three ways:

- Each leaf balance buffer was counted at 18 ps, the tree hook's estimate, while a routed BUFx4
  in such a chain gave 25.6 to 26.9 ps, so a leaf that took six buffers came about 50 ps late.
- The leaves that took no buffer came earlier than measured, since their balanced neighbours
  presented a BUFx4 input in place of a BUFx24 to the net above them. ``clkbuf_leaf_60_clk_regs``
  (24 AXI registers) was read at 671.0 ps before the balance and ended at 633.3 ps.
- The two moved collector leaves were timed on placement estimates, judged about 100 ps early,
  took six buffers each and ended at 775 to 786 ps, the latest registers of the strip.

The ECO now cuts the strip's delay chain so that the strip meets the tiles' mean once balanced,
balances at the chain buffer's extracted delay with counts rounded down in two rounds, leaves
out the leaves whose nets are estimated, gives far registers a buffer of their own, adds root
buffers toward the 595 ps mean and reads the SDC again on that tree (commit 3f98f13). The hold
stage then trims leaves that stand more than 30 ps from the tiles' mean by threshold voltage.
Tried on top-r10's final database (sign-off's SS extraction, no change written), the trim swapped
leaves toward the tiles and moved setup from -5.01 to +8.86 ps and hold from -3.55 to +5.77 ps
at SS; no leaf came within 30 ps there, since that strip stood 75 to 226 ps late.

A first ECO on top-r10's routed database with these steps (before the late derate was taken off
the measure) cut four of the eight chain buffers, put in 1,446 leaf balance buffers, 19 buffers
for far registers and one root buffer (mean 607.8 ps estimated, strip 602.8 ps, tiles 608.4 ps),
and reached setup +10.05 ps and hold +15.0 ps in its repairs' own estimates. Its detailed route
was killed by the kernel for memory (22.8 GB) in the router's second pass, while the clean build's
top route ran beside it. Two routes of the top do not fit in the machine's 48 GB together.

The clean build's ECO (top-r11, commit 3f98f13, 12 threads, 04:47 to 06:05) ran on the same
routed database, with the late derate taken off the measure::

    [INFO FLW-0941] eco: strip registers 633.9 ps after the balance, tile registers 556.6 ps; 3 of 8 chain buffers of 25.6 ps go
    [INFO FLW-0989] eco: 1 delay buffers of 38.3 ps ahead of clk_trunk_row1 for a 35.3 ps gap
    [INFO FLW-0979] eco: 1446 leaf balance buffers
    [INFO FLW-0940] eco: 19 buffers for far registers
    [INFO FLW-0939] eco: mean insertion 595.7 ps with 1 root buffers (strip 599.0, tiles 595.3)

The chain's input net (the ``clk`` port's) keeps placement estimates once a chain buffer is gone,
and they put the tiles' clock pins about 25 ps earlier than the extraction did (206.5 ps against
232.1 ps in row 0), so the tiles come out later than this balance assumed. The repairs put in
1,206 repeaters in 939 nets and 958 hold buffers and ended at setup +10.05 ps and hold +15.0 ps
in their own estimates. The router laid every signal wire anew on the first route's guides for
unchanged nets and reached 0 violations in its tenth pass (57 min). Extracted, the ECO read
setup -28.17 ps and hold -16.42 ps on 26 endpoints, and setup -1.31 ps after 38 swaps.

The hold stage then read, in its own reports::

    before                    setup  -1.31 ps   hold -23.11 ps, 61 endpoints
    clock trim                setup  +3.38 ps   hold -15.32 ps, 34 endpoints   (402 leaves within 30 ps of the tiles' 570.2 ps, 23 left outside)
    setup swaps (4 cells)     setup +10.01 ps   hold -15.32 ps, 34 endpoints
    hold swaps (45 cells)     setup +10.01 ps   hold -13.28 ps, 16 endpoints

The last hold misses are scan hops (launch flop straight into ``SI``) whose launch flops and
buffers have no slower threshold voltage left.
An OpenSTA session on the final database (``6_final.odb``, with the flow's ``6_final.spef`` read
for each corner) gave setup +8.49 ps and hold -3.57 ps on 7 endpoints
(``u_bridge/u_core/access_addr[11]`` SI worst).

A record run on this database (``signoff run signoff/anvil.toml --record``, 06:15, stopped at
06:51 once its verdict on timing and clocks was known) passed setup, port skew and clock slew,
whose pending rows it asked to be removed, and every group it reached: placement, design,
structure, crossings, grid, parasitics, equivalence, electrical, corners, bench, power,
coverage, exceptions, clocks, constraints, LVS, macros, IR, gatesim, routing and RTL. Hold
missed::

    fail hold/func/SS: -0.001485 ns (at least 0), u_feeder_1/read_index[7]$_SDFFE_PP0P_/QN to u_feeder_0/count[2]$_SDFFE_PN0P_/SI; 3 of 15424 endpoints miss
    fail hold/func/FF: -0.003566 ns (at least 0), u_bridge/u_core/armed$_SDFFE_PN0N_/QN to u_bridge/u_core/access_addr[11]$_DFF_P_/SI; 4 of 15424 endpoints miss

In the FF path the capture register's leaf chain (``clkbuf_2_2__f_u_bridge/u_core/capture_clk``
behind three balance buffers) delivers the clock 47.6 ps after the launch register's, and the
data takes 46.2 ps through an RVT flop with nothing between it and ``SI``. The hold stage now
mends such endpoints by their clocks (commit 5e1b560): one threshold-voltage step at a time,
the capture leaf's chain goes faster or the launch leaf's slower, and a step stands only if no
pin of a register on that leaf loses hold below 1 ps or setup below 10 ps. Its first version
aimed at 1 ps and swapped 9 clock cells. The release run on that database passed FF hold and
failed SS hold on the three endpoints above, at the same -1.5 ps: the stage's own timing had put
them above 1 ps. Aimed at 5 ps (commit 500bb23), the stage swapped 42 clock cells and put those
three at +5.8 to +6.2 ps in its own report.

Testbench runs (bench-1 to bench-3) and gate-level runs of the tile (gatesim-1)
=============================================================================

The testbench runs under ``signoff run --only lock,design,bench`` on both configurations, which
build the whole RTL with Verilator and run the plusargs entries of ``designs/anvil.json`` (ten up
to bench-3, eleven from bench-4).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Passed
     - Failed
     - fires per cycle
   * - bench-1
     - a78be74
     - 9 of 10
     - ``reset_core``: AXI valids and readies high at the third edge of a low ``rst_n``
     - 11.93
   * - bench-2
     - 223d7d4 with ``MT_DEPTH`` 4 in the working tree
     - 8 of 10
     - ``matching`` and ``collector`` hang, because their programs used W = 7 with two-input
       slots
     - 11.96
   * - bench-3
     - 0e6d743
     - 9 of 10
     - ``credits``, phase ``credits_fanout``: RETIRED stays 0
     - 11.96
   * - bench-4
     - 0f4ba72
     - 11 of 11
     - none
     - 12.24

In bench-1 the AXI master's valid and ready flops reset one edge after the synchronized reset
fell, so a handshake could complete while the unit was in reset. They are now gated by the
synchronized reset itself. For bench-2 the case generator was changed to read ``MT_DEPTH`` and
derive every W from the table bound. bench-3's failure is a design fault (design review, S7)::

    BENCH FAIL 131767.0 ns: credits_fanout_check line 1: 0x1004 stuck at 0x00000000, waiting for 0x00000030

One slot of PE 0 in tile 7 sends both results into its own table while feeder 3 floods it. The
table fills with fed tokens, the output queue fills with results that wait for an entry, and no
entry can be picked for want of a queue place. The run stays in and is listed as pending.
bench-4 has the fix and the new run ``bypass`` (record ``bypass_deadlock.rst``).

gatesim-1 ran the bench on the tile's synthesis netlist (the rest as RTL) from three random
starts and from all ones, on the netlist of tile-p3. Every run but ``credits`` passed from the
random starts. From all ones the memory unit's busy-entry assertion fired in the first cycle,
before the synchronized reset had acted; its checks now wait for the first reset (8deb3a3). The
final-netlist half of the check did not run, because there is no routed tile yet.

Mutant cases (commit ca4dc7f)
-----------------------------

New phases answer the survivors of the mutation draws: full matching tables held by the window,
with STALLS and the full flag read at the 1,024-cycle limit; an FADD cancellation sweep through
all 16 PEs; bypass reserve and fresh cases; collector restarts; a local-credit fairness case; and
short write-address stalls in the memory run. ``signoff run signoff/anvil.toml --only mutants``
then caught 29 of 30 and 19 of 20 at the top, and 29 of 30 and 17 of 20 at the tile. All eleven
runs pass, in 34.9 s of simulation against the 40 s limit.

Survivors and weak points:

- The edge port's priority mask (column 3) survives. The mutant changes only the merge order of
  load data from the two memory units and feeder 3, which the specification leaves free, and
  results are placed by tag and sequence number.
- The collector's ``held_high`` clear on ``run_start`` survives. ``held_high`` is written with
  ``held`` and read only while ``held`` is set, so no output changes (reasoned, not proved).
- At the tile, ``status[3]`` stuck at 0 is set only by a present-operand hit, which also fails
  an assertion; the cfg read forced high is masked by the tile's zero ``cfg_rdata``; the
  ``local_vld[1]`` mutant changes only gate enables that credits hold open (the hand-mutated RTL
  passes every run); the own-queue ``result_own`` stuck at 1 fires an assertion in RTL but only
  matters with more than eight own results outstanding, which no program reached.
- The margin to the 40 s limit is about 5 s. The full-table check calibrates itself from a first
  short hold and assumes no reg_clk jitter in that run. The fairness bound of the local-credit case
  (2.0 fires on average) is the bench's own number. Registers whose inverted Q toggles inside a
  hold mux are caught only on an odd hold count, so their detection depends on timing.
- The feeder's flush branch is still not covered.

Mutants in CI (ci-1, commit 7f3a1fc, and ci-2, commit b06fcf8)
---------------------------------------------------------------

``make ci`` now runs ``signoff run --only lock,design,bench,coverage,mutants -j 4`` at each
level, the two levels side by side with the flow's chain beside them. Both runs were the whole
of ``bash .ci/run`` from an empty build folder, on the shared machine with a load average of
15 to 28 from other jobs. ci-1 ran three jobs at a time, and the mutant proof took the third
slot, so the flow started 7 min late. ci-2 runs four jobs with the flow's chain first.

.. list-table::
   :header-rows: 1

   * - Part
     - Sign-off run of top-r6 (whole, ``-j 8``)
     - ci-1
     - ci-2
   * - Tile mutants check
     - 871 s
     - 754 s
     - 596 s
   * - Top mutants check
     - 2,404 s
     - 1,276 s
     - 1,170 s
   * - Tile sign-off call (lock, design, bench, coverage, mutants)
     - not in CI
     - 12 min 33 s
     - 9 min 57 s
   * - Top sign-off call
     - not in CI
     - 21 min 15 s
     - 19 min 31 s
   * - Mutant proof
     - none
     - 7 min 1 s
     - 6 min 5 s
   * - Flow's chain (tile to its tree and views, top synthesis, early runs)
     - not in CI
     - 29 min 49 s
     - 28 min 35 s
   * - ``bash .ci/run`` all told
     - not measured
     - 36 min 56 s
     - 28 min 35 s

Both runs caught 29 of 30 and 17 of 20 at the tile, and 30 of 30 and 19 of 20 at the top (5
and 1 others proved equivalent). Before the new tests, the two mutants checks
took 393 s (tile) and 991 s (top) side by side with nothing else of CI.

The bench part now fits in 20 minutes, but CI as a whole does not. The flow's chain is the
long pole, because ``ci-early`` needs the top's synthesis and so the tile's tree and views
(the tree alone took 617 s in ci-2). In ci-2 the chain started at once and ran for the
whole of CI, so no other order of the jobs can bring CI below its time. Its time on a quiet
machine was not measured. The chain was left as it is, because cutting it would drop a check.

Both surviving top mutants of the last draw are answered:

- Mutant 33, the column-3 edge port's priority mask (``grant[2]`` stuck at 0 in bit 0), lets
  the two units' load data keep the link after a unit-1 grant, so the feeder can wait behind
  any number of load tokens. The interface now states the round-robin bound (Memory units,
  at most two grants lost by a waiting source), and the new phase of run ``test=memory``
  (``memory_merge``) checks it. Feeders 0 and 1 each make four loads per word, whose data go
  to tile (0,3) with feeder 3's tokens, and the run is stopped at four points. Fair grants
  keep feeder 3 within one word of feeders 0 and 1, and on the RTL it is level with them at
  every stop. ci-1 and ci-2 caught the mutant in that run::

      BENCH FAIL 108597.0 ns: feeder 3 at 28 words behind feeders 0 and 1 at 45, sharing its edge port with load data

- Mutant 106, ``run_start`` stuck at 0 in the clear of the collector's ``held_high``, changes
  no output. ``held_high`` of a tag is written in the same cycle as ``held`` and read only
  while ``held`` is set, so a value written at a run start is overwritten before it can be
  read. ``scripts/checks/mutant_proof.sh`` proves this on two collectors in a miter
  (``tests/formal/``), from an arbitrary start through two reset edges, with ABC's PDR. It
  passed in both runs. Sign-off still lists the mutant as a survivor, because its own proof
  on the whole top is undecided within a minute. The same proof fails in 15 s with a
  counterexample on ``tests/cases/faults/held_kept_run_start.patch``, which keeps ``held``
  over a run start.

The new phase adds 15 us of simulated time to run ``test=memory`` (81 to 96 us), and every
run passes. The tile's survivors (``status[3]``, the cfg read strobe, ``local_vld[1]`` and the
own-queue ``result_own`` term) are unchanged and are not answered here. The gate-level runs
of the new phase have not been run, because they need the final netlists.

Tile views from global placement in CI (ci-3, commit 8642068)
-------------------------------------------------------------

In ci-2 the flow's chain set the time of CI, because the early top run read the top's
synthesis, and that waited for the tile's placement repair, tree and tree views. The top's CI
synthesis and its early run now take the tile's LEF and Liberty from the tile's global
placement. ``scripts/flow/ci_views.tcl`` writes them one corner per session, with an ideal
clock and without the driving cell, into ``build/ci/views/anvil_tile``, and the top is
synthesized on them in ``build/ci/flow/anvil``. No stage of ``make signoff`` changes its inputs
or recipe. The tile's flow in CI runs on four threads, as the other tools of CI do.

ci-3 was the whole of ``.ci/run`` in a fresh clone with an empty build folder::

    env -i PATH=$PATH FLOW_HOME=$FLOW_HOME PYTHON_EXE=$PYTHON_EXE HOME=$(mktemp -d) \
        /usr/bin/time -v nice -n 19 .ci/run

A full rebuild ran on the same machine throughout (load average 16 to 21), so the times are
upper bounds. The parts of ci-3 are read from the dates of their reports and stamps, counted
from the start of the run.

.. list-table::
   :header-rows: 1

   * - Part
     - ci-2
     - ci-3
   * - Tile mutants check
     - 596 s
     - 627 s
   * - Top mutants check
     - 1,170 s
     - 1,174 s
   * - Tile sign-off call
     - 9 min 57 s
     - 10 min 27 s
   * - Top sign-off call
     - 19 min 31 s
     - 19 min 34 s
   * - Mutant proof
     - 6 min 5 s
     - 3 min 56 s
   * - Flow's chain
     - 28 min 35 s
     - 12 min 22 s
   * - ``.ci/run`` all told
     - 28 min 35 s
     - 19 min 35 s

In ci-3 the tile reached global placement after 8 min 36 s. The three views took 82 s, the
top's synthesis 103 s and the early top run 41 s. The top's sign-off call is now the long pole,
and CI cannot end before its mutants do.

The views target was seen to fail on two bad inputs in ci-3's build folder. With ``CI_DB``
pointing at a missing database, the first session stops and so does make::

    [ERROR FLW-0948] ci_views: /nonexistent/3_3_place_gp.odb is missing

With ``OPENROAD_EXE=/bin/true``, every session returns at once without a view, and the check
after them stops make::

    FAIL build/ci/views/anvil_tile/anvil_tile.lef was not written

The early top run now has the tile's Liberty, so it judges the paths into the tiles as well::

    PASS  exceptions   3 of 3 items passed, 39 s
    PASS  constrained  19 of 19 items passed, 40 s
    figures: timed_endpoints=18316 exceptions=18 excepted_endpoints=238 max_delays_ns=11.067

On the same netlist without the views, the run passes 12 constrained items and 2 exceptions,
times no endpoint and notes that the false path at line 79 of ``constraints/anvil.func.sdc``
matches no path yet.

Mutants were caught as in ci-2 at the tile (29 of 30, 17 of 20) and all at the top (30 of 30,
20 of 20). In this draw the sign-off command set the collector's ``held_high`` mutant (106)
aside by its rule and drew another, where ci-2 listed it as a survivor. The mutant proof
passed again. Not measured are the time on a quiet machine, and whether the tile's global
placement at four threads gives the same database as at eight. The stage hashes do not count
threads, so a build folder shared by ``make ci`` and ``make signoff`` keeps whichever ran first.


Tile survivors (tmut-0 on commit d702072, tmut-1 on commit 046692f)
-------------------------------------------------------------------

We ran the tile's mutants before and after the changes below, each time with
``nice -n 19 signoff run signoff/anvil_tile.toml --only lock,design,bench,coverage,mutants -j 4``
(tmut-0 left out ``lock``, because it ran in a copy of the tree without the locked limits
beside it). The draw was the same in both runs.

.. list-table::
   :header-rows: 1

   * - Figure
     - tmut-0
     - tmut-1
   * - All modules
     - 29 of 30
     - 30 of 30
   * - Control logic
     - 18 of 20, 1 other proved equivalent
     - 17 of 20
   * - Survivors
     - 7, 101, 103
     - 99, 101, 103
   * - Mutants check
     - 440 s
     - 478 s
   * - Simulation of the twelve runs
     - 16.4 s
     - 18.4 s

The survivors and how each is answered:

- Mutant 7, ``status[3]`` stuck at 0 in the tile's read-back. The flag is set only by a token
  that meets a present operand, and the ``present_operand`` assertion fires on the same
  token, so no passing run had reached it. A new phase of run ``test=matching``
  (``matching_present``) sends both halves of one word from feeder 0 to operand A of one ADD
  in tile (0,0). The second half waits at the head of the input buffer, both B operands
  come from PE 1 over the pod bypass, and the table drains after two fires. The bench turns
  assertions off for this phase only, reads STATUS as 0x8 and then 0x0 after TILE_CONTROL
  is written. The mutant fails the run::

      BENCH FAIL 116347.0 ns: matching_present_check line 3: 0x0104 reads 0x00000000, expected 0x00000008 under mask 0xffffffff

  tmut-1 caught it. The coverage exclusion of the ``present_hit`` branch was dropped at both
  levels, since a passing run now reaches it, and coverage still passes at the tile.
- Mutant 101, ``read`` stuck at 1 in the tile's ``cfg_rvld``. After the first read the tile's
  ``cfg_rvld`` stays high, while ``cfg_rdata`` still returns to zero. The configuration bus
  takes each tile's data as ``cfg_rvld`` AND ``cfg_rdata`` and reads ``cfg_rvld`` nowhere
  else, so nothing that the top reads changes and no bench can see it. ``make
  check-mutant-proof`` now proves this on two tile controls in a miter
  (``tests/formal/tile_control_miter.sv``), which compares ``cfg_rdata``, the masked term and
  every other output, from an arbitrary start through two reset edges. It passes in 1 s with
  ABC's PDR, and fails with a counterexample at step 7 on
  ``tests/cases/faults/read_data_held.patch``, which keeps the read data after a read. Sign-off
  still lists the mutant, because the tile's own port changes.
- Mutant 103, the root clock gate's enable of PE 0 stuck at 1, is open. Every term of the
  enable covers a source of a register change, so the extra edges should find every
  register holding. Sign-off's own proof finds a difference in frame 1 from a start of
  zeros, which is not a reset state. A miter of two PEs from reset, with both copies
  starting from zeros, was still undecided after 30 min of PDR (9,686 latches), and with the
  clock-gate latches given a zero start as well it was stopped undecided at frame 25. The
  miter is not in the tree.
- Mutant 99, ``local_vld[1]`` stuck at 0 in the switch's pick when neither PE is eligible, is
  open as well. Sign-off proved it equivalent in 8.1 s in tmut-0, but in tmut-1 its proof
  reached ABC's conflict limit within its minute, on a machine loaded by other jobs. A switch
  miter from reset and a common zero start was undecided after 30 min of PDR, so it is not in
  the tree either. With no pick possible the chosen head reaches no output, which fits the
  proof of tmut-0.

The own-queue ``result_own`` mutant of earlier draws is not in this draw. The top's bench
passed on tmut-1 (16 of 16 items in 78 s) with
``nice -n 19 signoff run signoff/anvil.toml --only lock,design,bench -j 4``. The top's
coverage and mutants were not run again. The gate-level runs of the new phase have not been
run, because they need the final netlists.

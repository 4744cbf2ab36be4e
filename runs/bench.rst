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

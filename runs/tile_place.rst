Tile placement at 1066.6 ps (runs tile-p1 to tile-p6)
=====================================================

Each run takes ``anvil_tile`` through ORFS synthesis, the project's floorplan, scan swap and
stitch, global and detailed placement and the flow's placement repair (``make tile-place``, 8
threads). Figures are at SS with placement parasitics and ideal clocks, from both corners
loaded, with scan flops, clock gates, 5% derates and 32 ps setup uncertainty in.

Cause and fix
-------------

tile-p1 (``MT_DEPTH`` 8, commit 26c277d) was 279 ps short before repair. Its worst path ran
from the partner PE's output-queue flop through the bypass handshake into the target PE's table
compare, its pick and back into the partner's queue::

    Startpoint: u_pe1/u_output_queue/out_byp_q
    Endpoint:   u_pe0/u_output_queue/held_q[4]
    ... u_pe0/u_match_table ... 1289.53 data arrival   -278.92 slack (VIOLATED)

Repair reached -7.8 ps, but only by upsizing along that chain. The PE was reworked (the output
register's token bits behind their own gate, so the bypass ready drives one enable instead of
about 50 muxes, and the pick's issue valid computed without the age matrix), ``MT_DEPTH`` was
set to 4 at trial synthesis, and the execute stages were rebalanced. The sizing script had
counted synthesis buffers that the flow removes right after it, which left tile-p2 at 54.9% at
global placement. It now leaves them out, and cells added by placement and repair are
connected to the supplies after each step.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - WNS before / after repair (ps)
     - TNS (ps)
     - Side (um)
     - Utilization at global placement
     - Cells
     - SLVT
   * - tile-p1
     - 26c277d, depth 8
     - -279 / -7.8
     - -12.8
     - 101.52
     - 57.8%
     - 43,508
     - 22.6%
   * - tile-p2
     - working tree at depth 4
     - -9.2 / +6.1
     - 0
     - 97.20
     - 54.9%
     - 37,624
     - 23.3%
   * - tile-p3
     - working tree, reworked PE and execute
     - -1.4 / +8.1
     - 0
     - 97.20
     - 57.5%
     - 38,469
     - 24.9%
   * - tile-p4
     - 0e6d743
     - after repair -2.0
     - -5.6
     - 97.20
     - 57.5%
     - 38,468
     - 24.9% (25.0% at global placement)

tile-p4 is the placement that the top uses. Its global placement ended at an overflow of 0.17
after 426 iterations. Hold after repair is -0.1 ps with ideal clocks, after 198 hold buffers.

Checks on tile-p4
-----------------

``scripts/checks/stage_slack.tcl`` on the placed tile::

    u_pe0/u_execute    E2   145   319.4  u_pe0/u_execute/e2_x_exp[6]$_DFF_P_/D
    u_pe0/u_execute    E3    78   496.3  u_pe0/u_execute/e3_s_window[3]$_DFF_P_/D
    u_pe0/u_execute    spread E1..E6 176.9 ps
    u_pe1/u_execute    spread E1..E6 168.3 ps
    FAIL stage_slack: worst spread 176.9 ps in u_pe0/u_execute, limit 160.0 ps

``scripts/checks/register_sinks.tcl``::

    FAIL register_sinks: 1690 registers, worst 168 sinks (u_pe0/u_execute/result_slot[0]$_DFF_P_), 7 above 16

The unit alone had a spread of 79 ps (run exec-r5); in the tile E2 loses about 140 ps to the
scan flops, the larger die and the operand register's load. ``result_slot`` selects the slot's
destinations in the output queue. Both are listed in the pending list. The floorplan check
(``scripts/flow/check_floorplan.tcl``) passes: pins on their edges and layers with every link
aligned, clk in the middle of the south edge, four chains of 1,417 and 1,418 flops.

tile-p5 (8e73103)
-----------------

E2 lost its slack in the tile because the product's top bit, once settled, selected all 34 X
field muxes through one buffer. E2 now registers X unnormalized, with 13 copies of the top bit
and both magnitude compares registered in 15 copies each, and E3 normalizes X and picks the
compare. ``result_slot`` fanned out in the PE's own destination lookup (``slot_q[result_slot]``),
not in the output queue. The execute unit now hands the PE two registered one-hot copies of the
slot, and the binary slot drives only the STEER test. tile-p5 ran the same configuration through
detailed placement, in a separate work folder with 4 threads.

.. list-table::
   :header-rows: 1

   * - Stage slack (ps)
     - E1
     - E2
     - E3
     - E4
     - E5
     - E6
     - Spread
   * - tile-p4, PE 0
     - 431.8
     - 319.4
     - 496.3
     - 474.8
     - 456.1
     - 434.5
     - 176.9
   * - tile-p5, PE 0
     - 434.7
     - 430.3
     - 465.8
     - 472.7
     - 400.9
     - 418.6
     - 71.8
   * - tile-p5, PE 1
     - 429.1
     - 424.2
     - 476.4
     - 527.5
     - 457.6
     - 451.6
     - 103.3

::

    PASS stage_slack: worst spread 103.3 ps in u_pe1/u_execute, limit 160.0 ps
    PASS register_sinks: 1814 registers, worst 16 sinks (u_pe0/u_execute/e4_count_copy/q[44]$_DFF_P_), 0 above 16

tile-p5's worst setup slack is +6.8 ps at SS before placement repair, at 57.9% utilization and
24.9% SLVT. Its hold (-41.9 ps) is before the repair step, which tile-p5 did not run.

tile-p6 is the same commit through the whole ``make tile-place``, with the placement repair:
+5.2 ps worst setup slack and +0.7 ps hold at SS (ideal clocks, 190 hold buffers), 57.9% at
global placement, 24.8% SLVT, 38,597 cells and 5,216 um2. Its checks::

    PASS stage_slack: worst spread 99.6 ps in u_pe1/u_execute, limit 160.0 ps
    PASS register_sinks: 1814 registers, worst 16 sinks (u_pe0/u_execute/e4_count_copy/q[44]$_DFF_P_), 0 above 16

Earlier trials moved the spread by up to 100 ps between nearly identical netlists, so PE 1's
60 ps of margin is not a robust one. The picture ``anvil_tile_place.png`` is of tile-p6, drawn
by ``scripts/flow/layout_dump.tcl`` and ``scripts/flow/layout_picture.py``.

Not as planned
--------------

- The side is 97.2 um against the plan's 82 um, because the tile has 38,468 cells against the
  planned 24,000 (runs/trial_synthesis.rst).
- PE 0 landed in the east half and PE 1 in the west, mirrored from the plan, and the switch's
  input buffers sit near their edges rather than in one block. Placement is not guided yet.
- No clock tree, so hold and the clock targets are not judged here.

Top placement at 1066.6 ps (runs top-fp1 and top-p1 to top-p3)
==============================================================

The top is synthesized with the eight tiles as hardened blocks (the tile's abstract from its
repaired placement, Liberty written one corner per session), floorplanned by
``flow/anvil/macros.tcl`` and ``flow/anvil/pins.tcl``, and placed with the flow's placement
repair (``make top-place``, 4 threads). Figures are at SS with placement parasitics and ideal
clocks. They rest on the tile's abstract and on SRAM views that are typical only, so they are
estimates.

Floorplan
---------

The tiles stand at a pitch of the tile side plus 10.8 um, in two rows above the south strip.
The channels carry their own tap cells. The six SRAMs stand upright along the south edge with
their pins facing west, because a rotated bank failed pin access (runs/bank_pin_access.rst), so
the strip is 47.52 um tall. The die was 448.85 x 278.64 um on the first tile (top-fp1) and is
431.57 x 270.00 um on the tile at depth 4, against about 370 x 225 um in the plan.

Cause and fix
-------------

The first placement on tile-p2's views missed by 352 ps, on constraints rather than logic::

    scan_en (in) ... u_collector_1/g_entry[2].entry_data[29]$_DFF_P_/SE   -351.9 slack (VIOLATED)
    reg_rst_n (in) ... reg_ack (out)                                     -130.3 slack (VIOLATED)

``scan_en`` and ``test_mode`` were timed at the functional period in the flow, where they are
left free so that shift paths get hold repair. Both are constant in each sign-off mode, so the
flow now gives them four cycles. ``reg_rst_n`` was budgeted like a register-port input although
it gates ``reg_ack`` directly. It is asynchronous and is now bounded by one ``reg_clk`` period
with no hold check, like ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Run
     - Tile views
     - WNS clk (ps)
     - TNS (ps)
     - Hold (ps)
     - Cells, tiles and SRAMs aside
     - Utilization
     - SLVT
   * - top-p1, first placement
     - tile-p2
     - -351.9
     - -593,259
     - -7.0
     - 35,083
     - 73.3%
     - 17.4%
   * - top-p1, final
     - tile-p2
     - +2.1
     - 0
     - 0.0
     - 35,049
     - 73.3%
     - 17.5%
   * - top-p2
     - tile-p4
     - -0.5
     - -0.5
     - 0.0
     - 35,181
     - 73.3%
     - 17.4%
   * - top-p3
     - tile-p6
     - -33.6
     - -34.3
     - 0.0
     - 35,206
     - 73.3%
     - 17.4%

top-p2 (commit 0e6d743) ended global placement at an overflow of 0.19, added 56 hold buffers
in repair, and passes the floorplan check: macros upright on the south edge, tiles 4 by 2 with
10.8 um channels, eight chains of 824 flops (the top's own flops, each chain then runs through
one tile's four chains).

top-p3 (commit 8e73103) is the top on the current tile. Its worst path is a test input, timed
in the functional mode because the flow leaves the test pins free::

    Startpoint: scan_in[7] (input port clocked by clk)
    Endpoint: u_tile_7 (rising edge-triggered flip-flop clocked by clk)
                          -33.6   slack (VIOLATED)

The tile's abstract asks about 225 ps of setup at its first chain stage, and the port has a
500 ps budget. Sign-off holds ``scan_en`` at 0 in the functional mode, where this path is a
scan input into a stage that does not shift. It is within the 53 ps allowed at placement.

Not checked or open
-------------------

- A trial global route of top-p1 outside the flow overflowed by 17,970, 14,620 of it on M3,
  almost all over the lower tile row. The tile views block M1 to M6, the broadcast
  configuration bus to the upper tiles (``cfg_wdata``, ``cfg_addr``) and ``clk`` have only the
  10.8 um channels, and the router left M7 almost unused. The route to the upper tiles' south
  pins must be planned before the top is routed.
- The strip holds 35,181 cells against the plan's 15,000 for the top's own logic, at 73%
  utilization with the macros.
- The top's chains mix ``clk`` and ``reg_clk`` flops without a lockup latch, and scan out is not
  gated by ``scan_en``.
- No clock tree, so hold and the clock targets are not judged.

top-g2: channels of at most 10 um
---------------------------------

The requirements ask for pins aligned across channels of at most 10 um, and top-r6 had 10.8 um
channels. Commit 28d3e7e sets the channels to the widest that the tile's pin grid allows (23
sites, 9.936 um, between columns and four rows, 8.64 um, between the rows and above the strip)
and gives the strip the height that this frees (49.68 um). We judged the change at global route
before any detailed route: the top of that commit was placed, given its tree and routed globally
on tile-r6's views, in a copy of top-r6's build folder (``make top-grt``, 4 threads, 07:47 to
08:24). The configuration bus and the clock to the upper row, which overflowed a 10.8 um channel
in top-p1's trial, now route in the channels without overflow.

::

   [INFO FLW-0942] top size: die 454.896 x 280.800 um, tile pitch 113.616 x 112.320 um
   [INFO FLW-0963] cts: mean insertion 590.1 ps with 0 root buffers (strip 593.9, tiles 589.6)
   Total          6004360        844550           14.07%             0 /  0 /  0
   wns max -0.11

.. list-table::
   :header-rows: 1

   * - Figure (global route, SS, flow's own report)
     - top-r6 (10.8 um)
     - top-g2 (9.936 / 8.64 um)
   * - Die (um)
     - 457.488 x 282.96
     - 454.896 x 280.8
   * - Die area (um\ :sup:`2`)
     - 129,451
     - 127,735
   * - Overflow, extra iterations
     - 0, 14
     - 0, 12
   * - Wire length (um)
     - 575,897
     - 571,615
   * - Strip balance buffers, leaf spread (ps)
     - 949, 377.4 to 430.0
     - 516, 359.3 to 413.1
   * - Mean insertion (ps)
     - 590.9
     - 590.1
   * - Setup WNS / TNS (ps)
     - +0.58 / 0
     - -0.11 / -0.14
   * - Standard-cell area (um\ :sup:`2`)
     - 6,454.6
     - 6,414.4

The trial was not routed in detail. Its tile views are tile-r6's, so the tile changes that follow
it are not in these figures.

Constraints on top-r6: scan outputs, fanout and the tile's strip budgets
========================================================================

These runs read the databases of top-r6 on tile-r6 and build nothing. Sign-off ran with
``--only timing`` at each level, and the flat runs are ``scripts/checks/flat_timing.tcl`` by hand.
Figures are in ps.

Scan outputs in shift mode
--------------------------

The shift SDC strobed every scan output against both clocks (``-add_delay``) and took out the
pairs that no flop launches with two false paths through the output ports. Sign-off reported
both false paths as matching no path. They were still needed, because the common SDC's 1,066.6 ps
crossing bound then held every ``clk``-launched output against the 5 ns ``reg_clk`` strobe
(``scan_out[6]`` at -4,200.4 flat at FF without them).

Each scan output is now strobed by the clock of its chain's last flop. The flow ends chain 0 with
the ``reg_clk`` segment (``SCAN_HOST_CHAIN``), so ``scan_out[0]`` goes with ``reg_clk`` and the
others with ``clk``. The crossing bound moved to the functional SDC. In shift the two clocks
come from one tester source, so they are timed as related at 10 ns. The lockup latch then shows
its half cycle::

    Startpoint: scan_lockup (negative level-sensitive latch clocked by clk)
    Endpoint: u_bridge/u_host/request$_SDFFE_PN0P_ (rising edge-triggered flip-flop clocked by reg_clk)
      5000.0 clock clk (fall edge) ... 5705.2 data arrival time ... 4386.3 slack (MET)

Its hold reads +5,440.2 at SS. From ``reg_clk`` to ``clk`` only the D pins of the bridge's core
side are reached (``access_wdata``, ``access_addr``, ``access_we`` and the request
synchronizer), at -415.2 at SS and -265.1 at FF, because the ``reg_clk`` tree is about 420 ps
shorter. Scan deselects those pins, so hold is cut in that direction only.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Exceptions that match no path (sign-off)
     - 2 of 19
     - 0 of 18
   * - Flat setup in shift, SS / FF
     - +791.5 / +931.1
     - +4,227.8 / +4,538.6
   * - Flat hold in shift, SS / FF
     - +18.8 / +4.8
     - +18.8 / +4.8
   * - ``scan_out[0]`` setup / hold (``reg_clk``), SS
     - strobed by both clocks
     - +4,823.5 / +113.8

Sign-off's timing group on top-r6 passes exceptions, slack, constrained, sdc and clocks with the
new constraints.

Fanout of the reorder buffer's select
-------------------------------------

The nine FF slew pins hang on ``u_mem_0/net17015``, 86 loads behind the repeater ``wire17125``
(BUFx24). Traced back through the placement buffers, the net is one branch of the QN of
``u_mem_0/issue_entry[0]``, which selects among the 64 entries of ``single``, ``has_addr`` and
``has_data`` and drives 177 mux inputs in all. The loads lie within 18 x 9 um, so the wire is
short and the slope comes from the load count on one driver. No fanout limit was set, and the
placement repair left the branches at 91 and 65 loads.

The top's SDC now sets ``set_max_fanout 40``, and sign-off holds the same limit. The limit
stays above the clock tree's largest leaf (32 sinks on top-r6), since no repair splits a clock
net. ``repair_design`` run by hand on top-r6's global placement (``3_3_place_gp.odb``, slow
corner):

.. list-table::
   :header-rows: 1

   * - Figure
     - No limit
     - Limit 32
     - Limit 40
   * - Buffers added
     - 56 in 25 nets
     - 537 in 364 nets
     - 382 in 255 nets
   * - Signal nets over 32 / 40 / 64 loads
     - 340 / 230 / 29
     - 1 / 0 / 0
     - 330 / 0 / 0
   * - Largest branch of ``issue_entry[0]``
     - 91
     - 32
     - 40
   * - Cell area
     - +0.0%
     - +0.1%
     - +0.1%

At limit 32 one net was left at 33 loads, counting a tile's ``rst_n`` pin. On top-r6 itself
sign-off's fanout items fail (147 pins over 40) until the top is built again. The slew at
FF on the new branches was not measured, since that needs the routed build.

Tile inputs from the strip
--------------------------

Flat setup at SS read -8.8 at ``u_tile_7/u_pe1/admit_q[15]`` from ``u_control/oldest[0]``,
while the top's own sign-off reads +37.0 at the tile pin through the tile's view. Against the
tile timed alone (+46.5 on that path), the flat run loses 24.7 to the broadcast's late arrival,
16.4 to its slow edge in the tile's first buffer (66 against 16 slew) and 13.4 to the earlier
capture clock of tile 7 in the array::

    wire21016/Y (BUFx3, top)          1112.0
    u_tile_7/hold6439/A               1125.3   slew 66.1
    u_tile_7/hold6439/Y               1173.7   48.4 (32.0 in the tile alone)
    u_tile_7/u_pe1/admit_q[15]/D      1559.0   required 1550.2, slack -8.8

The slack lost by every input of every tile was measured the same way, and the budgets are
derived from it in the specification: 580 ps for the window and 620 ps for configuration,
counter enable and reset, in place of 500 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Budget 500
     - Budgets 580 / 620
   * - tile-r6 sign-off, setup at SS
     - +12.6
     - -57.9 (33 endpoints)
   * - tile-r6 after a setup repair by hand (44 cells resized)
     -
     - +10.3
   * - Flat setup at SS, top-r6 with that tile
     - -8.8
     - -0.5
   * - Flat setup at FF, top-r6 with that tile
     - +289.2
     - +289.2
   * - Flat hold at SS / FF, top-r6 with that tile
     - +18.8 / +4.8
     - +18.8 / +4.8

With the repaired tile the window endpoints leave the five worst of the flat run, the fifth of
which reads +11.2, and only ``u_axi/u0_r_resp[0]`` still fails. The repair by hand resized cells
on the routed tile (12 up, 32 to a faster threshold voltage) with its wires kept, so it stands in
for the tile's flow, which will meet the new budgets in its own way when the tile is built again.

The second flat endpoint, ``u_axi/u0_r_resp[0]`` at -0.5 (+3.64 in sign-off, whose reference
register sits 4.1 earlier), is an AXI input path that carries six hold buffers, 315 of its 498 at
SS. On the final database its hold at FF is +122.5 against the flow's 15 ps margin. Taking out
the three that the second ECO round put in (``hold17334`` to ``hold17336``) in a session by hand,
with their nets estimated, moved setup at SS from +5.7 to +350.2 and hold at FF to +1.4, so one
or two of them are no longer needed. It is left open in ``signoff/pending``, with the fix
proposed there.

Not checked
-----------

- The top's flow with the fanout limit past placement repair, its tree and the FF slew of the
  split branches.
- The flow's ``SCAN_HOST_CHAIN`` setting, which keeps the chain that top-r6 already had.
- Hold at FF on the tile after the repair by hand, other than through the flat run above.

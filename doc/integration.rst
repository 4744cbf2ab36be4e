Anvil-CGRA integration notes
============================

Anvil-CGRA is delivered as the hard macro ``anvil``. It holds eight copies of the tile
partition ``anvil_tile`` in two rows of four, above a south strip with four scratchpad SRAMs,
two reorder-buffer SRAMs, the memory units, the AXI4 master and the register-port bridge. In
the test chip it sits next to the LPDDR5 memory controller. It has an AXI4 master toward the
controller, a slow register port toward the host and a scan interface. What is seen at the ports
and registers is specified in the interface specification ("Anvil-CGRA interface"). These notes
cover what the chip has to provide around the macro.

The views are made by ``make handoff`` from the last complete build. At this revision that is
top-r11 on tile-r10 (build clean-8, run handoff-2), and every figure below names the run that
gave it.


Outline and pins
----------------

The macro is 454.896 x 280.8 um (top-r11), with its origin at the lower left corner. That is the
layout of the previous RTL. The RTL of this revision gives the oldest iteration storage of its
own in every tile, which takes the tile to 127.44 um and the macro to 549.936 x 328.32 um
(placed and routed at that size in build clean-14, not finished), and every top-r11 figure in
these notes will be replaced by its build. The ports, their edges and their budgets do not change. The
channels between tiles are 9.936 um wide across and 8.64 um up, as derived in the specification
(section "Top outline"). Every pin is on the south or the west edge, and the supply pins are on
M9 over the whole die.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
     - Span (top-r11)
   * - South
     - ``m_axi_*`` (394 pins), with ``clk`` at x = 227.340 um in their middle
     - M5
     - x = 208.428 to 246.252 um, 0.096 um pitch
   * - West
     - ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``reg_*``, ``scan_en``, ``test_mode``,
       ``scan_in[7:0]``, ``scan_out[7:0]`` (104 pins)
     - M4
     - y = 1.98 to 26.70 um, 0.24 um pitch
   * - North, east
     - none
     -
     -
   * - Top face
     - ``VDD``, ``VSS``, 72 straps each
     - M9
     - 2.0 um wide, running north from y = 8.08 to 278.83 um, at a 6.25 um pitch from x = 9.08
       (``VDD``) and 6.08 um (``VSS``)

Each signal pin is 0.024 x 0.192 um at the die edge. The AXI pins sit near the middle of the
south edge because the memory units and their reorder buffers are placed there. The west pins
are next to the register bridge at the west end of the strip, with ``reg_clk`` lowest.

The LEF abstract blocks M1 to M9 over the macro. The macro routes signals on M1 to M7,
and M8 and M9 carry only its power grid, so no routing layer is left to the chip over the macro.
Chip wires reach the pins from outside the south and west edges, on M5 and M4.


Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - ``func``
     - ``shift``
     - Pin
     - Source
   * - ``clk``
     - 1066.6 ps (937.5 MHz)
     - 10 ns
     - South, x = 227.340 um
     - The memory controller's clock, the LPDDR5-7500 command clock
   * - ``reg_clk``
     - 10 ns
     - 10 ns
     - West, lowest pin
     - The host's register-bus clock, asynchronous to ``clk``

Because ``clk`` is the controller's own clock, the AXI port needs no crossing. The macro's tree
is built for a mean insertion delay of 595 ps at SS, within 30 ps, from the ``clk`` pin to its
registers, so that it matches the controller's tree. Measured flat across both levels, the mean
is 584.2 ps at SS and the skew is 117.6 ps at SS and 79.3 ps at FF (top-r11 on tile-r10,
``scripts/checks/clock_tree.tcl``). The SS skew is over the specification's 100 ps (see Known
limits).

Every port budget counts from the mean clock arrival at the macro's registers, not from the pin.
The budgets therefore assume that the controller's AXI registers are clocked at that mean
arrival, which is the ``clk`` pin's arrival plus the insertion delay. The constraints already
allow 32 ps of setup and 10 ps of hold uncertainty. Any offset between the two sides beyond that
comes out of the 430 ps budgets, so the chip's clock tree must be balanced to the mean.
Inside the macro, the registers on port paths stand within sign-off's port-skew limit of
53.3 ps of the mean (top-r11 sign-off).

``reg_clk`` needs no balance with ``clk``. Every crossing between the two goes through the
register bridge's synchronizers. In scan shift both clocks run at 100 MHz from one tester
source, with their rising edges aligned at the pins.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Resets
   * - ``rst_n``
     - ``clk``
     - The core, the tiles, the strip and the AXI master. It is also ARESETn of the AXI
       interface.
   * - ``reg_rst_n``
     - ``reg_clk``
     - The register-port side of the bridge only. The core keeps running.

Both resets are active low and asynchronous at the pins. Each is synchronized by two flops in
its own domain and is synchronous inside, because the scan flops of the kit have no
asynchronous reset. Both clocks must therefore run while their resets are low, and a low pulse
must cover at least two rising edges of its clock. Every clock gate is open while its domain is
in reset, so every flop sees those edges. The reset pins need no timing relation to either
clock.

We expect this power-up sequence:

1. Start both clocks with ``rst_n`` and ``reg_rst_n`` low, and hold the controller's AXI port
   in reset with ``rst_n``.
2. Release ``reg_rst_n``. ``reg_ack`` is held low during its reset and until the synchronized
   reset has released, at the second rising ``reg_clk`` edge at which ``reg_rst_n`` is high.
3. Release ``rst_n`` and the controller's ARESETn together. Counted from the first rising
   ``clk`` edge at which ``rst_n`` is high, the core leaves reset at edge 34 (two edges for the
   synchronizer and 32 that stretch the reset), and ``m_axi_bready`` and ``m_axi_rready`` rise
   at edge 35.
4. Start register accesses. An access started while the core is still in reset is acknowledged
   once the core is out of reset.

The controller's AXI port must be reset by ``rst_n`` whenever the core is. A core reset forgets
every outstanding transaction, and a controller that stays out of reset would later pair old
write data or read beats with new requests. The behaviour of each reset alone is given in the
interface specification, section "Clocks and resets".


Port budgets
------------

The budgets are the share of the cycle taken outside the macro. An input must be stable within
its input delay of the clock edge at the macro's mean arrival, and the receiver of an output
keeps its output delay of the cycle. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every
output is loaded with 5 fF in the macro's constraints, so the chip's drivers must be at least
that strong and its loads no larger.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - ``func`` input, output (ps)
     - ``shift`` input, output (ps)
   * - AXI4 master
     - ``m_axi_*``
     - ``clk``
     - 430, 430
     - 5000, 5000
   * - Register port
     - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 5000, 5000
     - 5000, 5000
   * - Test
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500, 500
     - 5000, 5000 (``scan_out`` on both clocks)
   * - Resets
     - ``rst_n``, ``reg_rst_n``
     - own domain
     - asynchronous
     - asynchronous

Every minimum delay is 0 ps, so hold at the pins needs no help from the chip. In ``func``
``scan_en`` and ``test_mode`` are held at 0 and ``scan_in`` is not timed, because only the scan
inputs of flops read it. Inside the macro, ``rst_n`` must reach its synchronizer within one
``clk`` period and ``reg_rst_n`` within one ``reg_clk`` period.

The hand-off run reports the slack left inside the macro against each budget. We give the flat
figures, across both levels on their final netlists and SPEF (run handoff-2 on top-r11 and
tile-r10), because the top's own timing sees the tiles only through their views.

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, ``func`` at SS (ps)
     - Hold, ``func`` at FF (ps)
   * - AXI inputs
     - +8.3
     - +1.4
   * - AXI outputs
     - +176.9
     - +41.4
   * - Register-port inputs
     - +4697.2
     - +16.7
   * - Register-port outputs
     - +4716.2
     - +49.5

Every interface meets its budget flat. The AXI inputs keep only 8.3 ps of setup at SS and
1.4 ps of hold at FF, so the chip's side of those paths has no room beyond the budget.


Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``reg_clk``, with a
16-bit word address and 32-bit data. Every signal is sampled and driven on the rising edge of
``reg_clk``.

1. The host drives ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``.
2. It holds all four until it samples ``reg_ack`` high. For a read, ``reg_rdata`` is valid while
   ``reg_ack`` is high.
3. The host lowers ``reg_req``, and the bridge then lowers ``reg_ack``.
4. A new request may start once ``reg_ack`` is low.

An access takes a few ``reg_clk`` cycles, because the request crosses into the core domain and
the acknowledge crosses back, each through a two-flop synchronizer. During a core reset an
access in progress ends with ``reg_ack``, and ``reg_rdata`` is 0, or the data read if the core
had finished the read before its reset. A new access waits for the core to leave reset.


AXI4 master
-----------

The master is a 128-bit AXI4 interface with 4-bit IDs and 32-bit addresses. Every transfer is
a single beat of four bytes, so these fields are fixed:

.. list-table::
   :header-rows: 1

   * - Field
     - Value
   * - ``AWLEN``, ``ARLEN``
     - 0 (one beat)
   * - ``AWSIZE``, ``ARSIZE``
     - 2 (four bytes)
   * - ``AWBURST``, ``ARBURST``
     - 1 (INCR)
   * - ``WLAST``
     - 1
   * - ``AWID``, ``ARID``
     - memory unit ``u`` uses ID ``u``, so bits 3 to 1 are 0
   * - ``AWADDR[1:0]``, ``ARADDR[1:0]``
     - 0
   * - ``WSTRB``
     - ``4'hf`` << (4 x address[3:2]), with the data in lane address[3:2]

The macro has no ports for lock, cache, protection, QoS, region or user signals, and the
controller must tie them to their defaults. The master sends a write's AW and W in the same
cycle and is always ready for B and R, except in reset. A response with an ID other than 0 or 1
is dropped and sets no error. Programs must give the two memory units disjoint address ranges,
because the macro keeps no order between them.


Scan
----

The delivered macro, top-r11 on tile-r10 (commit 364ff34), has eight chains, on ``scan_in[k]``
and ``scan_out[k]``. Chain ``k`` runs through the four
chains of tile ``k`` and then through a share of the strip's flops. Chain 0 ends with the 96
``reg_clk`` flops behind the lockup latch ``scan_lockup`` (a ``DLLx1`` on ``clk``, open while
``clk`` is low), so ``scan_out[0]`` changes after the ``reg_clk`` edge and the other scan outputs
after the ``clk`` edge. The scan flops have only an inverted output, so some chains invert, and
a pattern must be shifted in with each chain's own polarity.

.. list-table::
   :header-rows: 1

   * - Chains
     - Length (flops)
     - Inverting
   * - 0, 1, 2, 4, 5, 6
     - 7,862
     - no
   * - 3, 7
     - 7,863
     - yes

The scan check (``scripts/checks/scan_shift.sh``) shifted a pattern through every chain and saw
it out after exactly the chain's length, with the polarity above, on the netlists of commit
364ff34 rebuilt through the top's placement (run scan-r11). The chains are stitched at placement,
and the later stages of top-r11 only add, resize or remove buffers and swap threshold voltages, so they are the
chains of the delivered macro. On top-r11's final netlist (run clean-8) the check saw the same two
lengths. The check fails on any flop left off the chains, and all 62,898 flops of the macro are
on one.

In functional mode ``scan_en`` and ``test_mode`` must be held low. To shift:

1. Raise ``test_mode``, which opens every clock gate through its test enable.
2. Raise ``scan_en``. ``scan_out`` is held low unless ``scan_en`` is high.
3. Run both clocks at 100 MHz from one source and apply ``scan_in`` within the 5 ns budget.

Only functional mode and scan shift are constrained. Capture with ``test_mode`` high and
``scan_en`` low has no constraints of its own and is not timed.


Supply and IR drop
------------------

``VDD`` and ``VSS`` are the M9 straps of the macro's grid, each strap a pin. The grid runs from
the M1 and M2 rails through M5 to M7 straps, which drop onto the tiles' M6 supply pins, and up
to M8 and M9. The chip feeds it from flip-chip bumps on M9.

The static drop budget is 2% per rail, of which 0.5% is allowed inside each tile and 1.5% from
the bumps to the tile pins. Our analysis places one bump per rail every 50 um, with the VDD
bumps at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i, 50 + 50j) um from the macro's
origin, 16 um wide and taken as ideal sources. Every bump then lands on a strap of its own rail.
The drop of the package and the bumps is left to the chip's budget.

.. list-table::
   :header-rows: 1

   * - Drop
     - Figure
     - Run
   * - Tile alone, sign-off, on its own activity
     - 0.416% on VDD
     - tile-r10 sign-off
   * - Top alone, sign-off, fed at its M9 pins
     - 0.555% on VDD (estimate)
     - top-r11 record run
   * - Inside the tile, under the workload's power, against its 0.5% share
     - 0.55% on VDD, which misses, and 0.44% on VSS (estimate)
     - top-r11 on tile-r10, ``scripts/checks/ir_sum.sh`` in ``make -k checks`` (clean-8)
   * - Added by the top at the tiles, fed at the bumps
     - 0.92% on VDD (estimate)
     - the same
   * - Summed over both levels at the tiles, fed at the bumps
     - 1.48% on VDD, within 2% (estimate)
     - the same

The top's sign-off figure is an estimate because the SRAMs have typical views only. The figures
of ``ir_sum`` are estimates, because the SRAMs are taken at the specification's 3.5 mW a
bank and 2.5 mW a reorder buffer rather than from their views.


Power
-----

The hand-off run reports standard-cell and macro power at TT from the activity of the sustained
workload (full load) and of the configured array with no tokens (idle). The SRAMs' power comes
from their typical-only views, so it is an estimate.

.. list-table::
   :header-rows: 1

   * - Part
     - Full load (mW)
     - Idle (mW)
   * - Eight tiles, standard cells
     - 204.5
     - 18.8
   * - Strip, standard cells
     - 10.5
     - 6.8
   * - SRAMs (estimate)
     - 21.0
     - 20.9

Idle standard-cell power is 11.9% of full load, against the limit of 15% (run handoff-2 on
top-r11 and tile-r10).


Known limits
------------

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Run
   * - Skew across the hierarchy, against 100 ps. The strip's own flops span it.
     - 117.6 ps at SS (79.3 ps at FF)
     - top-r11 on tile-r10, ``scripts/checks/clock_tree.tcl``
   * - Flat hold in ``func`` at FF, on scan hops inside tiles 1 and 2 that the tile alone meets
     - -2.9 ps on five endpoints, 13.1 ps in all
     - top-r11 on tile-r10, ``scripts/checks/flat_timing.tcl``
   * - The tile's drop under the workload's power, against its 0.5% share
     - 0.55% on VDD (sum over both levels 1.48%, estimate)
     - top-r11 on tile-r10, ``scripts/checks/ir_sum.sh``
   * - Outline, against the plan's estimate of about 370 x 225 um (within the 128,100 um2 goal)
     - 454.896 x 280.8 um
     - top-r11
   * - The SRAMs are the kit's fakeram macros, with a LEF and a typical Liberty view only. Their
       cells in the GDS are empty, and paths and power through them are estimates.
     -
     - every run
   * - The kit's extraction rules hold one corner, so one SPEF serves SS, TT and FF.
     -
     - every run

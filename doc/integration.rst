Anvil-CGRA integration notes
============================

Anvil-CGRA is a hard macro of 431.6 x 270.0 um (the placed top, run top-p3) that sits
next to the LPDDR5 memory controller. It has an AXI4 master toward the controller, a slow
register port toward the host and a scan interface. The ports and registers are specified in the
interface specification ("Anvil-CGRA interface"). These notes cover what the chip has to provide
around the macro.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Pin
   * - ``clk``
     - 937.5 MHz (1066.6 ps)
     - The memory controller's clock, the LPDDR5-7500 command clock
     - South edge, centre
   * - ``reg_clk``
     - 100 MHz
     - The host's register-bus clock, asynchronous to ``clk``
     - West edge

Because ``clk`` is the controller's own clock, the AXI port needs no clock crossing. The macro's
clock tree has a mean insertion delay of 595 ps at SS, within 30 ps, to match the controller's
tree. The top's tree with its own trunk to the tiles came to 591.8 ps (run top-c2, placement
parasitics, an estimate). The chip's clock tree must deliver ``clk`` to the macro's pin and to the controller's clock
pin with matched arrival times, so that the flops on both sides of the AXI interface see the same
clock and the 430 ps budgets hold. Skew inside the macro is to be at most 100 ps at every
corner.

In scan shift both clocks run at 100 MHz from one tester source, with their rising edges
aligned at the pins.

Resets
------

Both resets are active low and asynchronous at the pins. The macro synchronizes each in its own
domain, so they need no timing relation to either clock.

- ``rst_n`` is also ARESETn of the AXI interface. The memory controller's AXI port must be reset
  by the same signal. A core reset forgets every outstanding transaction, and a controller that
  stays out of reset would later pair old write data or read beats with new requests.
- ``reg_rst_n`` resets only the register port's side of the bridge. The core keeps running.

After ``rst_n`` rises, the core stays in reset for 32 more ``clk`` cycles (plus two for the
synchronizer). A register access started in that time is acknowledged once the core is out of
reset. The full behaviour of each reset alone is in the interface specification, section "Clocks
and resets".

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay
     - Output delay
   * - ``reg_*``
     - ``reg_clk``
     - 5 ns
     - 5 ns
   * - ``m_axi_*``
     - ``clk``
     - 430 ps
     - 430 ps
   * - Every port in shift
     - ``clk`` or ``reg_clk`` at 100 MHz
     - 5 ns
     - 5 ns

The delays are the share of the cycle taken outside the macro. For example, a register-port
input must be stable within 5 ns of the ``reg_clk`` edge, and the host must capture an output
with no more than 5 ns of the cycle.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on ``reg_clk``, with a 16-bit
word address and 32-bit data. Every signal is sampled and driven on the rising edge of
``reg_clk``.

An access takes a few ``reg_clk`` cycles, because the request crosses into the core domain and the
acknowledge crosses back through synchronizers.

AXI master
----------

The master is a 128-bit AXI4 interface with 4-bit IDs and 32-bit addresses, on the south edge
next to the controller.

Every transfer is a single beat of four bytes (LEN 0, SIZE 2, BURST INCR). The two memory units
use IDs 0 and 1. The master is always ready for B and R except in reset.

The master does not drive these AXI signals, and the controller must tie them to their defaults:

- ``AWLOCK`` and ``ARLOCK``
- ``AWCACHE`` and ``ARCACHE``
- ``AWPROT`` and ``ARPROT``
- ``AWQOS`` and ``ARQOS``

Programs must give the two memory units disjoint address ranges, because the macro keeps no
order between them.

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Use
   * - ``scan_en``
     - in
     - Shift enable
   * - ``test_mode``
     - in
     - Opens every clock gate through its test enable
   * - ``scan_in[7:0]``
     - in
     - Chain inputs
   * - ``scan_out[7:0]``
     - out
     - Chain outputs, low unless ``scan_en`` is high

In functional mode ``scan_en`` and ``test_mode`` must be held low. In shift mode both are high and
both clocks run at 100 MHz.

There are eight chains. Chain ``k`` runs through the four chains of tile ``k`` and a share of the
top's own flops. The scan flops have only an inverted output, so a chain may invert the data, and
the pattern tool must take the inversion from the scan description rather than assume it. The
``reg_clk`` flops sit in their own segment behind a lockup latch at the end of chain 0, so
``scan_out[0]`` changes after the ``reg_clk`` edge and the other scan outputs after the ``clk``
edge.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - South
     - ``m_axi_*``, ``clk`` in the centre
   * - West
     - ``reg_*``, ``reg_clk``, ``reg_rst_n``, ``rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``

The AXI pins sit near the middle of the south edge, next to the reorder buffers and memory units.

Power
-----

The macro routes signals up to M7. M8 and M9 carry only power and are the supply connection. The
grid is fed from flip-chip bumps on M9, one bump per rail every 50 um. The static drop budget is
2% per rail, of which 1.5% is allowed from the bumps to the tile pins and 0.5% inside each tile.
The analysis takes the bumps as ideal sources, so the package and bump feed are budgeted at chip
level. It places the VDD bumps at (25 + 50i, 25 + 50j) um and the VSS bumps at (50 + 50i,
50 + 50j) um from the macro's origin. The M8 and M9 straps stand at a 12.5 um pitch, so each bump
lands on a strap of its own rail.

Top supply grid: M8 and M9 density (experiment top-g1 on top-r4)
================================================================

Summed over both levels, the static drop missed 2% a rail on top-r4 and tile-r5
(``scripts/checks/ir_sum.sh``, busy activity, bumps at a 50 um pitch, SRAMs at the
specification's per-macro power, so an estimate): 2.07% on VDD (tile 3.19 mV and the top
11.28 mV down to ``u_tile_7``) and 2.18% on VSS at the top's worst instance (``u_mem_0``'s
SRAM, 15.23 mV).

Experiment
----------

The top's grid was made again on top-r4's routed database (``pdngen -ripup``, then the grid
script with one change, then ``pdngen``), and the top's drop session of
``scripts/checks/ir_sum.tcl`` was run on each result with top-r4's SPEF, activity and macro
power. The signal wires were left as they were, so the results say nothing about routing; only
the drop was read. Variant O is the committed grid made again the same way, as the baseline.

.. list-table::
   :header-rows: 1

   * - Variant
     - M8 and M9 straps
     - VDD, top, worst at the tiles
     - VSS, top, worst instance
   * - O
     - 1.6 um wide, 12.5 um pitch (committed)
     - 11.280 mV (``u_tile_7``), as top-r4's check
     - 15.234 mV (``u_mem_0``'s SRAM), as top-r4's check
   * - A
     - 2.0 um wide, 12.5 um pitch
     - 10.009 mV
     - 13.535 mV
   * - B
     - 1.6 um wide, 6.25 um pitch
     - 6.709 mV (``u_tile_4``)
     - 10.900 mV (``u_mem_1``'s SRAM)
   * - C
     - 2.0 um wide, 6.25 um pitch
     - 6.316 mV (``u_tile_7``)
     - 9.401 mV (``u_mem_1``'s SRAM)

M8 and M9 carry most of the drop: halving their pitch took 40% of the top's VDD drop away,
while a wider strap at the same pitch took 11%. Both layers carry only power at the top, so the
denser straps cost no signal track; M7 and below are unchanged. The layers' widest strap is
2.0 um (PDN-0107 refused 3.2 um), and a 6.25 um pitch needs a spacing under 1.6 um between
the two rails (PDN-0175), so C uses 1.0 um. The pitch still puts a strap of each rail under
every bump of the 50 um plan.

Fix
---

C is the committed grid (``flow/anvil/pdn.tcl``, commit 54f08d6). On C's figures and tile-r5's
3.19 mV, the summed drop would read about 1.36% on VDD and 1.34% on VSS at the worst SRAM;
top-r5 was built with this grid in the flow. Its final database does not exist (its second ECO
round stopped in the router, ``runs/top_eco.rst``), so the top's drop session of
``scripts/checks/ir_sum.tcl`` was run by hand on its first-round ECO database with that round's
extraction, top-r4's activity and the same macro power: 6.316 mV on VDD at the tiles
(``u_tile_7``) and 9.400 mV on VSS at ``u_mem_1``'s SRAM (5.148 mV at the tiles), as in
variant C. With tile-r5's 3.19 and 3.13 mV (tile-r6 is the same layout) the sum would be 1.36% on
VDD and 1.18% on VSS at the tiles, with the top's worst VSS instance at 1.34% (estimate). The
whole check (``scripts/checks/ir_sum.sh``) has not been run on a finished layout with this grid,
and sign-off's drop and DRC checks have not yet seen it.

Hand-off views and reports of both levels (run handoff-1, on top-r6 and tile-r6)
================================================================================

``make handoff`` was run in a copy of top-r6's build folder, which holds top-r6 and tile-r6
with their stamps. The checkout was ahead of that build (the top's channels, the tile's fixed
side and the ECO procedures had changed since), so every stage hash differed from the stamps and
a plain ``make handoff`` would have started again from synthesis. The views were therefore made
with the two final stamps named old::

    make -o build/flow/stamps/top-final -o build/flow/stamps/tile-abstract handoff

No flow stage ran. The target copies the final database, GDS, netlist and SPEF of each level,
writes the top's LEF and its Liberty at slow, fast and typical (one session a corner, without
the driving cell), times each level and the flat die in ``func`` and ``shift`` at SS and FF
(``scripts/flow/handoff_timing.tcl``, which writes the SDC of each mode from its slow session),
and takes the power reports of ``scripts/checks/idle_power.sh``.

Flat sessions and memory
------------------------

The first attempt ran the timing sessions two at a time. The two functional flat sessions were
loaded together, and the kernel stopped the fast one for memory while other jobs held most of
the machine::

    Out of memory: Killed process 29190 (sta) total-vm:7299844kB, anon-rss:7064840kB

The target found no ``TIMING`` line in that session's log and would have failed on it. A flat
session takes 7.2 GB and about 11 minutes (measured alone, shift mode at FF). The flat sessions
now run one at a time, with the eight level sessions (about 1 GB and 45 s each) beside them.

Results
-------

The whole target took 45 min 22 s (67 min of processor time) on a machine shared with other
jobs, and wrote 677 MB. The power step ran the idle-power check again, 5.5 minutes of it.
Worst slack from ``build/handoff/timing.txt``, in ps:

.. list-table::
   :header-rows: 1

   * - Level
     - ``func`` setup SS
     - ``func`` setup FF
     - ``func`` hold SS
     - ``func`` hold FF
     - ``shift`` setup SS
     - ``shift`` hold FF
   * - ``anvil_tile``
     - +12.6
     - +62.4
     - +20.4
     - +6.7
     - +168.6
     - +6.7
   * - ``anvil``, tiles by their views
     - +4.4
     - +300.1
     - +18.8
     - +4.8
     - +791.5
     - +4.8
   * - Flat
     - -8.8 (TNS -9.2)
     - +289.2
     - +18.8
     - +4.8
     - +791.5
     - +4.8

The tile's figures equal its sign-off's (setup +12.6 ps, hold +6.7 ps), and the flat ones equal
the flat timing check's on the same layout. The top's own setup reads +4.4 ps against
sign-off's +3.64 ps, which extracts afresh. By group, the flat miss is in ``clk`` (-8.8 ps, into
``u_tile_7``) and ``axi_in`` (-0.5 ps, ``m_axi_rresp[0]`` into ``u_axi`` through hold
buffers), while the top's own run reads ``axi_in`` at +4.4 ps.

Power at TT, from ``build/handoff/power.txt``:

.. list-table::
   :header-rows: 1

   * - Part
     - Full load (mW)
     - Idle (mW)
   * - Eight tiles, standard cells
     - 198.07
     - 19.83
   * - Strip, standard cells
     - 9.70
     - 6.37
   * - SRAMs, typical-only views (estimate)
     - 21.0
     - 20.9

Idle standard-cell power is 12.61% of full load (limit 15%), as in top-r6's own check. The SRAM
figure hardly falls at idle, and we have not looked into why.

The timing script was seen to fail, with no ``TIMING`` line, on a checkout without a build
(``cannot read .../6_final.v`` for a level and for the flat run) and on an unknown corner.

The tile's written ``func`` SDC, read alone on the tile's netlist and SPEF at SS, gives the same
setup (+12.6 ps) and hold (+20.4 ps).

What was not checked: the views were not read back by a chip-level flow, the top's written SDC
files were not read back, and sign-off read none of them. The top's Liberty views were not
compared with its own timing.

Scan chains of the delivered macro (run scan-r11)
-------------------------------------------------

The integration notes gave each chain's length and polarity from top-r6, because the runs since
had recorded only the two lengths. Run scan-r11 rebuilt commit 364ff34 from an empty build
folder through the top's placement (``make top-place``, the stage hashes and thread counts of
that commit) and ran the scan check on the placed netlists of both levels::

    trace: chain 0 has 7862 flops, does not invert, clocked from clk then reg_clk through lockup scan_lockup, gated by scan_en
    trace: chain 3 has 7863 flops, inverts, clocked from clk, gated by scan_en
    trace: chain 7 has 7863 flops, inverts, clocked from clk, gated by scan_en
    trace: 62898 of 62898 flops on chains
    PASS scan_shift anvil chain 3: length 7863, inverting, 65 bits out after exactly 7863 cycles

Chains 0, 1, 2, 4, 5 and 6 hold 7,862 flops and do not invert, and chains 3 and 7 hold 7,863
and invert. The tile's four chains hold 1,759 (0 and 2, inverting) and 1,760 flops (1 and 3).
The chains are stitched at placement, and the later stages of tile-r10 and top-r11 only add,
resize or remove buffers and swap threshold voltages. The check was not run on the rebuilt final
netlist, since the rebuild stopped at placement. The two lengths equal those that the check saw
on top-r11's final netlist in clean-8.

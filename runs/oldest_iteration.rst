Hangs between PEs and the oldest-iteration escape (bench-e0 to bench-e2, size-e1 and size-e2)
=============================================================================================

Programs inside the program rule hung when PEs waited on each other's tables (design review,
D1). We added run ``test=exchange`` with the failing programs first, then changed the RTL so that
the oldest unretired iteration always has a way through (specification, section Oldest
iteration). Every bench run is ``signoff run signoff/anvil.toml --only design,bench``.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Passed
     - Failed
     - fires per cycle
   * - bench-e0
     - a189f69
     - 11 of 12 runs
     - ``exchange``: seven of its cases stop (below)
     - 12.235
   * - bench-e1
     - 9ffc724
     - 9 of 12 runs
     - ``matching``, ``own`` and ``credits``, whose cases assumed that the oldest iteration
       fills a table or holds a PE far behind its partner
     - 11.919
   * - bench-e2
     - 8f0123e
     - 12 of 12 runs, coverage 100% of lines and branches (run ci-e2)
     - none
     - 11.919

bench-e0 shows the hangs. Each case reads its counters back when RETIRED has stood still for
3,000 cycles::

    exchange_pair01 stopped: RETIRED 0 of 100, ISSUED 11 10 0 0, STATUS 0x3, ERRORS 0x0,
      tile STATUS/STALLS0/STALLS1 0:0x5/0/4085 1:0x3/4240/0 ...

Tiles 0 and 1 both show a table held full and a stall in every cycle. The partner case stopped at
6 of 120, the shared-buffer case at 0 of 120, and three of the six random programs at 0, 2 and
22 of 40. With W = 2 forced in copies of the case files every case completed and checked, which
confirms the expected data.

A first fix (tokens of the oldest iteration keep priority, one reserved place per buffer) was
reviewed on a cycle model of one tile before any RTL was written and broken in five ways, chiefly
that tokens outliving their iteration pile up in the reserved places and that a loop deadlocks
with one priority token in each element. The fix as built drains each iteration before it
retires, gives every PE an operand store for the oldest iteration, two queue places for its
results and a fourth buffer entry with its own credit on every link. Built alone, the drain and
the store did not help: bench runs on the way still stopped ``exchange_pair01`` at RETIRED 0,
because the oldest iteration's tokens still waited behind others in the FIFOs and queues. Only
with the lanes and the queue places did every case complete (bench-e1).

bench-e1's three failures were checks of the old behaviour. They were derived again from the new
rules (the full table is now filled with waiting TAGINC entries of a younger iteration, and the
blocked-input bound is taken against RETIRED + W), and every run passed. The re-derived
blocked-input check then passed on a bad switch whose local input ignores credit (PE 1 sends the
retire tokens, so it can never run more than W ahead of PE 0 on any switch). The case was
rebuilt: PE 0's results now feed a two-input slot whose other operand is a load held back 300
cycles, so PE 0 waits without credit for the whole hold, and PE 1 must write all 16 words of the
window meanwhile. bench-e2 has that case::

    real switch:  PE 1 of tile 2 wrote 16 of 16 words, tile 6 STALLS0 498 (at least 300)
    bad switch:   BENCH FAIL 93307.0 ns: PE 1 of tile 2 wrote 4 of 16 words beside a PE waiting for credit

A second review, of the fix as built, found two more cases. D2 (a TAGINC of a retired iteration
waiting in the store while the queues fill with tokens it holds up) was worked by hand. The
reviewer's program, three TAGINC slots in one PE at W = 2, 8 and 15, in two variants, completes
on 9ffc724 and on the fix alike, so no run shows the failure. The fix moves such a TAGINC into a
pending register of its slot. D3 (tokens left from a stopped run stop the next run's window) is
documented in the interface specification and not changed.

size-e1 is CI's tile flow to global placement on 9ffc724 with the side of the next line::

    [INFO FLW-0931] tile size: 8518.6 um2 of cells with scan flops, 8671.0 um2 at global placement,
      side 103.68 um, core utilization 84.1% (target 58% gives 125.28 um)
    FAIL utilization: 84.8% at global placement, target 58% within 1.5
    ...
    [INFO FLW-0931] tile size: 8518.6 um2 of cells with scan flops, 8695.5 um2 at global placement,
      side 125.28 um, core utilization 57.4% (target 58% gives 125.28 um)
    ok   utilization: 58.1% at global placement, target 58%

size-e2 is the same on 8f0123e, whose store also keeps a pending TAGINC per slot (design review,
D2). It has 9,257 flops, and CI's floorplan check failed again at the 125.28 um side::

    [INFO FLW-0931] tile size: 8843.8 um2 of cells with scan flops, 9020.7 um2 at global placement,
      side 125.28 um, core utilization 59.5% (target 58% gives 127.44 um)
    FAIL utilization: 60.8% at global placement, target 58% within 1.5

The side is now 127.44 um.

ci-e1 is ``.ci/run`` on 8f0123e in a fresh clone with an empty ``HOME``. Bench and coverage
pass at both levels, and so do the tile's mutants, the early runs, the views and the model and
case tests. It failed on the floorplan check above and on the top's mutants, 22 of 30 caught
against 26 (73.3%). Six of the eight survivors sit in the new logic: bits of the tags that a
table or operand store reports for the drain, a link buffer's shift with its oldest entry full
and the oldest credit of one link input. The bench reaches them but checks neither the drain
nor every link's oldest lane, so they are listed in ``signoff/pending`` until runs that do are
written.

After ci-e1 the side went to 127.44 um and the top's mutants were listed. On 8961f8e,
``make ci-floorplan`` passes (58.7% at global placement, four chains of 2,314 and 2,315 flops)
and ``make ci-bench-top`` ends SIGNOFF PARTIAL with bench and coverage passing and the mutants
open under their row (run ci-e2). Synthesis puts 540 um\ :sup:`2` in each PE's operand store, 500 in each output queue and 456 in
each own queue (size-e1). Not run: the layout of either level, timing of any
kind on this RTL, mutants and gate-level simulation (CI runs the mutants).

Mutants after the held-token probes
-----------------------------------

The survivors of ci-e1 in the drain were answered with probes in run ``test=window``: each of
the 16 PEs in turn keeps one token (a lone operand in its table or operand store, a TAGINC
through its pending register, leftover TAGINC entries of a stopped run), and RETIRED, STATUS[1]
and ERRORS are read once the rest has finished. Run mut-main is
``signoff run signoff/anvil.toml --only design,bench,coverage,mutants`` on f6ab189, and mut-tile
the same for the tile:

.. list-table::
   :header-rows: 1

   * - Level
     - Before (ci-e1)
     - After
     - Control
   * - Top
     - 22 of 30
     - 25 of 30 (mut-main)
     - 15 of 20
   * - Tile
     - 26 of 30
     - 26 of 30 (mut-tile)
     - 15 of 20

The top stays short of 26. Its five survivors were taken to ``make check-mutant-proof``: the
register bridge's idle test, tile 3's east link input buffer and tile 7's east output arbiter
change no compared output (the last two under the top's ties: no push, no request). A memory
unit's table clock-gate enable held open did not finish in 30 minutes, because the miter holds
both reorder-buffer copies, and a tile's read-gate enable held open fails the tile-control miter,
since the raw ``cfg_rdata`` keeps its power-up value through reset while ``cfg_rvld`` is low.
The window run now simulates 237 us (65 before), all top runs 1,484 us.

First layout of the new RTL
---------------------------

Build clean-9 started ``make -j 4 -k signoff`` from an empty build folder on cbfbf53. The tile's
tree repair stalled at -87 ps after 1,400 passes. A session on its placement (3_place.odb, SS,
ideal clocks) showed 311 endpoints failing from the ``iter_oldest`` port (580 ps budget) through
the PE input buffer's tag compare into its entries, worst -37.2 ps. The PE handed the port
straight to its input buffer and both queues, while the match table and the switch used the
registered copy that the specification describes. From 89f4f41 every unit of the PE uses that
copy, and the five LVT credit registers take SLVT (``e_out_crd`` left at 138.7 ps against
118 ps). The bench passes at both levels with 11.919 fires per cycle. The build was started
again from an empty folder.

With that change the tile's placement met timing (+0.49 ps after repair). After the tree the
repair stopped at -31.8 ps on 708 endpoints. A session on 4_cts.odb with the source SDC and
propagated clocks reads -20.2 ps::

    s_in_crd (in)                              input external delay 230.00, from the mean 429.46
    u_switch/g_output[4].u_arbiter/_56_/Y      1043.70
    u_pe1/u_output_queue/out_byp_q/D           1406.68
    u_pe1/u_output_queue/out_byp_q/CLK         1443.05 (376 ps, 53 ps before the mean)
    slack                                      -20.23

The input credit goes through the switch's grants into the output queue, whose gated clock
arrives 53 ps before the register that the budgets count from. The flow's global-route repair
then ran 2,200 passes in 40 minutes at -34 ps on 1,485 endpoints and was stopped. The tile now
skips that repair, and its ECO repairs setup and hold on the extracted routed wires.

The top's placement was timed the same way on the tree views of this tile (SS, ideal clocks):
worst -101.3 ps, and every other failing path starts at the window's ``u_control/oldest``
register:

.. list-table::
   :header-rows: 1

   * - Start
     - End
     - Endpoints
     - Worst (ps)
   * - ``u_control/oldest``
     - edge-port receive buffers (``entry_tok``, ``entry_ext``, ``filled``)
     - 262
     - -55.2
   * - ``u_control/oldest``
     - memory units (``has_addr``, ``has_data``, ``single``, ``loads_done`` and others)
     - 250
     - -56.9
   * - ``scan_in``
     - ``u_tile_7`` (false path in the mode, not set in that session)
     - 1
     - -101.3

The oldest tag crosses the strip (about 170 ps of buffers to column 3), is compared with the
head of each edge port's receive buffer and the feeder and load sources, decides what a memory
unit accepts and comes back into the port's buffer. The edge port compares with the current tag
on purpose, because a feeder may send a token of R + 16 in the cycle after R retires. The top's
tree repair stalled at -84 ps on ``g_column[3].u_port/u_receive/entry_tok[0][79]`` and the run
was stopped there. Open: a copy of the oldest tag in each edge port that is loaded with the
window's next value, so that it equals the window's tag in every cycle and the compare starts
at a local register. That is an RTL change of the top, with a bench run and an assertion that
the copies equal the tag.

With the edge ports' own copy (47feeab) the top was placed again on the same tile views. Its
placement repair started at -321.1 ps on 1,183 endpoints (u_mem_0 ``in_data``) and ended with
three endpoints open, all on the scan inputs of tiles, which the flow leaves timed so that shift
paths get repaired and which the functional mode holds false::

    final |  17 |  474 |  43 |  13 |  40 | +0.0% | -117.324 | -181.2 | -181.2 | 3 | u_tile_7/scan_in[0]

No path from the oldest tag fails there any more. The top's tree repair then stood at -32.0 ps
after 810 passes on ``u_tile_7/iter_oldest[2]``, the broadcast into the farthest tile against the
tile's 580 ps budget, and was stopped to give the tile's routing the machine. The window inputs'
budget dates from a tile whose admission and classification read the port directly; every unit
now registers it first, so the budget can be derived again. The top was not routed in this
build.

The tile's detailed route (8 threads, beside CI and the top's tree) went from 30,646 violations
after its first pass to 5,185 and 4,357, most of them end-of-line keep-outs on M2, at about
30 minutes a pass.

.. image:: anvil_tile_cts_clean9.png

The tile after its tree in clean-9 (``scripts/flow/layout_dump.tcl`` on 4_cts.odb and
``scripts/flow/layout_picture.py``): PE 0 in red and pink on the left, PE 1 in blue, the switch
in green, the execute stages in orange (PE 0) and light blue (PE 1), flops darker. PE 0's
execute stage sits in the bottom right corner, away from its matching table in the bottom left,
and the switch is drawn out to the west and east edges. Paths from PE 0's table into its
execute operands (``u_pe0/u_execute/op_b``) are among those that the tree left failing; the
floorplan was not changed for it in this build.

The tile's detailed route ended with no violations after its fifth pass (190 after the fourth).
Extracted, the routed tile read setup -85.67 ps and hold -4.77 ps at the start of its ECO
(``ECO before`` in 5_4_eco.log), with slew misses on output-queue pins up to 338.6 ps against
320 ps. The ECO's setup repair (977 s) ended at -11.1 ps on four endpoints (total -16.8 ps), worst at
``u_pe1/u_output_queue/out_byp_q`` again, and its hold repair at +10.7 ps with two buffers,
short of the 15 ps margin (RSZ-0064). Both figures are on extracted wires with estimates for the
1,788 changed nets, which the ECO then routed again; the routed result was not in when this
record was written.

ci-e3 is ``.ci/run`` on 3cb15f1 in a fresh clone with an empty ``HOME``, beside the tile's
detailed route. It passed in 34 min 32 s: bench and coverage at both levels, the tile's mutants
(26 of 30, 15 of 20), the top's mutants open under their row, all five mutant proofs, the
floorplan check (57.6% at the size script, 127.44 um), the early runs and the views.

The tile's ECO in clean-9 was run once more from the routed database (5_route_drt.odb) and
repaired to the same figures (-11.128 ps on four endpoints, hold +10.715 ps, 1,788 nets). Its
route was stopped after 20 minutes of the first pass (17,749 violations at 80%), because the
RTL below changes the tile and the machine went to its new build. clean-9 has no routed ECO.

Same-cycle pick from the operand store
--------------------------------------

A token of the oldest iteration that finds no table entry goes to its PE's operand store. The
store took its ready slots from registered state only, so such a token was picked in the cycle
after it was written, while a token allocated in the table is picked in the cycle it arrives.
Every step of the oldest iteration through the store therefore took h = 10 cycles instead of 9.
The new group ``steps`` of run ``test=own`` shows it: two chains of one-input ADD slots in the
PEs of tile 0 end in a store to each PE's memory unit, PE 1's chain is cut from seven slots to
one, and the AW of unit 1 must move six steps of 9 cycles against that of unit 0.

.. list-table::
   :header-rows: 1

   * - Variant
     - Before (bf2db37 with the new group)
     - After (2101fa6, bench-e3)
   * - one word, W = 16, iteration 0 runs the chains
     - 60 cycles, BENCH FAIL
     - 54
   * - STEER at W = 3, iteration 1 runs the chains (table)
     - 54
     - 54
   * - STEER at W = 3, iteration 0 runs the chains (store)
     - 60 cycles, BENCH FAIL
     - 54

From 29a378e a token on the bypass or switch port that completes its slot in the store is
offered at once and ranks with the fresh table entries of its port. A slot held in the store
still goes ahead of every table entry, so the oldest iteration keeps its drain, and a token that
is not picked stays in its place and is ready from the next cycle. The switch token may complete
a slot whose other operand the bypass token writes in the same cycle, since both carry the
oldest tag. Bench-e3 is ``signoff run signoff/anvil.toml --only design,bench`` on 2101fa6: all
twelve runs pass, with 11.921 fires per cycle (11.919 before).

That first form chose the store's pick after the table's compare and read the operands through
the store's own pick AND-OR behind that choice. Its synthesis grew the tile from 8,773.1 to
8,923.8 um2, and a session on its detailed placement (3_5_place_dp.odb, SS, ideal clocks) read
-396.3 ps where the earlier RTL's placement repair had started at -206.7 ps::

    u_pe1/u_output_queue/out_byp_q/QN                       74.9
    u_pe0/u_match_table/_11256_/Y (partner compare done)   477.9
    u_pe0/u_match_table/u_store/_12511_/Y (store room)     711.0
    u_pe0/u_match_table/u_store/place9294/Y (fanout 19)    862.9
    u_pe0/u_match_table/u_store/_12577_/Y (pick AND-OR)    963.6
    u_pe0/u_execute/op_b[8]/D                             1407.0   slack -396.3

In cc7d2b7 the store decides, before the PE knows where a token goes, whether the token would
complete its slot and may go (``byp_fires``, ``sw_fires``, ``sw_fires_with_byp``). The PE ANDs
that with the token's own store decision and takes the operands in its issue AND-OR, as for a
fresh table entry, and held slots keep their registered pick path. That form read the held
operand of each port's slot through a mux of its own, and the tile's synthesis came to
9,172.0 um2, which would have taken the tile past its utilization bound. In 4d5643a the store's
held-pick AND-OR reads, while no held slot is ready, the slot that the bypass token completes
or else the one that the switch token completes, with the select decided as early as the fire
decision. The switch token completes a slot with a held operand only while the bypass token
does not claim that read, and otherwise it is picked from the next cycle. Two assertions
(``fired_when_written``, ``fired_after_held``) hold the new picks to the token's write and
behind a held slot.

.. list-table::
   :header-rows: 1

   * - RTL
     - Tile synthesis (um2)
     - Operand stores (um2)
     - Bench
   * - 89f4f41 (clean-9)
     - 8,773.1
     - 725.1, 736.7
     - bench-e2; steps 60 cycles on bf2db37
   * - 29a378e (pick AND-OR behind the choice)
     - 8,923.8
     - not read
     - bench-e3, steps 54
   * - cc7d2b7 (own operand muxes)
     - 9,172.0
     - 913.2, 906.8
     - pass, steps 54
   * - 4d5643a (shared AND-OR, early select)
     - 8,828.3
     - 730.9, 780.7
     - bench-e4, steps 54, 11.921 fires per cycle

Bench-e4 is ``signoff run signoff/anvil.toml --only design,bench`` on 4d5643a. The synthesis
figures are the flow's own reports (synth_stat.txt) of clean-10's tile.

Slew at the tile pins
---------------------

The tile's timing views give its input pins no slew limit, and the top's SDC set none, so the
top's placement repair left long wires into tile pins. A session on the placement of clean-9
(SS, placement parasitics) found 150 tile input pins over 320 ps, the worst ``test_mode`` of
tile 7 at 2,128 ps. The path that held the top's tree repair at -32 ps was one of them::

    place13971/Y (BUFx5_ASAP7_75t_L)            177.4   378.7
    u_tile_7/iter_oldest[2] (anvil_tile)  808.4   268.4   647.1

The buffer stood in the row channel at x = 261.6 um and drove tile 6's pin and tile 7's pin at
x = 522.1 um through 260 um of unbuffered wire. From c618577 the top's SDC sets a slew limit of
320 ps on the design, the cells' own Liberty default. On the next placement no tile pin was
over 285.4 ps. That top run's tree repair (still on the views of clean-9's tile) started at
-127.5 ps on a collector's entry gate, against -177.3 ps before, and then stood at -35.9 ps on
the edge ports' receive buffers (``g_column[3].u_port/u_receive/entry_tok``) and later at
-35.1 ps on ``u_cfg/access_rdata[25]`` after 1,540 passes, 1,168 endpoints failing. It was
stopped there, since the top is to be placed again on the views of the new tile. The repair
log's worst endpoint moved among the edge ports' receive buffers, the memory units'
``loads_done`` and the configuration bus's read data; the paths themselves were not read.

Build clean-10
--------------

Build clean-10 is the tile's flow on 4d5643a in the same build folder (``make tile-views-cts
tile-abstract``, 8 threads). The size step reported 8,890.9 um2 of cells with scan flops,
9,090.6 um2 at global placement and 57.9% on the 127.44 um side. The placement repair started
at -261.4 ps on ``u_pe0/u_output_queue/byp_out_tok`` (1,636 endpoints) and ended at +0.118 ps
with none failing. The tree's repair started at -90.3 ps on the gating check of the switch's
L-port clock gate (``u_switch/g_output[4].u_gate/u_icg/ENA``, 1,802 endpoints) and ended after
2,500 passes at -38.2 ps on 772 endpoints (total -319.7 ps), worst again at
``u_pe1/u_output_queue/out_byp_q``, with hold at +15.0 ps. clean-9's tile had ended its tree at
-31.8 ps on 708 endpoints. Global routing had no overflow (550,552 um of wire). The detailed
route was running when this was written.

.. image:: anvil_tile_place_clean10.png

The tile's placement in clean-10 (3_place.odb, colours as above): PE 0's execute stage (orange)
now lies between PE 0's table and the switch, and PE 1's (light blue) along the east edge.

The top was then synthesized and placed on the views of clean-10's tile after its tree
(``make top-place``, 4 threads, with the slew limit). Its placement repair started at -228.9 ps
on ``u_mem_1/in_data`` (1,174 endpoints) and ended with the same three scan-input endpoints open
as before (worst ``u_tile_7/scan_in[0]`` at -120.8 ps, which the flow times for shift and the
functional mode holds false), and its hold repair at +0.002 ps. The top's tree was not built in
this session.

Mutants of this RTL
-------------------

Runs mut-tile-s29b and mut-main-s29b are ``signoff run signoff/<level>.toml --only
design,bench,coverage,mutants -j 4`` on 94d2fc9. The RTL changes of the same-cycle pick moved
the tile's draw, and on 4d5643a with the earlier testbench the tile read 25 of 30 (mut-tile-s29).
Two of its survivors were answered in run ``test=window``: the lone-half probes took the same
four tags in every PE, so no probe held tag 3, and no probe left a TAGINC waiting in the operand
store while its iteration was the oldest. The probes' tags now change from tile to tile, and a
burst probe leaves such a TAGINC in the slot of the tile's number.

.. list-table::
   :header-rows: 1

   * - Level
     - Before (mut-tile-s29, mut-main-s29)
     - After (mut-tile-s29b, mut-main-s29b)
     - Control
   * - Tile
     - 25 of 30
     - 27 of 30
     - 16 of 20
   * - Top
     - 25 of 30
     - 25 of 30
     - 15 of 20

The top's survivors are the same five as in mut-main. The read-gate survivor is now proved: the
tile-control miter compares what the configuration bus reads (``cfg_rvld`` AND ``cfg_rdata``)
instead of the raw data, and passes from an arbitrary start. The memory unit's survivor is its
table clock gate held open. A miter of two units whose reorder-buffer reads are tied to one open
value, with every store port compared, ran ABC's PDR to frame 30 in 30 minutes without an
answer, and was not added. A testbench probe written for it (a core reset while the unit holds
half a store) catches a different weakness instead, the gate without its reset term, which
left STATUS at 0x6 against 0x4 on a patched copy; it stays in run ``test=reset_core``. Trying
the command's own proofs with ``patience = 10`` changed nothing: it does not try survivors on a
design of this size.

ci-e5 is ``.ci/run`` on 9206258 in a fresh clone with an empty ``HOME``, beside the tile's
detailed route and the top's placement. It passed in 35 min 7 s: bench and coverage at both
levels, the tile's mutants (27 of 30, 16 of 20), the top's mutants open under their row, all six
mutant proofs, the floorplan check (59.0% at global placement, 127.44 um, four chains of 2,314
and 2,315 flops), the early runs and the views.

Proof of the memory unit's table gate
-------------------------------------

The last unproved survivor of mut-main-s29b holds the enable of memory unit 1's table clock
gate open, so the entry flags and the read FIFO see every clock edge. The earlier miter kept
both units and their reorder-buffer store and did not finish in 30 minutes. The new miter
(``tests/formal/mem_unit_miter.sv``) holds one unit and its mutant on the same free inputs,
replaces the store by one free read word shared by both copies, and compares the store's ports
as well as every register and output. Equal ports keep two stores that start equal equal, so
the cut only widens what the proof covers.

The proof needs no reachable-state fact. With the enable low, the reset is high and no request,
run start, issue or outstanding read is present, so every register behind the gate has its input
equal to its output. k-induction at depth 3 closes the proof:

.. list-table::
   :header-rows: 1

   * - Patch
     - Result
     - Time
   * - ``table_enable_held`` (enable held high)
     - pass, successful proof by k-induction
     - 32 s
   * - enable held low (by hand, not kept)
     - fail at step 1: in reset the original clears ``has_addr`` and ``busy`` falls, the
       mutant keeps its table
     - 1.4 s
   * - ``in_vld`` dropped from the enable (by hand, not kept)
     - fail at step 1
     - 3.3 s

The miter starts both copies from one arbitrary state rather than from reset, so a mutant that is
harmless only from reset would fail it, but it cannot pass one that changes an output. The unit's
own assertions hold only from reset and are removed in the proof script. ``make
check-mutant-proof`` now runs seven proofs, which covers all five survivors of the top.

Build clean-11
--------------

Clean-11 started from an empty build folder on 4ec0bfc (the RTL, constraints and flow of
4d5643a). The tile repeated clean-10 stage for stage: size step 8,890.9 um2 (57.9%), placement
repair from -261.4 to +0.118 ps, tree repair from -90.3 to -38.2 ps on 772 endpoints with hold
at +15.0 ps, and global route without overflow (550,552 um). Detailed routing then ended with no
violation in 55 minutes at 8 threads. On the extracted wires the ECO started at -65.1 ps, its
repair reached -28.8 ps on its estimates, and after its own route the tile read -43.9 ps with hold
at +9.4 ps. The tile's sign-off run on the final views (``signoff run
signoff/anvil_tile.toml``) fails three items::

    fail setup/func/SS: -0.037417 ns (at least 0), u_pe0/u_output_queue/byp_out_tok[9]$_DFFE_PP_/QN to u_pe1/u_match_table/a_q[1][26]$_DFFE_PP_/D; 385 of 18555 endpoints miss
    fail output_setup/func/SS: -0.00888 ns (at least 0), u_switch/w_out_old_crd$_SDFF_PN0_/QN to w_out_old_crd; 5 of 250 endpoints miss
    fail slew/func/SS: 105 pins over; worst u_switch/_4315_/B1 0.3498 ns (at most 0.32)

The second is the widened credit budget (credits out by 150 ps), which the oldest-iteration
credits miss by 8.9 ps. The link inputs' hold budgets pass. The routed tile is in
``runs/anvil_tile_route_clean11.png``.

The top was placed on the tile's views after the tree as in clean-10, with the same result.
Its tree repair ended at -33.6 ps on 526 endpoints and its hold repair at -59.8 ps at FF (the
register bridge's ``access_vld`` scan input, and the AXI read-data inputs near -36 ps), and global
routing stopped with 15 overflows (GRT-0116) in seven cells of the strip at x = 338.6 to 351.7
um, y = 4.0 to 53.6 um, beside bank 2 (``runs/anvil_cts_clean11.png``). A session on the top's
tree showed the setup paths as chains across the strip::

    u_control/oldest[2]/QN             721.6   run control's oldest tag
    u_feeder_3/_2167_/Y               1064.5   feeder 3's admission
    g_column[3].u_port/_432_/Y        1191.1   edge port 3's merge
    u_mem_0/_9037_/Y ... _9048_/Y     1589.5   eight OR gates of the counter's carry
    u_mem_0/loads_done[31]/D          1640.6   slack -35.3

    g_column[3].u_port/oldest_copy[1] 696.3    port 3's oldest-tag copy
    g_column[3].u_port/_706_/Y        1008.4   port 3's request (AND5, long wire)
    u_mem_1/_6073_/Y                  1213.3   memory unit 1's request arbiter
    g_column[0].u_port/u_receive/...  1618.1   port 0's receive buffer, slack -33 ps

Synthesis had folded the late return ready (``ret_rdy``) into the memory unit's counters and
done pointer, and another column's request into the arbiter's ready. In b5917c9 the memory unit
computes every next state that depends on ``ret_rdy`` for both of its values and selects them in
a level of hierarchy of its own (``anvil_late_select``), the arbiter's ready takes the requests
last, the edge port's pop gates each late ready by its own valid, and the run control's read
data is registered once (it is read only at ``access_done``). All bench runs give the same log as
before apart from run times (bench-e5), the memory unit and the edge port proved equivalent to
the earlier RTL by Yosys (``equiv_simple``, registers matched by name), and the configuration bus
by induction under one access at a time. The top's tree repair on the same tile views then ended
at +10.0 ps with no failing endpoint (clean-11b, against -33.6 ps). Its hold repair still ended
at -40.1 ps at FF on the AXI read-data inputs (``u_axi/u0_r_data``), which clean-11 had left at
about -36 ps; the paths were not read further, and clean-11b was not routed.

The tile's worst paths run from a link credit input through the switch's grant into the output
queue, as in clean-9 and clean-10. After the grant the queue spent about 360 ps in 8 to 13 cells.
In the next commit both queues compute the next state of every register that the handshake
loads for the token taken and not taken, and the late ready selects between them at the last
level. On a tile placement at 4 threads (run place-t1, ``make tile-place TILE_CORES=4``) the placement repair
started at -111.4 ps on 1,283 endpoints instead of -261.4 ps on 1,636, and ended at +0.107 ps;
the tile's synthesis grew from 8,828.3 to 8,901.9 um2 (8,952.4 um2 with scan flops, 58.3%). The
window inputs into ``admit_q`` (-34 ps after the tree) are unchanged, since two restructurings of
the admission decode made them worse. Neither repair has been through a tree or a route at the
tile, so the tile's -37.4 ps and the top's routing are open.

Survivors of ci-e8
------------------

CI run ci-e8 (``.ci/run`` on 986a634 in a fresh clone with an empty ``HOME``) passed in 42 min
beside the tile's placement. Its mutant items left 13 survivors: three of the tile's full draw
and four of its control draw (27 of 30, 16 of 20), and six of the top's control draw (14 of 20;
the top's five survivors of the full draw are those of mut-main-s29b, each proved harmless).
Each was switched on by hand in a copy of the RTL with a run-time plus-argument, in all eight
tiles and in tile 0 alone, and each passed the earlier bench. The command simulates mutants
without the RTL's assertions, so mutant 7 (below) survived although it fires the switch's
``pe0_old_credit_overflow`` assertion in every run with assertions compiled in. The copies were
therefore run without assertions too, and every new check fails through the testbench's own
comparison.

.. list-table::
   :header-rows: 1

   * - Draw
     - Mutation
     - Answer
     - Message on the mutant
   * - tile 6
     - PE 0's own queue ``holds`` bit 0 stuck at 0
     - probe in ``test=window``: a token of iteration 0 takes seven own steps into a lone half while the retire token is already in
     - RETIRED is 1, expected 0 with the array busy
   * - tile 7
     - PE 0's input buffer ``in_old_crd`` stuck at 1
     - case ``matching_present``: four more tokens of iteration 0 queue behind the waiting one, and PE 0 must fire six times
     - fire count stuck at 5, waiting for 6
   * - tile 31
     - ``admit[1]`` stuck at 1 in the pending TAGINC's ready
     - probe in ``test=window``: eight TAGINCs of iteration 1 stay in the operand store across a stop, and the next run must not fire them
     - the PE fired 8 times, expected 0
   * - tile 99
     - ``byp_fresh_eligible`` stuck at 0
     - group ``steps`` of ``test=own`` also times PE 0's chain
     - six steps in PE 0 took 60 cycles, expected 54
   * - tile 102
     - PE 1's stored ``b_q`` loaded from the bypass in every cycle
     - case ``matching_store`` in ``test=matching``: operand B waits in the store and A comes later over the bypass
     - wrong sum in the collector
   * - tile 104
     - the switch's ``local_vld[1]`` stuck at 0 when neither PE may send
     - proof ``local_pick_passed_over`` (``tests/formal/switch_miter.sby``): with no PE allowed to send there is no request, pop or gate change
     - proof passes by k-induction in about 4.5 min, and fails on a patch to the eligible branch
   * - tile 107
     - ``cfg_rvld`` set during reset
     - the existing proof ``read_valid_held`` covers the same change
     - proof passes
   * - top 90
     - ``sw_slot == s`` stuck at 1 in tile 0 PE 1's ``sw_b_on``
     - case ``matching_store``
     - the iteration never retires (RETIRED stuck at 0, expected 3)
   * - top 95
     - tile 6's south input ``pop`` inverted in ``crd_old_out``
     - case ``credits_old`` in ``test=credits``: both operands cross tile 2's north link while ARREADY is held low until the stream fills every buffer, so operand B must take the oldest iteration's places
     - RETIRED stuck at 0, expected 24
   * - top 98
     - tile 6's south input ``old_late_match`` stuck at 0
     - case ``credits_old``
     - as for 95
   * - top 104
     - collector 3's ``held_high`` cleared at a run start
     - the existing proof ``held_high_run_start``
     - proof passes
   * - top 105
     - feeder 3's ``read_ptr[1]`` stuck at 0 in the increment
     - proof ``read_ptr_high_bit`` (``tests/formal/feeder_miter.sby``, from reset): the pointer wraps at 2, so the increment never sees bit 1 set
     - proof passes in about 4 min, and fails on a patch to the low bit
   * - top 109
     - tile 3 PE 1's ``sw_b_on[1]`` inverted in the ``tag_q`` update
     - case ``matching_store`` in tile 3
     - RETIRED stuck at 2, expected 3

Two answers are narrower than their mutation could be. The ``matching_store`` case reads a stored
operand B only in slots 1 and 2, so mutant 102 applied to another single slot is not caught (slot
5 was tried). The own-chain probe keeps one result in the own queue at a time, so mutant 6 on a
place other than place 0 alone would pass it. Both benches pass on the RTL with the new checks, at
11.921 fires per cycle, and the simulated time of all runs grew from 1,529 to 1,553 us. ``make
check-mutant-proof`` runs nine proofs (18 min 12 s on the loaded machine).

CI run ci-e9 (``.ci/run`` on 2a81b00, fresh clone, empty ``HOME``) passed in 50 min 49 s with
the command's own mutant items on the new testbench:

.. list-table::
   :header-rows: 1

   * - Level
     - ci-e8
     - ci-e9
     - Survivors in ci-e9
   * - Tile, full draw
     - 27 of 30
     - 29 of 30
     - 6 (own queue ``holds`` bit 0)
   * - Tile, control
     - 16 of 20
     - 17 of 20
     - 102 (``b_q``), 104 and 107 (both proved)
   * - Top, full draw
     - 25 of 30
     - 25 of 30
     - the five proved survivors
   * - Top, control
     - 14 of 20
     - 18 of 20
     - 104 and 105 (both proved)

Mutants 6 and 102 survive the command as the two narrow answers above predicted, so their
checks still need widening: a probe that holds results in every own-queue place, and a stored
operand B read in every slot.

Build clean-12
--------------

Clean-12 started from an empty build folder on 986a634 (RTL of fb9fea4 and b5917c9); the tile's
ECO script is that of 4b606d8 (slew repaired with a 20% margin, and again after hold). The tile
repeated place-t1's placement exactly at 8 threads: size step 8,952.4 um2 (58.3% of the 127.44
um side), placement repair from -111.4 to +0.107 ps. The output and own queues' repair held
after the tree as well:

.. list-table::
   :header-rows: 1

   * - Tile stage
     - clean-11 (4d5643a)
     - clean-12 (fb9fea4)
   * - Tree repair, setup
     - -90.3 to -38.2 ps, 772 endpoints
     - -84.9 to -10.4 ps, 106 endpoints
   * - Tree repair, hold
     - +15.0 ps
     - -61.5 ps on 6,089 endpoints (15 ps margin) to -12.8 ps on one, 621 buffers, +5.7% area
   * - Global route
     - no overflow, 550,552 um
     - no overflow, 546,024 um
   * - Detailed route
     - no violation, 55 min
     - no violation, 1 h 53 min (32,212, 5,324, 4,100 and 162 violations after the first four passes)
   * - Extracted, before the ECO
     - -65.1 ps
     - -87.8 ps, hold -18.8 ps, slew up to 341 ps in ``u_pe1/u_input_buffer``

A session on the tree's database with the committed SDC and placement estimates read setup
-23.9 ps and one hold miss, the scan hop ``u_pe0/slot_q[434]`` to ``reset_n/SI`` at -12.9 ps at
FF, whose capture flop hangs 14 ps of wire from its leaf. The credit outputs had 15.2 ps
(``w_out_old_crd``) to 27.7 ps against the 150 ps budget, and the port registers were at most
35.9 ps from the mean arrival of 418.3 ps. The tile's tree is in
``runs/anvil_tile_cts_clean12.png``.

On the extracted wires the worst path runs from PE 0's bypass token through PE 1's table into
its input buffer, where one buffer (``place7964``, BUFx24) drives 120 loads and its routed wire
takes 219 ps to the farthest::

    u_pe0/u_output_queue/byp_out_tok[1]   459.3
    u_pe1/u_match_table/place9432/Y       685.5   21 loads, 132 ps slew
    u_pe1/u_input_buffer/place7964/Y     1186.2   120 loads
    u_pe1/u_input_buffer/_3177_/Y        1405.2
    u_pe1/u_input_buffer/entry_q[1][35]  1438.1   slack -87.8

The ECO's slew repair buffered five nets, and its setup repair took the 952 failing endpoints
from -87.8 ps to -20.4 ps in its first 30 moves and ended at -10.9 ps on 81 endpoints (worst
``u_switch/g_input[1].u_buffer/entry_tok[0][51]``), on its estimates. Hold repair took
``reset_n/SI`` from -18.8 ps to the 15 ps margin with 243 buffers, and the second slew repair
buffered one more net. The ECO then started its detailed route of every signal wire.

The top was synthesized and placed on the views of this tile's tree. Placement repair left the
two scan inputs of tile 7 open (-112.0 ps, held false in the functional mode) with hold at +0.022
ps. A global route of the placed top alone (no tree; 30 rounds allowed, the flow's layer
adjustments) ended without overflow after 18 extra rounds, 690,276 um, so the strip beside bank 2
(``runs/anvil_place_clean12.png``) is tight but was not over capacity before the tree. The tree
changed against clean-11b on the same strip RTL:

.. list-table::
   :header-rows: 1

   * - Top tree
     - clean-11b (clean-11's tile views)
     - clean-12 (clean-12's tile views)
   * - Setup repair
     - +10.0 ps
     - -273.6 to -16.5 ps, 5 endpoints (``g_column[3].u_port/u_token_gate`` enable)
   * - Hold repair
     - -40.1 ps at FF (AXI read data)
     - -93.5 ps on 6,062 endpoints to -80.3 ps (``u_bridge/u_core/access_vld`` scan input)
   * - Mean insertion (flow's estimate)
     - not read
     - 627.9 ps (strip 625.0 ps behind two delay buffers, tiles 628.2 ps), against 595 +- 30 ps

The tile's own mean arrival at its registers is 418.3 ps at SS on this tree. The top's first
estimate put the tiles' registers at 664.0 ps and the strip's at 558.7 ps, and after balancing
the strip sat at 625.0 ps and the tiles at 628.2 ps, just over the 625 ps that the
specification's insertion target allows. The flat clock check was not run on this layout.

A session on the top's tree (placement estimates, both corners) read setup -17.6 ps and hold
-77.3 ps. Both misses follow from the later tile clock. The strip's register leaves are delayed
by balance buffers to meet the tiles, so the run control's ``oldest[2]`` launches at 620.8 ps,
while edge port 3's token gate, whose clock is taken ahead of those buffers, closes early; the
path through feeder 3's admission compare (about 450 ps of logic) then misses by 17.6 ps. The
hold misses are the register bridge's ``access_vld`` scan input, whose flop hangs 40.7 ps of
wire (123 ps slew) from its leaf and is clocked at 432.7 ps at FF against 325.5 ps for the
collector entry that shifts into it, and the AXI read-data inputs at about -52 ps, which the
tree's hold repair did not buffer (the routed top's ECO repairs hold on these inputs, as on
top-r11). The next build should shorten the tile's tree, whose ungated branch carries six
BUFx24 delay buffers (about 220 ps at SS) to match the gated branches, before the top is
balanced to it.

The top's global route after the tree ended without overflow after 26 extra rounds (754,491
um). On its wires the flow's bounded setup repair started at -189.5 ps on 1,062 endpoints, worst
the configuration bus's registered read data (``u_cfg/access_rdata[4]``), and still stood at
-120.5 ps after 280 moves, when the build stopped; those paths were not read further. Detailed
routing of the top was not started.

Build clean-13: the tile's sign-off misses of d0ef596
------------------------------------------------------

``make signoff`` on d0ef596 failed the tile on items that the pending list does not cover: slew
over the 0.32 ns limit (47 pins at SS, worst ``u_switch/_2694_/D`` at 0.3349 ns on the switch's
grant ``grant[15]``; 24 at FF, worst ``u_pe1/u_input_buffer/_3705_/A`` at 0.3438 ns on a 120-load
select), setup -16.5 ps at SS (``u_pe1/admit_q[8]`` to ``u_pe1/u_execute/op_b[15]``), the
credit output ``w_out_old_crd`` at -2.3 ps, and the record's bench, cell-area and core-area
figures, which were still those of the previous RTL.

Clean-13 started from an empty build folder on b56b4ce's RTL and constraints (those of
d0ef596) with the flow of bfbcc90 and 77671e7. Synthesis and placement repeat clean-12 exactly
(placement repair from -111.4 to +0.107 ps).

Slew
~~~~

On this placement the flow's ``repair_design`` (``3_4_place_resized``) reported no net to repair,
while the report written right after it listed 49 pins over the limit, all on the switch's grant
``grant[12]`` (48 loads behind an AO32x1, 383 ps at SS on the flow's own estimates). The resizer
judges a net by its driver's slew on the lumped load and passes such nets, and the ECO's
``repair_design`` left the same kind on the routed wires. ``scripts/flow/load_split.tcl`` now
splits every net of more than 8 loads with a load over 240 ps into location groups of at most 12
loads, each behind a BUFx6f: after the tree (5 nets, 22 buffers; the tree's own upsizing had
taken ``grant[12]`` under the target) and in the ECO on the extracted wires (17 nets, 128
buffers; 58 pins had been over the limit, worst 354.8 ps on PE 1's 120-load select).

The tile stages
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Stage
     - clean-13
   * - Tree repair, setup
     - -84.9 to -0.21 ps, 3 endpoints (``w_out_old_crd``)
   * - Tree repair, hold
     - -61.5 ps on 5,972 endpoints, ended 24.7 ps short of the 15 ps margin on one credit counter;
       +5.7% area
   * - Global route
     - no overflow, 546,135 um; the flow's report read setup -38.4 ps and hold -25.1 ps
   * - Detailed route (14 threads)
     - no violation in 35 minutes (31,651 violations after the first pass)
   * - ECO, extracted before
     - setup -76.5 ps, hold -23.8 ps, 58 pins over the slew limit
   * - ECO, repairs on its estimates
     - setup +10.0 ps on every endpoint, hold 3 buffers, 1,195 nets changed
   * - ECO, after its full route
     - no violation (31,711, 5,328, 4,275, 155, 9, 0); setup -33.6 ps, hold -3.5 ps, no pin over
       the slew limit; port registers at most 44.9 ps from the mean of 398.0 ps
   * - ECO, threshold-voltage swaps
     - 158 cells, setup +8.2 ps; no driver left to swap for slew

The ECO's final database read, in a sign-off run of three checks (run sq-13a: ``signoff run
signoff/anvil_tile.toml --only slack,electrical,clocks``), electrical 13 of 13 and clocks 10 of 10,
and setup +0.45 ps, but hold -11.0 ps at FF in both modes on one endpoint: ``n_in_crd`` into
``u_switch/g_link_out[0].credit[1]``, a credit counter clocked behind its port's gate 33.7 ps
after sign-off's mean arrival of 199.1 ps. The ECO itself had read -3.5 ps there. The port
budgets count from a reference register that the SDC picks when it is read; the ECO reads it
before its extraction, and on the routed wires that register was clocked 7.5 ps after
sign-off's mean at FF (206.6 ps).

The hold stage
~~~~~~~~~~~~~~

The stage ``tile-eco-hold`` (``flow/anvil_tile/eco_hold.tcl``) reads the ECO's database and
SPEF, reads the SDC again over the extraction, and then read setup -1.16 ps (``e_out_old_crd``)
and hold -9.91 ps, within about 1 ps of sign-off. It repairs setup under 5 ps by swaps and
upsizing (two cells upsized), puts delay buffers on the input pin of the hold path with the
most setup slack (three BUFx2 on the branch from ``n_in_crd``, -9.9 to +6.6 ps on its
estimates), and routes the 10 changed nets again around the kept wires (251, 218, 218, 3, 3 and
0 violations; 14 minutes at 14 threads). Extracted after it: setup +4.85 ps, hold +7.11 ps.

Two earlier versions of the stage were run on the same ECO database. The first chose the pin
once and put four buffers before it, which moved the endpoint only from -3.5 to -1.1 ps, since
the port's other branch then set the path (stopped before its route ended). The second found
the path again after each buffer, but still timed the ports from the ECO's reference: a sign-off
run of the same three checks on its final database (run sq-13b) passed hold and electrical and
read -0.15 ps at ``e_out_old_crd``, whose launch register is clocked 21 ps after the mean
behind the ungated branch's delay buffers.

Sign-off of the tile (run tile-s13)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/anvil_tile.toml --record -j 10`` on clean-13's final database (signoff
1.6d, 41 minutes) ended **SIGNOFF OPEN** with 26 checks passed and only ``goals`` open, on its
pending row (the die area of 16,241 um2 against the outline's 10,750 um2). Its figures, now in
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - tile-s13
   * - Setup, hold (all modes and corners)
     - +5.9 ps, +5.6 ps; slack 30 of 30 items, port budgets included
   * - Slew, capacitance, fanout
     - electrical 13 of 13 items
   * - Port registers from the mean arrival
     - at most 47.7 ps at SS (limit 53.3 ps); clock-pin slew 56.5 ps at TT (limit 60)
   * - Cells
     - 72,431 synthesized; 10,250 um2 placed; 415,120 um of signal wire
   * - Power at the workload, static drop
     - 3.846 mW; 0.289% on VSS, 0.212% on VDD (limit 0.5%)
   * - Bench, coverage, mutants
     - 11.921 fires per cycle; lines 100% (1,080 of 1,080); 29 of 30 and 17 of 20

The routed tile is in ``runs/anvil_tile_route_clean13.png`` (M2 to M7 of its GDS, drawn by
``scripts/flow/gds_picture.py``). The tile's timing views of this layout were written after the
sign-off run (``make tile-abstract``, 4 minutes); the top was not placed, routed or signed off on
them.

# Anvil-CGRA

Anvil-CGRA is a tagged-token dataflow array of 16 processing elements for an ML and analytics
test chip, on ASAP7 at 937.5 MHz (1066.6 ps). Eight identical tiles, each with two PEs and a
five-port token switch, are hardened once as `anvil_tile` and placed in a 4x2 array by the top
level `anvil`. A south strip holds four 256x64 scratchpad banks with their feeders and
collectors, two memory units with 64x64 reorder buffers behind a 128-bit AXI4 master, the
iteration window and the register-port bridge. Each PE matches tagged operand pairs in a
one-cycle match-and-pick stage and fires them into a six-stage BF16/FP32 and integer execute
pipeline. The PE pipeline, the pod bypass and the memory ordering follow "The WaveScalar
Architecture" (Swanson et al.), with credits in place of reject and retry.

![Routed top, run top-r11: M2 to M7 of the eight tiles and the strip below them, drawn from its GDS](runs/anvil_route.png)

The RTL of this revision removes a hang between PEs (design review, D1): the oldest unretired
iteration has storage and buffer places of its own and retires only once the array holds none of
its tokens (specification, section Oldest iteration). Its testbench passes at both levels,
including run `test=exchange` with the programs that hung before. **The tile of this RTL is
laid out, but not signed off**: build clean-13 (`runs/oldest_iteration.rst`) routed it to GDS,
and its whole sign-off run, tile-s13, ended SIGNOFF OPEN with 26 checks passed and only its
die-area goal open (listed in `signoff/pending`). **The top of this RTL is not finished or signed off**:
build clean-14 placed it on the routed tile's views, built its tree and routed it (4 router
violations left), but its ECO's full route had not converged when the build stopped, so it has
no final database, GDS or sign-off run. The current RTL is therefore not signed off, and the
last finished top is that of commit 364ff34. Top and flat figures below belong to that previous
RTL: build clean-8, tile-r10 and top-r11, both of which ended SIGNOFF PASS in whole and release
runs. No release has been made and no tag set.

![Routed tile of this RTL, build clean-13: M2 to M7 of its GDS](runs/anvil_tile_route_clean13.png)

## Targets

Tile figures of this RTL are from tile-s13, the whole sign-off run on clean-13, routed and
extracted, with 5% derates and the specification's uncertainty; where a row gives tile-r10, the
figure belongs to the previous RTL's tile. Top figures are from top-r11's record run (`signoff run signoff/anvil.toml --record`,
clean-8), which times the tiles by their views and the SRAM models by typical views only, so
paths through the SRAMs are estimates. Flat figures come from the project's own scripts on both
final netlists and SPEF files (`make -k checks` on tile-r10 and top-r11). These layout figures
belong to the previous RTL. Bench, coverage and size rows name the run of this revision where it
differs (bench-e6, place-t1). The runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 1066.6 ps, SS with OCV | slack >= 0 after routing | this RTL's tile +5.9 ps over all modes and corners; previous RTL: tile +12.0 ps, top +9.6 ps, flat +8.3 ps at SS | tile-s13; tile-r10; top-r11; flat top-r11 on tile-r10, `scripts/checks/flat_timing.tcl` |
| Hold at SS and FF | slack >= 0 | this RTL's tile +5.6 ps over all modes and corners; previous RTL: tile +4.6 ps (FF), top +0.3 ps (FF), +3.2 ps (SS); flat +3.2 ps at SS, -2.9 ps at FF on 5 scan hops inside tiles 1 and 2 (miss, 13.1 ps in all) | tile-s13; tile-r10; top-r11; flat top-r11 on tile-r10 |
| Tile utilization at global placement | 58% with scan flops | 59.0% | tile-r10, `scripts/flow/check_floorplan.tcl` |
| SLVT share | at most 25% of cells | 20.88% tile, 14.82% top | tile-r10, top-r11, `scripts/checks/vt_share.py` |
| Execute latency | fixed, at most 7 cycles | 7 cycles from pick to result, every operation (assertion) | bench `test=ops` |
| Stage slack spread | within 160 ps | 99.8 ps in `u_pe1/u_execute` | tile-r10, `scripts/checks/stage_slack.tcl` |
| Pipeline register sinks | at most 16 after routing | worst 16 over 2,026 registers | tile-r10, `scripts/checks/register_sinks.tcl` |
| Match, pick and clear | one cycle | one cycle (assertion), also for a token of the oldest iteration that completes its slot in the operand store: six own-PE steps take 54 cycles (h = 9) whichever iteration runs them | bench; `test=own` group steps (bench-e6) |
| Credit return | within 3 cycles | 3 cycles: assertion `credit_return` on every switch link input, every edge-port input and every PE input buffer (a token that reaches an empty buffer and meets no contention has its credit on the wire two cycles after it was sent; ordinary and oldest-iteration credits), and `full_rate` at every sender (an arriving credit serves the same cycle's grant); 0.998 tokens per cycle on the stream into tile 5 (1.002 on the previous RTL) | every bench run of bench-e2; `test=credits` for the stream, in the bench record runs rec-bench-t and rec-bench-a |
| Clock skew across the hierarchy | at most 100 ps | 117.6 ps flat at SS (miss: the strip's flops span 527.2 to 644.8 ps, the tiles' 553.2 to 619.6 ps); neighbours 48.3 ps at SS against 60; each tile within 47 to 51 ps | top-r11 on tile-r10, `scripts/checks/clock_tree.tcl` |
| Link budgets | cover 60 ps of neighbour skew (70 ps for setup after 10 ps of wire, 65 ps for hold) | delivered layout: signed off against the earlier budgets, which cover 50 ps of skew for hold (outputs held 20 ps, inputs closed 30 ps early) and leave 20 ps for wire and skew together on credits (out by 200 ps, receiver closed for 220 ps) (miss); its neighbour skew is 48.3 ps at SS; this RTL's tile meets the widened budgets in its sign-off (credits out by 150 ps, link inputs closed for hold 45 ps early; port registers at most 47.7 ps from the mean), and its channels are not yet timed flat, since the top is not routed on it | tile-r10; top-r11 on tile-r10, `scripts/checks/clock_tree.tcl`; tile-s13 |
| Clock insertion delay | 595 ps within 30 at SS | 584.2 ps flat at SS (strip 585.2 ps, tiles 576.9 to 592.8 ps) | top-r11 on tile-r10, `scripts/checks/clock_tree.tcl` |
| Idle over full-load power | at most 15% | 11.9% | top-r11 on tile-r10, `scripts/checks/idle_power.sh` |
| Static IR drop | 2% per rail (0.5% tile, 1.5% top) | this RTL's tile 0.289% (VSS) in its sign-off; previous RTL: tile 0.416% in its sign-off; top 0.555% in its sign-off; the tile's own share under the workload's power reads 0.55% on VDD against 0.5% (miss), summed over both levels 1.48% on VDD (estimate: typical-only SRAM views, per-macro SRAM power) | tile-s13; tile-r10 and top-r11 sign-off; `scripts/checks/ir_sum.sh` (top-r11 on tile-r10) |
| Sustained workload | at least 10 fires per cycle | 11.921 (12.235 before the oldest-iteration change) | bench-e6; bench record runs rec-bench-t and rec-bench-a |
| Coverage | 90% of lines and branches at both levels | top 100% and 100% (with the listed exclusions); tile 100% and 100% on the previous RTL | ci-e2; tile-r10 |
| Mutants | 85% of 30, 70% of 20 in control | this RTL: tile 96.7% (29 of 30) and 85% (17 of 20); top 83.3% (25 of 30, miss) and 90% (18 of 20). All five of the top's survivors of the full draw are proved to change nothing that the top reads (`make check-mutant-proof`); the command's own proof leaves them undecided at this size | ci-e9 (`.ci/run` on 2a81b00); the top's five survivors are those of mut-main-s29b (`runs/oldest_iteration.rst`) |
| Tile size | about 24,000 cells | this RTL: 9,257 flops, 8,952.4 um2 of cells with scan flops, 127.44 um side for 58% (58.3%); previous RTL: 48,096 cells synthesized, 103.68 um side | place-t1 (size step); tile-r10 |
| Top's own size | about 15,000 cells | 35,644 cells synthesized | top-r11 sign-off |
| Die outline | about 370 x 225 um; at most 128,100 um2 (goal at RTL freeze) | this RTL: 549.936 x 328.32 um, 180,555 um2, derived from the 127.44 um tile, placed and routed at that size in clean-14 (4 router violations left, no final database) (miss, three attempts to fit the tile in `runs/tile_outline.rst`); previous RTL: 454.896 x 280.8 um, 127,735 um2 | clean-14; top-r11 record run |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `anvil_pkg.sv` first |
| `sim/` | Simulation models of the two SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/` | Self-checking top-level testbench and the inputs it reads, generated by `tests/cases/gen_cases.py` from the reference model |
| `tests/formal/` | Miter and mutant patch for the proof that a mutant changes no output |
| `model/` | Bit-exact reference model of the PE operations, with its self-test |
| `murphi/` | Murphi models of the credit link, the matching table, memory ordering, the waits between PEs and the oldest-iteration mechanism as built |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/`, `scripts/flow/` | OpenROAD-flow-scripts configurations and the project's Tcl for floorplan, pins, power grid, scan, checks and hand-off timing |
| `scripts/checks/` | The project's own checks (stage slack, register sinks, SLVT share, four-state simulation, mutant proof) |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |

## Tools

The build needs the tools installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, SymbiYosys with ABC, Python 3 and, for
`make model` only, Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model self-test, `signoff run --only lock,design,bench,coverage,mutants` at both levels, the tile flow through global placement with its checks, the floorplan and scan check, `signoff run --early` at both levels (the top's on a synthesis that reads the tile's views from global placement) and the mutant proof (`make check-mutant-proof`). It runs four jobs at a time, see below |
| `make model` | Runs the Murphi models (outside CI, about five minutes) |
| `make tile-final`, `make top-final` | Each level through the tree, routing, the final report and GDS (`tile-place`, `tile-cts`, `tile-grt`, `tile-route` and the top's likewise stop earlier). After routing, `tile-eco` extracts the tile, repairs slew within a 10% margin and splits clock leaves only on a port-skew miss, routing again only if a net changed, `top-eco` extracts the routed top on the routed tile's views, reads the source SDC again, moves strip leaves that stand more than 40 um from their registers (timed on placement estimates), cuts the strip's delay chain so that its registers meet the tiles' mean once balanced, levels the two tile rows' clock pins, balances the strip's leaves again at the chain buffer's extracted delay, gives each register over 40 um from its leaf a buffer of its own, adds root buffers toward the 595 ps mean insertion, reads the SDC again on that tree, repairs slew with repeaters on wires over 100 um and a 25% slew margin, then hold and setup, lays every signal wire anew on a fresh global route (failing on any signal net left without a wire) and then repairs setup by threshold-voltage swaps alone, `top-eco-hold` trims strip leaves to within 30 ps of the tiles' registers and then repairs setup and hold, all by threshold-voltage swaps on the routed wires, in a session of its own, and `top-names` renames nets apart from instances and ports and makes the top's M9 straps its supply pins |
| `make tile-abstract`, `make tile-views-cts` | The tile's LEF and Liberty, one corner per session: from the routed tile (for the top's flow and sign-off), and from its tree (for a trial of the top before the tile is routed, with `TILE_VIEWS` pointing at `views_cts`) |
| `make -j 4 -k signoff` | Both levels to GDS, `signoff run` whole at each level, the hand-off views (`make handoff`) and the project's own checks (`make checks`, logs in `build/checks`). The top's synthesis starts once the routed tile's views exist; `-k` lets the checks run after a miss. From an empty build folder, run clean-3 took 5 h 38 min to the top's final database (the top's ECO and its second detailed route among it) and peaked at 31.8 GB of memory in use; the top's sign-off run and the checks follow |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |
| `make handoff` | The hand-off views and reports of both levels in `build/handoff` (below). On a build folder copied from an earlier commit, whose stage inputs differ from the checkout's, `make -o build/flow/stamps/top-final -o build/flow/stamps/tile-abstract handoff` makes them without running any flow stage again |

Stages run again when the content of their inputs changes. `build/` may be a link to a folder
elsewhere.

CI runs `make ci` from an empty build folder, four jobs at a time: the flow's chain, each
level's sign-off call on four cores, and the model self-test with the mutant proof. The flow's
chain takes the tile through global placement, writes the tile's LEF and Liberty from there
(`scripts/flow/ci_views.tcl`) and synthesizes the top on them. Both live in `build/ci`, apart
from the stages of `make signoff`, and the early top run reads the same views, so the paths
into the tiles are judged too. In run ci-3 (`runs/bench.rst`), from a fresh clone at commit
8642068 with a full rebuild running on the same machine, `.ci/run` took 19 min 35 s. The top's
sign-off call set that time (1,174 s of mutants), and the flow's chain was done after 12 min
22 s. In ci-2 the chain still went through the tile's tree and set CI at 28 min 35 s. Run ci-4, `.ci/run` from a fresh clone at commit 6714402 with an empty HOME and build folder, passed in 19 min 40 s with no other build running. Run ci-5, the same at commit edf414d beside the top's ECO, passed in 17 min 14 s.

## Hand-off

`make handoff` is the only way the hand-off views are made, and `make signoff` includes it. It
writes into `build/handoff`, which is never committed:

| Folder | Contents |
|---|---|
| `anvil_tile/`, `anvil/` | GDS (the top's with the tiles' merged), final database, LEF abstract, final netlist, SPEF, Liberty at slow, typical and fast (one corner per session, written without the driving cell), and the SDC of `func` and `shift` as the timer reads them, each port budget tied to the register nearest the mean clock arrival at SS |
| `anvil_tile/timing/`, `anvil/timing/`, `flat/timing/` | Setup and hold in `func` and `shift` at SS and FF on the final netlists and SPEF, with the worst paths of each clock and interface group, by level and flat across both levels (`scripts/flow/handoff_timing.tcl`) |
| `anvil_tile/power/`, `anvil/power/` | Power at TT of each tile and of the top, at full load from the sustained workload's activity and idle (configured, no tokens), from `scripts/checks/idle_power.sh` |
| `timing.txt`, `timing_groups.txt`, `power.txt` | Worst and total slack of every timing session and of every group, and the power table with the idle ratio (at most 15%, or the target fails) |

The kit's extraction rules hold a single corner, so each level has one SPEF, read at every timing
corner. The SRAMs have a typical Liberty view only, which is read at every corner. These rest on
it and are estimates: the top's Liberty views at slow and fast, every path into or out of an SRAM
in the top's and the flat timing reports, and the SRAM power in the top's power reports. The
tile's views and reports, the LEF, netlists, SPEF and the idle ratio, which counts standard cells
only, do not depend on the SRAM views. The SRAM cells in the top's GDS are empty, because the
kit's fakeram macros have no layout. What the chip must provide around the macro is in
"Anvil-CGRA integration notes".

Run handoff-2 (`make -j 2 -k checks handoff` on clean-8, beside the top's sign-off runs) made every view and report on top-r11 and tile-r10. Its flat timing reads setup +8.3 ps in `func` at SS and hold -2.9 ps at FF (five scan hops inside tiles 1 and 2), the tile's own +12.0 ps and +4.6 ps, the top's +9.6 ps and +0.3 ps, and idle power is 11.9% of full load. Run handoff-1 (`runs/handoff.rst`) made every view and report on top-r6 and tile-r6 in 45 min
22 s without running a flow stage again. Its flat timing reads setup -8.8 ps in `func` at SS and
hold +4.8 ps at FF, the tile's own +12.6 ps and +6.7 ps, and idle power is 12.61% of full load.

## Status

The RTL of every unit, the reference model, the Murphi models, the testbench, constraints for
both modes and the flow to GDS exist at full size, with `MT_DEPTH` = 4 (chosen at trial
synthesis, `runs/trial_synthesis.rst`). The RTL was frozen at commit 0f4ba72 and changed after
it only for the review of the own-result queue (`doc/design_review.rst`, finding O1 to O4),
each change with its failing case as the reason.

**Closed in clean-6.**

- The tile signs off: tile-r8 ends SIGNOFF PASS in a whole run and in a release run
  (`signoff run --release`, 28 checks), with setup +15.4 ps, hold +6.9 ps and the iteration-window
  inputs closed against their 580 ps budget.
- The top's channels are 9.936 um (x) and 8.64 um (y), within the specification's 10 um, and
  the floorplan check holds them to it. The die is 127,735 um2 against the 128,100 um2 goal.
  top-r9's global route had no overflow with setup at -0.26 ps in the flow's report.
- The top's SDC sets a fanout limit of 40, which the placement repair now builds to.
- The shift constraints time each scan output against the clock of its chain's last flop, with
  no false path.
- Mutants run in CI at both levels, and `.ci/run` took 19 min 35 s in run ci-3 under a full
  rebuild's load. The collector's `held_high` survivor and the tile's read-strobe survivor are
  proved to change nothing that is read (`make check-mutant-proof`); the `status[3]` survivor is
  killed by case `matching_present`.

**Closed in clean-7.**

- Register sinks pass on tile-r9 (worst 16): the DEST read is an AND-OR over the operand
  register's slot decoded behind the register, in a module of its own, at 59.0% utilization at
  global placement. The earlier fix, ten copies of the register (commit 3239fed, reverted),
  took the tile to 59.7%, over the floorplan check's bound.
- The top's ECO runs in one round with one full route, and fails on any signal net without a
  wire; top-r10 has none, and routing, LVS and parasitics pass. Far strip leaves are moved and
  timed on placement estimates, and a hold stage swaps threshold voltages on the routed wires.

**Closed in clean-8.**

- The top's ECO balances the strip to the tiles: it cuts the strip's delay chain, balances
  leaves at the extracted buffer delay and buffers far registers, and the hold stage trims
  leaves by threshold voltage. Flat across both levels the strip's mean went from 655.7 to
  585.2 ps against the tiles' 576.9 to 592.8 ps, neighbour skew from 111.4 to 48.3 ps, and flat
  setup at SS from -27.2 to +8.3 ps.
- top-r11's sign-off passes setup, port skew and clock slew, which failed on top-r10. Scan hops
  that data-path swaps cannot reach are mended in the hold stage by their clock leaves' threshold
  voltages, and hold passes at SS and FF in both modes.

**Closed in this revision (RTL and testbench; the tile is laid out, the top is not finished).**

- Programs inside the program rule no longer hang on waits between PEs (design review D1): run
  `test=exchange` completes two tiles exchanging four chains at W = 16, partner PEs over the
  bypass, two PEs behind one shared input buffer and six random programs, all of which stopped
  before. The sustained workload reads 11.919 fires per cycle (bench-e2).
- `reg_ack` stays low after a register reset that covers two edges (80 phases in
  `test=reset_reg`), and a memory unit keeps eight loads in flight across a restart, counting
  those of the earlier run (`test=memory`).
- Credit return is checked by an assertion on every link input, edge-port input and PE input
  buffer, seen to fail on a delayed credit at a switch input and at a PE input buffer.
- The tile's SDC holds the widened link budgets (credits out by 150 ps, link inputs closed for
  hold 45 ps early), which cover the 60 ps neighbour-skew limit with 70 ps for setup after 10 ps
  of wire and 65 ps for hold, as derived in the specification under Port and link budgets. This
  RTL's routed tile meets them in its sign-off (tile-s13); the channels between tiles are not yet
  timed flat (Link budgets in the targets above).
- Every unit of a PE classifies tokens against the tile's registered copy of the oldest tag,
  and each edge port against a copy of its own that equals the run control's in every cycle
  (assertion `oldest_copy_equal`). Both broadcasts had set the worst paths of the first layout
  attempt (run clean-9 in `runs/oldest_iteration.rst`).
- The held-token probes of run `test=window` check the drain in every PE's table and operand
  store and through the pending TAGINC registers, and Murphi model `array_oldest.m` checks the
  mechanism as built at small sizes.
- A token of the oldest iteration that completes its slot in the operand store is picked in the
  cycle it arrives, on the bypass and the switch port, as a token allocated in the table is.
  Group `steps` of run `test=own` times six own-PE steps at 54 cycles whichever iteration runs
  them (60 before). The store decides this before the PE knows where the token goes and reads
  the held operand through its own pick AND-OR, so the tile's synthesis grew by 55 um2 only
  (8,828.3 um2, `runs/oldest_iteration.rst`).
- The tile's mutants read 27 of 30 and 16 of 20 (mut-tile-s29b). The held-token probes of run
  `test=window` vary their tags from tile to tile and hold a TAGINC in the operand store, and
  run `test=reset_core` checks that a core reset clears a memory unit that holds half a store.
  `make check-mutant-proof` proves a sixth survivor, the tile's read gate without its reset term,
  against what the top reads.
- The 13 survivors of CI run ci-e8 (tile 27 of 30 and 16 of 20, top 25 of 30 and 14 of 20) each
  have an answer. Nine fail new checks on a copy of the RTL with the mutation switched on:
  probes in `test=window` (an own chain into a lone half, TAGINCs pending across a stop), cases
  `matching_present`, `matching_store` and `credits_old`, and PE 0's own steps in `test=own`.
  Two are proved harmless by new miters (the switch's local pick, the feeder's read pointer) and
  two by existing proofs. In the command's own mutant items (ci-e9) the tile reads 29 of 30 and
  17 of 20 and the top's control draw 18 of 20. Two of the answers fall short there: the tile's
  own-queue `holds` bit and the stored operand B (`b_q`) still survive, because the new checks
  hold a result only in the own queue's first place and read a stored operand only in slots 1
  and 2 (`runs/oldest_iteration.rst`). Both stay listed as survivors that need a better test.
- The top's SDC sets a 320 ps slew limit, because the tile's views give its inputs none. The
  top's placement had driven 150 tile inputs over it (up to 2,128 ps), none after.

**Open.**

- This RTL is not signed off at the top, and the last finished top is still that of commit 364ff34
  (top-r11 on tile-r10). The tile of this RTL (clean-13) ends SIGNOFF OPEN on its die-area goal
  alone (tile-s13); its timing views for the top were written after that run. The oldest
  iteration's storage takes the tile from 103.68 to 127.44 um at 58%, so the die grows to about
  549.9 x 328.3 um, and both outline goals of the specification (the tile's 10,750 um2 and the
  top's 128,100 um2) miss. Three attempts to fit the outline missed by 1,760 um2 or more (storage
  words behind clock gates, a smaller operand store, mapping for area; `runs/tile_outline.rst`),
  so the goals stay listed with their figures and the layout goes on at 127.44 um.
- The top of this RTL was built in clean-14 on clean-13's routed tile, whose views put the
  tile's registers at 338.0 ps (the views of its built tree had said 418.3 ps). Its tree repair
  ended at +10.2 ps for setup and -37.5 ps for hold (AXI read data, left to the ECO), with a
  mean insertion of 610.5 ps on the flow's estimate (595 +- 30 ps). Global route had no
  overflow and its repair reached +10.0 ps; detailed routing left 4 violations in 71 minutes.
  Extracted, the routed top read setup -48.4 ps, hold -59.9 ps and slew up to 545.1 ps on the
  configuration broadcast into the tiles. The ECO balanced the tree (mean 607.4 ps), repaired
  slew, hold and setup on its estimates (12,846 nets changed, setup +7.6 ps), and then laid
  every signal wire anew; that route still had 88 violations after 15 passes and about
  2 h 20 min, the last passes gaining little, and the build was stopped there. Before the ECO the
  strip's logic was already crowded between the reorder buffers and bank 2
  (`runs/anvil_route_clean14_cells.png`); where the route's last violations lay was not read. The ECO's full route, which an extraction in the
  same session forces, needs to give way to a route of the changed nets only before the top
  can finish. The top's sign-off, the flat checks (the channels at SS and FF among them), the
  scan and drop figures of the integration notes and the hand-off views are not made on this
  RTL.
- The command simulates each mutant in the RTL as Yosys reads it, without the RTL's assertions,
  so a mutant that only an assertion catches survives: mutant 7 of ci-e8 fires the switch's
  `pe0_old_credit_overflow` assertion in every run with assertions compiled in. The mutant
  scores therefore measure the testbench's own comparisons, and the new checks fail through
  them.
- D2 of the review of the fix (a TAGINC of a retired iteration in the operand store) is fixed
  in the RTL, but no bench run shows the failure: the reviewer's program completes before and
  after the fix. Only Murphi program `THREE_TAGINC` of `array_oldest.m` reproduces it, with the
  pending register removed. D3 (tokens left from a stopped run can stop the next run's window)
  is documented, not changed.
- `array_oldest.m`, the Murphi model of the oldest-iteration mechanism as built, finds no
  deadlock, but only at W of 2 to 4 with buffers of 1 or 2 entries (`make model`, 32 runs);
  W = 16 and the design's depths are too large for it. Three larger runs that passed by hand
  (TILE_LOOP at W = 6, PARTNER_LOOP and THREE_TAGINC at W = 3) exceed the runner's 300 s limit
  and are not in `murphi/runs`. The model leaves out data, two-input slots, loads and cycle
  timing, so deadlock freedom at full size rests on the argument in the specification, two
  reviews and run `test=exchange`.

- Skew across the hierarchy is 117.6 ps at SS against 100 (79.3 ps at FF passes). The strip's
  own flops span 117.6 ps: the hold stage sped up capture leaves, which took the earliest to
  527.2 ps, and 23 leaves stayed outside the trim's 30 ps window once their buffers had no
  faster threshold voltage left (the latest at 644.8 ps).
- Flat hold at FF reads -2.9 ps on five scan hops inside tiles 1 and 2 (`u_switch` input
  buffers), where the tile alone keeps +4.6 ps; the tile's hold margin does not cover what the
  top's tree adds at its clock pin.
- The summed drop check reads the tile's VDD share at 0.55% against 0.5% under the workload's
  power (sign-off's own tile IR, on its activity, reads 0.416%). The tile's grid is to change,
  which needs a rebuild of both levels.
- The top's mutants read 25 of 30 (83.3%) against 26 (ci-e9, ci-e8 and mut-main-s29b). The command replaces a
  mutant that its own proof shows to change no output, but that proof leaves all five survivors
  undecided at the top's size, so the row in `signoff/pending` starts with `tool:`. `make
  check-mutant-proof` stands in and proves for each of the five that nothing the top reads
  changes. The last of them, memory unit 1's table clock-gate enable held open, is proved by
  k-induction at depth 3 on one unit with the reorder-buffer store cut to a free read word
  (32 s), and the same miter fails at step 1 with the enable held low.

The project's own checks are `scripts/run_models.sh` (Murphi), `scripts/checks/mutant_proof.sh`
(SymbiYosys), `scripts/checks/scan_shift.sh` (both levels in Verilator),
`scripts/checks/flat_timing.tcl` and `scripts/checks/clock_tree.tcl` (both levels flat),
`scripts/checks/stage_slack.tcl`, `scripts/checks/register_sinks.tcl`,
`scripts/checks/vt_share.py`, `scripts/checks/idle_power.sh`, `scripts/checks/ir_sum.sh`,
`scripts/checks/four_state.sh` and `scripts/flow/check_floorplan.tcl`. Each was seen to fail on
the bad inputs that `tests/cases/faults/` makes. On tile-r10 and top-r11 (`make -k checks` after
clean-8), scan shift on all eight top chains (7,862 and 7,863 flops), register sinks (worst
16), stage slack (99.8 ps), SLVT share (20.88% and 14.82%), idle power (11.9%), the four-state
run, both mutant proofs, flat timing at SS in both modes and neighbour skew pass; the skew
across the hierarchy (117.6 ps), flat hold at FF (-2.9 ps) and the summed drop (the tile's VDD
share 0.55%) fail as listed above. The hand-off views of clean-8 were made (run handoff-2). The
seven mutant proofs added for this RTL (`make check-mutant-proof` now runs nine) were each seen
to fail on a patch that does change an output: six hand-made patches run by hand and not kept,
and `tests/cases/faults/read_data_set.patch` for the tile-control miter.

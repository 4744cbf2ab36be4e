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

![Routed top, run top-r6: M2 to M7 of the eight tiles and the strip below them, drawn from the GDS](runs/anvil_route.png)

The tile is signed off: tile-r5, rebuilt from an empty build folder at commit acc1cc0 by
`make -j 4 -k signoff`, passed `signoff run` whole (SIGNOFF PASS, 27 checks), as tile-r3,
tile-r4 and tile-r6 did. The top (top-r6, commit f30c0bd, on tile-r6) is routed clean with both
ECO rounds and has its GDS; its whole sign-off run ends SIGNOFF OPEN (not signed off) with 28
checks passed, setup +3.64 ps and hold +4.75 ps. Open, each in `signoff/pending`: 9 pins over
the slew limit by up to 1.9 ps at FF on one net; the project's flat timing (-8.8 ps at SS),
neighbour skew (64.1 and 72.3 ps against 60) and die outline miss too. The unmatched
scan-output exceptions of that run are gone with the shift constraints that followed. RTL is
frozen at commit 0f4ba72.

## Targets

Tile figures are from the tile's sign-off runs (tile-r3 to tile-r5 read the same), routed and
extracted, at SS with 5% derates and the specification's uncertainty, unless the row says
otherwise. Top figures are from top-r6's sign-off run, which times the tiles by their views and the SRAM models by typical views only,
so paths through the SRAMs are estimates; flat figures are from the project's own scripts on
both final netlists and SPEF files. The runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 1066.6 ps, SS with OCV | slack >= 0 after routing | tile +12.6 ps; top +3.64 ps; flat -8.8 ps at SS on two endpoints, into tile 7 and `u_axi` (miss) | tile-r6, top-r6, `scripts/checks/flat_timing.tcl` |
| Hold at SS and FF | slack >= 0 | tile +6.7 ps; top +4.75 ps (FF; +18.8 ps at SS, +15.5 ps at TT) in both modes; flat +18.8 ps at SS and +4.8 ps at FF | tile-r6, top-r6 |
| Tile utilization at global placement | 58% with scan flops | 58% | tile-r3 |
| SLVT share | at most 25% of cells | 21.37% tile, 12.57% top | tile-r6, top-r6 |
| Execute latency | fixed, at most 7 cycles | 7 cycles from pick to result, every operation (assertion) | bench `test=ops` |
| Stage slack spread | within 160 ps | 78.3 ps | tile-r3 |
| Pipeline register sinks | at most 16 after routing | 16 | tile-r3 |
| Match, pick and clear | one cycle | one cycle (assertion) | bench |
| Credit return | within 3 cycles | 3 cycles (assertion), 1.002 tokens per cycle per link in the stream phase | tile-r3 sign-off bench |
| Clock skew across the hierarchy | at most 100 ps | 91.1 ps flat at SS and 91.2 ps at FF; neighbours reach 64.1 ps at SS and 72.3 ps at FF against 60 (miss) | top-r6 on tile-r6, `scripts/checks/clock_tree.tcl` |
| Clock insertion delay | 595 ps within 30 at SS | 575.4 ps flat at SS | top-r6 on tile-r6 |
| Idle over full-load power | at most 15% | 12.61% | top-r6 on tile-r6, `scripts/checks/idle_power.sh` |
| Static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile 0.30% in its sign-off; top 0.56% in its sign-off, fed at its M9 pins; summed over both levels 1.36% on VDD and 1.18% on VSS at the tiles, 1.34% at the worst SRAM (estimate: typical-only SRAM views, per-macro SRAM power) | tile-r6, top-r6, `scripts/checks/ir_sum.sh` |
| Sustained workload | at least 10 fires per cycle | 12.235 | tile-r3 sign-off bench |
| Coverage | 90% of lines and branches at both levels | tile 100% and 100%, top 99.7% and 99.9% (with the listed exclusions) | tile-r6, top-r6 |
| Mutants | 85% of 30, 70% of 20 in control | tile 100% (30 of 30) and 85% (17 of 20), of the three survivors one proved to change nothing the top reads and two open; top 100% (30 of 30) and 95% (19 of 20), the one survivor proved to change no output | tmut-1 and ci-2 (`runs/bench.rst`), `scripts/checks/mutant_proof.sh` |
| Tile size | about 24,000 cells | 47,546 cells synthesized, 52,771 placed, 103.68 um side | tile-r3 |
| Top's own size | about 15,000 cells | 43,968 cells, routed | top-r1 |
| Die outline | about 370 x 225 um | 457.5 x 283.0 um (miss) | top-r1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `anvil_pkg.sv` first |
| `sim/` | Simulation models of the two SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/` | Self-checking top-level testbench and the inputs it reads, generated by `tests/cases/gen_cases.py` from the reference model |
| `tests/formal/` | Miter and mutant patch for the proof that a mutant changes no output |
| `model/` | Bit-exact reference model of the PE operations, with its self-test |
| `murphi/` | Murphi models of the credit link, the matching table and memory ordering |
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
| `make tile-final`, `make top-final` | Each level through the tree, routing, the final report and GDS (`tile-place`, `tile-cts`, `tile-grt`, `tile-route` and the top's likewise stop earlier). After routing, `tile-eco` extracts the tile, repairs slew within a 10% margin and splits clock leaves only on a port-skew miss, routing again only if a net changed, `top-eco` extracts the routed top on the routed tile's views, levels the two tile rows' clock pins, balances the strip's leaves again, repairs slew, hold and setup, routes every signal net again and then repairs setup by threshold-voltage swaps alone, `top-eco-fix` extracts in a session of its own, reads the source SDC again, repeats the repairs on the new extraction with repeaters on wires over 100 um and a 25% slew margin, moves strip leaves that stand more than 40 um from their registers, lays every signal wire anew in a session of its own and repairs setup by threshold-voltage swaps in another, and `top-names` renames nets apart from instances and ports and makes the top's M9 straps its supply pins |
| `make tile-views-cts`, `make tile-abstract` | The tile's LEF and Liberty, one corner per session, from its tree (for the top's flow) and from the routed tile (for sign-off) |
| `make -j 4 -k signoff` | Both levels to GDS, `signoff run` whole at each level, the hand-off views (`make handoff`) and the project's own checks (`make checks`, logs in `build/checks`). Under `-j 4` the top's synthesis starts once the tile's tree views exist, and at most one top-level detailed route runs at a time; `-k` lets the checks run after a miss. From an empty build folder, run clean-3 took 5 h 38 min to the top's final database (the top's ECO and its second detailed route among it) and peaked at 31.8 GB of memory in use; the top's sign-off run and the checks follow |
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
22 s. In ci-2 the chain still went through the tile's tree and set CI at 28 min 35 s.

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

Run handoff-1 (`runs/handoff.rst`) made every view and report on top-r6 and tile-r6 in 45 min
22 s without running a flow stage again. Its flat timing reads setup -8.8 ps in `func` at SS and
hold +4.8 ps at FF, the tile's own +12.6 ps and +6.7 ps, and idle power is 12.61% of full load.

## Status

The RTL of every unit, the reference model, the Murphi models, the testbench, constraints for
both modes and the flow to GDS exist at full size, with `MT_DEPTH` = 4 (chosen at trial
synthesis, `runs/trial_synthesis.rst`).

**RTL freeze.** The RTL is frozen at commit 0f4ba72 (the own-result queue, the last change to
`rtl/`). Both levels were built from it to GDS, the tile signs off on it, and the top's misses
are in its constraints, tree and repairs rather than its logic. A later RTL change needs a
reason from a report, a review or a failing test.

**Tile.** tile-r3 (`runs/tile_route_r3.rst`) passes `signoff run` whole: SIGNOFF PASS, 26 checks,
setup +12.6 ps and hold +6.7 ps. The clock leaves that left port registers late are split after
the tree, and a drive-1 cell on more than 32 sinks is upsized, so the slew and port-skew misses
of tile-r2 are gone. The gate-level failures of tile-r2 came from case files generated again
during a run; the bench now rejects a run that mixes generations, and gatesim passes.

**Top, top-r6.** The top of top-r5's build with both ECO rounds (`runs/top_eco.rst`): the
first round repairs on the extraction with wire estimates for the nets it changes, routes every
signal net again and swaps threshold voltages for setup; the second repairs once more on the
new extraction (1,170 repeaters on wires over 100 um, 44 hold buffers), moves two far strip
leaves to their registers, routes every signal net again (0 violations) and swaps threshold
voltages again. The top's M8 and M9 straps are 2.0 um wide at a 6.25 um pitch. Routed clean,
GDS with the tiles'. Its first whole sign-off run ended SIGNOFF FAIL with 26 checks passed;
after `--record` and with the pending rows on top-r6, the second ends SIGNOFF OPEN with 28
passed. The misses, each in `signoff/pending`:

- Slew: 9 pins over 0.32 ns at FF in both modes (worst 0.3219 ns), all on one 86-load net of
  `u_mem_0` behind a BUFx24 repeater; none at SS or TT (top-r4 had 23 at SS).
- Sign-off's report that the two scan-output false paths match no path. The shift constraints
  now strobe each scan output by the clock of its chain's last flop, with no false path, and time
  the two clocks as related at 10 ns. A partial sign-off run of the timing group on top-r6 then
  passes exceptions (18 exceptions, each matching paths), slack, constrained and sdc, and the row
  is removed.
- Flat, across both levels (`scripts/checks/flat_timing.tcl`, `scripts/checks/clock_tree.tcl`):
  setup -8.8 ps at SS on two endpoints (into tile 7 behind wire that the tile's view hides from
  the top's sign-off, and `u_axi/u0_r_resp[0]` at -0.5 ps); neighbour skew 64.1 ps at SS and
  72.3 ps at FF against 60. Flat hold, mean insertion (575.4 ps) and skew (91.1 ps) meet their
  targets.
- The die, 457.5 x 283.0 um against about 370 x 225 um (a rotated bank has no pin access, and
  the tile is 103.68 um against 82 um planned).

Setup and hold at every corner in both modes, clock slew, crossings, load, DRC, LVS and the
constrained ports pass, and the summed drop now passes (1.36% on VDD, 1.18% on VSS; estimate).
The second round's router stopped with DRT-1231 on kept nets' scan-enable pins whenever it kept
the other wires (top-r5, top-r6), so it now lays every wire anew.

**Since top-r6, not yet run.** The ECO sessions of both levels load the slow and the fast
corner, and read each extraction once, which annotates the slow corner only: on top-r6's final
database the worst slew pin read 279.4 ps at FF so and 321.9 ps with the SPEF read for each
corner, sign-off's figure. The ECO procedures now read it for each corner
(`eco_read_spef` in `scripts/flow/eco.tcl`), so their fast-corner slew and hold repairs see the
wires. In a build with it (top-r7, started from top-r6's folder), the tile's ECO read hold
+6.72 ps in its own report, sign-off's figure (+3.61 ps before), and changed nothing; the top's
first round put in 418 hold buffers (175 before) and ended at setup +7.82 ps and hold -8.25 ps
in its own report (`runs/top_eco.rst`); its second round and sign-off are not yet on record.

The net with the FF slew pins is one of two branches of `u_mem_0/issue_entry[0]`, the select of
the reorder buffer's 64-entry lookups (177 loads in all). With no fanout limit, the placement
repair left its branches at 91 and 65 loads, and the ECO served 86 of them from one BUFx24. The
top's SDC now sets a fanout limit of 40, above the clock tree's largest leaf (32 sinks), and
sign-off holds the same limit (`max_fanout`). Run by hand on top-r6's global placement,
`repair_design` with the limit put in 382 buffers in 255 nets (+0.1% area, 56 buffers without
it) and split the select into branches of at most 40 loads. Until the top is built again,
sign-off's fanout items fail on top-r6 (147 pins over 40).

The flat setup miss into tile 7 comes from what the tile's timing view leaves out: the slow edge
of the top's broadcast at the pin and the earlier capture clock of a tile in the array. The tile
now closes its inputs from the strip against 580 ps (window) and 620 ps (configuration, counter
enable, reset) instead of 500 ps, as derived in the Anvil-CGRA specification, section "Port and
link budgets". tile-r6 misses the new budgets by up to 57.9 ps. A setup repair by hand on its
routed database reached +10.3 ps with 44 cells resized and no buffer, so the tile's flow is
expected to close them when the tile is built again. With that tile, flat setup at SS fails only
at `u_axi/u0_r_resp[0]` (-0.5 ps), an AXI input path whose hold buffers from the second ECO round
the final wires no longer need (`runs/top_constraints.rst`).

The project's own checks are `scripts/run_models.sh` (Murphi), `scripts/checks/mutant_proof.sh`
(SymbiYosys), `scripts/checks/scan_shift.sh` (both levels in Verilator),
`scripts/checks/flat_timing.tcl` and `scripts/checks/clock_tree.tcl` (both levels flat),
`scripts/checks/stage_slack.tcl`, `scripts/checks/register_sinks.tcl`,
`scripts/checks/vt_share.py`, `scripts/checks/idle_power.sh`, `scripts/checks/ir_sum.sh`,
`scripts/checks/four_state.sh` and `scripts/flow/check_floorplan.tcl`. Each was seen to fail on
the bad inputs that `tests/cases/faults/` makes. On top-r6 and tile-r6 (`make -j 4 -k
signoff`), scan shift passes on all four tile chains and all eight top chains; stage slack
(78.3 ps), register sinks (16), SLVT share, idle power (12.61%), the summed drop (1.36% and
1.18%, estimate) and the four-state run pass; flat timing and the flat clock tree fail as
listed above.

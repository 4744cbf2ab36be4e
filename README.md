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

![Routed top, run top-r4: M2 to M7 of the eight tiles and the strip below them, drawn from the GDS](runs/anvil_route.png)

The tile is signed off: tile-r5, rebuilt from an empty build folder at commit acc1cc0 by
`make -j 4 -k signoff`, passed `signoff run` whole (SIGNOFF PASS, 27 checks), as tile-r3 and
tile-r4 did. The top of the same build with both ECO rounds (top-r4) is routed clean and has its
GDS; its whole sign-off run ends SIGNOFF FAIL on setup from the AXI inputs (-20.4 ps, 11
endpoints), 23 slew pins, the unmatched scan-output exceptions, the unrecorded figures and pending
rows that no longer fail, each listed in `signoff/pending`. Hold, clock slew, crossings, load
and constrained ports pass. A later build with a denser top grid and longer-wire repeaters
(top-r5) stopped in its second ECO round's router and is not signed off (below). RTL is frozen
at commit 0f4ba72.

## Targets

Tile figures are from the tile's sign-off runs (tile-r3 to tile-r5 read the same), routed and
extracted, at SS with 5% derates and the specification's uncertainty, unless the row says
otherwise. Top figures are from top-r4's sign-off run, which times the tiles by their views and the SRAM models by typical views only,
so paths through the SRAMs are estimates; flat figures are from the project's own scripts on
both final netlists and SPEF files. The runs are recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Setup at 1066.6 ps, SS with OCV | slack >= 0 after routing | tile +12.6 ps; top -20.4 ps on 11 AXI input paths (miss); flat -204.1 ps into tile 7 (miss) | tile-r5, top-r4, `scripts/checks/flat_timing.tcl` |
| Hold at SS and FF | slack >= 0 | tile +6.7 ps; top +8.9 ps, at SS, TT and FF in both modes; flat +18.6 ps at SS and +5.5 ps at FF | tile-r5, top-r4 |
| Tile utilization at global placement | 58% with scan flops | 58% | tile-r3 |
| SLVT share | at most 25% of cells | 21.37% tile, 12.83% top | tile-r5, top-r4 |
| Execute latency | fixed, at most 7 cycles | 7 cycles from pick to result, every operation (assertion) | bench `test=ops` |
| Stage slack spread | within 160 ps | 78.3 ps | tile-r3 |
| Pipeline register sinks | at most 16 after routing | 16 | tile-r3 |
| Match, pick and clear | one cycle | one cycle (assertion) | bench |
| Credit return | within 3 cycles | 3 cycles (assertion), 1.002 tokens per cycle per link in the stream phase | tile-r3 sign-off bench |
| Clock skew across the hierarchy | at most 100 ps | 91.2 ps flat at SS and 91.5 ps at FF; neighbours reach 64.0 ps at SS and 74.5 ps at FF against 60 (miss) | top-r4 on tile-r5, `scripts/checks/clock_tree.tcl` |
| Clock insertion delay | 595 ps within 30 at SS | 576.5 ps flat (the two tile rows at 584.9 and 568.6 ps mean, the strip at 573.6 ps) | top-r4 on tile-r5 |
| Idle over full-load power | at most 15% | 12.6% (tiles 10.0% each, top 65.7%; die 26.196 mW idle, 207.770 mW busy) | tile-r5, top-r3 and top-r4, `scripts/checks/idle_power.sh` |
| Static IR drop | 2% per rail (0.5% tile, 1.5% top) | tile passes sign-off's drop check; top 0.70% on VDD and 0.74% on VSS, fed at its M9 pins (SRAM views typical only, estimate); summed over both levels 2.07% on VDD and 2.18% on VSS at u_mem_0's SRAM (miss, estimate: per-macro SRAM power); with the denser M8 and M9 grid, the top's part read by hand on top-r5's first-round ECO database gives about 1.36% and 1.34% (estimate, not a finished layout) | tile-r5, top-r3 and top-r4, `scripts/checks/ir_sum.sh`; top-r5 by hand (`runs/top_grid.rst`) |
| Sustained workload | at least 10 fires per cycle | 12.235 | tile-r3 sign-off bench |
| Coverage | 90% of lines and branches at both levels | tile 100% and 100%, top 99.7% and 99.9% (with the listed exclusions) | tile-r5, top-r4 |
| Mutants | 85% of 30, 70% of 20 in control | tile 96.7% (29 of 30) and 85% (17 of 20); top 96.7% (29 of 30) and 95% (19 of 20) | tile-r5, top-r4 |
| Tile size | about 24,000 cells | 47,546 cells synthesized, 52,771 placed, 103.68 um side | tile-r3 |
| Top's own size | about 15,000 cells | 43,968 cells, routed | top-r1 |
| Die outline | about 370 x 225 um | 457.5 x 283.0 um (miss) | top-r1 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, `anvil_pkg.sv` first |
| `sim/` | Simulation models of the two SRAM macros and the clock-gate cell |
| `tb/`, `tests/cases/` | Self-checking top-level testbench and the inputs it reads, generated by `tests/cases/gen_cases.py` from the reference model |
| `model/` | Bit-exact reference model of the PE operations, with its self-test |
| `murphi/` | Murphi models of the credit link, the matching table and memory ordering |
| `constraints/` | SDC for each level and mode (`func`, `shift`) |
| `flow/`, `scripts/flow/` | OpenROAD-flow-scripts configurations and the project's Tcl for floorplan, pins, power grid, scan and checks |
| `scripts/checks/` | The project's own checks (stage slack, register sinks, SLVT share, four-state simulation) |
| `signoff/` | Sign-off configurations, the specification's limits and the pending list |
| `designs/` | Design descriptions for the sign-off command |
| `doc/` | Specification, interface, design review and integration notes |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |

## Tools

The build needs the tools installed on the build machine: the `signoff` command (the project's
sign-off), OpenROAD-flow-scripts with the ASAP7 platform (`$FLOW_HOME`), Yosys with
`read_slang`, OpenROAD, Verilator 5, Icarus Verilog, Python 3 and, for `make model` only,
Rumur (Debian package `rumur`).

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command of CI: model self-test, `signoff run --only lock,design,bench,coverage` at both levels, the tile flow through global placement with its checks, the floorplan and scan check, and `signoff run --early` at both levels (the top's synthesis needs the tile's tree) |
| `make model` | Runs the Murphi models (outside CI, about five minutes) |
| `make tile-final`, `make top-final` | Each level through the tree, routing, the final report and GDS (`tile-place`, `tile-cts`, `tile-grt`, `tile-route` and the top's likewise stop earlier). After routing, `tile-eco` extracts the tile, repairs slew within a 10% margin and splits clock leaves only on a port-skew miss, routing again only if a net changed, `top-eco` extracts the routed top on the routed tile's views, levels the two tile rows' clock pins, balances the strip's leaves again, repairs slew, hold and setup, routes every signal net again and then repairs setup by threshold-voltage swaps alone, `top-eco-fix` extracts in a session of its own, reads the source SDC again, repeats the repairs on the new extraction with repeaters on wires over 150 um, moves strip leaves that stand more than 40 um from their registers, and routes again only the nets that changed, and `top-names` renames nets apart from instances and ports and makes the top's M9 straps its supply pins |
| `make tile-views-cts`, `make tile-abstract` | The tile's LEF and Liberty, one corner per session, from its tree (for the top's flow) and from the routed tile (for sign-off) |
| `make -j 4 -k signoff` | Both levels to GDS, `signoff run` whole at each level, the hand-off views (`make handoff`) and the project's own checks (`make checks`, logs in `build/checks`). Under `-j 4` the top's synthesis starts once the tile's tree views exist, and at most one top-level detailed route runs at a time; `-k` lets the checks run after a miss. From an empty build folder, run clean-3 took 5 h 38 min to the top's final database (the top's ECO and its second detailed route among it) and peaked at 31.8 GB of memory in use; the top's sign-off run and the checks follow |
| `make check-floorplan` | Holds the placed levels to the floorplan and scan targets |

Stages run again when the content of their inputs changes. `build/` may be a link to a folder
elsewhere.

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

**Top, top-r4.** The top of clean-4 (`runs/clean_build.rst`) with both ECO rounds on the routed
top (`runs/top_eco.rst`): the first round repairs on the extraction with wire estimates for the
nets it changes, routes every signal net again and swaps threshold voltages for setup; the
second repairs once more on the new extraction, moves two far strip leaves to their registers
and routes again only the 573 nets that it changed. Routed with no violations, GDS with the
tiles'. Its whole sign-off run ends SIGNOFF FAIL; the misses, each in `signoff/pending`:

- Setup -20.4 ps at SS on 11 endpoints from the AXI inputs (`m_axi_awready` into `u_axi`): the
  ECO rounds time the ports against the reference register that the flow chose before the tree
  changed, while sign-off chooses it again on the final tree.
- Slew: 23 pins over 0.32 ns at SS (worst 0.372 ns at the end of a 36 fF wire), which the slew
  repair judges within the limit on its own wire estimates.
- Flat, across both levels (`scripts/checks/flat_timing.tcl`, `scripts/checks/clock_tree.tcl`):
  setup -204.1 ps at SS into tile 7 behind a 613.0 ps wire that the tile's view hides from the
  top's sign-off; neighbour skew 64.0 ps at SS and 74.5 ps at FF against 60. Flat hold, mean
  insertion (576.5 ps) and skew (91.2 ps) now meet their targets.
- The summed drop, 2.07% on VDD and 2.18% on VSS against 2%; the die, 457.5 x 283.0 um against
  about 370 x 225 um (a rotated bank has no pin access, and the tile is 103.68 um against 82 um
  planned); and sign-off's report that the two scan-output false paths match no path (a 'tool:'
  row, with the project's flat run standing in).

Hold now passes at every corner in both modes, as do clock slew, crossings, load and the
constrained ports, which top-r2 and top-r3 missed.

**Since top-r4, not yet signed off.** Three changes are committed and measured only in part
(`runs/top_grid.rst`, `runs/top_eco.rst`): the top's M8 and M9 straps are 2.0 um wide at a
6.25 um pitch (the top's own drop on top-r4's layout made again: 6.32 mV on VDD and 9.40 mV on
VSS, from 11.28 and 15.23 mV; run top-g1); the second ECO round puts repeaters on wires over
100 um with a 25% slew margin (by hand on top-r3's first-round database, run top-x5: no slew or
load violation on its own extraction, flat setup -3.0 ps at SS from -204.1 ps); and the
threshold-voltage swaps aim 10 ps over zero. The build that carries them, top-r5
(`make -j 4 -k signoff`, on tile-r6, which signs off as tile-r5), stopped twice in the second
round's router with DRT-1231 on the scan-enable pin of a flop beside new cells, so it has no
final database, GDS or sign-off run. This is open.

The project's own checks are `scripts/run_models.sh` (Murphi), `scripts/checks/scan_shift.sh`
(both levels in Verilator), `scripts/checks/flat_timing.tcl` and `scripts/checks/clock_tree.tcl`
(both levels flat), `scripts/checks/stage_slack.tcl`, `scripts/checks/register_sinks.tcl`,
`scripts/checks/vt_share.py`, `scripts/checks/idle_power.sh`, `scripts/checks/ir_sum.sh`,
`scripts/checks/four_state.sh` and `scripts/flow/check_floorplan.tcl`. Each was seen to fail on
the bad inputs that `tests/cases/faults/` makes. On tile-r3 and top-r1, scan shift passes on
all four tile chains and all eight top chains, stage slack, register sinks, SLVT share and the
four-state run pass, and flat timing and the flat clock tree fail as listed above.
`scripts/checks/idle_power.sh` now reads the flattened arrays of the netlists and finds 99.7% of
the flops by name: on tile-r3 and top-r1 idle power passes at 12.6%, and the summed drop
(`scripts/checks/ir_sum.sh`) fails at 2.07% on VDD and 2.18% on VSS (estimate). The checks of
top-r2 on tile-r4 ran after its sign-off run and are not yet on record.

# The tree and its repair are judged with M5 clock wires, as in pre_cts.tcl.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# DELAY CHAINS
# On tile-r6 the link-input and credit registers, which are ungated, and the
# switch and control gates came 22 to 27 ps after the PE registers at SS and
# 25 to 32 ps after them at FF, which set the neighbour skew between tiles.
source scripts/flow/clock_balance.tcl
lassign [balance_delay_chains] cut swapped
utl::info FLW 982 "balance: $cut delay buffers cut, $swapped swapped to RVT"
estimate_parasitics -placement

# PORT REGISTERS
# On tile-r2 the routed tree clocked registers at the bottom edge up to
# 61.1 ps after the mean arrival, against sign-off's 53.3 ps, through leaf
# buffers at the far end of their parent's wire. Those leaves move onto a copy
# of their parent among them, before the repairs and global routing. Once the
# delay chains are trimmed the ungated branch sits at the mean, so the margin
# is 10 ps, which takes its late tail at the far end of the wire.
source scripts/flow/clock_split.tcl
set clock_pins [all_registers -edge_triggered -clock_pins]
set port_cells [port_registers]
lassign [port_skew $clock_pins $port_cells] mean worst
utl::info FLW 994 [format "split: port registers at most %.1f ps from the mean %.1f ps" $worst $mean]
if {[split_late_leaves 10.0 split] > 0} {
  estimate_parasitics -placement
  lassign [port_skew $clock_pins $port_cells] mean worst
  utl::info FLW 994 [format "split: port registers at most %.1f ps from the mean %.1f ps" $worst $mean]
}

# HIGH-FANOUT DRIVERS
# On tile-r2 the arbiter grant driven by an AO32x1 (47 selects) reached
# 0.343 ns on routed wires against the 0.32 ns slew limit, while global-route
# estimates kept it inside the flow's 20% slew margin. A drive-1 logic cell on
# more than 32 sinks takes its drive-2 twin; legalisation follows the repair.
set upsized 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Z][A-Za-z0-9]*)x1_(ASAP7_75t_[A-Z]+)$} [$master getName] - stem flavor]} continue
  if {[$master isSequential] || [regexp {^(DFF|SDF|DHL|DLL|ICG)} $stem]} continue
  set twin [[ord::get_db] findMaster ${stem}x2_${flavor}]
  if {$twin eq "NULL"} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set sinks 0
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        incr sinks
      }
    }
    if {$sinks > 32} {
      utl::info FLW 996 "drive: [$inst getName] ([$master getName], $sinks sinks) to [$twin getName]"
      $inst swapMaster $twin
      incr upsized
    }
  }
}
utl::info FLW 997 "drive: $upsized drive-1 cells on more than 32 sinks upsized"

# SLOW LOADS
# Upsizing can leave wide nets whose far loads are still slow, which the
# flow's repair_design passes (scripts/flow/load_split.tcl). A net of more than 8
# loads with a load over 240 ps (25% under the 0.32 ns limit, for the routed
# wires to come) at either corner is split into groups of at most 12 loads,
# each behind a BUFx6f at its middle; legalisation follows the repair.
# The estimates are made again first: the swaps above leave the estimator's
# state stale for timing queries (EST-0104).
source scripts/flow/load_split.tcl
estimate_parasitics -placement
if {[split_slow_loads 240.0 8 12 BUFx6f_ASAP7_75t_R load_split] > 0} {
  estimate_parasitics -placement
}

# CREDIT REGISTERS
# Credits must leave the tile by 150 ps. At placement the LVT scan flop's
# clock-to-QN alone took 77 ps at SS, and e_out_crd left at 139 ps against the
# 118 ps that remain after uncertainty, so the credit registers take SLVT.
set faster 0
foreach pin [get_fanin -to [get_ports {*_out_crd *_out_old_crd}] -flat -startpoints_only] {
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {![regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL} name]} continue
  set twin [[ord::get_db] findMaster $name]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr faster
  }
}
utl::info FLW 998 "credit registers: $faster to SLVT"

# Port budgets count from the built tree's mean arrival, so the SDC is read
# again once the tree exists, before the flow repairs setup and hold.
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
# The tree and its repair were judged with M5 clock wires, and global routing
# keeps the same estimate for the clock nets until it has its own.
set_wire_rc -clock -layer M5

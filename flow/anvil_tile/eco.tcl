source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_drt.odb 5_route.sdc
source $::env(FASTROUTE_TCL)
source scripts/flow/eco.tcl
source scripts/flow/load_split.tcl
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Placement estimates go in first and the extraction over them, so that each
# net that a repair changes gets a Steiner-tree estimate, as at the top.
estimate_parasitics -placement

# The flow's repairs saw global-route estimates only. On extracted wires the
# switch's arbiter grants (47 loads each) exceed the 0.32 ns slew limit, and
# registers at the ports sit more than 53.3 ps after the mean clock arrival.
eco_extract $::env(RESULTS_DIR)/5_eco_before.spef
puts "ECO before"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

# CLOCK SPLIT
# The tree hook moves late leaves before routing (post_cts.tcl). Only when the
# extracted wires put a port register beyond sign-off's bar (5% of the
# functional period, 53.3 ps) do late leaves move here, with the same rule.
# On tile-r3 the routed tile read 43.9 ps; splitting four parents anyway
# (margin 35 ps) left it at 69.0 ps after routing again, so the ECO acts on a
# miss only.
source scripts/flow/clock_split.tcl
set clock_pins [all_registers -edge_triggered -clock_pins]
set port_cells [port_registers]
lassign [port_skew $clock_pins $port_cells] mean worst
utl::info FLW 993 [format "eco: port registers at most %.1f ps from the mean %.1f ps" $worst $mean]

eco_begin
# Taking the fill out leaves the estimator's state stale for the timing
# queries of the load split (EST-0104), so the estimates are made again and
# the extraction read over them, before any net changes.
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_eco_before.spef
if {$worst > 53.3} {
  split_late_leaves 35.0 eco
}

# SLEW
# Every signal wire is laid anew after the repairs, so slew and load are
# repaired with margins beyond what the extracted wires need. Wide nets whose
# far loads repair_design passes (scripts/flow/load_split.tcl) are split
# first: a net of more than 8 loads with a load over 240 ps (25% under the
# 0.32 ns limit) at either corner, into groups of at most 12 loads behind a
# BUFx6f each. The rest is left to repair_design at 25% and 20%. Slew is
# repaired again after hold, whose buffers load the same nets.
split_slow_loads 240.0 8 12 BUFx6f_ASAP7_75t_R eco_load_split
repair_design -slew_margin 25 -cap_margin 20

# SETUP AND HOLD
# The tree's repair ended at -31.8 ps on 708 endpoints, worst from s_in_crd
# through the switch's grants into u_pe1/u_output_queue/out_byp_q, whose gated
# clock comes early against the mean that the port budgets count from. The
# repair takes neither buffers out nor pin swaps, which broke the top's
# incremental global route (GRT-0703). Hold follows, so that setup repairs
# cannot leave a hold miss.
repair_timing_helper -setup -max_passes 300 -skip_buffer_removal -skip_pin_swap
repair_timing_helper -hold
repair_design -slew_margin 25 -cap_margin 20

# WRITE
# extract_parasitics takes the router's patches off the wires it reads, so a
# database written after extraction has none (tile-r3's first final database
# broke the minimum-area rule over 14,000 times). After a new route the
# database is written before extracting again; when nothing changed, the
# router's own database is copied, since this session's wires have lost their
# patches to the extraction above.
if {[eco_finish $::env(REPORTS_DIR)/5_eco_drc.rpt]} {
  write_db $::env(RESULTS_DIR)/5_route.odb
} else {
  file copy -force $::env(RESULTS_DIR)/5_route_drt.odb $::env(RESULTS_DIR)/5_route.odb
}
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc

# RESULT
eco_extract $::env(RESULTS_DIR)/5_eco_after.spef
puts "ECO after"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
lassign [port_skew $clock_pins $port_cells] mean worst
utl::info FLW 993 [format "eco: port registers at most %.1f ps from the mean %.1f ps" $worst $mean]

# THRESHOLD-VOLTAGE SWAPS
# The new wires are final. What still misses on them is repaired by swaps
# that keep every footprint and wire (scripts/flow/eco.tcl), on the written
# database: setup paths first, then the drivers of pins over the slew limit,
# each kept only while hold through it keeps 5 ps.
vt_swap_setup $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_eco_after.spef
vt_swap_slew $::env(RESULTS_DIR)/5_route.odb 5.0 10
puts "ECO after threshold-voltage swaps"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

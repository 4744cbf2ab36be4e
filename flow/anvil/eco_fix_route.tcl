# Router session of the top's second ECO round, on the database that
# flow/anvil/eco_fix.tcl leaves: changed cells legalised, their nets' wires
# taken off, every other wire kept.
#
# The router can stop on a pin of a net that the round kept (DRT-1231, no
# access point): top-r5's round stopped so on the scan-enable pins of
# u_mem_1/load_dest[11] and g_column[3].u_port/read_ptr[1], beside new
# cells. The Makefile then starts this session again, and each pin that
# stopped an attempt is listed in 5_eco_fix_no_access.txt; its net's wire is
# taken off as well, so that the router lays it anew. When ECO_FIX_ROUTE_ALL
# is 1 (the last attempt), every signal wire goes and the router starts afresh
# on the guides, as the first round does.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_fix_unrouted.odb 5_route.sdc
source scripts/flow/eco.tcl
source flow/anvil/eco_procs.tcl
set ::clock_tree_built 1
# The port budgets as in flow/anvil/eco_fix.tcl.
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set in [open $::env(RESULTS_DIR)/5_eco_fix_changed.txt]
set changed [string trim [read $in]]
close $in

# Pins of earlier attempts, one a line, as the router printed them.
set list $::env(RESULTS_DIR)/5_eco_fix_no_access.txt
set freed 0
if {[file exists $list]} {
  set in [open $list]
  foreach line [split [read $in] "\n"] {
    set pin [string trim $line]
    if {$pin eq ""} continue
    set cut [string last "/" $pin]
    set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 959 "eco: no instance for $pin"
    }
    set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      utl::error FLW 959 "eco: no net on $pin"
    }
    set wire [[$iterm getNet] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr freed
    }
  }
  close $in
}
utl::info FLW 959 "eco: $freed more wires taken off on pins that stopped the router"

if {[info exists ::env(ECO_FIX_ROUTE_ALL)] && $::env(ECO_FIX_ROUTE_ALL) == 1} {
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 959 "eco: every signal wire taken off"
  set changed 1
}

if {$changed > 0} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_fix_drc.rpt -droute_end_iter 64 -verbose 1
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/5_route_eco_fix.odb

eco_extract $::env(RESULTS_DIR)/5_eco_fix_after.spef
eco_report "second round, after"

# SETUP BY THRESHOLD VOLTAGE, as after the first round
vt_swap_setup $::env(RESULTS_DIR)/5_route_eco_fix.odb $::env(RESULTS_DIR)/5_eco_fix_after.spef
eco_report "second round, after threshold-voltage swaps"

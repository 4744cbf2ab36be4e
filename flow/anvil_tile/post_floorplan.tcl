source scripts/flow/scan_swap.tcl

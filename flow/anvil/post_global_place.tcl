source scripts/flow/scan_stitch.tcl
source scripts/flow/scan_segments.tcl
source scripts/flow/port_buffers.tcl
source scripts/flow/connect_supplies.tcl

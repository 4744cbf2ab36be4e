include = "signoff/anvil.limits.toml"
design = "designs/anvil.json"

[vars]
tile = "build/flow/anvil_tile/results/asap7/anvil_tile/base"

[files]
synth = "build/flow/anvil/results/asap7/anvil/base/1_2_yosys.v"
odb = "build/flow/anvil/results/asap7/anvil/base/6_final.odb"
gds = "build/flow/anvil/results/asap7/anvil/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anvil.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anvil.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after floorplan and global placement"

[[allow]]
what = "latch"
names = ["scan_lockup"]
reason = "lockup latch on clk in front of the reg_clk segment at the end of top chain 0, open while clk is low"

[[allow]]
what = "constant_output"
names = ["m_axi_arburst", "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]", "m_axi_arlen", "m_axi_arsize",
         "m_axi_awburst", "m_axi_awid[1]", "m_axi_awid[2]", "m_axi_awid[3]", "m_axi_awlen", "m_axi_awsize",
         "m_axi_wlast"]
reason = "every AXI transfer is one beat of four bytes (LEN 0, SIZE 2, BURST INCR, WLAST 1) and unit u uses ID u, so ID bits 3 to 1 are 0 (Anvil-CGRA interface, section AXI4 master)"

[[macro]]
name = "anvil_tile"
lef = "$tile/anvil_tile.lef"
gds = "$tile/6_final.gds"
lib = { slow = "$tile/anvil_tile_slow.lib", typical = "$tile/anvil_tile_typical.lib", fast = "$tile/anvil_tile_fast.lib" }

# The fanout limit that the SDC sets for the flow's repairs
[timing]
max_fanout = 40

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.5]

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "reset pins, synchronized in their own domains; reg_rst_n also holds reg_ack low"

# scan_in is cut in functional mode (see the functional SDC for the proof); it
# is read only by scan inputs, which take it only with scan_en at 1.
[[crossing]]
scheme = "static"
from = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_in[3]", "scan_in[4]", "scan_in[5]", "scan_in[6]", "scan_in[7]"]
modes = ["func"]
reason = "scan data, read only by scan inputs while scan_en is held at 0 in functional mode; timed at the shift period in shift mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.u_host.request", "u_bridge.u_core.acknowledge", "u_bridge.u_core.ready"]
reason = "four-phase request and acknowledge levels between reg_clk and clk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.u_host.request_we", "u_bridge.u_host.request_addr", "u_bridge.u_host.request_wdata", "u_bridge.u_core.rdata"]
reason = "held while the request or acknowledge level is high, and read only after its synchronized copy"

# COVERAGE EXCLUSIONS
# Lines that no passing run can reach from the ports.
[[coverage.exclude]]
module = "anvil_match_table"
text = "if (valid_q[i] && valid_q[j] && slot_q[i] == slot_q[j] && tag_q[i] == tag_q[j]) begin"
reason = "feeds only the unique_key assertion; reaching it fails the run"

[[coverage.exclude]]
module = "anvil_pe"
text = "default: ;"
reason = "slot word 3 is never written: the tile's decoder raises no slot write for it"

# Verilator 5.046 counts no if-arm or case item of a function that ends in return,
# although the arms run (the conditional operator inside the same arm is counted both ways).
[[coverage.exclude]]
module = "anvil_pe_execute"
text = "if (!diff[10]) begin"
reason = "tool: Verilator does not count if-arms that end in return inside a function"

[[coverage.exclude]]
module = "anvil_edge_port"
text = "end else if (source_vld[2]) begin"
reason = "mask bit 2 is set at reset and after every grant, so the masked branch always takes source 2 first"

[[coverage.exclude]]
module = "anvil_mem_unit"
text = "if (entry[1:0] == last) begin"
reason = "tool: Verilator does not count if-arms that end in return inside a function"

include = "signoff/anvil_tile.limits.toml"
design = "designs/anvil_tile.json"

[files]
synth = "build/flow/anvil_tile/results/asap7/anvil_tile/base/1_2_yosys.v"
odb = "build/flow/anvil_tile/results/asap7/anvil_tile/base/6_final.odb"
gds = "build/flow/anvil_tile/results/asap7/anvil_tile/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/anvil_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/anvil_tile.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after floorplan and global placement"

# The bench stands the tile in the whole top, so the strip's macros need their models here too
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.v"]

# PORT BUDGETS
# One cycle per channel. A token leaves by 280 ps and a credit by 150 ps, and each is closed
# for arrival 80 ps later, which covers 60 ps of neighbour skew and 10 ps of channel wire.
# Receivers close hold 45 ps early in both modes, which with the sender's 20 ps covers 65 ps
# (Anvil-CGRA specification, section Clocking).
[[timing.port]]
name = ["*_out_vld", "*_out_ext", "*_out_tok*", "*_out_old"]
modes = ["func"]
output_ns = [-0.02, 0.7866]

[[timing.port]]
name = ["*_in_vld", "*_in_ext", "*_in_tok*", "*_in_old"]
modes = ["func"]
input_ns = [-0.045, 0.36]

[[timing.port]]
name = ["*_out_crd", "*_out_old_crd"]
modes = ["func"]
output_ns = [-0.02, 0.9166]

[[timing.port]]
name = ["*_in_crd", "*_in_old_crd"]
modes = ["func"]
input_ns = [-0.045, 0.23]

# Broadcast from the top's flops over up to 250 um of repeated wire, with margin
# for what the tile's timing view leaves out (Anvil-CGRA specification, section Port and link budgets)
[[timing.port]]
name = ["rst_n", "cfg_vld", "cfg_we", "cfg_addr*", "cfg_wdata*", "count_en"]
modes = ["func"]
input_ns = [-0.03, 0.62]

[[timing.port]]
name = ["iter_oldest*", "iter_window*"]
modes = ["func"]
input_ns = [-0.03, 0.58]

[[timing.port]]
name = ["cfg_rdata*", "cfg_rvld", "busy", "holds*"]
modes = ["func"]
output_ns = [-0.02, 0.5]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in*"]
modes = ["func"]
input_ns = [-0.03, 0.5]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [-0.02, 0.5]

[[timing.port]]
name = ["*_in_vld", "*_in_ext", "*_in_tok*", "*_in_old", "*_in_crd", "*_in_old_crd"]
modes = ["shift"]
input_ns = [-0.045, 5.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [-0.03, 5.0]
output_ns = [-0.02, 5.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "tied at the top to the tile's position and never changes while clk runs"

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

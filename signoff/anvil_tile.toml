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

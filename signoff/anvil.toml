include = "signoff/anvil.limits.toml"
design = "designs/anvil.json"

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

include = "signoff/barnstaple_rtx.limits.toml"
design = "design.json"

[files]
synth = "build/barnstaple_rtx/synth.v"
odb = "build/barnstaple_rtx/final.odb"
gds = "build/barnstaple_rtx/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/barnstaple_rtx.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/barnstaple_rtx.shift.sdc"]

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/sram_model.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and the eight chains are stitched by the flow after synthesis"

[power]
workload = "test=workload"

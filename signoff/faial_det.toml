include = "signoff/faial_det.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.v"]

[[mode]]
name = "func"
sdc = ["sdc/func.sdc"]

[[mode]]
name = "shift"
sdc = ["sdc/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["sdc/capture.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, their chains and the test enables of the inferred clock gates are added on the database after synthesis"

[files]
synth = "build/faial_det/1_synth.v"
odb = "build/faial_det/final.odb"
gds = "build/faial_det/final.gds"

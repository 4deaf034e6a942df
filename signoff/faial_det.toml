include = "signoff/faial_det.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/fakeram7_2048x39.v"]

[files]
synth = "build/faial_det/synth.v"
odb = "build/faial_det/final.odb"
gds = "build/faial_det/final.gds"

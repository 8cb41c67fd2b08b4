include = "signoff/sched.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/sched/synth/1_synth.v"
odb = "build/sched/final/6_final.odb"
gds = "build/sched/final/6_final.gds"

# Own models with the LEF's pins
[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

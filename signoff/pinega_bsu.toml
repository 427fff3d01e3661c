include = "signoff/pinega_bsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/pinega_bsu/base/1_synth.v"
odb = "build/flow/results/asap7/pinega_bsu/base/6_final.odb"
gds = "build/flow/results/asap7/pinega_bsu/base/6_final.gds"

[[macro]]
name = "fakeram_256x128"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

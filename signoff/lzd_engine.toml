include = "signoff/lzd_engine.limits.toml"
design = "designs/lzd_engine.json"
patience = 3

[files]
synth = "build/lzd_engine/synth.v"
odb = "build/lzd_engine/final.odb"
gds = "build/lzd_engine/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzd_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_engine.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

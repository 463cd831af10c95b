include = "signoff/lzd_top.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lzd_top/synth.v"
odb = "build/lzd_top/final.odb"
gds = "build/lzd_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/lzd_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lzd_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "lzd_engine"
lef = "build/lzd_engine/views/lzd_engine.lef"
gds = "build/lzd_engine/final.gds"
lib = { slow = "build/lzd_engine/views/lzd_engine_slow.lib", fast = "build/lzd_engine/views/lzd_engine_fast.lib", typical = "build/lzd_engine/views/lzd_engine_typical.lib" }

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

# Scan is stitched by the flow after synthesis: the chains and their ports exist only in the
# placed netlist, and functional mode holds both test controls at 0.
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; test_mode and scan_en are 0 in functional mode"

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

# Scan is stitched by the flow after synthesis: the chains and their ports exist only in the
# placed netlist, and functional mode holds both test controls at 0.
[[inserted]]
hold = { test_mode = 0, scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; test_mode and scan_en are 0 in functional mode"

# The scan inputs keep a functional budget, so that every input has an input delay; case
# analysis on scan_en cuts their paths in func.
[[timing.port]]
name = ["scan_in*"]
modes = ["func"]
input_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

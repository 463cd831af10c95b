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

# ENGINE PORTS
# The partition's ports are registered on both sides of the top's channel, so each side takes
# half the cycle.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

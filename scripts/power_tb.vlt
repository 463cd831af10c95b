`verilator_config

// Tracing the bench's own variables stops Verilator 5.046 with an internal error in V3Localize.
tracing_off -scope "power_tb.bench" -levels 1

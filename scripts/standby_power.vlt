// ============================================================================
// standby_power.vlt
// Trace scope of the gate runs
// ============================================================================

`verilator_config

// Cell pins are kept, since the power tool annotates pins and not nets.
tracing_off -scope "*"
tracing_on  -scope "standby_power_top.bench.dut"

`verilator_config

// The bench's reals would reach the VCD, whose reader in the power engine misreads their value changes, so only
// the slice is traced.
tracing_off -scope "*"
tracing_on -scope "window_trace.bench.dut*"

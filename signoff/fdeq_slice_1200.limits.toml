kind = "block"
kit = "asap7"
cells = 18000

[limits]
ir_drop_pct = 1.0

[power]
macro_mw.fakeram_256x64 = 2.5

[routing]
top_layer = "M7"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = "*"
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "spec_in_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "spec_out_*"
modes = ["func"]
output_ns = [0.0, 0.425]

[[timing.port]]
name = "err_in_*"
modes = ["func"]
input_ns = [0.0, 0.612]

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[goal]]
figure = "bench_cycles_per_block"
max = 256

[[goal]]
figure = "die_area_um2"
max = 32515

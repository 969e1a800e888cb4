kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"

[power]
workload = "test=virus +period_ns=1.0"

[[timing.clock]]
name = ["core_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["core_clk"]
modes = ["func", "bist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func", "shift", "bist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.port]]
name = ["poll*", "rsp*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

[[timing.port]]
name = ["fill*", "inv*", "rb_*", "core_rst_n"]
modes = ["func", "bist"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

[[timing.port]]
name = ["apb_*"]
modes = ["func", "shift", "bist"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

[[goal]]
figure = "bench_min_sustained_fill_rate"
min = 2.0

[[goal]]
figure = "bench_min_sustained_response_rate"
min = 2.0

[[goal]]
figure = "bench_min_rollback_rate"
min = 1.0

[[goal]]
figure = "bench_max_poll_latency"
max = 8

[[goal]]
figure = "bench_max_inv_latency"
max = 4

[[goal]]
figure = "die_area_um2"
max = 90000

# Merapi-ULRX, ECO 3 on level ulrx: the specification's limits, unchanged

kind = "block"
kit = "asap7"

# ceiling at twice the planned 85,000 cells
cells = 170000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# estimated macro power for the static drop
[power]
macro_mw.fakeram_256x128 = 2.2
macro_mw.fakeram_256x64 = 1.4
macro_mw.fakeram7_128x64 = 1.0

# clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# port budgets by interface and mode
[[timing.port]]
name = ["s_iq_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["s_ch_*"]
modes = ["func"]
input_ns = [0.0, 0.355]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["m_llr_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# port environment
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# sustained workload throughput, M RE/s
[[goal]]
figure = "bench_re_per_us"
min = 275.0

# outline fixed at RTL freeze: 229.50 x 369.09 um bounding box of the L, 58% starting utilization
[[goal]]
figure = "die_area_um2"
max = 84707.0

# PARAGONITE-L2RE top level l2re_top: limits from the specification
kind = "block"
kit = "asap7"
cells = 20000

[limits]
derate_percent = 5
ir_drop_pct = 1.2

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x64 = 3.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0416
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = ["st0_*", "st1_*", "st2_*", "st3_*"]
modes = ["func", "shift"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["rel_*", "cmp_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["wb_*"]
modes = ["func", "shift"]
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func", "shift"]
input_pct = [0, 50]
output_pct = [0, 50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["clk", "ring_clk", "rst_n", "ring_rst_n", "scan_*"]
modes = ["func", "shift"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_store_hit_rate_pct"
min = 100

[[goal]]
figure = "bench_store_new_page_rate_pct"
min = 50

[[goal]]
figure = "bench_release_first_request_cycles"
max = 16

[[goal]]
figure = "bench_release_overhead_cycles"
max = 40

# Outline at RTL freeze: die 307.15 x 207 um, four partitions in a row with 5.17 um channels
[[goal]]
figure = "die_area_um2"
max = 63581

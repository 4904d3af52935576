# Cooma-KVG top level: limits from the specification
kind = "block"
kit  = "asap7"

# planned 16,000 cells of the top's own; the ceiling is twice that
cells = 32000

[limits]
# 3% static drop per rail, shared: 2.5% in the top, 0.5% inside each slice
ir_drop_pct = 2.5

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64     = 2.5
macro_mw.fakeregfile_128x64 = 2.5

# ---------------------------------------------------------------- clocks
[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "ctl_clk"
modes          = ["func"]
period_ns      = 1.886
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- ports
[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.470]
output_ns = [0.0, 0.470]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 1.040]
output_ns = [0.0, 1.040]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# the array edge (op*, tile_req_*) and every other port in functional mode
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.330]
output_ns = [0.0, 0.330]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ---------------------------------------------------------------- goals
[[goal]]
figure = "bench_line_rate_pct"
min    = 100

[[goal]]
figure = "bench_drain_elements_per_cycle"
min    = 64

[[goal]]
figure = "bench_max_stage_write_latency"
max    = 5

[[goal]]
figure = "bench_max_value_tile_latency"
max    = 8

[[goal]]
figure = "bench_max_key_tile_latency"
max    = 24

# ---------------------------------------------------------------- outline
# four slices at their 54% outline in one row, the centre region and
# channels of at most 10 um
[[goal]]
figure = "die_area_um2"
max    = 100900

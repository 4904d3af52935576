# Cooma-KVG slice partition: limits from the specification
kind = "block"
kit  = "asap7"

# planned 24,000 cells; the ceiling is twice that
cells = 48000

[limits]
# 3% static drop per rail, shared: 0.5% inside the slice, 2.5% in the top
ir_drop_pct = 0.5

[routing]
top_layer        = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 2.5

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.943
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ---------------------------------------------------------------- outline
# 54% utilization: the frozen slice's routed cells, taps and SRAMs
# (about 10,630 um2) over a square core, plus the core margin
[[goal]]
figure = "die_area_um2"
max    = 20300

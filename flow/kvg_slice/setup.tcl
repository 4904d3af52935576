# ------------------------------------------------------------------
#  setup.tcl    kvg_slice design settings
# ------------------------------------------------------------------

set design     kvg_slice
set blackboxes {fakeram_256x64}
set parameters {}

# ------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------

set sdc(func)   constraints/kvg_slice_func.sdc
set sdc(shift)  constraints/kvg_slice_shift.sdc
set clock_ports clk
set scan_enable scan_en

# ------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------

set utilization   0.54

# The clock tree, hold buffers and repair grow the synthesized cells by
# about 15% (4,347 to 4,991 um2 in the second routed run), so the core
# is sized for the routed cells
set layout_growth 1.20
set core_margin   1.08
set bank_channel  10.0
set north_strip   5.4
set macro_halo    1.0

# Pair 2 * kind + side, word 0 the low and word 1 the high word. The
# database escapes the brackets of a flattened name.
set bank_pattern       {gen_pair\\?\[([0-3])\\?\]\.gen_word\\?\[([01])\\?\]}
set macro_orientations {R0 MY}

# ------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------

set signal_layers  M2-M6
set clock_layers   M4-M6
set pin_layer      M5
set supply_layer   M6

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

set place_density 0.64

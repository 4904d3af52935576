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

# The clock tree, hold buffers and repair grew the synthesized cells by
# 12.4% in the third routed run (4,347 to 4,887 um2), so the core is
# sized for 54% of the routed cells, taps and SRAMs. Three rows of
# margin keep the outline within its 20,300 um2 goal.
set layout_growth 1.13
set core_margin   0.81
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

# M5 straps every 2.7 um halve the rail run to the clock buffers, which
# draw the most current. They take 14% of the M5 tracks, where global
# routing uses about 10%.
set strap_pitch    2.7

# ------------------------------------------------------------------
#  Electrical repair
# ------------------------------------------------------------------

# The tool's own wire lengths and slew target serve the slice, and its
# scan-enable paths passed flat timing in shift (T3 with R5), so repair
# keeps the enable at its functional value
set repair_options     {}
set repair_scan_enable 0
set repair_constraints {}

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

set place_density 0.64

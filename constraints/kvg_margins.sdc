# ------------------------------------------------------------------
#  kvg_margins.sdc    margins, drivers and loads for every mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clock margins
# ------------------------------------------------------------------

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# ------------------------------------------------------------------
#  On-chip variation
# ------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The SRAM views are typical only, so their arcs take 10% either way
# and their setup and hold checks 10% more. A check takes the late
# factor for setup and the early one for hold, and the views' checks
# are all positive, so both factors are 1.10.
foreach macro $typical_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */$macro]
  set_timing_derate -early -cell_check 1.10 [get_lib_cells */$macro]
  set_timing_derate -late  -cell_check 1.10 [get_lib_cells */$macro]
}

# ------------------------------------------------------------------
#  Drivers and loads
# ------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]

# Timing views are written with the clock undriven, because the model
# would otherwise count the driver into every arc of the block.
if {![info exists ::views] || !$::views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $clock_inputs]
}

set_load 4 [all_outputs]

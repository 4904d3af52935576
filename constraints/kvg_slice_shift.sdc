# ------------------------------------------------------------------
#  kvg_slice_shift.sdc    slice constraints in scan shift
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clock clk
# ------------------------------------------------------------------

create_clock -name clk -period 10000 [get_ports clk]

# Scan shift holds the enable high for the whole of the mode
set_case_analysis 1 [get_ports scan_en]

set clock_inputs   {clk}
set typical_macros {fakeram_256x64}
source constraints/kvg_margins.sdc

# ------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 2000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 2000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

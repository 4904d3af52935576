# ------------------------------------------------------------------
#  kvg_slice_func.sdc    slice constraints in functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clock clk
# ------------------------------------------------------------------

create_clock -name clk -period 943 [get_ports clk]

# Functional mode keeps scan shift off
set_case_analysis 0 [get_ports scan_en]

set clock_inputs   {clk}
set typical_macros {fakeram_256x64}
source constraints/kvg_margins.sdc

# ------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------

# One set serves all four placements of the slice
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Operand stream
set stream_in  [get_ports op_ready]
set stream_out [get_ports {op_data[*] op_valid op_first op_kind op_error}]
set_input_delay  {*}$outside -max 400 $stream_in
set_input_delay  {*}$outside -min 0   $stream_in
set_output_delay {*}$outside -max 400 $stream_out
set_output_delay {*}$outside -min 0   $stream_out

# Staging writes, tile commands, credits, reset and scan
set other_in  [get_ports {rst_n scan_en scan_in[*] stg_* tile_*}]
set other_out [get_ports {scan_out[*] credit_*}]
set_input_delay  {*}$outside -max 500 $other_in
set_input_delay  {*}$outside -min 0   $other_in
set_output_delay {*}$outside -max 500 $other_out
set_output_delay {*}$outside -min 0   $other_out

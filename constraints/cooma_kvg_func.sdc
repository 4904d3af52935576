# ------------------------------------------------------------------
#  cooma_kvg_func.sdc    top constraints in functional mode
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clocks clk and ctl_clk
# ------------------------------------------------------------------

# ctl_clk is clk divided by two outside the block, so both start at
# zero and every ctl_clk edge meets a clk edge. They are timed together.
create_clock -name clk     -period 943  [get_ports clk]
create_clock -name ctl_clk -period 1886 [get_ports ctl_clk]

# Functional mode keeps scan shift off
set_case_analysis 0 [get_ports scan_en]

set clock_inputs   {clk ctl_clk}
set typical_macros {fakeram_256x64 fakeregfile_128x64}
source constraints/kvg_margins.sdc

# ------------------------------------------------------------------
#  Port budgets
# ------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside    [at_mean_arrival clk]
set control_outside [at_mean_arrival ctl_clk]

# AXI4 read port
set read_in  [get_ports {m_axi_arready m_axi_rvalid m_axi_rdata[*] m_axi_rid[*] m_axi_rresp[*] m_axi_rlast}]
set read_out [get_ports {m_axi_arvalid m_axi_araddr[*] m_axi_arid[*] m_axi_rready}]
set_input_delay  {*}$core_outside -max 470 $read_in
set_input_delay  {*}$core_outside -min 0   $read_in
set_output_delay {*}$core_outside -max 470 $read_out
set_output_delay {*}$core_outside -min 0   $read_out

# AXI4-Lite slave and its reset, on ctl_clk
set control_in  [get_ports {s_axil_aresetn s_axil_awvalid s_axil_awaddr[*] s_axil_wvalid
                            s_axil_wdata[*] s_axil_wstrb[*] s_axil_bready s_axil_arvalid
                            s_axil_araddr[*] s_axil_rready}]
set control_out [get_ports {s_axil_awready s_axil_wready s_axil_bvalid s_axil_bresp[*]
                            s_axil_arready s_axil_rvalid s_axil_rdata[*] s_axil_rresp[*]}]
set_input_delay  {*}$control_outside -max 1040 $control_in
set_input_delay  {*}$control_outside -min 0    $control_in
set_output_delay {*}$control_outside -max 1040 $control_out
set_output_delay {*}$control_outside -min 0    $control_out

# Array edge, core reset and scan
set array_in  [get_ports {tile_req_valid tile_req_kind tile_req_index[*] op*_ready
                          rst_n scan_en scan_in[*]}]
set array_out [get_ports {tile_req_ready op*_data[*] op*_valid op*_first op*_kind op*_error
                          scan_out[*]}]
set_input_delay  {*}$core_outside -max 330 $array_in
set_input_delay  {*}$core_outside -min 0   $array_in
set_output_delay {*}$core_outside -max 330 $array_out
set_output_delay {*}$core_outside -min 0   $array_out

# ------------------------------------------------------------------
#  Transition limit
# ------------------------------------------------------------------

# The slices' timing views give their pins no transition limit, so
# repair left the north-channel nets into them alone (single BUFx2
# drivers 230 um from the pins of slices 0 and 3, at 500 ps at SS).
# The kit's own cell limit is set on the whole top to cover those pins.
set_max_transition 320 [current_design]

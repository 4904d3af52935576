# ------------------------------------------------------------------
#  layout.tcl    cooma_kvg settings from scan to GDS
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

# Chains 0 to 15 run through the slices, so the top stitches its own
# core flops into 16 to 18 and its control flops into 19
set scan_chains    {clk {16 17 18} ctl_clk {19}}
set scan_band      2.16
set leaf_band      8.64
set scan_inverter  INVx1_ASAP7_75t_L

# ------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------

set sram_clock_pins {fakeram_256x64 clk fakeregfile_128x64 {wclk rclk}}

set clock_root      BUFx16f_ASAP7_75t_SL
set clock_buffers   {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_input     BUFx12f_ASAP7_75t_SL

# The control tree shares no buffer with the core tree, and is padded
# at its root toward the core registers' mean insertion delay, up to
# its own limit of 420 ps
set clock_followers {ctl_clk {clk 420}}
set clock_padding   BUFx4_ASAP7_75t_SL

# Transition limit at the clock pins, read at the typical corner
set clock_slew_limit 60

# ------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------

set setup_margin  10
set hold_margin   6

# ------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------

# At 0.25 the south channel under slice 2, beside the east end of the
# AXI4 read pins, overflowed by one track in five places on M2, M4 and M6
set route_adjustment  {M2 0.15 M3 0.15 M4 0.15 M5 0.15 M6 0.15 M7 0.15}

# ------------------------------------------------------------------
#  Filler
# ------------------------------------------------------------------

# Each threshold flavour has its own implant, so the filler beside a
# cell must be of its flavour
set filler_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

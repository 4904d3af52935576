# ------------------------------------------------------------------
#  layout.tcl    kvg_slice settings from scan to GDS
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

# Chains 4q to 4q + 3 of slice q are numbered 0 to 3 at its ports
set scan_chains    {clk {0 1 2 3}}
set scan_band      2.16
set leaf_band      8.64
set scan_inverter  INVx1_ASAP7_75t_L

# ------------------------------------------------------------------
#  Clock tree
# ------------------------------------------------------------------

set sram_clock_pins {fakeram_256x64 clk}

# SLVT buffers take about 40 ps off the insertion delay and 20 ps off
# the skew against LVT ones, for about 1,100 cells
set clock_root      BUFx16f_ASAP7_75t_SL
set clock_buffers   {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set clock_input     BUFx12f_ASAP7_75t_SL
set sram_clock_buffer BUFx4_ASAP7_75t_SL

# Leaf clusters stay narrower than an SRAM pair, 43 um from one pin
# channel to the next
set clock_cluster_diameter 20
set clock_leaf_reach       15
set move_clock_gates       1

# After the tree is built, branches that arrive early are padded until
# every sink lies within this window below the latest one. A branch
# behind a clock gate is padded with the middle buffer, about 15 ps.
set clock_balance_window 25
set clock_balance_buffer BUFx8_ASAP7_75t_SL
set clock_balance_step   15
set clock_balance_routed 1

# Transition limit at the clock pins, read at the typical corner
set clock_slew_limit 60

# ------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------

# Hold is repaired 6 ps past zero to leave room for the top's clock
# and parasitics, which the slice alone does not see
set setup_margin  10
set hold_margin   6

# On the routed database the repair reads extracted parasitics. Hold
# keeps 8 ps past zero because flat timing reads a block's hold 4 to
# 6 ps worse than the block alone, and slews keep 10% below the limit.
set eco_hold_margin  8
set eco_slew_margin  10

# After the last route the flow reads the same extraction and timer as
# sign-off, so its slew stage aims 2% under the limit. A net that no
# stronger driver brings there is split, the farther half of its loads
# behind this buffer.
set slew_route_margin 2
set slew_split_buffer BUFx6f_ASAP7_75t_SL

# ------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------

set route_adjustment  {M2 0.25 M3 0.25 M4 0.25 M5 0.25 M6 0.25}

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

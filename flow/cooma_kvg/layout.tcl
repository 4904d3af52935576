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
set sram_clock_buffer BUFx4_ASAP7_75t_SL

# The slice's gate moves and narrow clusters answer its SRAM block, so
# the top keeps the tree builder's own clustering and its gates stay
# where placed
set move_clock_gates 0

# The control tree shares no buffer with the core tree, and is padded
# at its root toward the core registers' mean insertion delay. The
# padding stops on the control registers' mean at placement, and T2's
# latest control sink came out at 420.4 ps after routing against the
# 420 ps limit, so the mean stops 20 ps short of it.
set clock_followers {ctl_clk {clk 400}}

# The slice clock ports are fed by a trunk of BUFx12f stages about
# 60 um apart along the north channel, which take about 20 ps each
set trunk_buffer BUFx12f_ASAP7_75t_SL
set trunk_stage  60.0

# The top's own registers and SRAMs are padded into a window below the
# slices' sinks, counted at each slice port with the middle of the
# slice's sink arrivals from its clock port
set clock_balance_window 25
set clock_balance_buffer BUFx8_ASAP7_75t_SL
set clock_balance_step   15

# The slice's sinks (registers and SRAM clock pins) arrive with a late
# tail, about 20 ps from their mean to the middle of their range. Core
# skew is the range over both levels, so the top is balanced to that
# middle, read from the routed slice's own clock report at SS.
set block_clock_pin clk
set report [open $slice_dir/reports/views_clock_slow.rpt]
foreach line [split [read $report] \n] {
  if {[lindex $line 0] eq "sinks"} {
    set block_insertion [expr {([lindex $line 2] + [lindex $line 3]) / 2.0}]
  }
}
close $report
if {![info exists block_insertion]} {
  error "layout: no sinks line in $slice_dir/reports/views_clock_slow.rpt"
}
set clock_padding   BUFx4_ASAP7_75t_SL

# Transition limit at the clock pins, read at the typical corner
set clock_slew_limit 60

# ------------------------------------------------------------------
#  Timing repair
# ------------------------------------------------------------------

# Routing took 4 ps of setup from T1 after global route, and the top's
# routed database is not repaired again. Hold keeps 6 ps past zero: at
# 20 ps, 5,931 endpoints needed buffers, and repair stopped at its
# buffer limit (RSZ-0060) after the tree.
set setup_margin  15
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

# Threshold swaps after routing aim 2 ps past zero on setup, since the
# sign-off's slack can differ from the flow's by a few tenths
set eco_setup_margin 2

# ------------------------------------------------------------------
#  Routing
# ------------------------------------------------------------------

# At 0.25 the south channel under slice 2, beside the east end of the
# AXI4 read pins, overflowed by one track in five places on M2, M4 and
# M6. At 0.15, with the channel kept free of logic, it still overflowed
# by one track in two places there on M4, M6 and M7, at 20% usage over
# the whole die.
set route_adjustment  {M2 0.10 M3 0.10 M4 0.10 M5 0.10 M6 0.10 M7 0.10}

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

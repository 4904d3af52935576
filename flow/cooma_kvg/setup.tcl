# ------------------------------------------------------------------
#  setup.tcl    cooma_kvg design settings
# ------------------------------------------------------------------

set design     cooma_kvg
set blackboxes {kvg_slice fakeram_256x64 fakeregfile_128x64}
set parameters {}

# ------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------

set sdc(func)   constraints/cooma_kvg_func.sdc
set sdc(shift)  constraints/cooma_kvg_shift.sdc
set clock_ports {clk ctl_clk}
set scan_enable scan_en

# ------------------------------------------------------------------
#  Hardened slice
# ------------------------------------------------------------------

# the slice's views sit beside this level's own build folder, and are
# written from its routed database
set slice_dir           [file join [file dirname $::env(OUT_DIR)] kvg_slice]
set block_lef           $slice_dir/views/kvg_slice.lef
set block_liberty(slow) $slice_dir/views/kvg_slice_slow.lib
set block_liberty(fast) $slice_dir/views/kvg_slice_fast.lib
set block_liberty(typical) $slice_dir/views/kvg_slice_typical.lib
set slices              {u_slice0 u_slice1 u_slice2 u_slice3}

# ------------------------------------------------------------------
#  Floorplan
# ------------------------------------------------------------------

set core_margin    0.54
set edge_channel   1.0
set slice_channel  5.0
set south_channel  5.0
set north_channel  10.0
set centre_width   60.0
set bank_channel   10.0
set macro_halo     1.0

# Heights in the centre region of the destination table and the
# page-number cache, above the AXI4 and tile-request input stage
set table_y        24.0
set cache_y        66.0

set macro_orientations {R0 MY}

# ------------------------------------------------------------------
#  Layers
# ------------------------------------------------------------------

set signal_layers  M2-M7
set clock_layers   M4-M7
set pin_layer      M5
set supply_layer   M9
set strap_pitch    5.4

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

set place_density 0.60

# ------------------------------------------------------------------
#  Electrical repair
# ------------------------------------------------------------------

# Long nets through the north channel run mostly on M2, and extraction
# read their slews up to 65% above the global-route estimate. In T3 the
# eight pins over 320 ps were on nets of 130 to 185 um with one BUFx2
# or BUFx3 driver, and in T9 16 loads of a 116 um net with 57 loads
# read 329 ps behind a BUFx5. Repair splits every net over 100 um, which
# cuts the wire term of such a net to about three quarters, and aims 15%
# under the limit.
set repair_options {-max_wire_length 100 -slew_margin 15}

# The functional constraints hold the scan enable at 0, so no repair
# saw its paths, and flat timing in shift missed hold by 4.1 ps at three
# top registers in T3. Repair after the tree times it for hold. Timed
# for setup at the core clock as well, its paths to 2,629 registers
# missed by up to 22 ps at global route and took the setup repair from
# the real paths.
set repair_scan_enable 1

# Each op*_ready input reaches its slice through one input buffer, and
# its launch counts from the early clock of the top's reference
# register. Routing made the top's tree faster than the global-route
# estimate, so that clock came 25 ps earlier at FF, and T4's hold at
# op3_ready fell from +22.5 ps to -5.2 ps. Repair after the tree and
# after global route pads these four paths for 35 ps more.
set repair_constraints {
  set_input_delay {*}$core_outside -min -35 [get_ports op*_ready]
}

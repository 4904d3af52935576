# ------------------------------------------------------------------
#  floorplan.tcl    cooma_kvg floorplan, pins, taps and power
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/cooma_kvg/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/power.tcl

set out $::env(OUT_DIR)

read_verilog $out/synth.v
link_design $design
set_dont_use $dont_use
read_sdc $sdc(func)

source flow/cooma_kvg/eco.tcl

# ------------------------------------------------------------------
#  Die
# ------------------------------------------------------------------

# Four slices in one row with the centre region between slices 1 and
# 2, channels between them and around them. Slices sit at x steps of
# 0.432 um, common to the sites and the M5 tracks, so their pins fall
# on top tracks, and the die is rounded to whole row pairs inside the
# channel widths.
set units        [[ord::get_db_tech] getDbUnitsPerMicron]
set slice_master [[ord::get_db] findMaster kvg_slice]
set slice_width  [expr {double([$slice_master getWidth]) / $units}]
set slice_height [expr {double([$slice_master getHeight]) / $units}]

set centre_x0 [expr {$edge_channel + 2 * $slice_width + $slice_channel}]
set centre_x1 [expr {$centre_x0 + $centre_width}]
set slice_x {}
foreach x [list $edge_channel [expr {$edge_channel + $slice_width + $slice_channel}] \
             $centre_x1 [expr {$centre_x1 + $slice_width + $slice_channel}]] {
  lappend slice_x [snap $x 0.432]
}
set slice_y   [snap $south_channel 0.54]
set centre_x0 [expr {[lindex $slice_x 1] + $slice_width}]
set centre_x1 [lindex $slice_x 2]

set die_width  [snap [expr {ceil(([lindex $slice_x end] + $slice_width + $edge_channel) / 0.54) * 0.54}] 0.54]
set die_height [snap [expr {floor(($slice_y + $slice_height + $north_channel) / 0.54) * 0.54}] 0.54]

puts [format "floorplan: slice %.2f x %.2f um, die %.2f x %.2f um" \
  $slice_width $slice_height $die_width $die_height]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $tracks_script

# ------------------------------------------------------------------
#  Slices
# ------------------------------------------------------------------

# Every slice is R0, since a mirrored slice would reverse its lanes
# against the array's columns
foreach name $slices x $slice_x {
  place_macro -macro_name $name -orientation R0 -location [list $x $slice_y]
  [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# ------------------------------------------------------------------
#  South channel
# ------------------------------------------------------------------

# The return bus's input stage crowded out of the centre region into
# the south channel beside it, and the horizontal wires back to its
# pins overflowed there. Global placement keeps logic out of the
# channel under the slices, and the legalizer still puts the operand
# port buffers there, since the blockages are soft.
set block [ord::get_db_block]
foreach {x0 x1} [list 0 $centre_x0 $centre_x1 $die_width] {
  create_blockage -region [list $x0 0 $x1 $slice_y] -soft
}

# ------------------------------------------------------------------
#  Centre SRAMs
# ------------------------------------------------------------------

# Each pair faces one channel, as in the slice: the destination table
# above the input stage, the page-number cache above the table
proc place_facing_pair {pair x_middle y channel} {
  lassign $pair left right
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([[$left getMaster] getWidth]) / $units}]
  set x0    [expr {$x_middle - $channel / 2 - $width}]
  set x1    [expr {$x_middle + $channel / 2}]
  place_macro -macro_name [$left getName]  -orientation MY -location [list [snap $x0 0.054] [snap $y 0.27]]
  place_macro -macro_name [$right getName] -orientation R0 -location [list [snap $x1 0.054] [snap $y 0.27]]
  $left  setPlacementStatus FIRM
  $right setPlacementStatus FIRM
}

set centre_middle [expr {($centre_x0 + $centre_x1) / 2}]
place_facing_pair [instances_of fakeregfile_128x64] $centre_middle $table_y $bank_channel
place_facing_pair [instances_of fakeram_256x64]     $centre_middle $cache_y $bank_channel

# ------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------

# Each operand bus leaves straight under its slice's own op_ pins
set block [ord::get_db_block]
foreach name $slices {
  set index [string index $name end]
  set slice [$block findInst $name]
  set ports {}
  set xs    {}
  foreach port [concat [port_bits op${index}_data] op${index}_valid op${index}_ready \
                  op${index}_first op${index}_kind op${index}_error] {
    set pin [$slice findITerm [string map [list op${index}_ op_] $port]]
    lappend ports $port
    lappend xs [expr {double([[$pin getBBox] xCenter]) / $units}]
  }
  place_edge_ports_at $ports $xs south $pin_layer
}

# Tile request and AXI4 read port under the centre region
set centre_south {}
foreach bus {tile_req_valid tile_req_ready tile_req_kind tile_req_index
             m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arid m_axi_rvalid
             m_axi_rready m_axi_rid m_axi_rresp m_axi_rlast m_axi_rdata} {
  lappend centre_south {*}[port_bits $bus]
}
place_edge_ports $centre_south south $centre_x0 $centre_x1 $pin_layer

# Clocks, resets, AXI4-Lite and scan over the centre region
set centre_north {}
foreach bus {scan_in s_axil_aresetn s_axil_awvalid s_axil_awready s_axil_awaddr
             s_axil_wvalid s_axil_wready s_axil_wdata s_axil_wstrb s_axil_bvalid
             s_axil_bready s_axil_bresp ctl_clk clk rst_n scan_en s_axil_arvalid
             s_axil_arready s_axil_araddr s_axil_rvalid s_axil_rready s_axil_rdata
             s_axil_rresp scan_out} {
  lappend centre_north {*}[port_bits $bus]
}
place_edge_ports $centre_north north $centre_x0 $centre_x1 $pin_layer

# ------------------------------------------------------------------
#  Ties
# ------------------------------------------------------------------

# Synthesis gives each constant one tie cell. In T1 one tie-low drove
# 40 SRAM inputs and 9 port buffers from the north edge to the south
# edge at 2.79 ns of slew, so every load gets a tie of its own.
foreach tie [list $tie_low $tie_high] {
  lassign $tie cell pin
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}

# ------------------------------------------------------------------
#  Taps and power
# ------------------------------------------------------------------

source flow/lib/taps.tcl

connect_supplies
cell_grid top $supply_layer

# Upper straps. M8 and M9 carry no signals, so they are at the kit's
# 2 um maximum width, 1 um apart as wide straps must be.
set rail_width   0.544
set rail_spacing 0.256
set rail_pitch   10.8
add_pdn_stripe  -grid top -layer M7 -width $rail_width -spacing $rail_spacing -pitch $rail_pitch -offset 2.7
add_pdn_stripe  -grid top -layer M8 -width 2.0 -spacing 1.0 -pitch 10.8 -offset 5.0
add_pdn_stripe  -grid top -layer M9 -width 2.0 -spacing 1.0 -pitch 12.5 -offset 5.0
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Rows in the centre region end at the SRAM halos, as in the slice, so
# each SRAM edge that faces rows gets its own M5 pair
set edge_pairs [sram_edge_straps top {fakeram_256x64 fakeregfile_128x64} $macro_halo]
sram_grid centre_srams {fakeram_256x64 fakeregfile_128x64} $macro_halo

# The slices' supply pins are their M6 straps, crossed by M7 straps of
# their own grid. The drop analysis draws a slice's whole current at
# the middle of each supply pin, so the M7 straps are shifted to put
# one pair astride that line, and the M6 pins carry almost no current
# sideways.
set pin_middles {}
foreach pin [$slice_master getMTerms] {
  if {[$pin getSigType] ni {POWER GROUND}} continue
  foreach mpin [$pin getMPins] {
    foreach box [$mpin getGeometry] {
      lappend pin_middles [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
    }
  }
}
if {![llength $pin_middles]} {
  error "floorplan: kvg_slice has no supply pins to align its M7 straps with"
}
set pin_middle [expr {[tcl::mathop::+ {*}$pin_middles] / [llength $pin_middles]}]
set rail_offset [expr {fmod($pin_middle - ($rail_width + $rail_spacing) / 2, $rail_pitch)}]

# The halo keeps the core grid out of the narrow strips between the
# slices and the die's east and west edges, where it left M6 stubs
# (PDN-0179). Above and below a slice it is 0: with 1 um there, the VSS
# M5 straps of the north channel started 1.6 um above the slice and its
# lowest rows drew their current along the rails (T2's worst VSS point).
define_pdn_grid -name slices -voltage_domains CORE -macro -cells kvg_slice -halo {1.0 0.0 1.0 0.0}
add_pdn_stripe  -grid slices -layer M7 -width $rail_width -spacing $rail_spacing -pitch $rail_pitch \
  -offset $rail_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid slices -layers {M7 M8}

pdngen

puts [format "floorplan: slice M7 pairs astride x = %.3f in the slice" $pin_middle]
puts "floorplan: $edge_pairs M5 pairs beside the centre SRAMs"

# ------------------------------------------------------------------
#  Save
# ------------------------------------------------------------------

write_db $out/floorplan.odb

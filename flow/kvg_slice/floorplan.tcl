# ------------------------------------------------------------------
#  floorplan.tcl    kvg_slice floorplan, pins, taps and power
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/kvg_slice/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/floorplan.tcl
source flow/lib/scan.tcl
source flow/lib/power.tcl

set out $::env(OUT_DIR)

read_verilog $out/synth.v
link_design $design
set_dont_use $dont_use
read_sdc $sdc(func)

source flow/kvg_slice/eco.tcl

# ------------------------------------------------------------------
#  Core size
# ------------------------------------------------------------------

set banks [instances_of fakeram_256x64]
if {[llength $banks] != 8} {
  error "floorplan: [llength $banks] banks found, 8 expected"
}
set bank_master [[lindex $banks 0] getMaster]
set units       [[ord::get_db_tech] getDbUnitsPerMicron]
set bank_width  [expr {double([$bank_master getWidth]) / $units}]
set bank_height [expr {double([$bank_master getHeight]) / $units}]

# Two rows of two facing pairs, each pair with its pin channel
set array_width  [expr {2 * (2 * $bank_width + $bank_channel)}]
set array_height [expr {2 * $bank_height}]

# Taps add about one cell per 25 um of row and two per row end,
# so the side is found by iterating on the tap count
set tap_master [[ord::get_db] findMaster $tap_cell]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $units / $units}]
set cell_area  [placed_area cells]
set macro_area [placed_area macros]
set routed_area [expr {$cell_area * $layout_growth}]
set side [expr {sqrt(($routed_area + $macro_area) / $utilization)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set taps [expr {($side / $row_height) * ($side / 25.0 + 2)}]
  set side [expr {sqrt(($routed_area + $macro_area + $taps * $tap_area) / $utilization)}]
}

# At least 10 um of rows must stay on each side of the bank array
set side [expr {max($side, $array_width + 2 * $macro_halo + 20.0)}]
set side [snap $side 0.54]

puts [format "floorplan: cells %.0f um2, macros %.0f um2, taps %.0f um2, core %.2f um square" \
  $cell_area $macro_area [expr {$taps * $tap_area}] $side]

set die [expr {$side + 2 * $core_margin}]
initialize_floorplan -site $site \
  -die_area  [list 0 0 $die $die] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $side}] [expr {$core_margin + $side}]]
source $tracks_script

# ------------------------------------------------------------------
#  Staging banks
# ------------------------------------------------------------------

# Each pair holds a low word (MY) and a high word (R0) whose pin edges
# face one channel for the address and data registers. Key pairs take
# the upper row and value pairs the lower.
set core_x0   $core_margin
set core_y1   [expr {$core_margin + $side}]
set array_x0  [expr {$core_x0 + ($side - $array_width) / 2}]
set array_y1  [expr {$core_y1 - $north_strip}]
set lower_y   [snap [expr {$array_y1 - $array_height}] $row_height]
set upper_y   [expr {$lower_y + ceil($bank_height / $row_height) * $row_height}]

foreach bank $banks {
  if {![regexp $bank_pattern [$bank getName] -> pair word]} {
    error "floorplan: bank [$bank getName] has no pair and word"
  }
  set row  [expr {$pair < 2 ? $upper_y : $lower_y}]
  set left [expr {$array_x0 + ($pair % 2) * ($array_width / 2)}]
  if {$word == 0} {
    place_macro -macro_name [$bank getName] -orientation MY \
      -location [list [snap $left $site_width] $row]
  } else {
    set right [expr {$left + $bank_width + $bank_channel}]
    place_macro -macro_name [$bank getName] -orientation R0 \
      -location [list [snap $right $site_width] $row]
  }
  $bank setPlacementStatus FIRM
}

# ------------------------------------------------------------------
#  Pins
# ------------------------------------------------------------------

# Operand stream on the south edge in lane order, lane 0 at the west
set south [port_bits op_data]
foreach port {op_valid op_ready op_first op_kind op_error} {
  lappend south $port
}
place_edge_ports $south south $core_x0 [expr {$core_x0 + $side}] $pin_layer

# Everything else on the north edge around the centre, on every
# sixth M5 track
set north {}
foreach bus {scan_in stg_valid stg_kind stg_slot stg_data rst_n clk scan_en
             tile_valid tile_kind tile_position tile_half tile_tokens tile_error
             tile_last credit_tile credit_key credit_value scan_out} {
  lappend north {*}[port_bits $bus]
}
set span [expr {[llength $north] * 6 * 0.048}]
set centre [expr {$die / 2}]
place_edge_ports $north north [expr {$centre - $span / 2}] [expr {$centre + $span / 2}] $pin_layer

# ------------------------------------------------------------------
#  Taps and power
# ------------------------------------------------------------------

source flow/lib/taps.tcl

connect_supplies
cell_grid slice $supply_layer
set edge_pairs [sram_edge_straps slice fakeram_256x64 $macro_halo]
sram_grid banks fakeram_256x64 $macro_halo
pdngen

puts "floorplan: $edge_pairs strap pairs beside the bank array"

# ------------------------------------------------------------------
#  Save
# ------------------------------------------------------------------

write_db $out/floorplan.odb

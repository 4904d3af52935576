# ------------------------------------------------------------------
#  detail_route.tcl    detailed route and antenna check
# ------------------------------------------------------------------

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) slow
}

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/grouted.odb

# ------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------

# The router's result depends on its thread count, which the Makefile
# pins for every stage

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_arguments [list \
  -output_drc           $out/reports/route_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]

detailed_route {*}$route_arguments

# ------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------

# The kit has no diode cell, so violations are repaired by jumpers to
# a higher layer and the nets routed again
set antennas [check_antennas -report_file $out/reports/route_antennas.rpt]
for {set pass 0} {$antennas > 0 && $pass < 3} {incr pass} {
  repair_antennas -jumper_only
  detailed_route {*}$route_arguments
  set antennas [check_antennas -report_file $out/reports/route_antennas.rpt]
}
puts "route: $antennas nets break antenna rules"

# ------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------

utl::redirectFileBegin $out/reports/route_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_db $out/routed.odb

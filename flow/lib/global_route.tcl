# ------------------------------------------------------------------
#  global_route.tcl    global route and repair on its parasitics
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/reports.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/cts.odb
set_dont_use $dont_use
source $rc_script
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
# A design can ask for its scan enable to be timed as a data input, so
# that hold repair sees it. Its setup is judged at the shift clock, in
# flat timing, so here it is held out of setup.
if {$repair_scan_enable} {
  unset_case_analysis [get_ports $scan_enable]
  set_false_path -setup -from [get_ports $scan_enable]
}

# Constraints that the design tightens for repair alone
eval $repair_constraints
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------

foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Without -allow_congestion the router stops on overflow, and so does
# the stage
global_route \
  -congestion_iterations  50 \
  -congestion_report_file $out/reports/grt_congestion.rpt \
  -verbose

estimate_parasitics -global_routing
report_slacks grt_routed $out/reports/grt_routed_slack.rpt

# ------------------------------------------------------------------
#  Repair on routed parasitics
# ------------------------------------------------------------------

# Only the nets that the repair and the legalizer change are routed again
global_route -start_incremental
repair_design {*}$repair_options
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose
detailed_placement
global_route -end_incremental \
  -congestion_report_file $out/reports/grt_congestion_repaired.rpt
global_connect

# ------------------------------------------------------------------
#  Antennas
# ------------------------------------------------------------------

check_antennas -report_file $out/reports/grt_antennas.rpt

# ------------------------------------------------------------------
#  Reports and database
# ------------------------------------------------------------------

estimate_parasitics -global_routing
report_slacks grt $out/reports/grt_slack.rpt
report_paths $out/reports/grt_paths.rpt
report_clock_sinks $out/reports/grt_clock.rpt
utl::redirectFileBegin $out/reports/grt_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_db $out/grouted.odb

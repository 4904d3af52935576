# ------------------------------------------------------------------
#  eco_route.tcl    timing repair on the routed database
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/reports.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/routed.odb
set_dont_use $dont_use
source $rc_script
set block [ord::get_db_block]

# ------------------------------------------------------------------
#  Extracted parasitics
# ------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/routed.spef
foreach corner $session_corners {
  read_spef -corner $corner $out/routed.spef
}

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
report_slacks eco_routed $out/reports/eco_routed_slack.rpt

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

proc misses {} {
  set count 0
  dict for {corner sides} [corner_slacks] {
    dict for {side figures} $sides {
      if {[lindex $figures 0] < 0} {
        incr count
      }
    }
  }
  incr count [sta::max_slew_violation_count]
  incr count [sta::max_capacitance_violation_count]
  return $count
}

# A clean routed database passes through unchanged, and so does one
# whose level does not repair after routing (ECO_REPAIR 0). It is copied
# as a file, since extraction has dropped the router's patches from the
# database in memory.
set misses [misses]
if {$misses == 0 || !$::env(ECO_REPAIR)} {
  puts "eco: $misses timing and slew misses, ECO_REPAIR $::env(ECO_REPAIR), nothing repaired"
  file copy -force $out/routed.odb $out/eco.odb
  exit
}

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -start_incremental
repair_design -slew_margin $eco_slew_margin
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $eco_hold_margin -verbose
detailed_placement
check_placement -verbose
global_route -end_incremental \
  -congestion_report_file $out/reports/eco_congestion.rpt
global_connect

# ------------------------------------------------------------------
#  Route again
# ------------------------------------------------------------------

# The router routed every net again over the old wires of the others,
# with several hundred thousand violations, so every wire is removed and
# the whole block is routed again along the new guides
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

set route_arguments [list \
  -output_drc           $out/reports/eco_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]
detailed_route {*}$route_arguments

set antennas [check_antennas -report_file $out/reports/eco_antennas.rpt]
for {set pass 0} {$antennas > 0 && $pass < 3} {incr pass} {
  repair_antennas -jumper_only
  detailed_route {*}$route_arguments
  set antennas [check_antennas -report_file $out/reports/eco_antennas.rpt]
}
puts "eco: $antennas nets break antenna rules"

# ------------------------------------------------------------------
#  Database
# ------------------------------------------------------------------

utl::redirectFileBegin $out/reports/eco_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_db $out/eco.odb

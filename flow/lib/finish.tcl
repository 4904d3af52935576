# ------------------------------------------------------------------
#  finish.tcl    filler, extraction and final timing
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/reports.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/eco.odb

# ------------------------------------------------------------------
#  Filler
# ------------------------------------------------------------------

filler_placement $filler_cells
check_placement -verbose
global_connect

# The database and DEF are written before extraction, which drops the
# router's patches
write_db  $out/final.odb
write_def $out/final.def

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

# The kit has one set of extraction rules, read into both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
foreach corner $session_corners {
  read_spef -corner $corner $out/final.spef
}

# ------------------------------------------------------------------
#  Timing
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]

report_slacks final $out/reports/final_slack.rpt
report_paths $out/reports/final_paths.rpt
report_clock_sinks $out/reports/final_clock.rpt

utl::redirectFileBegin $out/reports/final_checks.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
check_setup -verbose
utl::redirectFileEnd

utl::redirectFileBegin $out/reports/final_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

# ------------------------------------------------------------------
#  Netlist and constraints
# ------------------------------------------------------------------

write_verilog $out/final.v
write_sdc -no_timestamp $out/final.sdc

# ------------------------------------------------------------------
#  place.tcl    global and detailed placement with repair
# ------------------------------------------------------------------

# Placement is judged at the slow corner alone
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) slow
}

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/libraries.tcl
source flow/lib/timing.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/floorplan.odb
set_dont_use $dont_use
read_sdc $sdc(func)
source $rc_script
set_routing_layers -signal $signal_layers
source flow/$design/clock.tcl

# ------------------------------------------------------------------
#  Global placement
# ------------------------------------------------------------------

global_placement -timing_driven -density $place_density \
  -pad_left 1 -pad_right 1

# ------------------------------------------------------------------
#  Port buffers and electrical repair
# ------------------------------------------------------------------

# The scan enable is released from its case analysis while ports are
# buffered and nets repaired, because both skip a constant net and the
# enable reaches every flop
unset_case_analysis [get_ports $scan_enable]
estimate_parasitics -placement
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design {*}$repair_options
set_case_analysis 0 [get_ports $scan_enable]

# ------------------------------------------------------------------
#  Setup repair
# ------------------------------------------------------------------

report_stage global $out/reports
repair_timing -setup

# ------------------------------------------------------------------
#  Detailed placement
# ------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# Buffers and resized cells join the supply nets
global_connect

# ------------------------------------------------------------------
#  Timing at the slow corner
# ------------------------------------------------------------------

estimate_parasitics -placement
report_stage place $out/reports
report_flavours $out/reports/place_flavours.rpt

write_db  $out/placed.odb
write_def $out/placed.def
write_placement_boxes $out/placed_boxes.txt

# ------------------------------------------------------------------
#  views.tcl    hand-off views and clock figures at one corner
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/reports.tcl

set out    $::env(OUT_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "views: one corner a session, not $corner"
}
set view_dir $out/views
file mkdir $view_dir $out/reports

read_db $out/final.odb
read_spef $out/final.spef

# The clock port has no driving cell here, because the timing model
# would count it into every arc of the block
set views 1
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------
#  Clock figures
# ------------------------------------------------------------------

report_clock_sinks $out/reports/views_clock_$corner.rpt
report_clock_slews $out/reports/views_clock_slew_$corner.rpt $clock_slew_limit
report_slacks views_$corner $out/reports/views_slack_$corner.rpt

# ------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design \
  $view_dir/${design}_$corner.lib

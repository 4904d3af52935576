# ------------------------------------------------------------------
#  abstract.tcl    block LEF and one corner's timing view
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/libraries.tcl

set out    $::env(OUT_DIR)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner a session, not $corner"
}

read_db $out/placed.odb
set views 1
read_sdc $sdc(func)
source $rc_script
source flow/$design/clock.tcl
estimate_parasitics -placement

# ------------------------------------------------------------------
#  Views
# ------------------------------------------------------------------

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
}
write_timing_model -library_name ${design}_$corner -cell_name $design $out/${design}_$corner.lib

# ------------------------------------------------------------------
#  stitch.tcl    scan chains stitched on the placed design
# ------------------------------------------------------------------

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) slow
}

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/chains.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/placed.odb

# ------------------------------------------------------------------
#  Chains
# ------------------------------------------------------------------

set chains [stitch_chains $scan_chains $scan_band [lindex $buffer_cell 0] $scan_inverter]

set file [open $out/reports/scan_chains.rpt w]
foreach line $chains {
  puts $file $line
  puts "stitch: $line"
}
close $file

# ------------------------------------------------------------------
#  Legalize the port buffers and inverters
# ------------------------------------------------------------------

detailed_placement
check_placement -verbose
global_connect

write_db $out/stitched.odb

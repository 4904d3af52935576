# ------------------------------------------------------------------
#  eco_boxes.tcl    outlines of an ECO's new cells, for its picture
# ------------------------------------------------------------------

# Writes one line a new cell: its name and its box in um
read_db $::env(DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set names [open $::env(CELLS)]
set output [open $::env(OUT) w]
foreach name [split [string trim [read $names]] \n] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco_boxes: no instance $name"
  }
  set box [$inst getBBox]
  puts $output [format "%s %.3f %.3f %.3f %.3f" $name \
    [expr {[$box xMin] / double($units)}] [expr {[$box yMin] / double($units)}] \
    [expr {[$box xMax] / double($units)}] [expr {[$box yMax] / double($units)}]]
}
close $names
close $output

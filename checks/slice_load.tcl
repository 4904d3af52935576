# ------------------------------------------------------------------
#  slice_load.tcl    routed slice alone with its parasitics
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source checks/annotation.tcl

if {![info exists mode]} {
  set mode $::env(MODE)
}
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  error "slice: MODE is func or shift, not $mode"
}
if {$corner ni {slow fast}} {
  error "slice: CORNER is slow or fast, not $corner"
}

set slice_dir build/kvg_slice
if {[info exists ::env(SLICE_DIR)]} {
  set slice_dir $::env(SLICE_DIR)
}
set report_dir $slice_dir/reports
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir

set faults {}

# ------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------

set slice_db   $slice_dir/final.odb
set slice_spef $slice_dir/final.spef
foreach file [list $slice_db $slice_spef] {
  if {![file exists $file]} {
    error "slice: $file is missing"
  }
}

# ------------------------------------------------------------------
#  Liberty and database
# ------------------------------------------------------------------

suppress_message STA 1212
define_corners $corner
foreach lib [concat $liberty($corner) $macro_liberty] {
  read_liberty -corner $corner $lib
}

read_db $slice_db
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne "kvg_slice"} {
  error "slice: $slice_db does not hold kvg_slice"
}

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

read_spef $slice_spef
set annotation_file $report_dir/slice_annotation_${mode}_$corner.rpt
lassign [annotation_counts slice $annotation_file] unannotated partial dangling
puts "slice: $unannotated drivers without parasitics, $partial partly annotated,\
  $dangling outputs without loads set aside"
if {$unannotated || $partial} {
  lappend faults "$unannotated drivers without parasitics and $partial partly annotated, see $annotation_file"
}


# ------------------------------------------------------------------
#  flat_load.tcl    both levels linked flat with their parasitics
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source checks/annotation.tcl

if {![info exists mode]} {
  set mode $::env(MODE)
}
set corner $::env(CORNER)
if {$mode ni {func shift}} {
  error "flat: MODE is func or shift, not $mode"
}
if {$corner ni {slow fast}} {
  error "flat: CORNER is slow or fast, not $corner"
}

set top_dir    build/cooma_kvg
set slice_dir  build/kvg_slice
if {[info exists ::env(TOP_DIR)]} {
  set top_dir $::env(TOP_DIR)
}
if {[info exists ::env(SLICE_DIR)]} {
  set slice_dir $::env(SLICE_DIR)
}
set report_dir $top_dir/reports
if {[info exists ::env(REPORT_DIR)]} {
  set report_dir $::env(REPORT_DIR)
}
file mkdir $report_dir

# Every fault is kept to the end, so that one run shows them all
set faults {}

# ------------------------------------------------------------------
#  Files
# ------------------------------------------------------------------

set slice_netlist $slice_dir/final.v
set top_netlist   $top_dir/final.v
set slice_spef    $slice_dir/final.spef
set top_spef      $top_dir/final.spef
set sdc_file      constraints/cooma_kvg_$mode.sdc

foreach file [list $slice_netlist $top_netlist $sdc_file] {
  if {![file exists $file]} {
    error "flat: $file is missing"
  }
}

# A missing SPEF leaves its level timed without wires, which is
# reported and fails the run
foreach file [list $top_spef $slice_spef] {
  if {![file exists $file]} {
    lappend faults "SPEF missing: $file"
    puts "flat: SPEF missing: $file, its nets are timed without wires"
  }
}

# ------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------

# The kit's own suppression. Standard cells come first, so the session
# counts in ps and fF.
suppress_msg 1212
define_corners $corner
foreach lib [concat $liberty($corner) $macro_liberty] {
  read_liberty -corner $corner $lib
}

# ------------------------------------------------------------------
#  Netlists
# ------------------------------------------------------------------

sta::redirect_string_begin
set linked [catch {
  read_verilog $slice_netlist
  read_verilog $top_netlist
  link_design cooma_kvg
} message]
set link_log [sta::redirect_string_end]
puts -nonewline $link_log
if {$linked} {
  error "flat: link failed: $message"
}

# Fillers, decaps and taps have no Liberty and stay black boxes. Any
# other cell without one would drop its paths, so it fails the run.
foreach {line cell} [regexp -all -inline {module (\S+) not found} $link_log] {
  if {![string match FILLER* $cell] && ![string match DECAP* $cell] && ![string match TAPCELL* $cell]} {
    lappend faults "no Liberty for $cell"
  }
}

set slices {}
foreach cell [get_cells -filter "ref_name == kvg_slice"] {
  lappend slices [get_full_name $cell]
}
set slices [lsort $slices]
if {[llength $slices] != 4} {
  lappend faults "the top holds [llength $slices] slices, not 4"
}

# ------------------------------------------------------------------
#  Parasitics
# ------------------------------------------------------------------

# Each slice's nets are read under its own instance, and the timer
# joins every boundary net from its two halves
if {[file exists $top_spef]} {
  read_spef $top_spef
}
if {[file exists $slice_spef]} {
  foreach slice $slices {
    read_spef -path $slice $slice_spef
  }
}

set annotation_file $report_dir/flat_annotation_${mode}_$corner.rpt
lassign [annotation_counts flat $annotation_file] unannotated partial dangling
puts "flat: $unannotated drivers without parasitics, $partial partly annotated,\
  $dangling outputs without loads set aside"
if {$unannotated || $partial} {
  lappend faults "$unannotated drivers without parasitics and $partial partly annotated, see $annotation_file"
}

# ------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# OpenSTA passes no rising edge through a clock gate whose test enable
# is held at 1, which leaves every gated register untimed in shift. For
# flat timing the scan enable is left free there instead, so the scan
# and functional paths of every register are both timed at the shift
# clock. The port budgets are taken and checked the same way.
if {$mode eq "shift" && [info exists free_scan_enable]} {
  unset_case_analysis [get_ports scan_en]
}

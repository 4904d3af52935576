# ------------------------------------------------------------------
#  flat_timing.tcl    flat setup and hold across both levels
# ------------------------------------------------------------------

set free_scan_enable 1
source checks/flat_load.tcl

set summary_file $report_dir/flat_${mode}_$corner.txt
set paths_file   $report_dir/flat_${mode}_${corner}_paths.rpt
set figures {}

proc figure {name value} {
  dict set ::figures $name $value
}

# A slack of about 1e30 means that the timer found no path
proc measured {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# ------------------------------------------------------------------
#  Slack
# ------------------------------------------------------------------

foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set total [total_negative_slack -$side]
  set count [sta::endpoint_violation_count $side]
  figure ${check}_wns_ps [format %.1f $worst]
  figure ${check}_tns_ps [format %.1f $total]
  figure ${check}_failing_endpoints $count
  if {![measured $worst]} {
    lappend faults "no $check path was timed"
    continue
  }

  # Setup is judged at the slow corner only, hold at both
  if {$worst < 0 && ($check eq "hold" || $corner eq "slow")} {
    lappend faults [format "%s WNS %.1f ps, %d endpoints failing" $check $worst $count]
  }
}

# ------------------------------------------------------------------
#  Unclocked registers
# ------------------------------------------------------------------

# A register that no rising clock edge reaches is not timed at all
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {![llength [get_property $pin clocks]] || $path eq "NULL" || $path eq ""} {
    incr unclocked
  }
}
if {$unclocked} {
  lappend faults "$unclocked register clock pins reached by no clock"
}

# ------------------------------------------------------------------
#  Hold across the boundary
# ------------------------------------------------------------------

proc level {object} {
  set name [get_full_name $object]
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return slice
    }
  }
  return top
}

# Every port of a slice but its clock, as hierarchical pins
set slice_inputs  {}
set slice_outputs {}
foreach pin [get_pins -of_objects [get_cells $slices]] {
  if {[file tail [get_full_name $pin]] eq "clk"} continue
  if {[get_property $pin direction] eq "input"} {
    lappend slice_inputs $pin
  } else {
    lappend slice_outputs $pin
  }
}

# The top's own registers and SRAMs start and end a crossing. Paths
# from and to the top's ports are I/O paths and are left out.
set top_sequential {}
foreach cell [concat [all_registers] [get_cells -filter "ref_name =~ fake*"]] {
  if {[level $cell] eq "top"} {
    lappend top_sequential $cell
  }
}

set crossings {}
foreach {direction ends} [list \
    top_to_slice [list -from $top_sequential -through $slice_inputs] \
    slice_to_top [list -through $slice_outputs -to $top_sequential]] {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min {*}$ends \
                      -group_path_count 20 -endpoint_path_count 1] {
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    if {"[level $start]_to_[level $end]" ne $direction || ![measured $slack]} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  if {$worst eq ""} {
    lappend faults "no hold path found for [string map {_ " "} $direction]"
    figure cross_hold_${direction}_ps none
    continue
  }
  lassign $worst slack start end
  figure cross_hold_${direction}_ps [format %.1f $slack]
  figure cross_hold_${direction}_from [get_full_name $start]
  figure cross_hold_${direction}_to [get_full_name $end]
  dict set crossings $direction [list $start $end]
  if {$slack < 0} {
    lappend faults [format "hold %.1f ps %s" $slack [string map {_ " "} $direction]]
  }
}

# ------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------

sta::redirect_file_begin $paths_file
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
dict for {direction route} $crossings {
  lassign $route start end
  report_checks -path_delay min -from $start -to $end \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

# ------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------

set lines [list \
  [list mode $mode] \
  [list corner $corner] \
  [list judged [expr {$corner eq "slow" ? "setup hold" : "hold"}]] \
  [list top_netlist $top_netlist] \
  [list top_spef [expr {[file exists $top_spef] ? $top_spef : "missing"}]] \
  [list slice_netlist $slice_netlist] \
  [list slice_spef [expr {[file exists $slice_spef] ? $slice_spef : "missing"}]] \
  [list unannotated_drivers $unannotated] \
  [list partly_annotated_drivers $partial] \
  [list unclocked_register_pins $unclocked]]
dict for {name value} $figures {
  lappend lines [list $name $value]
}
lappend lines [list result [expr {[llength $faults] ? "FAIL" : "PASS"}]]
foreach fault $faults {
  lappend lines [list fault $fault]
}

set file [open $summary_file w]
foreach line $lines {
  puts $file [format "%-32s %s" {*}$line]
}
close $file

foreach fault $faults {
  puts "FAIL flat $mode $corner: $fault"
}
puts "flat: $mode $corner, [llength $faults] faults, summary in $summary_file"
if {[llength $faults]} {
  exit 1
}

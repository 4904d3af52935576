# ------------------------------------------------------------------
#  slice.tcl    slice port timing alone, at zero port budget
# ------------------------------------------------------------------

source checks/slice_load.tcl
source checks/port_budget/pins.tcl

set figures_file $report_dir/budget_slice_${mode}_$corner.txt

# ------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------

# The slice's own constraints up to their port budgets (clock, case
# analysis, margins, drivers and loads), then every port at zero delay
# from the same reference register that the budget file names, as the
# budget check will read it
set slice_sdc constraints/kvg_slice_$mode.sdc
if {![file exists $slice_sdc]} {
  error "budget: $slice_sdc is missing"
}
set file [open $slice_sdc]
set text [read $file]
close $file
set title [string first "\n#  Port budgets\n" $text]
if {$title < 0} {
  error "budget: no port budget section in $slice_sdc"
}
set head [string range $text 0 [string last "\n# ---" $text $title]]

set head_file $report_dir/budget_head_$mode.sdc
set file [open $head_file w]
puts -nonewline $file $head
close $file

set zero_file $report_dir/budget_zero_${mode}_$corner.sdc
set file [open $zero_file w]
puts -nonewline $file $head
puts $file "source /opt/signoff/sdc.tcl"
puts $file "set outside \[at_mean_arrival clk\]"
puts $file "set_input_delay  {*}\$outside 0 \[all_inputs -no_clocks\]"
puts $file "set_output_delay {*}\$outside 0 \[all_outputs\]"
close $file

set ::clock_tree_built 1
read_sdc $zero_file
set_propagated_clock [all_clocks]

# The test enable is left free in scan shift, as in the flat figures
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# Timing update
sta::worst_slack_cmd max

# ------------------------------------------------------------------
#  Reference
# ------------------------------------------------------------------

set means [register_clock_means ""]
if {![dict exists $means slice]} {
  error "budget: no register of the slice has a clock"
}
lassign [dict get $means slice] mean count left_out

# ------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------

# Read at the same cell pins as in the flat block
set lines {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name eq "clk"} continue
  set direction [get_property $port direction]
  if {$direction in {power ground}} continue
  set net [sta::find_net $name]
  if {$net eq "NULL"} {
    lappend faults "no net on port $name"
    continue
  }
  set inner {}
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
      lappend inner [far_side $pin $direction]
    }
  }
  $pins finish
  if {![llength $inner]} {
    lappend faults "no cell pin on port $name"
    continue
  }
  foreach pin $inner {
    set values [pin_slacks $pin]
    lappend lines [format "%-9s %-18s %-32s %s" $direction $name [get_full_name $pin] $values]
  }
}

# ------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------

set file [open $figures_file w]
puts $file "# slice $mode $corner alone, [file normalize $slice_db]"
puts $file "# worst slack in ps at the port's cell pin: late rise, late fall, early rise, early fall,"
puts $file "# every port at zero budget from the reference register"
puts $file [format "# mean register clock %.1f ps over %d registers, %d without a rising clock" \
  $mean $count $left_out]
puts $file [join $lines \n]
close $file

foreach fault $faults {
  puts "FAIL budget slice $mode $corner: $fault"
}
puts "budget: slice $mode $corner, [llength $faults] faults, figures in $figures_file"
if {[llength $faults]} {
  exit 1
}

# ------------------------------------------------------------------
#  flat.tcl    slice port timing in the flat block
# ------------------------------------------------------------------

# In scan shift the kit's clock gate passes only the falling edge with
# its test enable held high, so the enable is left free there, as in
# flat timing, and every register has a rising clock. The enable itself
# carries no budget.
if {$::env(MODE) eq "shift"} {
  set free_scan_enable 1
}
source checks/flat_load.tcl
source checks/port_budget/pins.tcl

set figures_file $report_dir/budget_flat_${mode}_$corner.txt

# Timing update
sta::worst_slack_cmd max

# ------------------------------------------------------------------
#  Reference of each slice
# ------------------------------------------------------------------

# Each placement's mean register clock is listed with its figures
set lines {}
set references {}
set means [register_clock_means $slices]
foreach slice $slices {
  if {![dict exists $means $slice]} {
    lappend faults "no register found in $slice"
    continue
  }
  lassign [dict get $means $slice] mean count left_out
  dict set references $slice $mean
  lappend lines [format "reference %-10s %10.2f %6d %6d" $slice $mean $count $left_out]
}

# ------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------

# Inputs are read at their loads inside the slice and outputs at their
# driver inside it, because a hierarchical pin has no timing node
foreach slice [dict keys $references] {
  set reference [dict get $references $slice]
  foreach port_pin [get_pins -of_objects [get_cells $slice]] {
    set name [get_full_name $port_pin]
    set port [string range $name [string length $slice/] end]
    if {$port eq "clk"} continue
    set direction [get_property $port_pin direction]
    set net [[sta::find_pin $name] net]
    if {$net eq "NULL"} {
      lappend faults "$name is not connected at the top"
      continue
    }

    set inner {}
    set pins [$net connected_pin_iterator]
    while {[$pins has_next]} {
      set pin [$pins next]
      if {[$pin is_hierarchical] || ![string match $slice/* [get_full_name $pin]]} continue
      if {($direction eq "input" && [$pin is_load]) || ($direction eq "output" && [$pin is_driver])} {
        lappend inner [far_side $pin $direction]
      }
    }
    $pins finish
    if {![llength $inner]} {
      lappend faults "no cell pin on $name inside $slice"
      continue
    }

    foreach pin $inner {
      set values [pin_slacks $pin]
      set cell_pin [string range [get_full_name $pin] [string length $slice/] end]
      lappend lines [format "%-9s %-10s %-18s %-32s %s" $direction $slice $port $cell_pin $values]
    }
  }
}

# ------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------

set file [open $figures_file w]
puts $file "# flat $mode $corner, top [file normalize $top_netlist], slice [file normalize $slice_netlist]"
puts $file "# worst slack in ps at the port's cell pin: late rise, late fall, early rise, early fall"
puts $file [join $lines \n]
close $file

foreach fault $faults {
  puts "FAIL budget flat $mode $corner: $fault"
}
puts "budget: flat $mode $corner, [llength $faults] faults, figures in $figures_file"
if {[llength $faults]} {
  exit 1
}

# ------------------------------------------------------------------
#  slice.tcl    slice port timing alone, at zero port delay
# ------------------------------------------------------------------

source checks/slice_load.tcl

set figures_file $report_dir/budget_slice_${mode}_$corner.txt

# ------------------------------------------------------------------
#  Constraints
# ------------------------------------------------------------------

# The slice's own constraints up to their port budgets (clock, case
# analysis, margins, drivers and loads), then every port at zero delay
# from the clock edge at the slice's clock port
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
puts $file "set_input_delay  0 -clock clk \[all_inputs -no_clocks\]"
puts $file "set_output_delay 0 -clock clk \[all_outputs\]"
close $file

set ::clock_tree_built 1
read_sdc $zero_file
set_propagated_clock [all_clocks]

# Timing update
sta::worst_slack_cmd max

proc property_ps {pin name} {
  set value [get_property $pin $name]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  format %.2f $value
}

# A buffer or inverter at the port is read at its far side, so that the
# slew which the other level gives it is counted in its delay
proc far_side {pin direction} {
  set inputs  {}
  set outputs {}
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] eq "input"} {
      lappend inputs $other
    } elseif {[get_property $other direction] eq "output"} {
      lappend outputs $other
    }
  }
  if {[llength $inputs] != 1 || [llength $outputs] != 1} {
    return $pin
  }
  set other [expr {$direction eq "input" ? [lindex $outputs 0] : [lindex $inputs 0]}]
  sta::find_pin [get_full_name $other]
}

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
    set values {}
    foreach side {max min} {
      foreach edge {rise fall} {
        set arrival [property_ps $pin arrival_${side}_$edge]
        set slack   [property_ps $pin slack_${side}_$edge]
        if {$direction eq "input"} {
          set time $arrival
        } elseif {$arrival eq "none" || $slack eq "none"} {
          set time none
        } elseif {$side eq "max"} {
          set time [format %.2f [expr {$arrival + $slack}]]
        } else {
          set time [format %.2f [expr {$arrival - $slack}]]
        }
        lappend values $time
      }
    }
    lappend lines [format "%-9s %-18s %-32s %s" $direction $name [get_full_name $pin] $values]
  }
}

# ------------------------------------------------------------------
#  Figures
# ------------------------------------------------------------------

set file [open $figures_file w]
puts $file "# slice $mode $corner alone, [file normalize $slice_db]"
puts $file "# input: arrival late rise, late fall, early rise, early fall; output: required, same order"
puts $file "# in ps after the clock edge at the slice's clock port, every port at zero delay"
puts $file [join $lines \n]
close $file

foreach fault $faults {
  puts "FAIL budget slice $mode $corner: $fault"
}
puts "budget: slice $mode $corner, [llength $faults] faults, figures in $figures_file"
if {[llength $faults]} {
  exit 1
}

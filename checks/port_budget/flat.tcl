# ------------------------------------------------------------------
#  flat.tcl    slice port timing in the flat block
# ------------------------------------------------------------------

source checks/flat_load.tcl

set figures_file $report_dir/budget_flat_${mode}_$corner.txt

# Timing update
sta::worst_slack_cmd max

# A pin property in ps, or none where the timer found no path
proc property_ps {pin name} {
  set value [get_property $pin $name]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
}

proc difference {a b} {
  if {$a eq "none" || $b eq "none"} {
    return none
  }
  format %.2f [expr {$a - $b}]
}

# Rising clock arrival at a register pin, early or late
proc clock_arrival {pin side} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise $side]
  if {$path eq "NULL" || $path eq ""} {
    return none
  }
  set time [sta::time_sta_ui [$path arrival]]
  if {abs($time) > 1e6} {
    return none
  }
  return $time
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
#  Reference of each slice
# ------------------------------------------------------------------

# The slice's own constraints count from the mean clock arrival at its
# registers, midway between early and late, clock gates and SRAMs left
# out. The same mean is taken here for each placement. In scan shift the
# kit's clock gate passes only the falling edge with its test enable
# high, so the registers behind a gate have no rising arrival there and
# are left out as the constraints leave them out.
set sums {}
set stopped {}
foreach pin [all_registers -clock_pins] {
  set master [get_property [$pin instance] ref_name]
  if {[string match ICG* $master] || [string match fake* $master]} continue
  set name [get_full_name $pin]
  set slice [lindex [split $name /] 0]
  if {$slice ni $slices} continue
  set early [clock_arrival $pin min]
  set late  [clock_arrival $pin max]
  if {$early eq "none" && $late eq "none"} {
    dict incr stopped $slice
    continue
  }
  if {$early eq "none" || $late eq "none"} {
    lappend faults "clock arrival at $name is early or late only"
    continue
  }
  dict lappend sums $slice [expr {($early + $late) / 2}]
}

set lines {}
set references {}
foreach slice $slices {
  if {![dict exists $sums $slice]} {
    lappend faults "no register found in $slice"
    continue
  }
  set times [dict get $sums $slice]
  set mean  [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  dict set references $slice $mean
  set left_out [expr {[dict exists $stopped $slice] ? [dict get $stopped $slice] : 0}]
  lappend lines [format "reference %-10s %10.2f %6d %6d" $slice $mean [llength $times] $left_out]
}

# ------------------------------------------------------------------
#  Ports
# ------------------------------------------------------------------

# Inputs are read at their loads inside the slice and outputs at their
# driver inside it, because a hierarchical pin has no timing node.
# Required times are arrival plus slack for setup and arrival less
# slack for hold.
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
      set values {}
      foreach side {max min} {
        foreach edge {rise fall} {
          set arrival [property_ps $pin arrival_${side}_$edge]
          set slack   [property_ps $pin slack_${side}_$edge]
          if {$direction eq "input"} {
            set time $arrival
          } elseif {$side eq "max"} {
            set time [expr {$arrival eq "none" || $slack eq "none" ? "none" : $arrival + $slack}]
          } else {
            set time [expr {$arrival eq "none" || $slack eq "none" ? "none" : $arrival - $slack}]
          }
          lappend values [difference $time $reference]
        }
      }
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
puts $file "# input: arrival late rise, late fall, early rise, early fall; output: required, same order"
puts $file "# in ps after the mean clock arrival at the slice's registers"
puts $file [join $lines \n]
close $file

foreach fault $faults {
  puts "FAIL budget flat $mode $corner: $fault"
}
puts "budget: flat $mode $corner, [llength $faults] faults, figures in $figures_file"
if {[llength $faults]} {
  exit 1
}

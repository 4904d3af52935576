# ------------------------------------------------------------------
#  pins.tcl    port pins and register clocks for the budgets
# ------------------------------------------------------------------

# A pin property in ps, or none where the timer found no path
proc property_ps {pin name} {
  set value [get_property $pin $name]
  if {![string is double -strict $value] || abs($value) > 1e6} {
    return none
  }
  return $value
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

# The mean clock arrival at a level's registers, midway between early
# and late, with clock gates and SRAMs left out as the constraints leave
# them out. The registers of each group (the instance path up to the
# first slash, or one group for the slice alone) are counted apart.
# Returns {group {mean count left_out}}, and adds a fault for a register
# that is clocked early or late only.
proc register_clock_means {groups} {
  set sums    {}
  set stopped {}
  foreach pin [all_registers -clock_pins] {
    set master [get_property [$pin instance] ref_name]
    if {[string match ICG* $master] || [string match fake* $master]} continue
    set name [get_full_name $pin]
    if {$groups eq ""} {
      set group slice
    } else {
      set group [lindex [split $name /] 0]
      if {$group ni $groups} continue
    }
    set early [clock_arrival $pin min]
    set late  [clock_arrival $pin max]
    if {$early eq "none" && $late eq "none"} {
      dict incr stopped $group
      continue
    }
    if {$early eq "none" || $late eq "none"} {
      lappend ::faults "clock arrival at $name is early or late only"
      continue
    }
    dict lappend sums $group [expr {($early + $late) / 2}]
  }
  set means {}
  dict for {group times} $sums {
    set left_out [expr {[dict exists $stopped $group] ? [dict get $stopped $group] : 0}]
    dict set means $group [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [llength $times] $left_out]
  }
  return $means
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

# Worst slack of the paths through a cell pin: late rise, late fall,
# early rise, early fall
proc pin_slacks {pin} {
  set values {}
  foreach side {max min} {
    foreach edge {rise fall} {
      set slack [property_ps $pin slack_${side}_$edge]
      lappend values [expr {$slack eq "none" ? "none" : [format %.2f $slack]}]
    }
  }
  return $values
}

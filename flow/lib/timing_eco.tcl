# ------------------------------------------------------------------
#  timing_eco.tcl    threshold swaps on the routed database
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/reports.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

# The targets can be raised from the environment to exercise the
# stage on a database that already meets them
if {[info exists ::env(ECO_SETUP_TARGET_PS)]} {
  set setup_target $::env(ECO_SETUP_TARGET_PS)
} else {
  set setup_target $eco_setup_margin
}
if {[info exists ::env(ECO_HOLD_TARGET_PS)]} {
  set hold_target $::env(ECO_HOLD_TARGET_PS)
} else {
  set hold_target $eco_hold_margin
}

read_db $out/eco.odb
foreach corner $session_corners {
  read_spef -corner $corner $out/eco.spef
}
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
# A design can ask for its scan enable to be timed as a data input, so
# that hold repair sees it. Its setup is judged at the shift clock, in
# flat timing, so here it is held out of setup.
if {$repair_scan_enable} {
  unset_case_analysis [get_ports $scan_enable]
  set_false_path -setup -from [get_ports $scan_enable]
}
report_slacks timing_eco_before $out/reports/timing_eco_before.rpt

set block [ord::get_db_block]

# ------------------------------------------------------------------
#  Threshold twins
# ------------------------------------------------------------------

# A cell's twins in the other flavours have its footprint and pin
# shapes, so a swap changes no wire. The fill that follows takes the
# new flavour's implant.
set flavour_order {SL L R}

proc twin {master step} {
  if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} $master -> cell flavour]} {
    return ""
  }
  set index [expr {[lsearch $::flavour_order $flavour] + $step}]
  if {$index < 0 || $index >= [llength $::flavour_order]} {
    return ""
  }
  set name ${cell}_ASAP7_75t_[lindex $::flavour_order $index]
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    return ""
  }
  return $name
}

proc worst {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

proc endpoint_slack {name corner side} {
  set paths [find_timing_paths -to [endpoint_object $name] -path_delay $side -scenes $corner]
  if {![llength $paths]} {
    return 1e30
  }
  get_property [lindex $paths 0] slack
}

# Standard cells on a path's data side, without clock gates, blocks,
# SRAMs, tie cells and the clock tree
proc path_cells {path} {
  set names {}
  foreach point [get_property $path points] {
    set cell [get_cells -quiet -of_objects [get_property $point pin]]
    if {![llength $cell]} continue
    # The database keeps a register's bus index escaped and the timer
    # gives it plain, so the instance is taken from the timer's cell
    set inst [sta::sta_to_db_inst [lindex $cell 0]]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {$name in $names} continue
    set master [[$inst getMaster] getName]
    if {[$inst isBlock] || [string match ICG* $master] || [string match TIE* $master]} continue
    lappend names $name
  }
  return $names
}

# ------------------------------------------------------------------
#  Swaps
# ------------------------------------------------------------------

set swapped {}

# A swap is kept when its endpoint gains and the other check's worst
# slack stays above its floor
proc try_swap {name step endpoint corner side guard_corner guard_side floor} {
  set inst   [$::block findInst $name]
  set master [[$inst getMaster] getName]
  set target [twin $master $step]
  if {$target eq ""} {
    return 0
  }
  set before [endpoint_slack $endpoint $corner $side]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
  set after [endpoint_slack $endpoint $corner $side]
  if {$after <= $before || [worst $guard_corner $guard_side] < $floor} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    return 0
  }
  if {![dict exists $::swapped $name]} {
    dict set ::swapped $name $master
  }
  return 1
}

# The endpoint and the cells of each failing path are read before any
# swap, since a swap frees the timer's paths
proc failing_paths {corner side target} {
  set found {}
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 200 \
                  -endpoint_path_count 1 -slack_max [expr {$target - 1e-3}]] {
    lappend found [list [get_full_name [get_property $path endpoint]] [path_cells $path]]
  }
  return $found
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  get_ports $name
}

set setup_before [worst slow max]
set hold_before  [worst fast min]

# Setup at SS toward its target, one flavour faster at a time, while
# hold at FF stays above its own worst
set hold_floor [expr {min($hold_target, $hold_before)}]
for {set round 1} {$round <= 3 && [worst slow max] < $setup_target} {incr round} {
  set kept 0
  foreach failing [failing_paths slow max $setup_target] {
    lassign $failing endpoint names
    foreach name $names {
      incr kept [try_swap $name -1 $endpoint slow max fast min $hold_floor]
    }
  }
  puts "timing_eco: setup round $round, $kept cells one flavour faster"
  if {!$kept} break
}

# Slew at either corner, by the driver of each pin over its limit, one
# flavour faster at a time, while hold at FF stays above its own worst
proc slew_violators {} {
  utl::redirectStringBegin
  report_check_types -max_slew -violators
  set text [utl::redirectStringEnd]
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  if {[llength $pins] != [sta::max_slew_violation_count]} {
    error "timing_eco: read [llength $pins] pins over the slew limit, the checker counts [sta::max_slew_violation_count]"
  }
  return $pins
}

proc pin_slew {pin} {
  get_property [get_pins $pin] slew_max
}

set slew_before [sta::max_slew_violation_count]
for {set round 1} {$round <= 3 && [sta::max_slew_violation_count] > 0} {incr round} {
  set kept 0
  foreach pin [slew_violators] {
    set driver [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $pin]] -filter direction==output]
    if {![llength $driver]} continue
    set cell [get_cells -quiet -of_objects [lindex $driver 0]]
    if {![llength $cell]} continue
    set inst [sta::sta_to_db_inst [lindex $cell 0]]
    if {$inst eq "NULL"} continue
    set name [$inst getName]
    if {[$inst isBlock] || [dict exists $swapped $name]} continue
    set master [[$inst getMaster] getName]
    set target [twin $master -1]
    if {$target eq ""} continue
    set before [pin_slew $pin]
    replace_cell [get_cells $name] [lindex [get_lib_cells */$target] 0]
    if {[pin_slew $pin] >= $before || [worst fast min] < $hold_floor} {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      continue
    }
    dict set swapped $name $master
    incr kept
  }
  puts "timing_eco: slew round $round, $kept drivers one flavour faster"
  if {!$kept} break
}
puts [format "timing_eco: pins over their slew limit %d to %d" $slew_before [sta::max_slew_violation_count]]

# Hold at FF toward its target, one flavour slower at a time, while
# setup at SS stays above its own worst
set setup_floor [expr {min($setup_target, [worst slow max])}]
for {set round 1} {$round <= 3 && [worst fast min] < $hold_target} {incr round} {
  set kept 0
  foreach failing [failing_paths fast min $hold_target] {
    lassign $failing endpoint names
    foreach name $names {
      incr kept [try_swap $name 1 $endpoint fast min slow max $setup_floor]
    }
  }
  puts "timing_eco: hold round $round, $kept cells one flavour slower"
  if {!$kept} break
}

puts [format "timing_eco: setup at SS %.1f to %.1f ps, hold at FF %.1f to %.1f ps, %d cells swapped" \
  $setup_before [worst slow max] $hold_before [worst fast min] [dict size $swapped]]

# ------------------------------------------------------------------
#  Reports and database
# ------------------------------------------------------------------

set file [open $out/reports/timing_eco_swaps.rpt w]
dict for {name master} $swapped {
  puts $file [format "%-64s %-28s %s" $name $master [[[$block findInst $name] getMaster] getName]]
}
close $file
report_slacks timing_eco $out/reports/timing_eco.rpt

write_db $out/eco.odb

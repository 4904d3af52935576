# ------------------------------------------------------------------
#  slew_route.tcl    data slew repair on extracted parasitics
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/reports.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/eco.odb
set_dont_use $dont_use
source $rc_script
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# The SPEF comes from a session of its own, since extraction drops the
# router's patches from the database in memory
foreach corner $session_corners {
  read_spef -corner $corner $out/eco.spef
}
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
if {$repair_scan_enable} {
  unset_case_analysis [get_ports $scan_enable]
  set_false_path -setup -from [get_ports $scan_enable]
}
report_slacks slew_before $out/reports/slew_before_slack.rpt

# ------------------------------------------------------------------
#  Limit and target
# ------------------------------------------------------------------

proc check_report {args} {
  utl::redirectStringBegin
  report_check_types -max_slew {*}$args
  return [utl::redirectStringEnd]
}

set slew_line {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)\s+\((VIOLATED|MET)\)}

# The worst pin's line gives the limit, which the constraints set
set limit ""
foreach line [split [check_report] \n] {
  if {[regexp $slew_line $line -> pin limit]} break
}
if {$limit eq ""} {
  error "slew: no max slew check in the design"
}

# Sign-off holds every corner to the limit, and the far loads of a long
# net read more slew extracted than placement and global route
# estimated. Each net that comes within the margin of the limit at
# either corner is taken here. The target can be lowered from the
# environment to exercise the stage on a database that already meets it.
if {[info exists ::env(ECO_SLEW_TARGET_PS)]} {
  set target $::env(ECO_SLEW_TARGET_PS)
} else {
  set target [expr {$limit * (100.0 - $slew_route_margin) / 100.0}]
}

# Pins over a limit at any corner, read from the checker's report and
# counted against its own tally so that no line goes unread
proc pins_over {value} {
  set_max_transition $value [current_design]
  set pins {}
  foreach line [split [check_report -violators] \n] {
    if {[regexp $::slew_line $line -> pin]} {
      lappend pins $pin
    }
  }
  set count [sta::max_slew_violation_count]
  set_max_transition $::limit [current_design]
  if {[llength $pins] != $count} {
    error "slew: read [llength $pins] pins over $value ps, the checker counts $count"
  }
  return $pins
}

proc sta_pin {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  get_ports $name
}

proc net_slew {net} {
  set worst 0
  foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc worst {corner side} {
  sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $side]
}

set pins_before [pins_over $limit]
set target_pins [pins_over $target]
puts [format "slew: limit %.1f ps, target %.1f ps, %d pins over the limit, %d over the target" \
  $limit $target [llength $pins_before] [llength $target_pins]]

# Signal nets of those pins, without the clock tree and supplies
set nets {}
foreach name $target_pins {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } else {
    set net [get_nets -quiet $name]
  }
  if {![llength $net]} continue
  set db_net [sta::sta_to_db_net $net]
  if {$db_net eq "NULL" || [$db_net isSpecial] || [$db_net getSigType] ne "SIGNAL"} continue
  if {[llength [get_pins -quiet -of_objects $net -filter "is_clock==1"]]} continue
  dict set nets [$db_net getName] $net
}

set report [open $out/reports/slew_route.rpt w]
puts $report [format "limit %.1f ps, target %.1f ps, %d pins over the limit, %d over the target, %d nets" \
  $limit $target [llength $pins_before] [llength $target_pins] [dict size $nets]]
if {![dict size $nets]} {
  puts "slew: no net to repair"
  close $report
  exit
}

# ------------------------------------------------------------------
#  Stronger drivers
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Cells of the driver's family and flavour with more area, smallest first
proc stronger_cells {master} {
  if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(SL|L|R)$} $master -> family flavour]} {
    return {}
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set found {}
  foreach cell [get_lib_cells -quiet */${family}x*_ASAP7_75t_$flavour] {
    set name [get_name $cell]
    if {[dict exists $found $name]} continue
    set barred 0
    foreach pattern $::dont_use {
      if {[string match $pattern $name]} {
        set barred 1
      }
    }
    set cell_area [get_property $cell area]
    if {!$barred && $cell_area > $area} {
      dict set found $name $cell_area
    }
  }
  return [lsort -stride 2 -index 1 -real $found]
}

# A size is kept only while neither worst slack gets worse
set setup_floor [worst slow max]
set hold_floor  [worst fast min]
set changed {}
set split {}

dict for {name net} $nets {
  set before [net_slew $net]
  set driver [get_pins -quiet -of_objects $net -filter direction==output]
  set action "kept"
  set best   $before

  # A standard-cell driver takes the smallest stronger size that brings
  # the net within the target while neither worst slack gets worse
  set inst "NULL"
  if {[llength $driver]} {
    set inst [sta::sta_to_db_inst [get_cells -of_objects [lindex $driver 0]]]
  }
  if {$inst ne "NULL" && ![$inst isBlock]} {
    set master [[$inst getMaster] getName]
    set cell [get_cells -of_objects [lindex $driver 0]]
    foreach {candidate area} [stronger_cells $master] {
      replace_cell $cell [lindex [get_lib_cells */$candidate] 0]
      set slew [net_slew $net]
      if {$slew <= $target && [worst slow max] >= $setup_floor && [worst fast min] >= $hold_floor} {
        set best $slew
        dict set changed [$inst getName] 1
        set action "$master to $candidate"
        break
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
    }
  }

  # A net that no size brings within the target keeps its driver and is
  # split: the half of its loads farther from the driver gets a buffer
  # at their centre
  if {$best > $target} {
    if {[llength $driver]} {
      set box [[sta::sta_to_db_pin [lindex $driver 0]] getBBox]
    } else {
      set box [[sta::sta_to_db_port [lindex [get_ports -of_objects $net] 0]] getBBox]
    }
    set origin [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set loads {}
    foreach pin [get_pins -quiet -of_objects $net -filter direction==input] {
      set box [[sta::sta_to_db_pin $pin] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set distance [expr {abs($x - [lindex $origin 0]) + abs($y - [lindex $origin 1])}]
      lappend loads [list $pin $x $y $distance]
    }
    if {[llength $loads] >= 2} {
      set loads [lsort -index 3 -integer $loads]
      set far [lrange $loads [expr {[llength $loads] / 2}] end]
      set x 0
      set y 0
      set pins {}
      foreach load $far {
        lassign $load pin load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        lappend pins $pin
      }
      set x [expr {double($x) / [llength $far] / $units}]
      set y [expr {double($y) / [llength $far] / $units}]
      # The tool appends a number to the names given
      set buffer [insert_buffer -buffer_cell [lindex [get_lib_cells */$slew_split_buffer] 0] \
        -net $net -load_pins $pins -location [list $x $y] \
        -buffer_name slew_split -net_name slew_split]
      set buffer_name [[sta::sta_to_db_inst $buffer] getName]
      dict set split $buffer_name $name
      dict set changed $buffer_name 1
      append action [format ", %d of %d loads behind %s at (%.1f, %.1f)" \
        [llength $far] [llength $loads] $buffer_name $x $y]
    }
  }
  puts $report [format "%-40s %7.1f ps %7.1f ps  %s" $name $before $best $action]
}

# ------------------------------------------------------------------
#  Legalize the changed cells alone
# ------------------------------------------------------------------

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# The wires of every net on a changed cell are removed and routed again
set rerouted {}
dict for {name flag} $changed {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    dict set rerouted [$net getName] $net
  }
}

# A held wire on M1 or M2, or a V1 or V2 cut, over a changed cell can
# leave its pins no access, so every signal net with such a shape is
# routed again on its own guides as well. Clock nets stay as they are.
set reach [expr {round(0.3 * $units)}]
set tile  [expr {5 * $units}]
set cells {}
dict for {name flag} $changed {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend cells $tx,$ty [list $x0 $y0 $x1 $y1]
    }
  }
}
proc over_cell {box} {
  for {set tx [expr {[$box xMin] / $::tile}]} {$tx <= [$box xMax] / $::tile} {incr tx} {
    for {set ty [expr {[$box yMin] / $::tile}]} {$ty <= [$box yMax] / $::tile} {incr ty} {
      if {![dict exists $::cells $tx,$ty]} continue
      foreach cell [dict get $::cells $tx,$ty] {
        lassign $cell x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}
proc clock_net {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set released 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [dict exists $rerouted [$net getName]]
      || [$net getWire] eq "NULL"} continue
  if {[$net getNonDefaultRule] ne "NULL" || [clock_net $net]} continue
  $paths begin [$net getWire]
  set over 0
  while {!$over && [$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set geometry [odb::dbWirePathShape_shape_get $shape]
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$geometry getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      if {[over_cell [$geometry getBox]]} {
        set over 1
        break
      }
    }
  }
  if {$over} {
    dict set rerouted [$net getName] $net
    incr released
  }
}
puts "slew: $released nets over the changed cells routed again"

dict for {name net} $rerouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental \
  -congestion_report_file $out/reports/slew_congestion.rpt
global_connect

# The router routes every net that has guides, over the wires of the
# others, and the global router leaves guides on every net. Only the
# rerouted nets keep theirs, so every other wire stays as it is.
proc hold_other_nets {} {
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    if {[dict exists $::rerouted [$net getName]]} {
      if {![llength [$net getGuides]]} {
        error "slew: net [$net getName] has no guides to route on"
      }
    } else {
      $net clearGuides
    }
  }
}

# The stage fails on any violation that the router leaves, and on a
# route that wrote no report
proc route_violations {file} {
  if {![file exists $file]} {
    error "slew: the router wrote no report $file"
  }
  set count 0
  set report [open $file]
  foreach line [split [read $report] \n] {
    if {[string match "*violation type:*" $line]} {
      incr count
    }
  }
  close $report
  return $count
}

# ------------------------------------------------------------------
#  Route the changed nets
# ------------------------------------------------------------------

set route_arguments [list \
  -output_drc           $out/reports/slew_drc.rpt \
  -drc_report_iter_step 10 \
  -verbose              1]
hold_other_nets
file delete $out/reports/slew_drc.rpt
detailed_route {*}$route_arguments

set antennas [check_antennas -report_file $out/reports/slew_antennas.rpt]
for {set pass 0} {$antennas > 0 && $pass < 3} {incr pass} {
  repair_antennas -jumper_only
  hold_other_nets
  file delete $out/reports/slew_drc.rpt
  detailed_route {*}$route_arguments
  set antennas [check_antennas -report_file $out/reports/slew_antennas.rpt]
}
set violations [route_violations $out/reports/slew_drc.rpt]
puts "slew: $violations route violations, $antennas nets break antenna rules"
if {$violations || $antennas} {
  error "slew: the rerouted nets leave $violations route violations and $antennas antenna nets"
}

write_db $out/eco.odb

# ------------------------------------------------------------------
#  Slew and slack on the new wires
# ------------------------------------------------------------------

# The database is written first, since extraction drops the patches
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
foreach corner $session_corners {
  read_spef -corner $corner $out/eco.spef
}

set pins_after [pins_over $limit]
set target_after [pins_over $target]
set line [format "after: %d cells changed, %d nets routed again, %d pins over the limit, %d over the target" \
  [dict size $changed] [dict size $rerouted] [llength $pins_after] [llength $target_after]]
puts "slew: $line"
puts $report $line
foreach pin $target_after {
  puts $report [format "  %-60s %7.1f ps" $pin [get_property [sta_pin $pin] slew_max]]
}
close $report
report_slacks slew_after $out/reports/slew_after_slack.rpt

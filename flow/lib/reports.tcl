# ------------------------------------------------------------------
#  reports.tcl    slack by corner and clock arrival by sink
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Slack
# ------------------------------------------------------------------

# Worst and total negative slack of each corner, setup and hold, in ps
proc corner_slacks {} {
  set slacks {}
  foreach corner $::session_corners {
    set scene [sta::find_scene $corner]
    foreach side {max min} {
      set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
      dict set slacks $corner $side [list $worst $total]
    }
  }
  return $slacks
}

proc report_slacks {stage file} {
  set out [open $file w]
  puts $out [format "%-8s %-6s %10s %12s" corner check "WNS (ps)" "TNS (ps)"]
  dict for {corner sides} [corner_slacks] {
    dict for {side figures} $sides {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      puts $out [format "%-8s %-6s %10.1f %12.1f" $corner $check {*}$figures]
      puts [format "%s: %s %s WNS %.1f ps TNS %.1f ps" $stage $corner $check {*}$figures]
    }
  }
  close $out
}

# Setup paths at the slow corner and hold paths at the fast corner,
# with slews, loads and the expanded clock
proc report_paths {file {count 10}} {
  utl::redirectFileBegin $file
  foreach {corner delay} {slow max fast min} {
    if {$corner ni $::session_corners} continue
    report_checks -path_delay $delay -scenes $corner \
      -group_path_count $count -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1
  }
  utl::redirectFileEnd
}

# ------------------------------------------------------------------
#  Clock sinks
# ------------------------------------------------------------------

# Kind of a clock sink by its instance: macro, clock gate or register
proc sink_kind {pin} {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[string match ICG* $master]} {
    return gate
  }
  if {[[[ord::get_db] findMaster $master] isBlock]} {
    return macro
  }
  return register
}

# Late arrival of the rising clock at every clock pin of a register,
# gate or macro, in ps, with the worst corner of the session
proc clock_sink_arrivals {} {
  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  foreach gate [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
    lappend pins {*}[get_pins -of_objects $gate -filter "is_clock && direction == input"]
  }
  set arrivals {}
  foreach pin $pins {
    set vertex [lindex [$pin vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if {$path eq "NULL" || $path eq ""} continue
    set time [sta::time_sta_ui [$path arrival]]
    dict lappend arrivals [sink_kind $pin] [list [get_full_name $pin] $time]
  }
  return $arrivals
}

proc report_clock_sinks {file} {
  set arrivals [clock_sink_arrivals]
  set out [open $file w]
  puts $out [format "%-9s %6s %8s %8s %8s %8s" kind pins min mean max spread]
  set all {}
  dict for {kind entries} $arrivals {
    set times [lmap entry $entries {lindex $entry 1}]
    if {$kind ne "gate"} {
      lappend all {*}$times
    }
    set min  [tcl::mathfunc::min {*}$times]
    set max  [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $out [format "%-9s %6d %8.1f %8.1f %8.1f %8.1f" $kind [llength $times] $min $mean $max [expr {$max - $min}]]
  }
  if {[llength $all]} {
    set min [tcl::mathfunc::min {*}$all]
    set max [tcl::mathfunc::max {*}$all]
    puts $out [format "%-9s %6d %8.1f %8s %8.1f %8.1f" sinks [llength $all] $min "" $max [expr {$max - $min}]]
  }
  if {[dict exists $arrivals macro]} {
    puts $out ""
    foreach entry [lsort -index 0 [dict get $arrivals macro]] {
      puts $out [format "%-70s %8.1f" {*}$entry]
    }
  }
  close $out
}

# ------------------------------------------------------------------
#  Clock slew
# ------------------------------------------------------------------

# Worst transition at the clock pins of registers and macros and at
# every other pin of the tree, against a limit in ps
proc report_clock_slews {file limit} {
  sta::worst_slack_cmd max
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    dict set sinks [get_full_name $pin] 1
  }
  set worst {sink {0 ""} tree {0 ""}}
  set over  {sink 0 tree 0}
  set count {sink 0 tree 0}
  foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    set name [get_full_name $pin]
    set kind [expr {[dict exists $sinks $name] ? "sink" : "tree"}]
    set slew [get_property $pin slew_max]
    dict incr count $kind
    if {$slew > $limit} {
      dict incr over $kind
    }
    if {$slew > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $slew $name]
    }
  }
  set out [open $file w]
  puts $out [format "%-6s %7s %10s %8s  %s" pins count "worst (ps)" "over $limit" "worst pin"]
  foreach kind {sink tree} {
    puts $out [format "%-6s %7d %10.1f %8d  %s" $kind [dict get $count $kind] \
      {*}[lindex [dict get $worst $kind] 0] [dict get $over $kind] [lindex [dict get $worst $kind] 1]]
  }
  close $out
}

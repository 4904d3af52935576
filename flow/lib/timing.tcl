# ------------------------------------------------------------------
#  timing.tcl    timing and placement reports
# ------------------------------------------------------------------

proc report_stage {stage dir} {
  utl::redirectFileBegin $dir/${stage}_timing.rpt
  utl::report "$stage, corners $::env(CORNERS)"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_checks -path_delay max -group_path_count 10 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1
  utl::redirectFileEnd

  utl::redirectFileBegin $dir/${stage}_checks.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  check_setup -verbose
  utl::redirectFileEnd

  utl::redirectFileBegin $dir/${stage}_area.rpt
  report_design_area
  report_cell_usage
  utl::redirectFileEnd
}

# Cell count of each threshold flavour, by the master's suffix
proc report_flavours {file} {
  set counts {L 0 R 0 SL 0}
  set total 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
      dict incr counts $flavour
      incr total
    }
  }
  set out [open $file w]
  dict for {flavour count} $counts {
    puts $out [format "%-3s %7d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
  }
  close $out
}

# Boxes of the placed instances by kind, in um, for the layout picture
proc write_placement_boxes {file} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set out   [open $file w]
  set die   [$block getDieArea]
  puts $out [format "die %.3f %.3f %.3f %.3f" {*}[lmap value \
    [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $units}}]]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[string match TAPCELL* $name]} {
      set kind tap
    } elseif {[string match {[SD]DF*} $name] || [string match ICG* $name]} {
      set kind flop
    } elseif {[string match BUF* $name]} {
      set kind buffer
    } else {
      set kind cell
    }
    set box [$inst getBBox]
    puts $out [format "%s %.3f %.3f %.3f %.3f" $kind {*}[lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]]
  }
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    puts $out [format "pin %.3f %.3f %.3f %.3f" {*}[lmap value \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($value) / $units}}]]
  }
  close $out
}

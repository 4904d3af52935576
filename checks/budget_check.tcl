# ------------------------------------------------------------------
#  budget_check.tcl    routed slice alone against its port budgets
# ------------------------------------------------------------------

# Every budget can be made harder from the environment to test the
# check, never easier
set tighten 0
if {[info exists ::env(BUDGET_TIGHTEN_PS)]} {
  set tighten $::env(BUDGET_TIGHTEN_PS)
  if {![string is double -strict $tighten] || $tighten < 0} {
    error "budget: BUDGET_TIGHTEN_PS=$tighten does not tighten the budgets"
  }
}

source checks/slice_load.tcl

set budget_sdc constraints/kvg_slice_budget_$mode.sdc
if {[info exists ::env(BUDGET_SDC_DIR)]} {
  set budget_sdc $::env(BUDGET_SDC_DIR)/kvg_slice_budget_$mode.sdc
}
set summary_file $report_dir/budget_${mode}_$corner.txt
set applied_sdc  $report_dir/budget_applied_${mode}_$corner.sdc

# ------------------------------------------------------------------
#  Budgets
# ------------------------------------------------------------------

# A late budget grows and an early one shrinks by the tightening. Any
# port delay that is not in the generated form ends the run.
if {![file exists $budget_sdc]} {
  error "budget: $budget_sdc is missing"
}
set file [open $budget_sdc]
set text [read $file]
close $file

set budget_lines 0
set applied {}
foreach line [split $text \n] {
  if {![string match "#*" [string trim $line]] && [regexp {set_(input|output)_delay} $line]} {
    if {![regexp {^(set_\w+_delay +\{\*\}\$outside +-(max|min) +)(-?\d+)( +\[get_ports .+\])$} \
            $line -> command side value ports]} {
      error "budget: line not understood in $budget_sdc: $line"
    }
    set value [expr {$side eq "max" ? $value + $tighten : $value - $tighten}]
    set line "$command$value$ports"
    incr budget_lines
  }
  lappend applied $line
}
if {!$budget_lines} {
  error "budget: no port budget in $budget_sdc"
}
set file [open $applied_sdc w]
puts $file [join $applied \n]
close $file

set ::clock_tree_built 1
read_sdc $applied_sdc
set_propagated_clock [all_clocks]

# The test enable is left free in scan shift, as where the budgets were
# taken, so that the registers behind clock gates are timed
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# A slack of about 1e30 means that the timer found no path
proc measured {value} {
  expr {[string is double -strict $value] && abs($value) < 1e6}
}

# ------------------------------------------------------------------
#  Slack
# ------------------------------------------------------------------

set figures {}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set count [sta::endpoint_violation_count $side]
  dict set figures ${check}_wns_ps [format %.1f $worst]
  dict set figures ${check}_tns_ps [format %.1f [total_negative_slack -$side]]
  dict set figures ${check}_failing_endpoints $count
  if {![measured $worst]} {
    lappend faults "no $check path was timed"
  } elseif {$worst < 0} {
    lappend faults [format "%s WNS %.1f ps, %d endpoints failing" $check $worst $count]
  }
}

# ------------------------------------------------------------------
#  Port groups
# ------------------------------------------------------------------

# Worst slack of the paths from each input and to each output, a bus
# at its worst bit. A port that the mode does not hold constant must
# start or end a timed path.
set constants [lmap {line port} [regexp -all -inline {set_case_analysis [01] \[get_ports (\S+)\]} $text] {set port}]
set groups {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$name eq "clk" || $name in $constants || $direction ni {input output}} continue
  regsub {\[[0-9]+\]$} $name {} bus
  foreach check {setup hold} side {max min} {
    set slack [get_property $port slack_$side]
    if {![measured $slack]} {
      lappend faults "no $check path at port $name"
      continue
    }
    if {![dict exists $groups $bus $check] || $slack < [dict get $groups $bus $check]} {
      dict set groups $bus $check $slack
    }
  }
}
if {![dict size $groups]} {
  lappend faults "no port of the slice was timed"
}

# Registers whose clock pin sees no rising clock at all are not timed
set stopped 0
foreach pin [all_registers -clock_pins] {
  if {![measured [get_property $pin arrival_max_rise]]} {
    incr stopped
  }
}

# ------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------

set paths_file $report_dir/budget_${mode}_${corner}_paths.rpt
sta::redirect_file_begin $paths_file
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1
}
sta::redirect_file_end

# ------------------------------------------------------------------
#  Summary
# ------------------------------------------------------------------

set lines [list \
  [list mode $mode] \
  [list corner $corner] \
  [list slice_db [file normalize $slice_db]] \
  [list slice_spef [file normalize $slice_spef]] \
  [list budget_sdc $budget_sdc] \
  [list tightened_ps $tighten] \
  [list unannotated_drivers $unannotated] \
  [list partly_annotated_drivers $partial] \
  [list registers_without_rising_clock $stopped]]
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
puts $file ""
puts $file [format "%-32s %10s %10s" "port group, worst slack (ps)" setup hold]
foreach bus [lsort -dictionary [dict keys $groups]] {
  set values [lmap check {setup hold} {
    expr {[dict exists $groups $bus $check] ? [format %.1f [dict get $groups $bus $check]] : "none"}
  }]
  puts $file [format "%-32s %10s %10s" $bus {*}$values]
}
close $file

foreach fault $faults {
  puts "FAIL budget $mode $corner: $fault"
}
puts "budget: $mode $corner, [llength $faults] faults, summary in $summary_file"
if {[llength $faults]} {
  exit 1
}

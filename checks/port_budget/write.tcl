# ------------------------------------------------------------------
#  write.tcl    budget SDC and placement margins from the figures
# ------------------------------------------------------------------

set report_dir $::env(REPORT_DIR)
set sdc_dir    $::env(SDC_DIR)
set runs       $::env(RUNS)
set slices     {u_slice0 u_slice1 u_slice2 u_slice3}
set corners    {slow fast}
set faults     {}

# Every figure file must be there and every line understood
proc figures {file columns} {
  if {![file exists $file]} {
    error "budget: $file is missing"
  }
  set handle [open $file]
  set rows {}
  while {[gets $handle line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    if {[lindex $line 0] eq "reference"} {
      if {[llength $line] != 5 || ![string is double -strict [lindex $line 2]]} {
        error "budget: line not understood in $file: $line"
      }
      lappend rows $line
      continue
    }
    if {[llength $line] != $columns} {
      error "budget: line not understood in $file: $line"
    }
    foreach value [lrange $line end-3 end] {
      if {$value ne "none" && ![string is double -strict $value]} {
        error "budget: line not understood in $file: $line"
      }
    }
    lappend rows $line
  }
  close $handle
  if {![llength $rows]} {
    error "budget: no figures in $file"
  }
  return $rows
}

proc bus {port} {
  regsub {\[[0-9]+\]$} $port {} name
  return $name
}

# Port budgets round away from the slice: late figures up, early down
proc late_ps {value} {
  expr {int(ceil($value - 1e-6))}
}
proc early_ps {value} {
  expr {int(floor($value + 1e-6))}
}

# ------------------------------------------------------------------
#  Budgets by mode
# ------------------------------------------------------------------

# A late budget is the slack that the slice alone has at a port's pin
# at zero budget less the flat slack there, and an early budget the flat
# slack less the slack alone. So the slice alone against the budget
# has at each pin the slack of the flat block, or less.
set margins  {}
set worst    {}
set untimed  {}
set bits     {}
foreach mode {func shift} {
  set head_file $report_dir/budget_head_$mode.sdc
  if {![file exists $head_file]} {
    error "budget: $head_file is missing"
  }
  set handle [open $head_file]
  set head [read $handle]
  close $handle

  # Ports held by case analysis in the mode carry no budget
  set constants [regexp -all -inline {set_case_analysis [01] \[get_ports (\S+)\]} $head]
  set constants [lmap {line port} $constants {set port}]

  set late  {}
  set early {}
  set seen  {}
  foreach corner $corners {
    set zero {}
    foreach row [figures $report_dir/budget_slice_${mode}_$corner.txt 7] {
      lassign $row direction port pin
      dict set zero $port,$pin [list $direction {*}[lrange $row 3 end]]
    }
    dict set zeros $corner $zero
    foreach row [figures $report_dir/budget_flat_${mode}_$corner.txt 8] {
      if {[lindex $row 0] eq "reference"} {
        lassign $row - slice mean count left_out
        puts [format "budget: %-5s %-4s %s mean register clock %.1f ps over %d registers, %d without a rising clock" \
          $mode $corner $slice $mean $count $left_out]
        continue
      }
      lassign $row direction slice port pin
      if {![dict exists $zero $port,$pin] || [lindex [dict get $zero $port,$pin] 0] ne $direction} {
        lappend faults "$mode $corner: $slice/$pin on $port is not on the slice's own $direction"
        continue
      }
      dict set seen $slice,$port,$corner 1
      set alone [lrange [dict get $zero $port,$pin] 1 end]
      set flat  [lrange $row 4 end]
      if {$port in $constants} continue

      # A port that neither the flat block nor the slice alone times
      # keeps its bus budget and is listed. One timed at only one level
      # is a fault.
      if {$flat eq "none none none none" && $alone eq "none none none none"} {
        dict set untimed $mode $port 1
        continue
      }
      if {"none" in $flat || "none" in $alone} {
        lappend faults "$mode $corner: no path at $slice/$pin on $port"
        continue
      }
      foreach index {0 1 2 3} side {late late early early} {
        set a [lindex $flat $index]
        set z [lindex $alone $index]
        set value [expr {$side eq "late" ? $z - $a : $a - $z}]
        set key [list [bus $port] $slice]
        if {$side eq "late"} {
          if {![dict exists $late $key] || $value > [dict get $late $key]} {
            dict set late $key $value
          }
        } elseif {![dict exists $early $key] || $value < [dict get $early $key]} {
          dict set early $key $value
        }
      }
      dict set directions [bus $port] $direction
      dict set bits [bus $port] $port 1
    }
  }

  # Every port of every slice at both corners
  foreach corner $corners {
    foreach key [dict keys [dict get $zeros $corner]] {
      set port [lindex [split $key ,] 0]
      foreach slice $slices {
        if {![dict exists $seen $slice,$port,$corner]} {
          lappend faults "$mode $corner: $slice/$port has no flat figures"
        }
      }
    }
  }

  # Budget of each bus, the worst of its bits in any placement
  set budgets {}
  foreach key [dict keys $late] {
    lassign $key name slice
    set value [dict get $late $key]
    if {![dict exists $budgets $name late] || $value > [dict get $budgets $name late]} {
      dict set budgets $name late $value
    }
    set value [dict get $early $key]
    if {![dict exists $budgets $name early] || $value < [dict get $budgets $name early]} {
      dict set budgets $name early $value
    }
  }
  dict for {name values} $budgets {
    dict set budgets $name late  [late_ps [dict get $values late]]
    dict set budgets $name early [early_ps [dict get $values early]]
  }

  # Margin of each placement against the rounded budget
  foreach key [dict keys $late] {
    lassign $key name slice
    dict set margins $mode $name $slice [list \
      [expr {[dict get $budgets $name late] - [dict get $late $key]}] \
      [expr {[dict get $early $key] - [dict get $budgets $name early]}]]
  }
  dict set all_budgets $mode $budgets
  dict set all_heads $mode $head
}

dict for {name ports} $bits {
  dict set widths $name [dict size $ports]
}
dict for {mode ports} $untimed {
  foreach port [lsort -dictionary [dict keys $ports]] {
    if {![dict exists $all_budgets $mode [bus $port]]} {
      lappend faults "$mode: $port is timed at neither level and has no bus budget"
    } else {
      puts "budget: $mode: $port is timed at neither level, its bus budget applies"
    }
  }
}

foreach fault $faults {
  puts "FAIL budget: $fault"
}
if {[llength $faults]} {
  puts "budget: [llength $faults] faults, nothing written"
  exit 1
}

# ------------------------------------------------------------------
#  SDC
# ------------------------------------------------------------------

set rule "# [string repeat - 66]"
set interfaces {
  stg_    "Staging writes"
  tile_   "Tile commands"
  credit_ "Credits"
  op_     "Operand stream"
  rst_n   "Reset"
  scan_   "Scan"
}
# Every bus must fall under one interface, or it would be left out
foreach mode {func shift} {
  foreach name [dict keys [dict get $all_budgets $mode]] {
    set found 0
    dict for {prefix label} $interfaces {
      if {[string match $prefix* $name]} {
        incr found
      }
    }
    if {$found != 1} {
      error "budget: port $name falls under $found interfaces, not 1"
    }
  }
}

foreach mode {func shift} {
  set budgets [dict get $all_budgets $mode]
  set sdc_file $sdc_dir/kvg_slice_budget_$mode.sdc
  set title [expr {$mode eq "func" ? "functional mode" : "scan shift"}]

  # The slice's own constraints up to their port budgets, banner aside
  set head [dict get $all_heads $mode]
  regsub {^(#[^\n]*\n)+\n} $head {} head

  set lines {}
  lappend lines $rule
  lappend lines "#  [file tail $sdc_file]    slice port budgets in $title"
  lappend lines $rule
  lappend lines ""
  lappend lines "# Generated by checks/port_budget/run from $runs"
  lappend lines ""
  lappend lines [string trimright $head \n]
  lappend lines ""
  lappend lines $rule
  lappend lines "#  Port budgets"
  lappend lines $rule
  lappend lines ""
  lappend lines "# The worst of the four placements at SS and FF, a bus at its worst"
  lappend lines "# bit. Each gives the slice alone at most the slack that the flat"
  lappend lines "# block has at the port's first cell."
  lappend lines "source /opt/signoff/sdc.tcl"
  lappend lines "set outside \[at_mean_arrival clk\]"

  dict for {prefix label} $interfaces {
    set names [lsort -dictionary [dict keys $budgets $prefix*]]
    if {![llength $names]} continue
    lappend lines ""
    lappend lines "# $label"
    foreach name $names {
      set ports [expr {[dict get $widths $name] > 1 ? "{$name\[*\]}" : $name}]
      set command [expr {[dict get $directions $name] eq "input" ? "set_input_delay " : "set_output_delay"}]
      foreach side {max min} key {late early} {
        lappend lines [format "%s {*}\$outside -%s %5d \[get_ports %s\]" \
          $command $side [dict get $budgets $name $key] $ports]
      }
    }
  }

  set handle [open $sdc_file w]
  puts $handle [join $lines \n]
  close $handle
  puts "budget: $mode budgets written to $sdc_file"
}

# ------------------------------------------------------------------
#  Margins of the placements
# ------------------------------------------------------------------

# Late margin is the budget less the placement's own late figure, and
# early margin the placement's early figure less the budget. Each bus
# is listed in a text file, and each interface, at its worst bus, in a
# table for the integration notes.
set row "%-18s %-6s %-6s %10s %10s %10s %10s"
set lines [list [format $row Ports Mode Side {*}$slices]]
foreach mode {func shift} {
  set budgets [dict get $all_budgets $mode]
  dict for {prefix label} $interfaces {
    foreach name [lsort -dictionary [dict keys $budgets $prefix*]] {
      foreach side {late early} index {0 1} {
        set values {}
        foreach slice $slices {
          set value [lindex [dict get $margins $mode $name $slice] $index]
          lappend values [format %.1f $value]
          set key [list $label $mode $slice $index]
          if {![dict exists $worst $key] || $value < [dict get $worst $key]} {
            dict set worst $key $value
          }
        }
        lappend lines [format $row $name $mode $side {*}$values]
      }
    }
  }
}
set text_file $report_dir/budget_margins.txt
set handle [open $text_file w]
puts $handle [join $lines \n]
close $handle

set row  "%-16s  %-5s  %-13s  %-13s  %-13s  %-13s"
set rule [format $row [string repeat = 16] ===== {*}[lrepeat 4 [string repeat = 13]]]
set lines [list $rule [string trimright [format $row Interface Mode {*}$slices]] $rule]
foreach mode {func shift} {
  dict for {prefix label} $interfaces {
    set values [lmap slice $slices {
      format "%.1f / %.1f" [dict get $worst [list $label $mode $slice 0]] \
        [dict get $worst [list $label $mode $slice 1]]
    }]
    lappend lines [string trimright [format $row $label $mode {*}$values]]
  }
}
lappend lines $rule

set table_file $report_dir/budget_margins.rst
set handle [open $table_file w]
puts $handle [join $lines \n]
close $handle
puts "budget: margins of the placements in $text_file and $table_file"

# ------------------------------------------------------------------
#  clock_table.tcl    flat insertion delay and skew by group
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Limits
# ------------------------------------------------------------------

# A limit can be tightened from the environment to test the check,
# never relaxed
set limits {core_insertion 595 control_insertion 420 core_skew 100}
foreach {name variable} {core_insertion CORE_INSERTION_LIMIT_PS
                         control_insertion CONTROL_INSERTION_LIMIT_PS
                         core_skew CORE_SKEW_LIMIT_PS} {
  if {![info exists ::env($variable)]} continue
  set value $::env($variable)
  if {![string is double -strict $value] || $value > [dict get $limits $name]} {
    error "clock: $variable=$value is not a tighter limit than [dict get $limits $name]"
  }
  dict set limits $name $value
}

# The table is taken in functional mode only
set mode func
source checks/flat_load.tcl

# ------------------------------------------------------------------
#  Arrivals
# ------------------------------------------------------------------

# Late arrival of the rising clock at a pin in ps, or nothing where no
# clock arrives
proc arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    return ""
  }
  set time [sta::time_sta_ui [$path arrival]]
  if {abs($time) > 1e6} {
    return ""
  }
  return $time
}

proc level {name} {
  foreach slice $::slices {
    if {[string match $slice/* $name]} {
      return $slice
    }
  }
  return top
}

# Arrivals of each group as {clock time} pairs. A sink with no clock,
# or with two, is counted as missing.
set groups  {}
set missing 0
proc add {group pin} {
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  set time   [arrival $pin]
  if {[llength $clocks] != 1 || $time eq ""} {
    incr ::missing
    return
  }
  dict lappend ::groups $group [list [lindex $clocks 0] $time]
}

# Timing update
sta::worst_slack_cmd max

# ------------------------------------------------------------------
#  Slice clock ports
# ------------------------------------------------------------------

# A hierarchical pin has no timing node, so a port is read at the
# loads of the slice's own clock net, its input buffer at the pin
foreach slice $slices {
  set loads 0
  foreach pin [get_pins -quiet -of_objects [get_nets -quiet $slice/clk]] {
    if {[get_property $pin direction] ne "input" || [get_property $pin is_hierarchical]} continue
    add "$slice clock port" $pin
    incr loads
  }
  if {!$loads} {
    lappend faults "no load found on the clock port of $slice"
  }
}

# ------------------------------------------------------------------
#  SRAM clock pins
# ------------------------------------------------------------------

# A slice's eight SRAMs are four bank pairs, numbered 2 * kind + side
set sram_pins {fakeram_256x64 {clk} fakeregfile_128x64 {wclk rclk}}
set sram_names {fakeram_256x64 "page-number cache" fakeregfile_128x64 "destination table"}
set pair_names {0 "key ping" 1 "key pong" 2 "value ping" 3 "value pong"}
set sram_count 0
set pair_count {}
dict for {master names} $sram_pins {
  foreach cell [get_cells -hierarchical -filter "ref_name == $master"] {
    set inst  [get_full_name $cell]
    set where [level $inst]
    if {$where eq "top"} {
      set group "top [dict get $sram_names $master] ($master)"
    } elseif {[regexp {/u_banks\.gen_pair\[([0-3])\]\.} $inst -> pair]} {
      set group "$where SRAMs, pair $pair [dict get $pair_names $pair]"
      dict incr pair_count "$where $pair"
    } else {
      lappend faults "slice SRAM $inst is in no bank pair"
      continue
    }
    foreach name $names {
      set pin [sta::find_pin $inst/$name]
      if {$pin eq "NULL"} {
        lappend faults "SRAM pin $inst/$name not found"
        continue
      }
      add $group $pin
      incr sram_count
    }
  }
}

# 32 staging banks, the page-number cache and the destination table
# with its two clock pins each
if {$sram_count != 38} {
  lappend faults "$sram_count SRAM clock pins found, not 38"
}
foreach slice $slices {
  foreach pair {0 1 2 3} {
    set count [expr {[dict exists $pair_count "$slice $pair"] ? [dict get $pair_count "$slice $pair"] : 0}]
    if {$count != 2} {
      lappend faults "bank pair $pair of $slice holds $count SRAMs, not 2"
    }
  }
}

# ------------------------------------------------------------------
#  Top regions
# ------------------------------------------------------------------

# Locations of the top's own cells and slices from its DEF, in um
set top_def $top_dir/final.def
set slice_def $slice_dir/final.def
set locations {}
foreach file [list $top_def $slice_def] {
  if {![file exists $file]} {
    lappend faults "DEF missing: $file"
  }
}
if {[file exists $top_def] && [file exists $slice_def]} {
  set file [open $slice_def]
  set header [read $file 4096]
  close $file
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $header -> slice_units] ||
      ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $header -> x0 y0 x1 y1]} {
    error "clock: no units or die area in $slice_def"
  }
  set slice_width  [expr {double($x1 - $x0) / $slice_units}]
  set slice_height [expr {double($y1 - $y0) / $slice_units}]

  set file   [open $top_def]
  set inside 0
  set statement ""
  while {[gets $file line] >= 0} {
    if {!$inside} {
      regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
      set inside [string match "COMPONENTS *" $line]
      continue
    }
    if {[string match "END COMPONENTS*" $line]} break
    append statement " " $line
    if {[string index [string trimright $line] end] ne ";"} continue
    if {[regexp {^\s*-\s+(\S+)\s+\S+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} \
           $statement -> name x y orient]} {
      dict set locations [string map {\\ ""} $name] \
        [list [expr {double($x) / $units}] [expr {double($y) / $units}] $orient]
    }
    set statement ""
  }
  close $file
  if {![info exists units] || ![dict size $locations]} {
    error "clock: no units or components in $top_def"
  }
}

# Slice outlines bound the regions: the centre region lies between
# slices 1 and 2 over the whole height, the channels around the rest
set outlines {}
foreach slice $slices {
  if {![dict exists $locations $slice]} continue
  lassign [dict get $locations $slice] x y orient
  lassign [list $slice_width $slice_height] width height
  if {$orient in {E W FE FW}} {
    lassign [list $height $width] width height
  }
  dict set outlines $slice [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
}
set regions_known 1
foreach slice {u_slice0 u_slice1 u_slice2 u_slice3} {
  if {![dict exists $outlines $slice]} {
    set regions_known 0
  }
}
if {[dict size $locations] && !$regions_known} {
  lappend faults "slice placements not found in $top_def"
}

proc region {x y} {
  lassign [dict get $::outlines u_slice0] west0 south east0 north
  lassign [dict get $::outlines u_slice1] west1 south1 east1 north1
  lassign [dict get $::outlines u_slice2] west2 south2 east2 north2
  lassign [dict get $::outlines u_slice3] west3 south3 east3 north3
  if {$x >= $east1 && $x < $west2} {
    return "centre region"
  }
  if {$y >= $north} {
    return "north channel"
  }
  if {$y < $south} {
    return "south channel"
  }
  if {$x >= $east0 && $x < $west1} {
    return "channel, slices 0 and 1"
  }
  if {$x >= $east2 && $x < $west3} {
    return "channel, slices 2 and 3"
  }
  return "edge channels"
}

# ------------------------------------------------------------------
#  Registers
# ------------------------------------------------------------------

# Clock gates are not sinks, and the SRAMs are counted above
set unplaced 0
foreach pin [all_registers -clock_pins] {
  set cell   [$pin instance]
  set master [get_property $cell ref_name]
  if {[string match ICG* $master] || [dict exists $sram_pins $master]} continue
  set inst   [get_full_name $cell]
  set where  [level $inst]
  set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
  if {"ctl_clk" in $clocks} {
    set group "$where control registers"
  } elseif {$where ne "top"} {
    set group "$where registers"
  } elseif {!$regions_known} {
    set group "top registers, region unknown"
  } elseif {[dict exists $locations $inst]} {
    set group "top registers, [region {*}[lrange [dict get $locations $inst] 0 1]]"
  } else {
    set group "top registers, region unknown"
    incr unplaced
  }
  add $group $pin
}
if {$missing} {
  lappend faults "$missing clock sinks without a single clock and its arrival"
}
if {$unplaced} {
  lappend faults "$unplaced top registers not found in $top_def"
}

# ------------------------------------------------------------------
#  Domains
# ------------------------------------------------------------------

# Skew counts every register and SRAM clock pin of the core domain at
# both levels, and the ports are not sinks
set domains {}
dict for {group entries} $groups {
  if {[string match "* clock port" $group]} continue
  foreach entry $entries {
    lassign $entry clock time
    dict lappend domains $clock $time
  }
}
foreach clock {clk ctl_clk} {
  if {![dict exists $domains $clock]} {
    lappend faults "no sink of $clock found"
    dict set domains $clock {}
  }
}

# Count, minimum, mean, maximum and spread of a list of arrivals
proc statistics {times} {
  set min  [tcl::mathfunc::min {*}$times]
  set max  [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  list [llength $times] $min $mean $max [expr {$max - $min}]
}

# Insertion delay is the latest arrival of a domain, skew its spread
set checks {}
foreach {name clock index} {core_insertion clk 3 control_insertion ctl_clk 3 core_skew clk 4} {
  set limit [dict get $limits $name]
  set times [dict get $domains $clock]
  if {![llength $times]} {
    dict set checks $name [list none $limit FAIL]
    continue
  }
  set value [lindex [statistics $times] $index]
  if {$value > $limit} {
    dict set checks $name [list [format %.1f $value] $limit FAIL]
    lappend faults [format "%s %.1f ps over its limit of %s ps" [string map {_ " "} $name] $value $limit]
  } else {
    dict set checks $name [list [format %.1f $value] $limit ok]
  }
}

# ------------------------------------------------------------------
#  Hold across the boundary
# ------------------------------------------------------------------

# Every port of a slice but its clock, as hierarchical pins
set slice_inputs  {}
set slice_outputs {}
foreach pin [get_pins -of_objects [get_cells $slices]] {
  if {[file tail [get_full_name $pin]] eq "clk"} continue
  if {[get_property $pin direction] eq "input"} {
    lappend slice_inputs $pin
  } else {
    lappend slice_outputs $pin
  }
}

# The top's own registers and SRAMs start and end a crossing, and paths
# from and to the top's ports are left out
set top_sequential {}
foreach cell [concat [all_registers] [get_cells -filter "ref_name =~ fake*"]] {
  if {[level [get_full_name $cell]] eq "top"} {
    lappend top_sequential $cell
  }
}

set crossings {}
foreach {direction ends} [list \
    "top to slice" [list -from $top_sequential -through $slice_inputs] \
    "slice to top" [list -through $slice_outputs -to $top_sequential]] {
  set worst ""
  foreach path_end [find_timing_paths -path_delay min {*}$ends \
                      -group_path_count 20 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path_end startpoint]]
    set end   [get_full_name [get_property $path_end endpoint]]
    set slack [get_property $path_end slack]
    set from  [expr {[level $start] eq "top" ? "top" : "slice"}]
    set to    [expr {[level $end] eq "top" ? "top" : "slice"}]
    if {"$from to $to" ne $direction || ![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $start $end]
    }
  }
  if {$worst eq ""} {
    lappend faults "no hold path found $direction"
    continue
  }
  dict set crossings $direction $worst
}

# ------------------------------------------------------------------
#  Table
# ------------------------------------------------------------------

set table_file $report_dir/clock_table.txt
if {$corner ne "slow"} {
  set table_file $report_dir/clock_table_$corner.txt
}
set row "%-46s %-8s %6s %8s %8s %8s %8s"
set lines {}
lappend lines "Clock arrival, late, propagated, rising edge, in ps: $mode mode, $corner corner"
lappend lines "Top [file normalize $top_netlist]"
lappend lines "Slice [file normalize $slice_netlist]"
lappend lines ""
lappend lines [format $row group clock sinks min mean max spread]

# The three floorplan regions are listed even where they hold no register
foreach region {"centre region" "north channel" "south channel"} {
  if {![dict exists $groups "top registers, $region"]} {
    dict set groups "top registers, $region" {}
  }
}
set order {}
foreach pattern {"* clock port" "* SRAMs*" "top * (*)" "top registers, centre*"
                 "top registers, north*" "top registers, south*" "top registers, *"
                 "u_slice* registers" "*"} {
  foreach group [lsort [dict keys $groups $pattern]] {
    if {$group ni $order} {
      lappend order $group
    }
  }
}

foreach group $order {
  set entries [dict get $groups $group]
  if {![llength $entries]} {
    lappend lines [format $row $group clk 0 - - - -]
    continue
  }
  set clock [lindex $entries 0 0]
  lassign [statistics [lmap entry $entries {lindex $entry 1}]] count min mean max spread
  lappend lines [format "%-46s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $group $clock $count $min $mean $max $spread]
}

lappend lines "Clock port rows give the arrival at the port's loads inside the slice."
lappend lines ""
foreach {clock title} {clk "core domain, registers and SRAMs" ctl_clk "control domain, registers"} {
  set times [dict get $domains $clock]
  if {![llength $times]} {
    lappend lines [format $row $title $clock 0 - - - -]
    continue
  }
  lappend lines [format "%-46s %-8s %6d %8.1f %8.1f %8.1f %8.1f" $title $clock {*}[statistics $times]]
}

lappend lines ""
lappend lines [format "%-46s %8s  %s" "hold across the boundary, worst path" slack "start point, end point"]
foreach direction {"top to slice" "slice to top"} {
  if {![dict exists $crossings $direction]} {
    lappend lines [format "%-46s %8s" $direction none]
    continue
  }
  lassign [dict get $crossings $direction] slack start end
  lappend lines [format "%-46s %8.1f  %s" $direction $slack $start]
  lappend lines [format "%-46s %8s  %s" "" "" $end]
}

lappend lines ""
lappend lines [format "%-46s %8s %8s  %s" check value limit result]
dict for {name figures} $checks {
  lappend lines [format "%-46s %8s %8s  %s" [string map {_ " "} $name] {*}$figures]
}
lappend lines ""
lappend lines [format "%-46s %s" result [expr {[llength $faults] ? "FAIL" : "PASS"}]]
foreach fault $faults {
  lappend lines [format "%-46s %s" fault $fault]
}

set file [open $table_file w]
puts $file [join $lines \n]
close $file

foreach fault $faults {
  puts "FAIL clock $corner: $fault"
}
puts "clock: $corner, [llength $faults] faults, table in $table_file"
if {[llength $faults]} {
  exit 1
}

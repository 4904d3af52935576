# ------------------------------------------------------------------
#  bumps.tcl    power bumps written as sign-off source points
# ------------------------------------------------------------------

set odb_file $::env(ODB)
set out_file $::env(BUMPS)
read_db $odb_file

set bump_pitch 50.0
set pad_size   16.0
set bump_layer M9
set rails      {VDD VSS}

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set layer [$tech findLayer $bump_layer]

proc dbu {value} {
  expr {round($value * $::units)}
}

proc um {value} {
  format %.3f [expr {double($value) / $::units}]
}

proc straps {net layer} {
  set boxes {}
  foreach wire [[$::block findNet $net] getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} continue
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# ------------------------------------------------------------------
#  Bump sites
# ------------------------------------------------------------------

# Both rails share one lattice at half the bump pitch, and the rail
# alternates along rows and columns. Each rail's bumps are then a
# pitch apart in x and y, with the other rail's bumps in between.
set step    [dbu [expr {$bump_pitch / 2}]]
set pad     [dbu $pad_size]
set half    [expr {$pad / 2}]
set columns [expr {([$die dx] - $pad) / $step + 1}]
set rows    [expr {([$die dy] - $pad) / $step + 1}]
if {$columns < 2 || $rows < 1} {
  error "bumps: die [um [$die dx]] x [um [$die dy]] um holds no pair of $pad_size um pads"
}
set x_first [expr {[$die xMin] + ([$die dx] - ($columns - 1) * $step) / 2}]
set y_first [expr {[$die yMin] + ([$die dy] - ($rows - 1) * $step) / 2}]

# ------------------------------------------------------------------
#  Source points under each pad
# ------------------------------------------------------------------

# A pad feeds every strap of its net that it covers. Sign-off turns a
# point into a square as wide as its strap, so the points stand one
# strap width apart to fill the strap under the pad. A pad that covers
# no strap of its net feeds the nearest one, which must lie within a
# quarter of the bump pitch of its centre.
set reach [dbu [expr {$bump_pitch / 4}]]
set lines {}
set moved 0
foreach net $rails {
  set straps [straps $net $layer]
  if {![llength $straps]} {
    error "bumps: $net has no straps on $bump_layer"
  }
  foreach strap $straps {
    lassign $strap x0 y0 x1 y1
    if {$x1 - $x0 > $y1 - $y0} {
      error "bumps: $net has a horizontal strap on $bump_layer at ([um $x0], [um $y0]), where vertical straps are expected"
    }
  }

  set count 0
  set text {}
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      if {[lindex $rails [expr {($row + $column) % 2}]] ne $net} continue
      set x [expr {$x_first + $column * $step}]
      set y [expr {$y_first + $row * $step}]
      set low  [expr {$y - $half}]
      set high [expr {$y + $half}]

      set covered {}
      set nearest {}
      set nearest_gap {}
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        if {$y1 <= $low || $y0 >= $high} continue
        if {$x1 > $x - $half && $x0 < $x + $half} {
          lappend covered $strap
          continue
        }
        set gap [expr {max($x0 - $x, $x - $x1)}]
        if {$nearest_gap eq "" || $gap < $nearest_gap} {
          set nearest $strap
          set nearest_gap $gap
        }
      }
      set note ""
      if {![llength $covered]} {
        if {$nearest_gap eq "" || $nearest_gap > $reach} {
          error "bumps: the $net bump at ([um $x], [um $y]) has no $bump_layer strap of its net within [um $reach] um"
        }
        set covered [list $nearest]
        set note ", fed from the nearest strap, [um $nearest_gap] um from its centre"
        puts "bumps: $net bump at ([um $x], [um $y]) covers no strap of its net, fed from the nearest strap, [um $nearest_gap] um from its centre"
        incr moved
      }

      set points {}
      foreach strap [lsort -integer -index 0 $covered] {
        lassign $strap x0 y0 x1 y1
        set middle  [expr {($x0 + $x1) / 2}]
        set width   [expr {$x1 - $x0}]
        set from    [expr {max($low, $y0)}]
        set to      [expr {min($high, $y1)}]
        set squares [expr {max(1, ($to - $from) / $width)}]
        set first   [expr {($from + $to - ($squares - 1) * $width) / 2}]
        set line {}
        for {set k 0} {$k < $squares} {incr k} {
          lappend line "\[\"$bump_layer\", [um $middle], [um [expr {$first + $k * $width}]]\],"
        }
        lappend points "  [join $line { }]"
      }
      append text "  # bump at ([um $x], [um $y])$note\n[join $points \n]\n"
      incr count
    }
  }
  if {!$count} {
    error "bumps: no $net bump fits the die"
  }
  lappend lines "sources.$net = \[\n$text\]"
  puts "bumps: $count $net bumps"
  set counts($net) $count
}

# ------------------------------------------------------------------
#  Output
# ------------------------------------------------------------------

set stream [open $out_file w]
puts $stream "# ------------------------------------------------------------------"
puts $stream "#  [$block getName].bumps.toml    generated power bump source points"
puts $stream "# ------------------------------------------------------------------"
puts $stream ""
puts $stream "# Generated by flow/lib/bumps.tcl from $odb_file."
puts $stream "# Regenerate it rather than edit it."
puts $stream "#"
puts $stream "# Die [um [$die dx]] x [um [$die dy]] um, $columns columns and $rows rows at [um $step] um,"
puts $stream "# [um $pad] um pads on $bump_layer, $counts(VDD) VDD and $counts(VSS) VSS bumps, $moved off their straps"
puts $stream ""
puts $stream "\[power\]"
puts $stream [join $lines "\n\n"]
close $stream

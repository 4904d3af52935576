# ------------------------------------------------------------------
#  layout_targets.tcl    layout targets outside the sign-off command
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Limits
# ------------------------------------------------------------------

set utilization_min  53.5
set utilization_max  54.5
set channel_max      10.0
set hold_area_max    10.0
set slvt_share_max   25.0

set partition    kvg_slice
set top          cooma_kvg
set slice_count  4
set slvt_suffix  SL

# South-edge pins of the top as committed, west to east
set pin_order    doc/pin_order.rst
if {[info exists ::env(PIN_ORDER)] && $::env(PIN_ORDER) ne ""} {
  set pin_order $::env(PIN_ORDER)
}

# ------------------------------------------------------------------
#  Report
# ------------------------------------------------------------------

set lines  {}
set misses {}

proc line {text} {
  lappend ::lines $text
}

proc miss {text} {
  lappend ::misses $text
}

proc finish {} {
  set status [expr {[llength $::misses] ? 1 : 0}]
  if {[info exists ::error]} {
    set status 2
  }
  if {$status && [lindex $::lines end] ne ""} {
    line ""
  }
  foreach text $::misses {
    line "FAIL  $text"
  }
  if {[info exists ::error]} {
    line "ERROR $::error"
  }
  line ""
  set summary "layout_targets: $::design, [llength $::misses] misses"
  if {$status == 2} {
    append summary ", not complete"
  }
  line $summary
  if {$::report ne ""} {
    set file [open $::report w]
    puts $file [join $::lines \n]
    close $file
  }
  puts [join $::lines \n]
  exit $status
}

# A figure that cannot be computed ends the run with a failure
proc stop {text} {
  set ::error $text
  finish
}

set design ""
set report ""
foreach name {DESIGN DB REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "environment variable $name is not set"
  }
}
set design $::env(DESIGN)
set report $::env(REPORT)
set db     $::env(DB)

line "Layout targets of $design"
line "Database  [file normalize $db]"
line ""

if {$design ni [list $partition $top]} {
  stop "DESIGN $design is neither $partition nor $top"
}
if {![file readable $db]} {
  stop "database $db cannot be read"
}
if {[catch {read_db $db} message]} {
  stop "read_db failed: $message"
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
  stop "database $db holds no block"
}
if {[$block getName] ne $design} {
  stop "database holds block [$block getName], not $design"
}
set units [$block getDbUnitsPerMicron]

proc um {value} {
  expr {double($value) / $::units}
}

proc area {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# ------------------------------------------------------------------
#  Instances by kind
# ------------------------------------------------------------------

# Fill and decap are CORE SPACER in the kit's LEF, taps CORE WELLTAP
set cells       {}
set taps        {}
set fill        {}
set macros      {}
set slice_insts {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  switch -glob -- [$master getType] {
    CORE - CORE_TIEHIGH - CORE_TIELOW {
      lappend cells $inst
    }
    CORE_WELLTAP - ENDCAP* {
      lappend taps $inst
    }
    CORE_SPACER {
      lappend fill $inst
    }
    BLOCK* {
      if {[$master getName] eq $partition} {
        lappend slice_insts $inst
      } else {
        lappend macros $inst
      }
    }
    default {
      stop "instance [$inst getName] has master [$master getName] of type [$master getType]"
    }
  }
}
if {![llength $cells]} {
  stop "no standard cells in the database"
}

set cell_area 0.0
foreach inst $cells {
  set cell_area [expr {$cell_area + [area [$inst getMaster]]}]
}
set tap_area 0.0
foreach inst $taps {
  set tap_area [expr {$tap_area + [area [$inst getMaster]]}]
}
set sram_area 0.0
foreach inst $macros {
  set sram_area [expr {$sram_area + [area [$inst getMaster]]}]
}
set macro_area $sram_area
foreach inst $slice_insts {
  set macro_area [expr {$macro_area + [area [$inst getMaster]]}]
}

line "Instances of the level are counted as below."
line [format "  %-34s %8s %12s" Kind Count "Area (um2)"]
line [format "  %-34s %8d %12.2f" "standard cells" [llength $cells] $cell_area]
line [format "  %-34s %8d %12.2f" "taps and endcaps" [llength $taps] $tap_area]
line [format "  %-34s %8d %12s" "fill and decap, not counted" [llength $fill] -]
line [format "  %-34s %8d %12.2f" "macros" [llength $macros] $sram_area]
if {$design eq $top} {
  line [format "  %-34s %8d %12.2f" "slices" [llength $slice_insts] [expr {$macro_area - $sram_area}]]
}
line ""

# ------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------

set results {}
if {$design eq $partition} {
  set core [$block getCoreArea]
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  if {$core_area <= 0} {
    stop "the block has no core area"
  }
  set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
  line [format "Standard cells, taps and macros take %.2f of %.2f um2 of core (%.2f x %.2f um)." \
    [expr {$cell_area + $tap_area + $macro_area}] $core_area [um [$core dx]] [um [$core dy]]]
  line ""
  set held [expr {$utilization >= $utilization_min && $utilization <= $utilization_max}]
  lappend results "utilization" [format "%.2f %%" $utilization] \
    [format "%.1f to %.1f %%" $utilization_min $utilization_max] $held
  if {!$held} {
    miss [format "utilization %.2f%%, outside %.1f%% to %.1f%%" $utilization $utilization_min $utilization_max]
  }
}

# ------------------------------------------------------------------
#  Channels
# ------------------------------------------------------------------

if {$design eq $top} {
  if {![llength $slice_insts]} {
    stop "no instance of $partition at the top"
  }
  if {[llength $slice_insts] != $slice_count} {
    stop "[llength $slice_insts] instances of $partition, $slice_count expected"
  }
  foreach inst $slice_insts {
    if {![$inst isPlaced]} {
      stop "slice [$inst getName] is not placed"
    }
  }
  set die [$block getDieArea]
  if {[$die dx] <= 0 || [$die dy] <= 0} {
    stop "the block has no die area"
  }

  # West to east, the one gap between slices that holds the top's own
  # macros is the centre region and every other gap is a channel
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slice_insts]
  set channels [list "die west edge to [[lindex $row 0] getName]" \
    [expr {[[[lindex $row 0] getBBox] xMin] - [$die xMin]}]]
  set centres {}
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set where "[$west getName] to [$east getName]"
    if {$x1 < $x0} {
      miss [format "slices %s overlap by %.3f um" $where [um [expr {$x0 - $x1}]]]
      continue
    }
    set holds 0
    foreach macro $macros {
      set box [$macro getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      if {$x > $x0 && $x < $x1} {
        incr holds
      }
    }
    if {$holds} {
      lappend centres [format "%s, %.3f um wide with %d macros" $where [um [expr {$x1 - $x0}]] $holds]
    } else {
      lappend channels $where [expr {$x1 - $x0}]
    }
  }
  lappend channels "[[lindex $row end] getName] to die east edge" \
    [expr {[$die xMax] - [[[lindex $row end] getBBox] xMax]}]
  foreach inst $row {
    lappend channels "die south edge to [$inst getName]" [expr {[[$inst getBBox] yMin] - [$die yMin]}]
    lappend channels "[$inst getName] to die north edge" [expr {[$die yMax] - [[$inst getBBox] yMax]}]
  }
  if {[llength $centres] != 1} {
    stop "[llength $centres] gaps between slices hold the top's macros, 1 expected"
  }

  line [format "Die %.3f x %.3f um. The centre region is the gap %s." \
    [um [$die dx]] [um [$die dy]] [lindex $centres 0]]
  line "The channels between slices and die edges are listed below."
  line [format "  %-34s %10s" Channel "Width (um)"]
  set widest ""
  foreach {where width} $channels {
    line [format "  %-34s %10.3f" $where [um $width]]
    if {$width < 0} {
      miss [format "slice outside the die, %s is %.3f um" $where [um $width]]
    }
    if {[um $width] > $channel_max} {
      miss [format "channel %s is %.3f um, above %.0f um" $where [um $width] $channel_max]
    }
    if {$widest eq "" || $width > [lindex $widest 1]} {
      set widest [list $where $width]
    }
  }
  line ""
  lappend results "widest channel" [format "%.3f um" [um [lindex $widest 1]]] \
    [format "at most %.0f um" $channel_max] [expr {[um [lindex $widest 1]] <= $channel_max}]
}

# ------------------------------------------------------------------
#  Array-edge pin order
# ------------------------------------------------------------------

# Every south-edge pin must match its row of the committed table by
# name, layer and x, in the same order
if {$design eq $top} {
  source checks/edge_pins.tcl
  if {![file readable $pin_order]} {
    stop "pin order table $pin_order cannot be read"
  }
  set file [open $pin_order]
  set table {}
  set rules 0
  while {[gets $file text] >= 0} {
    if {$text eq "" || [string match "..*" $text]} continue
    if {[regexp {^=+( +=+)+$} $text]} {
      incr rules
      continue
    }
    if {$rules == 1 && [regexp {^Index +Pin +Layer +x \(um\)$} $text]} continue
    if {$rules != 2 || ![regexp {^(\d+) +``(\S+)`` +(\S+) +(-?\d+\.\d{3})$} $text -> index name layer x] ||
        $index != [llength $table] + 1} {
      close $file
      stop "line not understood in $pin_order: $text"
    }
    lappend table [list $name $layer $x]
  }
  close $file
  if {$rules != 3 || ![llength $table]} {
    stop "no complete table in $pin_order"
  }

  lassign [south_edge_pins $block] pins faults
  foreach fault $faults {
    miss "pin $fault"
  }
  set differences 0
  set index 0
  foreach placed $pins committed $table {
    incr index
    if {$placed eq $committed} continue
    incr differences
    if {$differences <= 10} {
      set placed    [expr {$placed eq "" ? "nothing" : [join $placed " "]}]
      set committed [expr {$committed eq "" ? "nothing" : [join $committed " "]}]
      miss "south-edge pin $index is $placed, the table has $committed"
    }
  }
  if {$differences > 10} {
    miss "[expr {$differences - 10}] more south-edge pins differ from $pin_order"
  }
  line [format "%d south-edge pins placed, %d in %s, %d differ." \
    [llength $pins] [llength $table] $pin_order $differences]
  line ""
  lappend results "south-edge pins" "$differences differ" "as committed" \
    [expr {!$differences && ![llength $faults]}]
}

# ------------------------------------------------------------------
#  Hold buffers
# ------------------------------------------------------------------

# repair_timing -hold names every buffer it inserts hold<N>, and no
# other step of the flow uses that name, so the name tells them apart.
# Only this level's own cells are counted, and the slices' hold buffers
# stay in the slice's database.
set hold_count 0
set hold_area  0.0
foreach inst $cells {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} continue
  set master [$inst getMaster]
  if {![regexp {^(BUF|HB)} [$master getName]]} {
    stop "instance [$inst getName] is named as a hold buffer but is a [$master getName]"
  }
  incr hold_count
  set hold_area [expr {$hold_area + [area $master]}]
}

# Every level is repaired for hold once its clock tree is built, so
# finding none means the naming has changed and the figure is void
if {!$hold_count} {
  stop "no hold buffers (instances hold<N>) found"
}
set hold_share [expr {100.0 * $hold_area / $cell_area}]
line [format "Hold buffers (hold<N>): %d cells of %.2f um2 against %.2f um2 of standard cells." \
  $hold_count $hold_area $cell_area]
line ""
lappend results "hold buffer area" [format "%.2f %%" $hold_share] \
  [format "under %.0f %%" $hold_area_max] [expr {$hold_share < $hold_area_max}]
if {$hold_share >= $hold_area_max} {
  miss [format "hold buffers take %.2f%% of cell area, not under %.0f%%" $hold_share $hold_area_max]
}

# ------------------------------------------------------------------
#  Threshold flavours
# ------------------------------------------------------------------

set flavours {L 0 R 0 SL 0}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    stop "no threshold flavour in master $master of [$inst getName]"
  }
  dict incr flavours $flavour
}
line "Standard cells by threshold flavour, taps, fill, decap and macros left out:"
line [format "  %-34s %8s %8s" Flavour Cells Share]
dict for {flavour count} $flavours {
  line [format "  %-34s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / [llength $cells]}]]
}
line ""
set slvt_share [expr {100.0 * [dict get $flavours $slvt_suffix] / [llength $cells]}]
lappend results "SLVT share of cells" [format "%.2f %%" $slvt_share] \
  [format "at most %.0f %%" $slvt_share_max] [expr {$slvt_share <= $slvt_share_max}]
if {$slvt_share > $slvt_share_max} {
  miss [format "SLVT cells are %.2f%%, above %.0f%%" $slvt_share $slvt_share_max]
}

# ------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------

line "The targets of this level are measured as below."
line [format "  %-22s %12s  %-16s %s" Target Measured Limit Result]
foreach {target measured limit met} $results {
  line [format "  %-22s %12s  %-16s %s" $target $measured $limit [expr {$met ? "met" : "MISSED"}]]
}
finish

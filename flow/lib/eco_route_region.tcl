# ------------------------------------------------------------------
#  eco_route_region.tcl    detailed route of listed nets in a region
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/eco_release.tcl
source flow/lib/eco_wires.tcl
source $::env(JOIN_TABLE)

proc seconds {} {
  format %.1f [expr {([clock milliseconds] - $::start) / 1000.0}]
}
set start [clock milliseconds]
set out $::env(OUT_DIR)
file mkdir $out/reports

# ------------------------------------------------------------------
#  Listed nets
# ------------------------------------------------------------------

# The listed nets lose their wires. Their guides are made below as one
# box a layer around their pins: a global route of the whole block,
# with every other wire in place, sent some of them around the die on
# M7 past the crowded north channel.
read_db $out/joined.odb
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set list [open $out/eco_nets.txt]
set names [lsort -unique [split [string trim [read $list]] \n]]
close $list
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "region: no net $name"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
write_db $out/eco_guides.odb

# ------------------------------------------------------------------
#  Nets released over the new cells
# ------------------------------------------------------------------

# Every other wire is held, but a held wire on M2 or a V1 or V2 cut
# over a new cell can leave its pins no access. Such nets are routed
# again with the listed ones, and named in the report.
# A held wire within reach of a new cell, on a net whose pins lie
# within the span, is released
set release_reach [expr {round(0.3 * [$block getDbUnitsPerMicron])}]
set release_span  [expr {round($join_release_span * [$block getDbUnitsPerMicron])}]
set tile [expr {5 * [$block getDbUnitsPerMicron]}]
set cells {}
set file [open $out/eco_cells.txt]
foreach name [split [string trim [read $file]] \n] {
  set box [[$block findInst $name] getBBox]
  set x0 [expr {[$box xMin] - $release_reach}]
  set y0 [expr {[$box yMin] - $release_reach}]
  set x1 [expr {[$box xMax] + $release_reach}]
  set y1 [expr {[$box yMax] + $release_reach}]
  for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
    for {set ty [expr {$y0 / $tile}]} {$ty <= $y1 / $tile} {incr ty} {
      dict lappend cells $tx,$ty [list $x0 $y0 $x1 $y1]
    }
  }
}
close $file

proc pin_box {net} {
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  list $x0 $y0 $x1 $y1
}

set listed {}
foreach name $names {
  dict set listed $name 1
}
set released {}
set held_over {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $listed [$net getName]] || [$net getWire] eq "NULL"} continue
  $paths begin [$net getWire]
  set over 0
  set under ""
  while {!$over && [$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set geometry [odb::dbWirePathShape_shape_get $shape]
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$geometry getTechLayer] getName] ne "M2"} {
        continue
      }
      set box [$geometry getBox]
      for {set tx [expr {[$box xMin] / $tile}]} {!$over && $tx <= [$box xMax] / $tile} {incr tx} {
        for {set ty [expr {[$box yMin] / $tile}]} {!$over && $ty <= [$box yMax] / $tile} {incr ty} {
          if {![dict exists $cells $tx,$ty]} continue
          foreach cell [dict get $cells $tx,$ty] {
            lassign $cell x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
              set over 1
              if {[$box xMax] > $x0 + $release_reach && [$box xMin] < $x1 - $release_reach
                  && [$box yMax] > $y0 + $release_reach && [$box yMin] < $y1 - $release_reach} {
                set under [format "%s at %.3f %.3f um" \
                  [expr {[$geometry isVia] ? [[$geometry getTechVia] getName] : [[$geometry getTechLayer] getName]}] \
                  [expr {[$box xMin] / double([$block getDbUnitsPerMicron])}] \
                  [expr {[$box yMin] / double([$block getDbUnitsPerMicron])}]]
              }
              break
            }
          }
        }
      }
      if {$over} break
    }
  }
  if {!$over} continue

  # Long nets stay held, since routing one again would spread the
  # region over the die
  if {![eco_releasable $net $release_span]} {
    # The router does not check a held wire against a new cell's own
    # metal, so a held wire over a new cell is an error of the join
    if {$under ne ""} {
      lappend held_over "[$net getName] $under"
    }
    continue
  }
  dict set released [$net getName] 1
  odb::dbWire_destroy [$net getWire]
}

# Held nets that an earlier round of this stage left in a violation
# beside a routed net are released too, where the same rule allows
set marked 0
foreach name [dict keys [eco_read_names $out/eco_marker_nets.txt]] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial] || [dict exists $listed $name] || [dict exists $released $name]} continue
  if {![eco_releasable $net $release_span]} continue
  dict set released $name 1
  incr marked
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "region: $marked nets released from earlier rounds' markers"
if {[llength $held_over]} {
  error "region: held wires over new cells:\n[join $held_over \n]"
}
set names [lsort -unique [concat $names [dict keys $released]]]

# Guides on every layer from M1 to the top signal layer, over the pins
# and a margin, on the gcell grid
set grid [$block getGCellGrid]
lassign [$grid getGridPatternX 0] grid_x0 grid_x_count grid_x_step
lassign [$grid getGridPatternY 0] grid_y0 grid_y_count grid_y_step
set guide_margin [expr {2 * [$block getDbUnitsPerMicron]}]
set die    [$block getDieArea]
set layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
    lappend layers $layer
  }
}
# Guides keep a micron clear of the slices and SRAMs below M7, whose
# obstructions a new wire beside them broke the spacing of in E1
proc subtract {piece hole} {
  lassign $piece ax0 ay0 ax1 ay1
  lassign $hole bx0 by0 bx1 by1
  if {$bx0 >= $ax1 || $bx1 <= $ax0 || $by0 >= $ay1 || $by1 <= $ay0} {
    return [list $piece]
  }
  set pieces {}
  if {$bx0 > $ax0} {
    lappend pieces [list $ax0 $ay0 $bx0 $ay1]
  }
  if {$bx1 < $ax1} {
    lappend pieces [list $bx1 $ay0 $ax1 $ay1]
  }
  if {$by0 > $ay0} {
    lappend pieces [list [expr {max($ax0, $bx0)}] $ay0 [expr {min($ax1, $bx1)}] $by0]
  }
  if {$by1 < $ay1} {
    lappend pieces [list [expr {max($ax0, $bx0)}] $by1 [expr {min($ax1, $bx1)}] $ay1]
  }
  return $pieces
}
set macro_boxes {}
set clearance [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
}

foreach name $names {
  set net [$block findNet $name]
  $net clearGuides
  lassign [pin_box $net] x0 y0 x1 y1
  set x0 [expr {max([$die xMin], $grid_x0 + ($x0 - $guide_margin - $grid_x0) / $grid_x_step * $grid_x_step)}]
  set y0 [expr {max([$die yMin], $grid_y0 + ($y0 - $guide_margin - $grid_y0) / $grid_y_step * $grid_y_step)}]
  set x1 [expr {min([$die xMax], $grid_x0 + ($x1 + $guide_margin - $grid_x0 + $grid_x_step - 1) / $grid_x_step * $grid_x_step)}]
  set y1 [expr {min([$die yMax], $grid_y0 + ($y1 + $guide_margin - $grid_y0 + $grid_y_step - 1) / $grid_y_step * $grid_y_step)}]
  foreach layer $layers {
    set pieces [list [list $x0 $y0 $x1 $y1]]
    if {[$layer getRoutingLevel] < 7} {
      foreach macro $macro_boxes {
        set pieces [concat {*}[lmap piece $pieces {subtract $piece $macro}]]
      }
    }
    foreach piece $pieces {
      set area [odb::Rect]
      $area init {*}$piece
      odb::dbGuide_create $net $layer $layer $area 0
    }
  }
}
set output [open $out/reports/eco_released_nets.txt w]
puts $output [join [lsort [dict keys $released]] \n]
close $output
puts "region: [dict size $released] nets released over the new cells, [seconds] s"

# The session's database becomes the region's scratch copy, since the
# router works only on it. The result is a second copy, into which the
# routed nets are written back.
set result [odb::dbDatabase_create]
odb::read_db $result $out/eco_guides.odb
set result_block [[$result getChip] getBlock]
foreach name [dict keys $released] {
  set net [$result_block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# ------------------------------------------------------------------
#  Region
# ------------------------------------------------------------------

# The die of the scratch copy holds every pin and guide of the listed
# nets, widened by a margin and snapped to the global-route grid
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set routed {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "region: no net $name"
  }
  dict set routed $name 1
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [[$iterm getInst] getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  foreach guide [$net getGuides] {
    lappend boxes [$guide getBox]
  }
  foreach box $boxes {
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
}

set dbu    [$block getDbUnitsPerMicron]
set margin [expr {round([expr {[info exists ::env(REGION_MARGIN)] ? $::env(REGION_MARGIN) : 2.0}] * $dbu)}]
set grid   [$block getGCellGrid]
lassign [$grid getGridPatternX 0] grid_x0 grid_x_count grid_x_step
lassign [$grid getGridPatternY 0] grid_y0 grid_y_count grid_y_step
set die [$block getDieArea]
set x0 [expr {max([$die xMin], $grid_x0 + ($x0 - $margin - $grid_x0) / $grid_x_step * $grid_x_step)}]
set y0 [expr {max([$die yMin], $grid_y0 + ($y0 - $margin - $grid_y0) / $grid_y_step * $grid_y_step)}]
set x1 [expr {min([$die xMax], $grid_x0 + ($x1 + $margin - $grid_x0 + $grid_x_step - 1) / $grid_x_step * $grid_x_step)}]
set y1 [expr {min([$die yMax], $grid_y0 + ($y1 + $margin - $grid_y0 + $grid_y_step - 1) / $grid_y_step * $grid_y_step)}]

# Shapes and cells within the halo of the die are kept, so that every
# spacing rule that a new wire at the die's edge meets is still seen
set halo [expr {round(1.0 * $dbu)}]
set keep_x0 [expr {$x0 - $halo}]
set keep_y0 [expr {$y0 - $halo}]
set keep_x1 [expr {$x1 + $halo}]
set keep_y1 [expr {$y1 + $halo}]

proc kept {box} {
  expr {[$box xMax] > $::keep_x0 && [$box xMin] < $::keep_x1 &&
        [$box yMax] > $::keep_y0 && [$box yMin] < $::keep_y1}
}

puts [format "region: %d nets, die %.3f %.3f %.3f %.3f um" [llength $names] \
  [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]

# ------------------------------------------------------------------
#  Held nets as special wires
# ------------------------------------------------------------------

# Each other net keeps its shapes near the region as special wires of
# its own, which the router neither routes nor moves. The router does
# not apply corner and end-of-line rules between its wires and special
# wires (E3: 114 markers after the copy back), so each held metal shape
# is also a routing obstruction of the same size, which it does apply
# them to. Around a net with a non-default rule the obstruction is
# widened by the rule's extra spacing, which the special wire has lost.
proc obstruct {block layer x0 y0 x1 y1 grow} {
  if {[$layer getType] ne "ROUTING"} {
    return
  }
  odb::dbObstruction_create $block $layer [expr {$x0 - $grow}] [expr {$y0 - $grow}] \
    [expr {$x1 + $grow}] [expr {$y1 + $grow}]
  incr ::obstructions
}
proc extra_spacing {net layer} {
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$layer getType] ne "ROUTING"} {
    return 0
  }
  set layer_rule [$rule getLayerRule $layer]
  if {$layer_rule eq "NULL"} {
    return 0
  }
  expr {max(0, [$layer_rule getSpacing] - [$layer getSpacing])}
}
set obstructions 0
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} continue
  $net clearGuides
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set swire NULL
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $shape]} {
        set geometry [odb::dbWirePathShape_shape_get $shape]
        set box [$geometry getBox]
        if {![kept $box]} continue
        if {$swire eq "NULL"} {
          set swire [odb::dbSWire_create $net ROUTED]
        }
        if {[$geometry isVia]} {
          set via [$geometry getTechVia]
          if {$via eq "NULL"} {
            set via [$geometry getVia]
          }
          lassign [$geometry getViaXY] vx vy
          odb::dbSBox_create $swire $via $vx $vy NONE
          foreach via_box [$via getBoxes] {
            set layer [$via_box getTechLayer]
            obstruct $block $layer [expr {$vx + [$via_box xMin]}] [expr {$vy + [$via_box yMin]}] \
              [expr {$vx + [$via_box xMax]}] [expr {$vy + [$via_box yMax]}] [extra_spacing $net $layer]
          }
        } else {
          set layer [$geometry getTechLayer]
          odb::dbSBox_create $swire $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
          obstruct $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax] [extra_spacing $net $layer]
        }
      }
    }
    odb::dbWire_destroy $wire
    if {$swire ne "NULL"} {
      incr held
    }
  }
  $net setSpecial
}
puts "region: $held nets held as special wires, $obstructions obstructions over them, [seconds] s"

# Supply shapes away from the region
foreach net [$block getNets] {
  if {![$net isSpecial] || [dict exists $routed [$net getName]]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![kept $box]} {
        odb::dbSBox_destroy $box
      }
    }
  }
}

# ------------------------------------------------------------------
#  Scratch copy cut to the region
# ------------------------------------------------------------------

# Pin access points that the released route stored are dropped first.
# With them kept, the router's write-back into the cut database ended
# in a heap corruption (dbITerm::setAccessPoint).
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}

set removed 0
foreach inst [$block getInsts] {
  if {![kept [$inst getBBox]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach bterm [$block getBTerms] {
  if {![dict exists $routed [[$bterm getNet] getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
foreach net [$block getNets] {
  if {[dict exists $routed [$net getName]]} continue
  if {[llength [$net getITerms]] == 0 && [llength [$net getSWires]] == 0} {
    odb::dbNet_destroy $net
  } elseif {[llength [$net getSWires]] == 0} {
    $net destroySWires
  }
}
foreach row [$block getRows] {
  if {![kept [$row getBBox]]} {
    odb::dbRow_destroy $row
  }
}

# The router does not apply corner and end-of-line rules between its
# wires and the held special wires. Where the full database's check
# found such a marker against a net that stays held, the spot is a
# routing obstruction in this copy, so that the new wire keeps away.
set blocked 0
if {[file exists $out/eco_marker_boxes.txt]} {
  set file [open $out/eco_marker_boxes.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign $line layer_name bx0 by0 bx1 by1
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      error "region: no layer $layer_name in eco_marker_boxes.txt"
    }
    odb::dbObstruction_create $block $layer $bx0 $by0 $bx1 $by1
    incr blocked
  }
  close $file
}
puts "region: $blocked spots beside held nets blocked"

set area [odb::Rect]
$area init $x0 $y0 $x1 $y1
$block setDieArea $area
$block setCoreArea $area
$grid resetGrid
$grid addGridPatternX $x0 [expr {($x1 - $x0) / $grid_x_step}] $grid_x_step
$grid addGridPatternY $y0 [expr {($y1 - $y0) / $grid_y_step}] $grid_y_step
puts "region: [llength [$block getInsts]] cells kept, $removed removed, [llength [$block getNets]] nets, [seconds] s"

# ------------------------------------------------------------------
#  Route
# ------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers
set route_arguments [list \
  -output_drc           $out/reports/eco_region_drc.rpt \
  -drc_report_iter_step 10 \
  -droute_end_iter      15 \
  -verbose              1]
detailed_route {*}$route_arguments
set violations [drt::detailed_route_num_drvs]
puts "region: routed with $violations violations, [seconds] s"

# The kit has no diode cell, so violations are repaired by jumpers to
# a higher layer and the nets routed again
set antennas [check_antennas -report_file $out/reports/eco_region_antennas.rpt]
for {set pass 0} {$antennas > 0 && $pass < 3} {incr pass} {
  repair_antennas -jumper_only
  detailed_route {*}$route_arguments
  set violations [drt::detailed_route_num_drvs]
  set antennas [check_antennas -report_file $out/reports/eco_region_antennas.rpt]
}
puts "region: $antennas nets break antenna rules, $violations violations, [seconds] s"

# ------------------------------------------------------------------
#  Wires back into the full database
# ------------------------------------------------------------------

# The routed region is kept for reading
write_db $out/eco_region.odb

set differ 0
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "region: net $name has no wire after routing"
  }
  set target [$result_block findNet $name]
  copy_wire $wire $target
  if {[wire_ops $wire] ne [wire_ops [$target getWire]]} {
    puts "region: net $name differs after the copy"
    incr differ
  }
}
if {$differ} {
  error "region: $differ nets differ after the copy"
}
# A route with violations left is kept for reading, and the stage fails.
# The held nets that its markers name are added to the list that the
# next round releases.
if {$violations > 0} {
  odb::write_db $result $out/routed_violations.odb
  set marker_nets [eco_read_names $out/eco_marker_nets.txt]
  set file [open $out/reports/eco_region_drc.rpt]
  foreach line [split [read $file] \n] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    foreach source [split [string trim $sources]] {
      if {[regexp {^net:(.+)$} $source -> name] && $name ni {VDD VSS}
          && ![dict exists $routed [string map {\\ {}} $name]]} {
        dict set marker_nets [string map {\\ {}} $name] 1
      }
    }
  }
  close $file
  set file [open $out/eco_marker_nets.txt w]
  puts $file [join [lsort [dict keys $marker_nets]] \n]
  close $file
  error "region: $violations violations left, see $out/reports/eco_region_drc.rpt"
}
# The full database's check (eco_route_check.tcl) judges the result
# before it becomes routed.odb
odb::write_db $result $out/routed_region.odb
set output [open $out/eco_routed_nets.txt w]
puts $output [join $names \n]
close $output
puts "region: [llength $names] nets written back, [seconds] s"

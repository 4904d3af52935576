# ------------------------------------------------------------------
#  eco_join.tcl    new logic joined to a routed database
# ------------------------------------------------------------------

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/chains.tcl
source flow/lib/eco_release.tcl
source $::env(JOIN_TABLE)

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $::env(START_DB)
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_iterm {entry} {
  lassign $entry name pin
  set inst [[ord::get_db_block] findInst [escaped $name]]
  if {$inst eq "NULL"} {
    error "eco_join: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "eco_join: $name has no pin $pin"
  }
  return $iterm
}

proc um {value} {
  expr {double($value) / $::units}
}

# ------------------------------------------------------------------
#  Clock leaves
# ------------------------------------------------------------------

# Leaves are judged by their arrival at the slow corner, read on the
# start's own parasitics
read_spef -corner slow $::env(START_SPEF)
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
sta::find_timing_cmd 1

proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "eco_join: no clock arrival at $pin"
  }
  sta::time_sta_ui [$path arrival]
}

set leaves {}
foreach net [$block getNets] {
  if {![string match $join_leaf_pattern [$net getName]]} continue
  set sinks {}
  set flops {}
  set plain 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      lappend flops $iterm
    } elseif {[[$inst getMaster] isBlock] || [$inst findITerm GCLK] ne "NULL"} {
      set plain 0
    }
    lappend sinks $iterm
  }
  if {!$plain || ![llength $flops]} continue
  set first [lindex $flops 0]
  if {[clock_source $first] ne $join_clock_port} continue
  set arrival [clock_arrival [[$first getInst] getName]/[[$first getMTerm] getName]]
  dict set leaves [$net getName] [list $net [lmap iterm $flops {inst_centre [$iterm getInst]}] $arrival [llength $sinks]]
}
puts "eco_join: [dict size $leaves] leaves of $join_clock_port"

# ------------------------------------------------------------------
#  Patch netlist
# ------------------------------------------------------------------

# Yosys writes one instance a statement, one pin a line, and plain or
# escaped names
set file [open $::env(PATCH_NETLIST)]
set text [read $file]
close $file

set patch_cells {}
set body [string range $text [string first ";" $text] end]
foreach {match master name pins} [regexp -all -inline {\n\s*([A-Za-z0-9_]+)\s+(\\\S+|[A-Za-z0-9_$]+)\s*\(((?:\s*\.[A-Za-z0-9_]+\([^()]*\),?)+)\s*\);} $body] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.([A-Za-z0-9_]+)\(([^()]*)\)} $pins] {
    set net [string trim $net]
    if {[string index $net 0] eq "\\"} {
      set net [string range $net 1 end]
    }
    dict set connections $pin $net
  }
  set name [string trimleft $name \\]
  lappend patch_cells [list $master $name $connections]
}
if {[regexp {\n\s*assign\s} $body]} {
  error "eco_join: the patch netlist has assign statements"
}
puts "eco_join: [llength $patch_cells] cells in the patch"

# ------------------------------------------------------------------
#  Patch ports on existing nets
# ------------------------------------------------------------------

set port_nets {}
foreach {port entry} $join_inputs {
  set net [[find_iterm $entry] getNet]
  if {$net eq "NULL"} {
    error "eco_join: [join $entry /] is not connected"
  }
  dict set port_nets $port $net
}

# Every output takes over a register pin from the net that drove it
set changed_pins {}
foreach {port entry} $join_outputs {
  set iterm [find_iterm $entry]
  set net [new_net ${join_prefix}_[string map {[ _ ] {}} $port]]
  $iterm disconnect
  $iterm connect $net
  dict set port_nets $port $net
  lappend changed_pins [join $entry /]
}

# ------------------------------------------------------------------
#  Cells and nets
# ------------------------------------------------------------------

# Registers keep the patch's names, which are the 1.1 RTL's; gates are
# named after the patch
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}

set new_insts {}
set new_flops {}
foreach cell $patch_cells {
  lassign $cell master name connections
  if {$master eq $plain_flop} {
    set master $scan_flop
    set inst_name [escaped $name]
  } else {
    set inst_name ${join_prefix}_[string trim $name _]
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $inst_name]
  if {$inst eq "NULL"} {
    error "eco_join: cannot create $inst_name of $master"
  }
  lappend new_insts $inst
  if {$master eq $scan_flop} {
    lappend new_flops $inst
  }

  dict for {pin net_name} $connections {
    if {$pin eq "CLK" && $net_name eq $join_clock_port} continue
    if {[dict exists $port_nets $net_name]} {
      set net [dict get $port_nets $net_name]
    } else {
      set db_name ${join_prefix}_net_[string map {[ _ ] {}} [string trim $net_name _]]
      set net [$block findNet $db_name]
      if {$net eq "NULL"} {
        set net [new_net $db_name]
      }
    }
    [$inst findITerm $pin] connect $net
  }
}
global_connect
puts "eco_join: [llength $new_insts] cells added, [llength $new_flops] of them registers"

# ------------------------------------------------------------------
#  Placement
# ------------------------------------------------------------------

# Each new cell starts at the centre of the existing cells it joins,
# and a cell joined only to new ones at the centre of those, in a few
# rounds
set position {}
foreach inst $new_insts {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {[dict exists $existing [$neighbour getName]]} {
        lassign [inst_centre $neighbour] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  if {[llength $xs]} {
    dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                            [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 1]
  }
}
for {set round 0} {$round < 20} {incr round} {
  foreach inst $new_insts {
    if {[dict exists $position [$inst getName]] && [lindex [dict get $position [$inst getName]] 2]} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set name [[$other getInst] getName]
        if {$name ne [$inst getName] && [dict exists $position $name]} {
          lappend xs [lindex [dict get $position $name] 0]
          lappend ys [lindex [dict get $position $name] 1]
        }
      }
    }
    if {[llength $xs]} {
      dict set position [$inst getName] [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
                                              [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}] 0]
    }
  }
}

# Filler is taken out only where a new cell is to go. It is found
# through tiles of 5 um, since the die holds tens of thousands.
set filler_masters {}
foreach master $filler_cells {
  dict set filler_masters $master 1
}
set tile [expr {5 * $units}]
set fillers {}
foreach inst [$block getInsts] {
  if {![dict exists $filler_masters [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
    dict lappend fillers $tx,[expr {[$box yMin] / $tile}] $inst
  }
}

# Every other wire stays, so a new cell can reach its pins only where
# M2 above it is free. Filler under more than a set share of held M2
# and V1 or V2 cuts is left in place, and the window grows instead.
# The route stage routes again a short net whose wire lies over a new
# cell, but a long net, a clock net or a net to a port stays as it is:
# a new cell under such a wire would short its own M2 obstruction or
# pins to it, which the router does not check. Filler under any of
# those is left in place too.
set region_x0 1e12
set region_y0 1e12
set region_x1 -1e12
set region_y1 -1e12
set window_reach [expr {($join_window_steps + 5) * $units}]
dict for {name target} $position {
  lassign $target x y
  set region_x0 [expr {min($region_x0, $x - $window_reach)}]
  set region_y0 [expr {min($region_y0, $y - $window_reach)}]
  set region_x1 [expr {max($region_x1, $x + $window_reach)}]
  set region_y1 [expr {max($region_y1, $y + $window_reach)}]
}

# The nets that the patch joins are routed again in any case
set joined_nets {}
foreach net [dict values $port_nets] {
  dict set joined_nets [$net getName] 1
}
set release_span [expr {$join_release_span * $units}]
proc releasable {net} {
  expr {[dict exists $::joined_nets [$net getName]] || [eco_releasable $net $::release_span]}
}
set wire_shapes {}
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  set hard -1
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set geometry [odb::dbWirePathShape_shape_get $shape]
      if {[$geometry isVia]} {
        set via [$geometry getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ni {M1 M2}} continue
      } elseif {[[$geometry getTechLayer] getName] ne "M2"} {
        continue
      }
      set box [$geometry getBox]
      if {[$box xMax] < $region_x0 || [$box xMin] > $region_x1
          || [$box yMax] < $region_y0 || [$box yMin] > $region_y1} continue
      if {$hard < 0} {
        set hard [expr {![releasable $net]}]
      }
      set entry [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $hard]
      for {set tx [expr {[$box xMin] / $tile}]} {$tx <= [$box xMax] / $tile} {incr tx} {
        for {set ty [expr {[$box yMin] / $tile}]} {$ty <= [$box yMax] / $tile} {incr ty} {
          dict lappend wire_shapes $tx,$ty $entry
        }
      }
    }
  }
}

# Rows beside a slice or an SRAM carry its pins' wires, which are long
# and held; new cells keep a set distance from them
set macro_boxes {}
set macro_clearance [expr {round($join_macro_clearance * $units)}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_boxes [list [expr {[$box xMin] - $macro_clearance}] [expr {[$box yMin] - $macro_clearance}] \
                            [expr {[$box xMax] + $macro_clearance}] [expr {[$box yMax] + $macro_clearance}]]
}
proc near_macro {box} {
  foreach macro $::macro_boxes {
    lassign $macro a b c d
    if {[$box xMax] > $a && [$box xMin] < $c && [$box yMax] > $b && [$box yMin] < $d} {
      return 1
    }
  }
  return 0
}

# The share of a box under held wires; 1 where a wire that stays held
# crosses it
proc wire_share {box} {
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  set covered 0
  set seen {}
  for {set tx [expr {$x0 / $::tile}]} {$tx <= $x1 / $::tile} {incr tx} {
    for {set ty [expr {$y0 / $::tile}]} {$ty <= $y1 / $::tile} {incr ty} {
      if {![dict exists $::wire_shapes $tx,$ty]} continue
      foreach entry [dict get $::wire_shapes $tx,$ty] {
        if {[dict exists $seen $entry]} continue
        dict set seen $entry 1
        lassign $entry a b c d hard
        set width  [expr {min($x1, $c) - max($x0, $a)}]
        set height [expr {min($y1, $d) - max($y0, $b)}]
        if {$width > 0 && $height > 0} {
          if {$hard} {
            return 1.0
          }
          incr covered [expr {$width * $height}]
        }
      }
    }
  }
  expr {double($covered) / (($x1 - $x0) * ($y1 - $y0))}
}

# Gaps are runs of touching removed filler in one row. Each cell, the
# widest first, takes the first gap that holds it.
proc cells_fit {pieces widths} {
  set gaps {}
  set run_row ""
  set run_x0 0
  set run_x1 0
  foreach piece [lsort -integer -index 0 [lsort -integer -index 1 $pieces]] {
    lassign $piece py px0 px1
    if {$py eq $run_row && $px0 == $run_x1} {
      set run_x1 $px1
      continue
    }
    if {$run_row ne ""} {
      lappend gaps [expr {$run_x1 - $run_x0}]
    }
    lassign [list $py $px0 $px1] run_row run_x0 run_x1
  }
  if {$run_row ne ""} {
    lappend gaps [expr {$run_x1 - $run_x0}]
  }
  foreach width [lsort -integer -decreasing $widths] {
    set placed 0
    for {set i 0} {$i < [llength $gaps]} {incr i} {
      if {[lindex $gaps $i] >= $width} {
        lset gaps $i [expr {[lindex $gaps $i] - $width}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      return 0
    }
  }
  return 1
}

set row     [expr {round($row_height * $units)}]
set removed {}
set crowded {}
foreach inst $new_insts {
  if {![dict exists $position [$inst getName]]} {
    error "eco_join: [$inst getName] has no placed neighbour"
  }
  lassign [dict get $position [$inst getName]] x y
  set width [[$inst getMaster] getWidth]
  $inst setLocation [expr {round($x - $width / 2)}] [expr {round($y - $row / 2)}]
  $inst setPlacementStatus PLACED

  # The window grows until the filler taken out in it covers the new
  # cells aimed into it one and a half times
  for {set step 0} {$step < $join_window_steps} {incr step} {
    set x0 [expr {round($x - $width / 2 - (1.5 + $step) * $units)}]
    set x1 [expr {round($x + $width / 2 + (1.5 + $step) * $units)}]
    set y0 [expr {round($y - (1 + $step / 3) * $row)}]
    set y1 [expr {round($y + (1 + $step / 3) * $row)}]
    for {set tx [expr {$x0 / $tile}]} {$tx <= $x1 / $tile} {incr tx} {
      for {set ty [expr {$y0 / $tile - 1}]} {$ty <= $y1 / $tile} {incr ty} {
        if {![dict exists $fillers $tx,$ty]} continue
        foreach filler [dict get $fillers $tx,$ty] {
          if {[dict exists $removed $filler] || [dict exists $crowded $filler]} continue
          set box [$filler getBBox]
          if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            if {[near_macro $box]} {
              dict set crowded $filler macro
              continue
            }
            set share [wire_share $box]
            if {$share > $join_wire_share} {
              dict set crowded $filler [expr {$share >= 1.0 ? "held" : "share"}]
              continue
            }
            dict set removed $filler [list [$filler getName] [expr {([$box xMin] + [$box xMax]) / 2}] \
                                           [expr {([$box yMin] + [$box yMax]) / 2}] \
                                           [expr {double([$box xMax] - [$box xMin]) * $row}] \
                                           [$box xMin] [$box xMax] [$box yMin]]
            odb::dbInst_destroy $filler
          }
        }
      }
    }
    set free 0.0
    set pieces {}
    foreach entry [dict values $removed] {
      lassign $entry name fx fy area px0 px1 py0
      if {$fx > $x0 && $fx < $x1 && $fy > $y0 && $fy < $y1} {
        set free [expr {$free + $area}]
        lappend pieces [list $py0 $px0 $px1]
      }
    }
    set needed 0.0
    set widths {}
    foreach other $new_insts {
      lassign [dict get $position [$other getName]] ox oy
      if {$ox > $x0 && $ox < $x1 && $oy > $y0 && $oy < $y1} {
        set needed [expr {$needed + 1.5 * [[$other getMaster] getWidth] * $row}]
        lappend widths [[$other getMaster] getWidth]
      }
    }
    # Free area alone is not enough: the filler taken out must also
    # form gaps in which the cells aimed here fit, largest first
    if {$free >= $needed && [cells_fit $pieces $widths]} break
  }
  if {$step == $join_window_steps} {
    set reasons {}
    dict for {filler reason} $crowded {
      dict incr reasons $reason
    }
    error [format "eco_join: no room for %s within %d um of its start (%.1f %.1f um); filler kept: %s; taken out: %d" \
      [$inst getName] $join_window_steps [um $x] [um $y] $reasons [dict size $removed]]
  }
}
puts "eco_join: [dict size $removed] filler cells taken out, [dict size $crowded] left under wires"
set output [open $out/reports/eco_filler_removed.txt w]
puts $output [join [lsort [lmap entry [dict values $removed] {lindex $entry 0}]] \n]
close $output

# Only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
foreach inst $new_insts {
  lassign [dict get $position [$inst getName]] x y
  lassign [inst_centre $inst] px py
  lappend moves [list [$inst getName] [um [expr {abs($px - $x) + abs($py - $y)}]]]
}
set moves [lsort -real -decreasing -index 1 $moves]
puts [format "eco_join: new cells %.1f um from their starts at most, %s" [lindex $moves 0 1] [lindex $moves 0 0]]

# ------------------------------------------------------------------
#  Clock
# ------------------------------------------------------------------

# Among the leaves with a register within reach and room below the
# fanout limit, the latest, which keeps the new registers inside the
# window of the existing ones and away from its early end
set reach [expr {$join_leaf_reach * $units}]
set clock_report {}
foreach flop [lsort -command {apply {{a b} {expr {[lindex [inst_centre $a] 0] - [lindex [inst_centre $b] 0]}}}} $new_flops] {
  lassign [inst_centre $flop] x y
  set best ""
  dict for {name leaf} $leaves {
    lassign $leaf net points arrival fanout
    if {$fanout >= $join_leaf_fanout} continue
    set near 0
    foreach point $points {
      if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) <= $reach} {
        set near 1
        break
      }
    }
    if {$near && ($best eq "" || $arrival > [lindex $best 1])} {
      set best [list $name $arrival]
    }
  }
  if {$best eq ""} {
    error "eco_join: no leaf within [um $reach] um of [$flop getName] has room"
  }
  lassign $best name arrival
  lassign [dict get $leaves $name] net points leaf_arrival fanout
  [$flop findITerm CLK] connect $net
  dict set leaves $name [list $net [concat $points [list [inst_centre $flop]]] $leaf_arrival [expr {$fanout + 1}]]
  lappend clock_report [format "%-36s %-28s %6.1f ps" [$flop getName] $name $arrival]
}

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

# The new flops are taken leaf by leaf, latest leaf first, and put into
# the link of a core chain that adds the least wire. Each takes its
# scan enable from the flop ahead of it in the chain.
set order [lsort -real -decreasing -index 1 [lmap line $clock_report {list [lindex $line 0] [lindex $line 2]}]]
set chain_order {}
foreach entry $order {
  lappend chain_order [$block findInst [escaped [lindex $entry 0]]]
}
set first_xy [inst_centre [lindex $chain_order 0]]
set last_xy  [inst_centre [lindex $chain_order end]]

# The scan input that a net reaches, straight or through the hold
# buffers that repair put on some links
proc scan_successor {net} {
  set front [list $net]
  for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {$pin eq "SI" && [is_scan_flop $inst]} {
          return $inst
        }
        set output [$inst findITerm Y]
        if {$pin eq "A" && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    set front $next
  }
  return ""
}

proc walk_chain {index} {
  set net [[ord::get_db_block] findNet scan_in_chain_$index]
  if {$net eq "NULL"} {
    error "eco_join: chain $index is not stitched"
  }
  set flops {}
  while {[set flop [scan_successor $net]] ne ""} {
    lappend flops $flop
    set net [[$flop findITerm QN] getNet]
  }
  return $flops
}

# Only links from QN straight into SI are cut
set best ""
foreach index $join_chains {
  set flops [walk_chain $index]
  foreach ahead [lrange $flops 0 end-1] behind [lrange $flops 1 end] {
    if {[[$ahead findITerm QN] getNet] ne [[$behind findITerm SI] getNet]} continue
    lassign [inst_centre $ahead] ax ay
    lassign [inst_centre $behind] bx by
    set added [expr {abs($ax - [lindex $first_xy 0]) + abs($ay - [lindex $first_xy 1])
                     + abs($bx - [lindex $last_xy 0]) + abs($by - [lindex $last_xy 1])
                     - abs($ax - $bx) - abs($ay - $by)}]
    if {$best eq "" || $added < [lindex $best 3]} {
      set best [list $index $ahead $behind $added]
    }
  }
}
lassign $best chain ahead behind added
set previous [[$ahead findITerm QN] getNet]
set enable   [[$ahead findITerm SE] getNet]
foreach flop $chain_order {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $enable
  set previous [[$flop findITerm QN] getNet]
}
set si [$behind findITerm SI]
$si disconnect
$si connect $previous
lappend changed_pins [$behind getName]/SI
puts [format "eco_join: %d flops into chain %d after %s, %.1f um of scan wire added" \
  [llength $chain_order] $chain [$ahead getName] [um $added]]

# Chain reports as the stitch and clock stages write them
set lengths {}
foreach index [dict get $scan_chains $join_clock_port] {
  dict set lengths $index [llength [walk_chain $index]]
}
set input  [open $::env(START_REPORTS)/scan_chains.rpt]
set output [open $out/reports/scan_chains.rpt w]
foreach line [split [string trimright [read $input] \n] \n] {
  set index [lindex $line 1]
  if {[dict exists $lengths $index]} {
    regsub {flops +[0-9]+} $line [format "flops %5d" [dict get $lengths $index]] line
  }
  puts $output $line
}
close $input
close $output

set output [open $out/reports/scan_chains_cts.rpt w]
foreach index [concat {*}[dict values $scan_chains]] {
  set flops [walk_chain $index]
  set leaf_nets {}
  set links 0
  set last ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    dict set leaf_nets [$leaf getName] 1
    if {$leaf ne $last} {
      incr links
      set last $leaf
    }
  }
  puts $output [format "chain %2d  flops %5d  leaves %4d  links between leaves %4d" \
    $index [llength $flops] [dict size $leaf_nets] $links]
}
close $output

# ------------------------------------------------------------------
#  Nets to route
# ------------------------------------------------------------------

# Every net with a pin of a new cell, and every net that lost a pin to
# the patch, loses its wires and is routed again
set route_nets {}
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set route_nets [$net getName] 1
    }
  }
}
foreach {port entry} [concat $join_outputs] {
  dict set route_nets [[dict get $port_nets [string map {_eco {}} $port]] getName] 1
}
set output [open $out/eco_nets.txt w]
puts $output [join [lsort [dict keys $route_nets]] \n]
close $output
set output [open $out/eco_cells.txt w]
puts $output [join [lsort [lmap inst $new_insts {$inst getName}]] \n]
close $output

set output [open $out/reports/eco_join.rpt w]
puts $output "cells added       [llength $new_insts]"
puts $output "registers added   [llength $new_flops]"
puts $output "filler taken out  [dict size $removed]"
puts $output "pins taken over   [llength $changed_pins]"
puts $output "nets to route     [dict size $route_nets]"
puts $output "scan chain        $chain, after [$ahead getName]"
puts $output ""
puts $output [join $clock_report \n]
close $output
puts "eco_join: [dict size $route_nets] nets to route"

write_db $out/joined.odb

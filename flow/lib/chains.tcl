# ------------------------------------------------------------------
#  chains.tcl    scan chains stitched by location
# ------------------------------------------------------------------

proc is_scan_flop {inst} {
  set master [$inst getMaster]
  expr {[$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"}
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ------------------------------------------------------------------
#  Clock source of a flop
# ------------------------------------------------------------------

# Walks up from a clock pin through buffers, inverters and clock gates
# to the block port that clocks it
proc clock_source {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# ------------------------------------------------------------------
#  Chain lengths
# ------------------------------------------------------------------

# Chains are as equal as possible and of even length where the total
# allows, because SDFHx1 has only QN and an even chain shifts upright
proc chain_lengths {total count} {
  set pairs [expr {$total / 2}]
  set lengths {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set share [expr {$pairs / $count + ($chain < $pairs % $count ? 1 : 0)}]
    lappend lengths [expr {2 * $share}]
  }
  if {$total % 2} {
    lset lengths end [expr {[lindex $lengths end] + 1}]
  }
  return $lengths
}

# ------------------------------------------------------------------
#  Order inside a chain
# ------------------------------------------------------------------

# Snake across bands of the given height, top to bottom or bottom to top
proc snake {flops band top_down} {
  set rows {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {int(floor($y / $band))}]
    dict lappend rows $row $flop
  }
  set keys [lsort -integer [dict keys $rows]]
  if {$top_down} {
    set keys [lreverse $keys]
  }
  set order {}
  set east 1
  foreach key $keys {
    set row [lsort -integer -index 1 [dict get $rows $key]]
    if {!$east} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set east [expr {!$east}]
  }
  return $order
}

# A chain enters and leaves at the north edge, so it runs down the
# west half of its strip and back up the east half
proc strip_order {flops band} {
  set flops [lsort -integer -index 1 $flops]
  set half  [expr {[llength $flops] / 2}]
  concat [snake [lrange $flops 0 [expr {$half - 1}]] $band 1] \
         [snake [lrange $flops $half end] $band 0]
}

# ------------------------------------------------------------------
#  Port ends
# ------------------------------------------------------------------

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "chains: net $name exists"
  }
  return $net
}

proc new_cell {master name location} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "chains: instance $name exists"
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

# The cell that drives a scan output from a tie, found through the
# buffers between it and the port
proc tied_output_driver {port} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      error "chains: $port has no driver"
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} {
      error "chains: $port is driven by [[$driver getInst] getName], not a buffer"
    }
    set upstream [$input getNet]
    foreach iterm [$upstream getITerms] {
      if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        return $input
      }
    }
    set net $upstream
  }
  error "chains: $port is not tied off"
}

proc pin_location {port} {
  set box [[[ord::get_db_block] findBTerm $port] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nearest row position inside the core to a point
proc inside_core {location} {
  set core [[ord::get_db_block] getCoreArea]
  lassign $location x y
  set margin [expr {2 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  list [expr {max([$core xMin] + $margin, min($x, [$core xMax] - $margin))}] \
       [expr {max([$core yMin] + $margin, min($y, [$core yMax] - $margin))}]
}

# ------------------------------------------------------------------
#  Stitching
# ------------------------------------------------------------------

# Chains are given as {clock {index ...} ...}. Each clock's flops are
# cut west to east into strips of the chain lengths, so that no chain
# changes clock. Returns one report line for each chain.
proc stitch_chains {chains band_um buffer inverter} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set band  [expr {round($band_um * $units)}]

  # Flops of each clock
  set by_clock {}
  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set source [clock_source [$inst findITerm CLK]]
    if {![dict exists $chains $source]} {
      error "chains: [$inst getName] is clocked from '$source', which has no chain"
    }
    dict lappend by_clock $source [list $inst {*}[inst_centre $inst]]
  }

  set report {}
  set tied {}
  dict for {clock indices} $chains {
    if {![dict exists $by_clock $clock]} {
      error "chains: no scan flop on $clock"
    }
    set flops [lsort -integer -index 1 [dict get $by_clock $clock]]
    set lengths [chain_lengths [llength $flops] [llength $indices]]
    set first 0

    foreach index $indices length $lengths {
      set strip [lrange $flops $first [expr {$first + $length - 1}]]
      incr first $length
      set order [lmap flop [strip_order $strip $band] {lindex $flop 0}]

      # Scan input through a port buffer
      set port "scan_in\[$index\]"
      set port_net [[$block findBTerm $port] getNet]
      set input [new_cell $buffer scan_in_buffer_$index [inside_core [pin_location $port]]]
      [$input findITerm A] connect $port_net
      set previous [new_net scan_in_chain_$index]
      [$input findITerm Y] connect $previous

      # Flop to flop, QN into the next SI
      set wire 0
      set last_xy [inst_centre $input]
      foreach inst $order {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $previous
        set xy [inst_centre $inst]
        incr wire [expr {abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1])}]
        set last_xy $xy
        set previous [[$inst findITerm QN] getNet]
      }

      # An odd chain is turned upright again before its output
      if {$length % 2} {
        set turn [new_cell $inverter scan_out_inverter_$index $last_xy]
        [$turn findITerm A] connect $previous
        set previous [new_net scan_out_chain_$index]
        [$turn findITerm Y] connect $previous
      }

      set out_port "scan_out\[$index\]"
      set driver_input [tied_output_driver $out_port]
      lappend tied [$driver_input getNet]
      $driver_input disconnect
      $driver_input connect $previous

      lappend report [format "chain %2d  clock %-8s  flops %5d  inverter %-3s  first %s  last %s  wire %.0f um" \
        $index $clock $length [expr {$length % 2 ? "yes" : "no"}] \
        [[lindex $order 0] getName] [[lindex $order end] getName] [expr {double($wire) / $units}]]
    }
    if {$first != [llength $flops]} {
      error "chains: [expr {[llength $flops] - $first}] flops on $clock left out"
    }
  }

  # Ties that now drive nothing are removed
  foreach net [lsort -unique $tied] {
    set loads 0
    set ties {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {!$loads && ![llength [$net getBTerms]]} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  return $report
}

# ------------------------------------------------------------------
#  Reordering after the clock tree
# ------------------------------------------------------------------

proc scan_load {net} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI" && [is_scan_flop [$iterm getInst]]} {
      return $iterm
    }
  }
  return ""
}

# Flops of a chain in shift order, from its input buffer
proc chain_flops {index} {
  set block [ord::get_db_block]
  set net [$block findNet scan_in_chain_$index]
  if {$net eq "NULL"} {
    error "chains: chain $index is not stitched"
  }
  set flops {}
  while {[set load [scan_load $net]] ne ""} {
    set inst [$load getInst]
    lappend flops $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $flops
}

# The input pin, on the last flop's QN net, of the cells that carry a
# chain to its output port
proc chain_end_input {index last} {
  set block [ord::get_db_block]
  set end [[$last findITerm QN] getNet]
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set input [[$iterm getInst] findITerm A]
      if {$input eq "NULL"} {
        error "chains: scan_out\[$index\] is driven by [[$iterm getInst] getName]"
      }
      if {[$input getNet] eq $end} {
        return $input
      }
      set net [$input getNet]
    }
  }
  error "chains: scan_out\[$index\] does not reach the end of its chain"
}

# Each chain keeps its flops but takes them leaf by leaf of the clock
# tree, so that most links join flops on one leaf net and need no hold
# buffer. Leaves follow each other down and up the chain's strip.
proc reorder_chains {indices leaf_band_um band_um} {
  set units     [[ord::get_db_tech] getDbUnitsPerMicron]
  set band      [expr {round($band_um * $units)}]
  set leaf_band [expr {round($leaf_band_um * $units)}]
  set report {}

  foreach index $indices {
    set flops [chain_flops $index]
    set end   [chain_end_input $index [lindex $flops end]]

    # Flops by leaf net, each leaf at its centroid
    set leaves {}
    foreach inst $flops {
      set leaf [[[$inst findITerm CLK] getNet] getName]
      dict lappend leaves $leaf [list $inst {*}[inst_centre $inst]]
    }
    set points {}
    dict for {leaf members} $leaves {
      set x 0
      set y 0
      foreach member $members {
        incr x [lindex $member 1]
        incr y [lindex $member 2]
      }
      set count [llength $members]
      lappend points [list $leaf [expr {$x / $count}] [expr {$y / $count}]]
    }

    set order {}
    foreach point [strip_order $points $leaf_band] {
      set members [dict get $leaves [lindex $point 0]]
      lappend order {*}[lmap member [snake $members $band 1] {lindex $member 0}]
    }

    # Relink in the new order
    set previous [[ord::get_db_block] findNet scan_in_chain_$index]
    set links 0
    set last_leaf ""
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      set leaf [[$inst findITerm CLK] getNet]
      if {$leaf ne $last_leaf} {
        incr links
        set last_leaf $leaf
      }
    }
    $end disconnect
    $end connect $previous

    lappend report [format "chain %2d  flops %5d  leaves %4d  links between leaves %4d" \
      $index [llength $order] [dict size $leaves] $links]
  }
  return $report
}

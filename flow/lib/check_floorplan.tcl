# ------------------------------------------------------------------
#  check_floorplan.tcl    placed design held to floorplan and scan targets
# ------------------------------------------------------------------

source flow/lib/floorplan.tcl
source flow/$::env(DESIGN)/setup.tcl
if {[file exists flow/$::env(DESIGN)/layout.tcl]} {
  source flow/$::env(DESIGN)/layout.tcl
}

# STAGE=stitched reads the database with its scan chains
set stage placed
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
set out $::env(OUT_DIR)
read_db $out/$stage.odb

set block  [ord::get_db_block]
set tech   [ord::get_db_tech]
set units  [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set core   [$block getCoreArea]
set is_top [info exists slices]
set misses {}

proc miss {text} {
  lappend ::misses $text
}

proc um {value} {
  expr {double($value) / $::units}
}

proc level {layer} {
  [$::tech findLayer $layer] getRoutingLevel
}

# ------------------------------------------------------------------
#  Targets
# ------------------------------------------------------------------

# The placed slice leaves room for the clock tree and hold buffers,
# which bring it to its 54% at the end
set utilization_min   0.45
set utilization_max   0.54
set channel_max       10.0
set aspect_min        3.8
set aspect_max        4.4
set chains_per_slice  4
set top_own_chains    4

array set signal_limit {kvg_slice M6  cooma_kvg M7}
array set grid_layer   {kvg_slice M6  cooma_kvg M9}

# ------------------------------------------------------------------
#  Instances by kind
# ------------------------------------------------------------------

set cells       {}
set srams       {}
set slice_insts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells $inst
  } elseif {$is_top && [$inst getName] in $slices} {
    lappend slice_insts $inst
  } else {
    lappend srams $inst
  }
}

# ------------------------------------------------------------------
#  Utilization
# ------------------------------------------------------------------

# Standard cells, taps and macros over the core, as the slice was sized
if {!$is_top} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  set core_area   [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {$area / $core_area}]
  puts [format "check_floorplan: utilization %.2f%% (%.0f of %.0f um2)" \
    [expr {100 * $utilization}] $area $core_area]
  if {$utilization > $utilization_max || $utilization < $utilization_min} {
    miss [format "utilization %.2f%%, outside %.1f%% to %.1f%%" [expr {100 * $utilization}] \
      [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]
  }
}

# ------------------------------------------------------------------
#  SRAM placement and keep-outs
# ------------------------------------------------------------------

set halo [expr {round($macro_halo * $units)}]
foreach sram $srams {
  set name [$sram getName]
  set box  [$sram getBBox]
  if {![$sram isPlaced]} {
    miss "SRAM $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    miss "SRAM $name lies outside the core"
  }

  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set intruders {}
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 &&
        [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      lappend intruders [$cell getName]
    }
  }
  if {[llength $intruders]} {
    miss "SRAM $name keep-out of $macro_halo um holds [llength $intruders] cells (first [lindex $intruders 0])"
  }
}

# ------------------------------------------------------------------
#  SRAM pairs
# ------------------------------------------------------------------

# The low word is MY and the high word R0, side by side, with the
# signal pins of both on the edges that face the channel between them
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
proc check_pair {low high} {
  set low_name  [$low getName]
  set high_name [$high getName]
  if {[$low getOrient] ne "MY"} {
    miss "SRAM $low_name is [$low getOrient], MY expected"
  }
  if {[$high getOrient] ne "R0"} {
    miss "SRAM $high_name is [$high getOrient], R0 expected"
  }

  set low_box  [$low getBBox]
  set high_box [$high getBBox]
  set channel  [um [expr {[$high_box xMin] - [$low_box xMax]}]]
  if {abs($channel - $::bank_channel) > 2 * [um $::site_width] || [$low_box yMin] != [$high_box yMin]} {
    miss [format "SRAMs %s and %s are not side by side across a %.1f um channel (%.3f um)" \
      $low_name $high_name $::bank_channel $channel]
  }

  foreach inst [list $low $high] edge {xMax xMin} {
    set inst_edge [[$inst getBBox] $edge]
    foreach pin [$inst getITerms] {
      if {[[$pin getMTerm] getSigType] ne "SIGNAL"} continue
      if {[[$pin getBBox] $edge] != $inst_edge} {
        miss "SRAM [$inst getName] pin [[$pin getMTerm] getName] does not face the channel"
        break
      }
    }
  }
}

# The top pairs each macro type, the slice its four bank pairs
set pairs {}
if {$is_top} {
  foreach master {fakeregfile_128x64 fakeram_256x64} {
    lappend pairs $master [instances_of $master]
  }
} else {
  foreach sram $srams {
    if {[regexp $bank_pattern [$sram getName] -> pair word]} {
      dict lappend pairs "bank pair $pair" [list $word $sram]
    }
  }
  dict for {pair words} $pairs {
    dict set pairs $pair [lmap entry [lsort -index 0 $words] {lindex $entry 1}]
  }
  if {[dict size $pairs] != 4} {
    miss "[dict size $pairs] bank pairs found, 4 expected"
  }
}
dict for {pair members} $pairs {
  if {[llength $members] == 2} {
    check_pair {*}$members
  } else {
    miss "$pair has [llength $members] SRAMs, 2 expected"
  }
}
puts "check_floorplan: [llength $srams] SRAMs"

# ------------------------------------------------------------------
#  Slices, channels and die
# ------------------------------------------------------------------

if {$is_top} {
  if {[llength $slice_insts] != [llength $slices]} {
    miss "[llength $slice_insts] of [llength $slices] slices found"
  }
  foreach inst $slice_insts {
    if {[$inst getOrient] ne "R0"} {
      miss "slice [$inst getName] is [$inst getOrient], R0 expected"
    }
  }

  # West to east, the gap that holds the top's SRAMs is the centre
  # region and every other gap is a channel
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $slice_insts]
  set channels [list west [expr {[[[lindex $row 0] getBBox] xMin] - [$die xMin]}]]
  foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    set x0 [[$west getBBox] xMax]
    set x1 [[$east getBBox] xMin]
    set centre 0
    foreach sram $srams {
      if {[[$sram getBBox] xMin] >= $x0 && [[$sram getBBox] xMax] <= $x1} {
        set centre 1
      }
    }
    if {$centre} {
      set centre_x0 $x0
      set centre_x1 $x1
    } else {
      lappend channels "[$west getName] to [$east getName]" [expr {$x1 - $x0}]
    }
  }
  lappend channels east [expr {[$die xMax] - [[[lindex $row end] getBBox] xMax]}]
  foreach inst $row {
    lappend channels "south of [$inst getName]" [expr {[[$inst getBBox] yMin] - [$die yMin]}]
    lappend channels "north of [$inst getName]" [expr {[$die yMax] - [[$inst getBBox] yMax]}]
  }
  foreach {where width} $channels {
    if {[um $width] > $channel_max} {
      miss [format "channel %s is %.2f um, above %.1f um" $where [um $width] $channel_max]
    }
  }
  if {![info exists centre_x0]} {
    miss "no gap between slices holds the top's SRAMs"
    set centre_x0 [$die xMin]
    set centre_x1 [$die xMax]
  }
  set widest [tcl::mathfunc::max {*}[dict values $channels]]
  puts [format "check_floorplan: %d slices, widest channel %.2f um" [llength $slice_insts] [um $widest]]

  set aspect [expr {double([$die dx]) / [$die dy]}]
  puts [format "check_floorplan: die %.2f x %.2f um, aspect %.2f" [um [$die dx]] [um [$die dy]] $aspect]
  if {$aspect < $aspect_min || $aspect > $aspect_max} {
    miss [format "die aspect %.2f (width over height), outside %.1f to %.1f" $aspect $aspect_min $aspect_max]
  }
}

# ------------------------------------------------------------------
#  Pin sides and order
# ------------------------------------------------------------------

proc edge_of {bterm} {
  set placed 0
  foreach pin [$bterm getBPins] {
    if {[$pin getPlacementStatus] ne "NONE"} {
      set placed 1
    }
  }
  if {!$placed} {
    return unplaced
  }
  set box [$bterm getBBox]
  if {[$box yMin] <= [$::die yMin]} {
    return south
  } elseif {[$box yMax] >= [$::die yMax]} {
    return north
  } elseif {[$box xMin] <= [$::die xMin]} {
    return west
  } elseif {[$box xMax] >= [$::die xMax]} {
    return east
  }
  return inside
}

proc pin_x {port} {
  [[$::block findBTerm $port] getBBox] xCenter
}

proc check_order {ports} {
  foreach west [lrange $ports 0 end-1] east [lrange $ports 1 end] {
    if {[pin_x $west] >= [pin_x $east]} {
      miss [format "pin %s (x %.3f) is not west of %s (x %.3f)" \
        $west [um [pin_x $west]] $east [um [pin_x $east]]]
    }
  }
}

# Each operand bus in lane order, then its handshake and tile flags
proc operand_bus {prefix} {
  concat [port_bits ${prefix}data] ${prefix}valid ${prefix}ready ${prefix}first ${prefix}kind ${prefix}error
}

if {$is_top} {
  set south_pattern {^(op[0-3]_|tile_req_|m_axi_)}
} else {
  set south_pattern {^op_}
}
set sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set port [$bterm getName]
  set edge [edge_of $bterm]
  set want [expr {[regexp $south_pattern $port] ? "south" : "north"}]
  dict incr sides $edge
  if {$edge ne $want} {
    miss "pin $port is $edge, $want expected"
  }
}
puts "check_floorplan: pins by edge $sides"

if {$is_top} {
  set buses {}
  foreach name $slices {
    set index [string index $name end]
    set bus   [operand_bus op${index}_]
    lappend buses {*}$bus
    set span [[$block findInst $name] getBBox]
    foreach port [list [lindex $bus 0] [lindex $bus end]] {
      if {[pin_x $port] < [$span xMin] || [pin_x $port] > [$span xMax]} {
        miss [format "pin %s (x %.3f) is not under %s" $port [um [pin_x $port]] $name]
      }
    }
  }
  check_order $buses

  foreach bus {tile_req_valid tile_req_ready tile_req_kind tile_req_index
               m_axi_arvalid m_axi_arready m_axi_araddr m_axi_arid m_axi_rvalid
               m_axi_rready m_axi_rdata m_axi_rid m_axi_rresp m_axi_rlast} {
    foreach port [port_bits $bus] {
      if {[pin_x $port] < $centre_x0 || [pin_x $port] > $centre_x1} {
        miss [format "pin %s (x %.3f) is not under the centre region" $port [um [pin_x $port]]]
      }
    }
  }
} else {
  check_order [operand_bus op_]
}

# ------------------------------------------------------------------
#  Routing layers
# ------------------------------------------------------------------

set limit $signal_limit($design)
foreach {setting layer} [list signal_layers [lindex [split $signal_layers -] end] \
                              clock_layers  [lindex [split $clock_layers -] end] \
                              pin_layer     $pin_layer] {
  if {[level $layer] > [level $limit]} {
    miss "setting $setting reaches $layer, above $limit"
  }
}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [level $limit]} {
        miss "pin [$bterm getName] is on [[$box getTechLayer] getName], above $limit"
      }
    }
  }
}

if {$supply_layer ne $grid_layer($design)} {
  miss "setting supply_layer is $supply_layer, $grid_layer($design) expected"
}
set grid_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia]} {
        set grid_top [expr {max($grid_top, [[$wire getTechLayer] getRoutingLevel])}]
      }
    }
  }
}
set grid_name [expr {$grid_top ? [[$tech findRoutingLayer $grid_top] getName] : "none"}]
puts "check_floorplan: signals up to $limit, power grid up to $grid_name"
if {$grid_top != [level $supply_layer]} {
  miss "power grid reaches $grid_name, $supply_layer set"
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_layer} {
        miss "supply pin [$bterm getName] is on [[$box getTechLayer] getName], $supply_layer set"
      }
    }
  }
}

# ------------------------------------------------------------------
#  Scan flops and clock gates
# ------------------------------------------------------------------

# The net that drives a net through buffers, and on a clock through
# inverters and clock gates too
proc source_net {net {clock 0}} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB)} $master] || ($clock && [string match INV* $master])} {
      set net [[$inst findITerm A] getNet]
    } elseif {$clock && [[$driver getMTerm] getName] eq "GCLK"} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return $net
    }
  }
  return NULL
}

proc clock_of {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return none
  }
  set key [$net getName]
  if {![info exists ::clock_cache($key)]} {
    set root [source_net $net 1]
    set ports [expr {$root eq "NULL" ? {} : [$root getBTerms]}]
    set ::clock_cache($key) [expr {[llength $ports] ? [[lindex $ports 0] getName] : "none"}]
  }
  return $::clock_cache($key)
}

proc on_scan_enable {pin} {
  set net [$pin getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set key [$net getName]
  if {![info exists ::enable_cache($key)]} {
    set ::enable_cache($key) [expr {[source_net $net] eq $::enable_net}]
  }
  return $::enable_cache($key)
}

set enable_net [[$block findBTerm $scan_enable] getNet]
set flops      {}
set gates      {}
set plain      {}
set off_enable {}
foreach cell $cells {
  set master [$cell getMaster]
  set clocked 0
  foreach term [$master getMTerms] {
    if {[$term getSigType] eq "CLOCK"} {
      set clocked 1
    }
  }
  if {!$clocked} continue

  if {[$master findMTerm GCLK] ne "NULL"} {
    lappend gates $cell
  } elseif {[string match SDFH* [$master getName]]} {
    lappend flops $cell
  } else {
    lappend plain "[$cell getName] ([$master getName])"
    continue
  }
  if {![on_scan_enable [$cell findITerm SE]]} {
    lappend off_enable [$cell getName]
  }
}
puts "check_floorplan: [llength $flops] scan flops, [llength $gates] clock gates"
if {[llength $plain]} {
  miss "[llength $plain] sequential cells are not scan flops (first [lindex $plain 0])"
}
if {[llength $off_enable]} {
  miss "[llength $off_enable] scan flops or clock gates have SE off $scan_enable (first [lindex $off_enable 0])"
}

# ------------------------------------------------------------------
#  Scan chains
# ------------------------------------------------------------------

if {$is_top} {
  set chains [expr {$chains_per_slice * [llength $slices] + $top_own_chains}]
} else {
  set chains $chains_per_slice
}

# The settings give the chains of each clock as {clock {index ...}}
set chain_clock {}
if {![info exists scan_chains]} {
  miss "settings declare no scan chains (scan_chains), $chains expected"
} else {
  dict for {clock indices} $scan_chains {
    foreach index $indices {
      dict set chain_clock $index $clock
    }
  }
  set declared [lsort -integer [dict keys $chain_clock]]
  if {[llength $declared] != $chains || [lindex $declared 0] != 0 || [lindex $declared end] != $chains - 1} {
    miss "settings declare scan chains {$declared}, 0 to [expr {$chains - 1}] expected"
  }
}
foreach bus {scan_in scan_out} {
  if {[catch {llength [port_bits $bus]} width]} {
    miss "no port $bus"
  } elseif {$width != $chains} {
    miss "port $bus has $width bits, $chains expected"
  }
}

# Before stitching every flop's SI takes its own output, or its own D
# where the output is loose, perhaps through a buffer that placement
# added
proc output_net {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return [$pin getNet]
    }
  }
  return NULL
}

set stitched 0
foreach flop $flops {
  set scan_net [source_net [[$flop findITerm SI] getNet]]
  if {$scan_net ne [output_net $flop] && $scan_net ne [source_net [[$flop findITerm D] getNet]]} {
    set stitched 1
    break
  }
}

# Scan inputs on a net, through buffers and inverters: flop SI pins,
# slice scan_in pins and scan_out ports
proc scan_loads {net} {
  set loads {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    set name [[$pin getMTerm] getName]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      lappend loads {*}[scan_loads [[$inst findITerm Y] getNet]]
    } elseif {$name eq "SI" || [string match {scan_in*} $name]} {
      lappend loads $pin
    }
  }
  foreach port [$net getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && [string match {scan_out*} [$port getName]]} {
      lappend loads $port
    }
  }
  return $loads
}

if {!$stitched} {
  puts "check_floorplan: chains not stitched, count and ports checked"
} else {
  set on_chain 0
  for {set chain 0} {$chain < $chains} {incr chain} {
    set net    [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set clocks {}
    set length 0
    while 1 {
      set loads [scan_loads $net]
      if {[llength $loads] != 1} {
        miss "chain $chain has [llength $loads] scan loads on net [$net getName]"
        break
      }
      set load [lindex $loads 0]
      if {[string match *dbBTerm* $load]} {
        if {[$load getName] ne "scan_out\[$chain\]"} {
          miss "chain $chain ends at [$load getName]"
        }
        break
      }
      set inst [$load getInst]
      if {[incr length] > [llength $flops] + [llength $slice_insts]} {
        miss "chain $chain loops through [$inst getName]"
        break
      }
      if {[[$inst getMaster] isBlock]} {
        set bit [string map {scan_in scan_out} [[$load getMTerm] getName]]
        set net [[$inst findITerm $bit] getNet]
        dict set clocks [clock_of [$inst findITerm clk]] 1
      } else {
        set net [output_net $inst]
        dict set clocks [clock_of [$inst findITerm CLK]] 1
        incr on_chain
      }
    }
    if {[dict size $clocks] > 1} {
      miss "chain $chain mixes clocks [dict keys $clocks]"
    } elseif {[dict exists $chain_clock $chain] && [dict keys $clocks] ne [dict get $chain_clock $chain]} {
      miss "chain $chain runs on [dict keys $clocks], [dict get $chain_clock $chain] declared"
    }
  }
  puts "check_floorplan: $on_chain of [llength $flops] scan flops on chains"
  if {$on_chain != [llength $flops]} {
    miss "[expr {[llength $flops] - $on_chain}] scan flops are on no chain"
  }
}

# ------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------

foreach text $misses {
  puts "FAIL $text"
}
puts "check_floorplan: $design, [llength $misses] misses"
if {[llength $misses]} {
  exit 1
}

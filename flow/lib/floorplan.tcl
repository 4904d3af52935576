# ------------------------------------------------------------------
#  floorplan.tcl    floorplan helpers
# ------------------------------------------------------------------

proc snap {value grid} {
  format %.3f [expr {round($value / $grid) * $grid}]
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Area of standard cells and macros in um2
proc placed_area {{kind all}} {
  set area 0.0
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set block [$master isBlock]
    if {($kind eq "cells" && $block) || ($kind eq "macros" && !$block)} continue
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
  }
  return $area
}

# Bits of a port bus from bit 0 upwards, or a single port
proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[string first "$name\[" $port] == 0 && [regexp {\[([0-9]+)\]$} $port -> bit]} {
      lappend bits [list $bit $port]
    }
  }
  if {![llength $bits]} {
    error "port_bits: no port $name"
  }
  lmap entry [lsort -integer -index 0 $bits] {lindex $entry 1}
}

# Put each port on the north or south edge at the track of the layer
# nearest its x
proc place_edge_ports_at {ports xs edge layer} {
  set tech    [ord::get_db_tech]
  set units   [$tech getDbUnitsPerMicron]
  set die     [[ord::get_db_block] getDieArea]
  set pattern [[ord::get_db_block] findTrackGrid [$tech findLayer $layer]]
  set origin  [expr {double([lindex [$pattern getGridPatternX 0] 0]) / $units}]
  set track   [expr {double([lindex [$pattern getGridPatternX 0] 2]) / $units}]
  set width   [expr {double([[$tech findLayer $layer] getWidth]) / $units}]
  set y [expr {$edge eq "north" ? double([$die yMax]) / $units : double([$die yMin]) / $units}]

  foreach port $ports x $xs {
    set x [expr {$origin + round(($x - $origin) / $track) * $track}]
    place_pin -pin_name $port -layer $layer -location [list $x $y] \
      -pin_size [list $width [expr {10 * $width}]] -force_to_die_boundary
  }
}

# Spread ports in order and evenly from x0 to x1
proc place_edge_ports {ports edge x0 x1 layer} {
  set count [llength $ports]
  set step  [expr {($x1 - $x0) / $count}]
  set xs {}
  for {set index 0} {$index < $count} {incr index} {
    lappend xs [expr {$x0 + ($index + 0.5) * $step}]
  }
  place_edge_ports_at $ports $xs $edge $layer
}

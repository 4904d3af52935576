# ------------------------------------------------------------------
#  edge_pins.tcl    south-edge pins of the top, west to east
# ------------------------------------------------------------------

# Operand buses, tile request and AXI4 read port face the array
set south_ports {^op[0-3]_ ^tile_req_ ^m_axi_}

# Returns {pins faults}: each pin on the south edge as {name layer x}
# in um, west to east, and what is out of place. Every port of the
# array's interfaces must sit there with one placed shape, and no other.
proc south_edge_pins {block} {
  set units  [$block getDbUnitsPerMicron]
  set south  [[$block getDieArea] yMin]
  set pins   {}
  set faults {}
  foreach bterm [$block getBTerms] {
    set name     [$bterm getName]
    set expected 0
    foreach pattern $::south_ports {
      if {[regexp $pattern $name]} {
        set expected 1
      }
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    set on_south 0
    foreach box $boxes {
      if {[$box yMin] == $south} {
        set on_south 1
      }
    }
    if {!$on_south} {
      if {$expected} {
        lappend faults "$name is not placed on the south edge"
      }
      continue
    }
    if {!$expected} {
      lappend faults "$name is on the south edge"
      continue
    }
    if {[llength $boxes] != 1} {
      lappend faults "$name has [llength $boxes] shapes, not 1"
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    lappend pins [list $name [[$box getTechLayer] getName] [format %.3f $x]]
  }
  set pins [lsort -real -index 2 [lsort -dictionary -index 0 $pins]]
  foreach west [lrange $pins 0 end-1] east [lrange $pins 1 end] {
    if {[lindex $west 2] == [lindex $east 2]} {
      lappend faults "[lindex $west 0] and [lindex $east 0] share x [lindex $west 2] um"
    }
  }
  list $pins $faults
}

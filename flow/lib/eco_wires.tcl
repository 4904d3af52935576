# ------------------------------------------------------------------
#  eco_wires.tcl    a routed wire copied between databases, and compared
# ------------------------------------------------------------------

# Junctions are numbered anew in the written wire, and block vias that
# the router made in the scratch copy are copied by name
proc copy_wire {wire net} {
  set block [$net getBlock]
  set tech  [[$block getDataBase] getTech]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set ndr [expr {[[$wire getNet] getNonDefaultRule] ne "NULL"}]
  set decoder [odb::dbWireDecoder]
  set encoder [odb::dbWireEncoder]
  $decoder begin $wire
  $encoder begin [odb::dbWire_create $net]
  set junctions {}
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    set layer NULL
    if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
      set layer [$tech findLayer [[$decoder getLayer] getName]]
      # The decoder's rule is read only on a net with a non-default
      # rule: on others it returned a stale pointer
      set rule NULL
      if {$ndr} {
        set rule [$decoder getRule]
      }
      if {$rule ne "NULL"} {
        set rule [[$block findNonDefaultRule [[$rule getNonDefaultRule] getName]] getLayerRule $layer]
      }
    }
    switch $opcode \
      $odb::dbWireDecoder_PATH {
        if {$rule ne "NULL"} {
          $encoder newPath $layer [$decoder getWireType] $rule
        } else {
          $encoder newPath $layer [$decoder getWireType]
        }
      } $odb::dbWireDecoder_JUNCTION {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        if {$rule ne "NULL"} {
          $encoder newPath $junction [$decoder getWireType] $rule
        } else {
          $encoder newPath $junction [$decoder getWireType]
        }
      } $odb::dbWireDecoder_SHORT {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        $encoder newPathShort $junction $layer [$decoder getWireType]
      } $odb::dbWireDecoder_VWIRE {
        set junction [dict get $junctions [$decoder getJunctionValue]]
        $encoder newPathVirtualWire $junction $layer [$decoder getWireType]
      } $odb::dbWireDecoder_POINT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        dict set junctions [$decoder getJunctionId] [$encoder addPoint {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        set name [[$decoder getVia] getName]
        set via [$block findVia $name]
        if {$via eq "NULL"} {
          set via [odb::dbVia_copy $block [$decoder getVia]]
        }
        dict set junctions [$decoder getJunctionId] [$encoder addVia $via]
      } $odb::dbWireDecoder_TECH_VIA {
        set via [$tech findVia [[$decoder getTechVia] getName]]
        dict set junctions [$decoder getJunctionId] [$encoder addTechVia $via]
      } $odb::dbWireDecoder_RECT {
        # The decoder returns a patch's offsets by reference, which Tcl
        # cannot take, so they are read from the wire's data at the
        # opcode's index
        set index [$decoder getJunctionId]
        $encoder addRect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        set inst [$block findInst [[$iterm getInst] getName]]
        $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
      }
  }
  $encoder end
}

# Each copied wire must decode to the same paths, points, vias, patches
# and pins as the routed one; only junction numbers may differ
proc wire_ops {wire} {
  set ops {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} break
    switch $opcode \
      $odb::dbWireDecoder_PATH - \
      $odb::dbWireDecoder_JUNCTION - \
      $odb::dbWireDecoder_SHORT - \
      $odb::dbWireDecoder_VWIRE {
        lappend ops [list $opcode [[$decoder getLayer] getName] [$decoder getWireType]]
      } $odb::dbWireDecoder_POINT {
        lappend ops [list $opcode {*}[$decoder getPoint]]
      } $odb::dbWireDecoder_POINT_EXT {
        lappend ops [list $opcode {*}[$decoder getPoint_ext]]
      } $odb::dbWireDecoder_VIA {
        lappend ops [list $opcode [[$decoder getVia] getName]]
      } $odb::dbWireDecoder_TECH_VIA {
        lappend ops [list $opcode [[$decoder getTechVia] getName]]
      } $odb::dbWireDecoder_RECT {
        set index [$decoder getJunctionId]
        lappend ops [list $opcode [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      } $odb::dbWireDecoder_ITERM {
        set iterm [$decoder getITerm]
        lappend ops [list $opcode [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
      } $odb::dbWireDecoder_BTERM {
        lappend ops [list $opcode [[$decoder getBTerm] getName]]
      } default {
        lappend ops [list $opcode]
      }
  }
  return $ops
}

# ------------------------------------------------------------------
#  power.tcl    power grid helpers
# ------------------------------------------------------------------

# M5 straps of the cell grid, also used to place the SRAM edge straps.
# Their pitch is set by each level.
set strap_width   0.12
set strap_spacing 0.072
set strap_offset  0.300

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  set_voltage_domain -name CORE -power VDD -ground VSS
}

# M1 and M2 rails on every row, tied to the M5 and M6 straps
proc cell_grid {grid pins} {
  define_pdn_grid -name $grid -voltage_domains CORE -pins $pins
  add_pdn_stripe -grid $grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
  add_pdn_stripe -grid $grid -layer M5 -width $::strap_width -spacing $::strap_spacing \
    -pitch $::strap_pitch -offset $::strap_offset
  add_pdn_stripe -grid $grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
  add_pdn_connect -grid $grid -layers {M1 M2}
  add_pdn_connect -grid $grid -layers {M2 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# SRAM supply pins are M4 stripes across the macro, reached by M5
# straps over it that the cell grid's M6 straps cross
proc sram_grid {grid masters halo} {
  define_pdn_grid -name $grid -voltage_domains CORE -macro -cells $masters \
    -halo [list $halo $halo $halo $halo]
  add_pdn_stripe -grid $grid -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
  add_pdn_connect -grid $grid -layers {M4 M5}
  add_pdn_connect -grid $grid -layers {M5 M6}
}

# The cell grid's M5 straps stop at an SRAM's halo, so a row that ends
# there is fed from one end only, over up to one strap pitch of M1 and
# M2 rail. Each vertical SRAM edge that faces rows gets a strap pair
# just outside its halo, unless a cell grid pair already ends within
# 1 um of it. The pair runs the core's full height, because a core grid
# has no strap of a given length.
proc sram_edge_straps {grid masters halo} {
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set core  [$block getCoreArea]
  set core_x0 [expr {double([$core xMin]) / $units}]
  set core_x1 [expr {double([$core xMax]) / $units}]
  set pair  [expr {2 * $::strap_width + $::strap_spacing}]
  set first [expr {$core_x0 + $::strap_offset - $::strap_width / 2}]
  set gap   0.2

  # SRAM outlines
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $masters} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}] \
                        [expr {double([$box xMax]) / $units}] [expr {double([$box yMax]) / $units}]]
  }

  # West side of a new pair for each halo edge that faces rows
  set starts {}
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    foreach side {west east} {
      set edge [expr {$side eq "west" ? $x0 - $halo : $x1 + $halo}]
      set facing 1
      foreach other $boxes {
        lassign $other ox0 oy0 ox1 oy1
        if {$oy1 <= $y0 || $oy0 >= $y1} continue
        if {$side eq "west" && $ox1 <= $x0 && $ox1 + $halo >= $edge} { set facing 0 }
        if {$side eq "east" && $ox0 >= $x1 && $ox0 - $halo <= $edge} { set facing 0 }
      }
      if {!$facing} continue

      if {$side eq "west"} {
        set last [expr {$first + floor(($edge - $pair - $first) / $::strap_pitch) * $::strap_pitch}]
        if {$edge - ($last + $pair) <= 1.0} continue
        set start [expr {min($edge - $gap, $last + $::strap_pitch - $::strap_spacing) - $pair}]
      } else {
        set next [expr {$first + ceil(($edge - $first) / $::strap_pitch) * $::strap_pitch}]
        if {$next - $edge <= 1.0} continue
        set start [expr {max($edge + $gap, $next - $::strap_pitch + $pair + $::strap_spacing)}]
      }
      if {$start < $core_x0 || $start + $pair > $core_x1} continue
      lappend starts [format %.3f $start]
    }
  }

  foreach start [lsort -real -unique $starts] {
    add_pdn_stripe -grid $grid -layer M5 -width $::strap_width -spacing $::strap_spacing \
      -pitch $::strap_pitch -offset [expr {$start - $core_x0 + $::strap_width / 2}] -number_of_straps 1
  }
  return [llength [lsort -unique $starts]]
}

# ------------------------------------------------------------------
#  eco_release.tcl    which held nets an ECO's route may route again
# ------------------------------------------------------------------

# A short signal net may be routed again over new cells. A net to a
# port, a slice or an SRAM, a clock net, a net with a non-default rule
# and a net whose pins spread beyond the span (database units) stay as
# they are.
proc eco_releasable {net span} {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [llength [$net getBTerms]]
      || [$net getNonDefaultRule] ne "NULL"} {
    return 0
  }
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      return 0
    }
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  expr {$x1 - $x0 <= $span && $y1 - $y0 <= $span}
}

# The names in a file of one name a line, as a dictionary; an absent
# file gives none
proc eco_read_names {path} {
  set names {}
  if {[file exists $path]} {
    set file [open $path]
    foreach name [split [string trim [read $file]] \n] {
      if {$name ne ""} {
        dict set names $name 1
      }
    }
    close $file
  }
  return $names
}

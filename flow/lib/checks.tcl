# ------------------------------------------------------------------
#  checks.tcl    placed design held to constraints and rules
# ------------------------------------------------------------------

set ::env(CORNERS) slow
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/lib/libraries.tcl

set out $::env(OUT_DIR)
read_db $out/placed.odb
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# ------------------------------------------------------------------
#  Constraints that match nothing
# ------------------------------------------------------------------

# Object queries are wrapped for the read, so that a pattern without
# a match is recorded where the timer would only warn
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ::checked_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::checked_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::unmatched "QUERY $args"
    }
    return $found
  }]
}

set mode $::env(MODE)
read_sdc $sdc($mode)

foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query {}
  rename ::checked_$query $query
}
foreach item $unmatched {
  lappend failures "$mode: constraint matches nothing: $item"
}

# ------------------------------------------------------------------
#  Unconstrained endpoints and other setup faults
# ------------------------------------------------------------------

source $rc_script
estimate_parasitics -placement

# OpenSTA passes no clock edge through an ICG whose SE is held at 1,
# so in shift mode the registers behind a gate are unclocked here,
# though sign-off times them. Only those endpoints are set aside.
proc behind_clock_gate {pin_name} {
  set block [ord::get_db_block]
  set name  [file dirname $pin_name]
  set inst  [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
    return 0
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set gated 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $problem 0]
  set objects [lrange $problem 1 end]
  if {$mode eq "shift" && [string match "*unconstrained endpoints*" $message]} {
    set kept {}
    foreach object $objects {
      if {[behind_clock_gate $object]} {
        incr gated
      } else {
        lappend kept $object
      }
    }
    set objects $kept
  }
  foreach object [lrange $objects 0 19] {
    lappend failures "$mode: [string trim $message]: $object"
  }
}
if {$gated} {
  puts "checks: $mode, $gated endpoints behind clock gates set aside"
}

# ------------------------------------------------------------------
#  Macro placement
# ------------------------------------------------------------------

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set grid [expr {round($site_width * $units)}]
foreach inst $macros {
  set name [$inst getName]
  set box  [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend failures "macro $name is not placed"
    continue
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  if {[$box xMin] % $grid != 0} {
    lappend failures "macro $name is off the site grid"
  }
  if {[$inst getOrient] ni $macro_orientations} {
    lappend failures "macro $name is placed [$inst getOrient]"
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] <= 0} continue
    set them [$other getBBox]
    if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
        [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
      lappend failures "macros $name and [$other getName] overlap"
    }
  }
}

if {[catch {check_placement -verbose} message]} {
  lappend failures "check_placement: $message"
}

# ------------------------------------------------------------------
#  Supply pins
# ------------------------------------------------------------------

foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend failures "supply pin [$inst getName]/[[$pin getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

# ------------------------------------------------------------------
#  Verdict
# ------------------------------------------------------------------

foreach failure $failures {
  puts "FAIL $failure"
}
puts "checks: $mode, [llength $macros] macros, [llength $failures] failures"
if {[llength $failures]} {
  exit 1
}

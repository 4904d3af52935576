# ------------------------------------------------------------------
#  eco_route_check.tcl    the region route judged on the full database
# ------------------------------------------------------------------

# The router in the region does not apply corner and end-of-line rules
# between its wires and the held nets' special wires. Its checker is
# therefore run here on the full database, over the routed nets' extent
# and a micron around it. Markers between held shapes alone come from
# the 1.0 route, and markers on one routed net alone are counted apart.
# For each marker between a routed net and another, the held net is
# named for release in the next round where the release rule allows.
# The stage passes, writing routed.odb, only with no marker between a
# routed net and another.

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/eco_release.tcl
source $::env(JOIN_TABLE)

set out $::env(OUT_DIR)
read_db $out/routed_region.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set release_span [expr {round($join_release_span * $units)}]

set routed [eco_read_names $out/eco_routed_nets.txt]
if {![dict size $routed]} {
  error "check: no routed nets listed in $out/eco_routed_nets.txt"
}

set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
set path  [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set paths [odb::dbWirePathItr]
foreach name [dict keys $routed] {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL"} {
    error "check: routed net $name has no wire"
  }
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [[odb::dbWirePathShape_shape_get $shape] getBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
  }
}
set x0 [expr {$x0 - $units}]
set y0 [expr {$y0 - $units}]
set x1 [expr {$x1 + $units}]
set y1 [expr {$y1 + $units}]

set_routing_layers -signal $signal_layers -clock $clock_layers
set report $out/reports/eco_route_check.rpt
drt::check_drc_cmd $report $x0 $y0 $x1 $y1 eco_route_check

# Names in the report escape brackets
proc plain {name} {
  string map {\\ {}} $name
}

set marker_nets [eco_read_names $out/eco_marker_nets.txt]

set kept_beside 0
set held_only 0
set on_routed 0
set own_net 0
set kinds {}
set own_kinds {}
set file [open $report]
set text [read $file]
close $file
# Each marker is a type line, a sources line and a box line
foreach {match type sources mx0 my0 mx1 my1 mlayer} [regexp -all -inline \
    {violation type: ([^\n]*)\n\s*srcs:([^\n]*)\n\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $text] {
  set names {}
  set others 0
  set touches 0
  foreach source [split [string trim $sources]] {
    if {[regexp {^net:(.+)$} $source -> name]} {
      set name [plain $name]
      lappend names $name
      if {[dict exists $routed $name]} {
        set touches 1
      }
    } elseif {$source ne ""} {
      incr others
    }
  }
  if {!$touches} {
    incr held_only
    continue
  }
  # A marker on one routed net alone (an end-of-line keep-out between
  # its own wires, mostly) is counted apart: the router checked each
  # routed net whole in the region, and sign-off judges these
  if {[llength [lsort -unique $names]] == 1 && !$others} {
    incr own_net
    dict incr own_kinds "[string trim $type] $mlayer"
    continue
  }
  incr on_routed
  dict incr kinds "[string trim $type] $mlayer"
  # A held net beside the routed one is released in the next round
  # where the rule allows; a spot beside one that stays is counted, and
  # left to the router, since blocking such spots stalled the router
  # in E4's second round
  foreach name $names {
    if {[dict exists $routed $name] || $name in {VDD VSS}} continue
    set net [$block findNet $name]
    if {$net ne "NULL" && [eco_releasable $net $release_span]} {
      dict set marker_nets $name 1
    } else {
      incr kept_beside
    }
  }
  if {$others} {
    incr kept_beside
  }
}
if {$held_only + $on_routed + $own_net == 0 && [string first "violation type" $text] >= 0} {
  error "check: the report has markers that were not read"
}

set file [open $out/eco_marker_nets.txt w]
puts $file [join [lsort [dict keys $marker_nets]] \n]
close $file

puts [format "check: %d markers on routed nets, %d between held shapes alone, over %.3f %.3f %.3f %.3f um" \
  $on_routed $held_only [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] \
  [expr {$x1 / double($units)}] [expr {$y1 / double($units)}]]
dict for {kind count} $kinds {
  puts "check:   $count $kind"
}
puts "check: $own_net markers on one routed net alone"
dict for {kind count} $own_kinds {
  puts "check:   $count $kind"
}
if {$on_routed > 0} {
  puts "check: [dict size $marker_nets] held nets to release in the next round, $kept_beside markers beside nets that stay"
  exit 1
}
file copy -force $out/routed_region.odb $out/routed.odb
puts "check: pass"

# ------------------------------------------------------------------
#  cts.tcl    clock tree and timing repair after it
# ------------------------------------------------------------------

# Setup is repaired at the slow corner and hold at the fast one, so
# both are loaded
source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl
source flow/$::env(DESIGN)/layout.tcl
source flow/lib/libraries.tcl
source flow/lib/reports.tcl
source flow/lib/chains.tcl

set out $::env(OUT_DIR)
file mkdir $out/reports

read_db $out/stitched.odb
set_dont_use $dont_use
read_sdc $sdc(func)
source $rc_script
set_routing_layers -signal $signal_layers
source flow/$design/clock.tcl

set block [ord::get_db_block]

# ------------------------------------------------------------------
#  SRAM clock pins off the tree
# ------------------------------------------------------------------

# The tree builder would balance the SRAMs on a macro tree of their
# own, away from the registers around them, so their clock pins are
# left out and hung on the register tree afterwards
set srams {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $sram_clock_pins $master]} continue
  foreach name [dict get $sram_clock_pins $master] {
    set pin [$inst findITerm $name]
    lappend srams [list $pin [[$pin getNet] getName]]
    $pin disconnect
  }
}
puts "cts: [llength $srams] SRAM clock pins taken off the tree"

# ------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------

# The SRAM block would make an obstruction-aware tree detour around it
# and leave long branches, so buffers may fall on it and are legalized
clock_tree_synthesis \
  -root_buf  $clock_root \
  -buf_list  $clock_buffers \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -repair_clock_nets

# ------------------------------------------------------------------
#  SRAM clock pins onto the register tree
# ------------------------------------------------------------------

# Each SRAM takes the leaf net nearest its clock pin among those that
# reach registers from its own clock net through buffers alone, never
# through a clock gate
proc ungated_leaf_nets {root} {
  set leaves {}
  set front [list [[ord::get_db_block] findNet $root]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master]} {
          set output [[$inst findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend next $output
          }
        } elseif {[$inst findITerm SI] ne "NULL"} {
          incr registers
        }
      }
      if {$registers} {
        lappend leaves $net
      }
    }
    set front $next
  }
  return $leaves
}

proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  error "cts: net [$net getName] has no driver"
}

set hung {}
foreach entry $srams {
  lassign $entry pin root
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [ungated_leaf_nets $root] {
    lassign [driver_location $net] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 1]} {
      set best [list $net $distance]
    }
  }
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  if {$best eq ""} {
    error "cts: no register leaf on $root for $name"
  }
  $pin connect [lindex $best 0]
  lappend hung [format "%-64s %-40s %6.1f um" $name [[lindex $best 0] getName] \
    [expr {double([lindex $best 1]) / [[ord::get_db_tech] getDbUnitsPerMicron]}]]
}
set file [open $out/reports/cts_srams.rpt w]
puts $file [join $hung \n]
close $file

# ------------------------------------------------------------------
#  Clock input buffer
# ------------------------------------------------------------------

# The tree's roots sit at the middle of their sinks, about 100 um from
# the clock pin, and the port's driver would take 80 ps to charge that
# wire, so a buffer at the pin drives it instead
set units [[ord::get_db_tech] getDbUnitsPerMicron]
foreach port $clock_ports {
  set box [[$block findBTerm $port] getBBox]
  set core [$block getCoreArea]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
  set y [expr {double(min([$box yMin], [$core yMax])) / $units - 2.0}]
  insert_buffer -net $port -buffer_cell $clock_input -location [list $x $y] \
    -buffer_name ${port}_input
}

# Tree buffers may sit on the SRAMs until they are legalized
detailed_placement

# ------------------------------------------------------------------
#  Scan chains by leaf
# ------------------------------------------------------------------

set chains [reorder_chains [concat {*}[dict values $scan_chains]] $leaf_band $scan_band]
set file [open $out/reports/scan_chains_cts.rpt w]
foreach line $chains {
  puts $file $line
  puts "cts: $line"
}
close $file

# ------------------------------------------------------------------
#  Followers padded to their leader
# ------------------------------------------------------------------

# Mean late arrival of a clock at its flops, in ps
proc mean_register_latency {clock} {
  sta::worst_slack_cmd max
  set total 0.0
  set pins {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[sink_kind $pin] eq "register"} {
      lappend pins $pin
    }
  }
  foreach pin $pins {
    set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
    set total [expr {$total + [sta::time_sta_ui [$path arrival]]}]
  }
  expr {$total / [llength $pins]}
}

# Buffers are added after a follower's input buffer while that brings
# its registers nearer the leader's mean insertion delay, but never past
# the follower's own limit
if {[info exists clock_followers]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  dict for {follower lead} $clock_followers {
    lassign $lead leader ceiling
    set target [expr {min([mean_register_latency $leader], $ceiling)}]
    set before [mean_register_latency $follower]
    set now    $before
    set step   0.0
    set added  0
    while {$target - $now > $step / 2 && $now + $step <= $ceiling && $added < 40} {
      foreach iterm [[[$block findBTerm $follower] getNet] getITerms] {
        set root [[[$iterm getInst] findITerm Y] getNet]
      }
      insert_buffer -net [$root getName] -buffer_cell $clock_padding \
        -buffer_name ${follower}_padding
      estimate_parasitics -placement
      set next [mean_register_latency $follower]
      set step [expr {$next - $now}]
      set now  $next
      incr added
    }
    puts [format "cts: %s padded by %d buffers from %.1f to %.1f ps against %s at %.1f ps" \
      $follower $added $before $now $leader $target]
  }
}

# ------------------------------------------------------------------
#  Constraints against the built tree
# ------------------------------------------------------------------

# Port budgets count from the mean register arrival, which exists only
# now, so the SDC is read again with the tree marked as built
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $sdc(func)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_slacks cts_built $out/reports/cts_built_slack.rpt
report_clock_sinks $out/reports/cts_clock.rpt
report_cts -out_file $out/reports/cts_tree.rpt

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

repair_design
repair_timing -setup -setup_margin $setup_margin -verbose
repair_timing -hold -hold_margin $hold_margin -verbose

detailed_placement
check_placement -verbose
global_connect

# ------------------------------------------------------------------
#  Reports and database
# ------------------------------------------------------------------

estimate_parasitics -placement
report_slacks cts $out/reports/cts_slack.rpt
report_paths $out/reports/cts_paths.rpt
report_clock_sinks $out/reports/cts_clock_repaired.rpt
utl::redirectFileBegin $out/reports/cts_area.rpt
report_design_area
report_cell_usage
utl::redirectFileEnd

write_db $out/cts.odb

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
#  Clock gates beside their registers
# ------------------------------------------------------------------

# In the slice, placement leaves a gate beside the logic of its enable,
# up to 100 um from its registers, and the gated branch then crosses
# the SRAM block late. There each gate moves to the middle of its
# registers, and the enable net is repaired with the rest.
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set moved {}
foreach inst [expr {$move_clock_gates ? [$block getInsts] : {}}] {
  set output [$inst findITerm GCLK]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
  set xs {}
  set ys {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$inst getLocation] old_x old_y
  $inst setLocation $x $y
  lappend moved [format "%-60s %4d sinks %6.1f um" [$inst getName] [llength $xs] \
    [expr {double(abs($x - $old_x) + abs($y - $old_y)) / $units}]]
}
detailed_placement
set file [open $out/reports/cts_gates.rpt w]
puts $file [join $moved \n]
close $file
puts "cts: [llength $moved] clock gates moved to their registers"

# ------------------------------------------------------------------
#  Tree
# ------------------------------------------------------------------

# The SRAM block would make an obstruction-aware tree detour around it
# and leave long branches, so buffers may fall on it and are legalized.
# A leaf cluster is kept narrower than the SRAMs between two pin
# channels, so that no leaf buffer drives registers across them.
set cluster_arguments {}
if {[info exists clock_cluster_diameter]} {
  set cluster_arguments [list -sink_clustering_max_diameter $clock_cluster_diameter]
}
clock_tree_synthesis \
  -root_buf  $clock_root \
  -buf_list  $clock_buffers \
  -sink_clustering_enable \
  {*}$cluster_arguments \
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

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

proc driver_location {net} {
  [[driver_iterm $net] getInst] getLocation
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
  # An SRAM's clock pin loads a leaf like 50 register pins, so each SRAM
  # gets a buffer of its own just outside its pin edge. That buffer
  # takes the place of a leaf buffer, so it hangs on the leaf's input.
  set leaf_driver [[driver_iterm [lindex $best 0]] getInst]
  set parent      [[$leaf_driver findITerm A] getNet]
  $pin connect $parent
  set inst    [$pin getInst]
  set outline [$inst getBBox]
  set units   [[ord::get_db_tech] getDbUnitsPerMicron]
  if {$x - [$outline xMin] < [$outline xMax] - $x} {
    set buffer_x [expr {double([$outline xMin]) / $units - 1.5}]
  } else {
    set buffer_x [expr {double([$outline xMax]) / $units + 1.5}]
  }
  set load [get_pins $name]
  if {[llength $load] != 1} {
    error "cts: $name matches [llength $load] pins"
  }
  insert_buffer -load_pins $load -buffer_cell $sram_clock_buffer \
    -location [list $buffer_x [expr {double($y) / $units}]] \
    -buffer_name sram_clock
  lappend hung [format "%-64s %-40s %6.1f um" $name [$parent getName] \
    [expr {double([lindex $best 1]) / $units}]]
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
#  Padding taken back to the blocks' mean
# ------------------------------------------------------------------

# The tree builder pads every branch to a block port's latency plus the
# block's latest sink, as its Liberty view gives it. The registers of
# both levels are balanced to the blocks' mean register arrival instead,
# so its delay buffers are taken out again, nearest the root first,
# wherever every sink below stays later than that.
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "cts: no clock arrival at $pin"
  }
  sta::time_sta_ui [$path arrival]
}

# Earliest arrival below a net, counting a block port with the block's
# own mean insertion delay
proc earliest_sink {net} {
  global earliest block_insertion
  set name [$net getName]
  if {[info exists earliest($name)]} {
    return $earliest($name)
  }
  set time ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set master [$inst getMaster]
    set output ""
    foreach port {Y GCLK} {
      set candidate [$inst findITerm $port]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {$output ne "" && ![$master isBlock]} {
      set below [earliest_sink $output]
    } elseif {[$master getType] eq "BLOCK" && [$master getName] in $::block_masters} {
      set below [expr {[clock_arrival [$inst getName]/[[$iterm getMTerm] getName]] + $block_insertion}]
    } else {
      set below [clock_arrival [$inst getName]/[[$iterm getMTerm] getName]]
    }
    if {$below ne "" && ($time eq "" || $below < $time)} {
      set time $below
    }
  }
  set earliest($name) $time
  return $time
}

proc delay_buffers_to_remove {net offset target} {
  set removed {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst   [$iterm getInst]
    set output ""
    foreach port {Y GCLK} {
      set candidate [$inst findITerm $port]
      if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {$output eq "" || [[$inst getMaster] isBlock]} continue
    set below $offset
    if {[string match delaybuf_* [$inst getName]]} {
      set step [expr {[clock_arrival [$inst getName]/Y] - [clock_arrival [$inst getName]/A]}]
      set early [earliest_sink $output]
      if {$early ne "" && $early - $offset - $step >= $target} {
        lappend removed [$inst getName]
        set below [expr {$offset + $step}]
      }
    }
    lappend removed {*}[delay_buffers_to_remove $output $below $target]
  }
  return $removed
}

if {[info exists block_insertion]} {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set block_masters {}
  set ports {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK" || [$inst findITerm $block_clock_pin] eq "NULL"} continue
    lappend block_masters [[$inst getMaster] getName]
    lappend ports [clock_arrival [$inst getName]/$block_clock_pin]
  }
  set target [expr {[tcl::mathfunc::min {*}$ports] + $block_insertion}]
  # The control tree is padded to the core tree below, so only the core
  # clock, the first, is trimmed here
  foreach port [lindex $clock_ports 0] {
    set removed [delay_buffers_to_remove [[$block findBTerm $port] getNet] 0.0 $target]
    if {[llength $removed]} {
      remove_buffers {*}$removed
    }
    puts [format "cts: %d delay buffers taken out of the %s tree against %.1f ps" \
      [llength $removed] $port $target]
    array unset earliest
  }
  detailed_placement
}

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

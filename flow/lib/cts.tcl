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

# A hardened block's clock port is fed by a trunk of its own, built
# below, so that the tree builder does not take the block's Liberty
# latency for a sink and pad every other branch to it
set block_pins {}
if {[info exists trunk_buffer]} {
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [dict exists $sram_clock_pins [$master getName]]} continue
    if {[$inst findITerm $block_clock_pin] eq "NULL"} continue
    set pin [$inst findITerm $block_clock_pin]
    lappend block_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
  puts "cts: [llength $block_pins] block clock ports taken off the tree"
}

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
#  Tree walk
# ------------------------------------------------------------------

# Every net of a tree below a root net, each with its parent, the root
# or gate output that it hangs from, the nets below it and its sinks.
# A load of the tree builder's own (an output left open) is no sink.
proc clock_tree {root} {
  set tree {}
  set front [list [list $root "" $root]]
  while {[llength $front]} {
    set next {}
    foreach entry $front {
      lassign $entry net parent domain
      set children {}
      set sinks {}
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set output "NULL"
        if {![[$inst getMaster] isBlock]} {
          foreach port {Y GCLK} {
            if {[$inst findITerm $port] ne "NULL"} {
              set output [$inst findITerm $port]
            }
          }
        }
        if {$output eq "NULL"} {
          lappend sinks $iterm
        } elseif {[$output getNet] ne "NULL"} {
          set child [$output getNet]
          lappend children $child
          set below [expr {[$output getMTerm] eq [[$inst getMaster] findMTerm GCLK] ? $child : $domain}]
          lappend next [list $child $net $below]
        }
      }
      dict set tree [$net getName] [dict create net $net parent $parent domain $domain \
        children $children sinks $sinks]
    }
    set front $next
  }
  return $tree
}

proc iterm_location {iterm} {
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Leaf nets of one domain, each with the locations of its registers
proc domain_leaves {tree domain} {
  set leaves {}
  dict for {name node} $tree {
    if {[dict get $node domain] ne $domain || [llength [dict get $node children]]} continue
    set points {}
    foreach iterm [dict get $node sinks] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lappend points [iterm_location $iterm]
    }
    if {[llength $points]} {
      lappend leaves [list [dict get $node net] $points]
    }
  }
  return $leaves
}

# The leaf net with a sink nearest a point
proc nearest_leaf {leaves x y} {
  set best ""
  foreach leaf $leaves {
    foreach point [lindex $leaf 1] {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$best eq "" || $distance < [lindex $best 1]} {
        set best [list [lindex $leaf 0] $distance]
      }
    }
  }
  return $best
}

# Late arrival of the rising clock at a pin, in ps
proc clock_arrival {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [[get_pins $pin] vertices] 0] rise max]
  if {$path eq "NULL" || $path eq ""} {
    error "cts: no clock arrival at $pin"
  }
  sta::time_sta_ui [$path arrival]
}

proc iterm_name {iterm} {
  return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "cts: net [$net getName] has no driver"
}

set clock_roots {}
foreach port $clock_ports {
  lappend clock_roots [[$block findBTerm $port] getNet]
}

# ------------------------------------------------------------------
#  Registers off the upper levels
# ------------------------------------------------------------------

# The tree builder leaves a few registers on upper tree nets, some 40 um
# from their driver, where they see a slow edge and an early clock. Each
# moves to the leaf net of its domain with the nearest sink.
set moved 0
foreach root $clock_roots {
  set tree [clock_tree $root]
  dict for {name node} $tree {
    if {![llength [dict get $node children]] || [dict get $node net] eq $root} continue
    set leaves [domain_leaves $tree [dict get $node domain]]
    foreach iterm [dict get $node sinks] {
      if {[[[$iterm getInst] getMaster] isBlock]} continue
      lassign [iterm_location $iterm] x y
      set best [nearest_leaf $leaves $x $y]
      if {$best eq ""} continue
      $iterm disconnect
      $iterm connect [lindex $best 0]
      incr moved
    }
  }
}
puts "cts: $moved registers moved from upper tree nets to leaves"

# ------------------------------------------------------------------
#  Leaves onto the nearest branch
# ------------------------------------------------------------------

# The tree builder can hang a leaf on a branch buffer across the SRAM
# block, where only M5 and M6 are free and the routed net runs twice its
# estimate, about 45 ps late. A leaf buffer moves to the branch net of
# its domain and level whose driver is nearest, when that is at least
# the reach below nearer than its own.
proc driver_location {net} {
  lassign [[[driver_iterm $net] getInst] getLocation] x y
  list $x $y
}

set reparented 0
if {[info exists clock_leaf_reach]} {
  set reach [expr {round($clock_leaf_reach * $units)}]
  foreach root $clock_roots {
    set tree [clock_tree $root]

    # Branch nets that drive leaves, with their domain and depth
    set branches {}
    dict for {name node} $tree {
      if {[llength [dict get $node children]] || [dict get $node parent] eq ""} continue
      set branch [[dict get $node parent] getName]
      set depth 0
      for {set up $branch} {$up ne ""} {incr depth} {
        set above [dict get $tree $up parent]
        set up [expr {$above eq "" ? "" : [$above getName]}]
      }
      dict set branches $branch [list [dict get $tree $branch domain] $depth]
    }

    dict for {name node} $tree {
      if {[llength [dict get $node children]] || [dict get $node parent] eq ""} continue
      set parent [[dict get $node parent] getName]
      set leaf_buffer [[driver_iterm [dict get $node net]] getInst]
      set input [$leaf_buffer findITerm A]
      if {$input eq "NULL"} continue
      lassign [$leaf_buffer getLocation] x y
      lassign [driver_location [$block findNet $parent]] parent_x parent_y
      set current [expr {abs($parent_x - $x) + abs($parent_y - $y)}]
      set best ""
      dict for {branch kind} $branches {
        if {$kind ne [dict get $branches $parent] || $branch eq $parent} continue
        lassign [driver_location [$block findNet $branch]] branch_x branch_y
        set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} {
          set best [list $branch $distance]
        }
      }
      if {$best eq "" || [lindex $best 1] > $current - $reach} continue
      $input disconnect
      $input connect [$block findNet [lindex $best 0]]
      incr reparented
      puts [format "cts: leaf %s from %s (%.1f um) to %s (%.1f um)" [$leaf_buffer getName] \
        $parent [expr {double($current) / $units}] [lindex $best 0] \
        [expr {double([lindex $best 1]) / $units}]]
    }
  }
}
puts "cts: $reparented leaves moved to a nearer branch"

# ------------------------------------------------------------------
#  SRAM clock pins onto the register tree
# ------------------------------------------------------------------

# Each SRAM takes a buffer of its own beside the ungated leaf with a
# register nearest its clock pin, as a sibling of that leaf's buffer.
# The SRAM then arrives with those registers, and the leaf and the SRAM
# can each be padded on their own below.
set hung {}
foreach entry $srams {
  lassign $entry pin root_name
  set root [$block findNet $root_name]
  lassign [iterm_location $pin] x y
  set name [[$pin getInst] getName]/[[$pin getMTerm] getName]
  set best [nearest_leaf [domain_leaves [clock_tree $root] $root] $x $y]
  if {$best eq ""} {
    error "cts: no register leaf on $root_name for $name"
  }
  set leaf_driver [[driver_iterm [lindex $best 0]] getInst]
  set parent      [[$leaf_driver findITerm A] getNet]
  $pin connect $parent
  lassign [$leaf_driver getLocation] driver_x driver_y
  set load [get_pins $name]
  if {[llength $load] != 1} {
    error "cts: $name matches [llength $load] pins"
  }
  insert_buffer -load_pins $load -buffer_cell $sram_clock_buffer \
    -location [list [expr {double($driver_x) / $units}] [expr {double($driver_y) / $units}]] \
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
#  Trunk to the block clock ports
# ------------------------------------------------------------------

# A buffer at the clock pin drives one chain to each block clock port,
# along the middle of the channel above the blocks and then down to the
# port. Every chain has the same number of stages, evenly spaced, so
# each stage drives one buffer over a similar wire, and the chains to
# the nearer ports then take extra stages at their head until every
# port is within one stage delay of the latest.
proc pin_arrival {iterm} {
  clock_arrival [iterm_name $iterm]
}

if {[llength $block_pins]} {
  set port     [$block findBTerm [lindex $clock_ports 0]]
  set port_net [$port getNet]
  set port_box [$port getBBox]
  set root_x   [expr {double([$port_box xMin] + [$port_box xMax]) / 2 / $units}]
  set block_top 0
  foreach entry $block_pins {
    set block_top [expr {max($block_top, [[[[lindex $entry 0] getInst] getBBox] yMax])}]
  }
  set trunk_y [expr {double($block_top + [[$block getCoreArea] yMax]) / 2 / $units}]

  set master    [[ord::get_db] findMaster $trunk_buffer]
  set root_inst [odb::dbInst_create $block $master clk_trunk_root]
  $root_inst setLocation [expr {round($root_x * $units)}] [expr {round($trunk_y * $units)}]
  $root_inst setPlacementStatus PLACED
  [$root_inst findITerm A] connect $port_net
  set trunk_net [odb::dbNet_create $block clk_trunk]
  $trunk_net setSigType CLOCK
  [$root_inst findITerm Y] connect $trunk_net

  set lengths {}
  foreach entry $block_pins {
    lassign [iterm_location [lindex $entry 0]] x y
    lappend lengths [expr {abs(double($x) / $units - $root_x) + abs($trunk_y - double($y) / $units)}]
  }
  set stages [expr {int(ceil([tcl::mathfunc::max {*}$lengths] / $trunk_stage))}]

  # Stages are placed from the port back to the root
  set heads {}
  foreach entry $block_pins length $lengths {
    set pin [lindex $entry 0]
    $pin connect $trunk_net
    lassign [iterm_location $pin] pin_x pin_y
    set pin_x [expr {double($pin_x) / $units}]
    set load  $pin
    for {set stage $stages} {$stage >= 1} {incr stage -1} {
      set along [expr {$length * ($stage - 0.5) / $stages}]
      set across [expr {abs($pin_x - $root_x)}]
      if {$along <= $across} {
        set x [expr {$root_x + ($pin_x > $root_x ? $along : -$along)}]
        set y $trunk_y
      } else {
        set x $pin_x
        set y [expr {$trunk_y - ($along - $across)}]
      }
      insert_buffer -load_pins [get_pins [iterm_name $load]] -buffer_cell $trunk_buffer \
        -location [list $x $y] -buffer_name clk_trunk
      set load [[[driver_iterm [$load getNet]] getInst] findITerm A]
    }
    lappend heads $load
  }

  set_propagated_clock [all_clocks]
  for {set pass 1} {$pass <= 3} {incr pass} {
    estimate_parasitics -placement
    sta::worst_slack_cmd max
    set arrivals {}
    foreach entry $block_pins {
      lappend arrivals [pin_arrival [lindex $entry 0]]
    }
    set latest [tcl::mathfunc::max {*}$arrivals]
    set head   [[lindex $heads 0] getInst]
    set step   [expr {[clock_arrival [$head getName]/Y] - [clock_arrival [$head getName]/A]}]
    puts [format "cts: trunk pass %d, block ports at %s ps, stage %.1f ps" $pass \
      [join [lmap arrival $arrivals {format %.1f $arrival}] " "] $step]
    set added 0
    foreach entry $block_pins arrival $arrivals index [lsearch -all $block_pins *] {
      set count [expr {int(round(($latest - $arrival) / $step))}]
      for {set extra 0} {$extra < $count} {incr extra} {
        set head [lindex $heads $index]
        insert_buffer -load_pins [get_pins [iterm_name $head]] -buffer_cell $trunk_buffer \
          -location [list $root_x $trunk_y] -buffer_name clk_trunk
        lset heads $index [[[driver_iterm [$head getNet]] getInst] findITerm A]
        incr added
      }
    }
    if {!$added} break
  }
  detailed_placement
}

# ------------------------------------------------------------------
#  Early branches padded
# ------------------------------------------------------------------

# Arrival at a sink, counting a hardened block's clock port with the
# block's own insertion delay, and a sink with its offset on a global
# route where one was measured
proc sink_arrival {iterm} {
  set arrival [clock_arrival [iterm_name $iterm]]
  if {[dict exists $::route_offsets [iterm_name $iterm]]} {
    set arrival [expr {$arrival + [dict get $::route_offsets [iterm_name $iterm]]}]
  }
  if {[info exists ::block_insertion] && [[$iterm getMTerm] getName] eq $::block_clock_pin
      && ![dict exists $::sram_clock_pins [[[$iterm getInst] getMaster] getName]]} {
    set arrival [expr {$arrival + $::block_insertion}]
  }
  return $arrival
}

# Earliest and latest sink below each net of a tree, bottom up
proc subtree_spans {tree} {
  set spans {}
  foreach name [lreverse [dict keys $tree]] {
    set node  [dict get $tree $name]
    set times {}
    foreach iterm [dict get $node sinks] {
      lappend times [sink_arrival $iterm]
    }
    foreach child [dict get $node children] {
      lappend times {*}[dict get $spans [$child getName]]
    }
    if {[llength $times]} {
      dict set spans $name [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    } else {
      dict set spans $name {}
    }
  }
  return $spans
}

# The tree builder balances its branches by levels and leaves the far
# ones up to 60 ps late. Each branch whose sinks all come earlier than
# the window below the latest sink gets buffers of its driver's kind
# ahead of it, as many as keep its own latest sink inside the window.
proc pad_branches {tree spans name target window} {
  set node [dict get $tree $name]
  set span [dict get $spans $name]
  if {![llength $span]} {
    return 0
  }
  lassign $span early late
  if {$early >= $target - $window} {
    return 0
  }
  if {[dict get $node parent] eq ""} {
    set added 0
    foreach child [dict get $node children] {
      incr added [pad_branches $tree $spans [$child getName] $target $window]
    }
    return $added
  }
  # A gate is padded at its clock input, so that its enable is timed
  # against the same edge as its registers
  set driver [[driver_iterm [dict get $node net]] getInst]
  set master [[$driver getMaster] getName]
  set gate   [$driver findITerm CLK]
  if {[$driver findITerm A] ne "NULL" && [$driver findITerm Y] ne "NULL"} {
    set step [expr {[clock_arrival [$driver getName]/Y] - [clock_arrival [$driver getName]/A]}]
  } else {
    set master $::clock_balance_buffer
    set step   $::clock_balance_step
  }
  set step  [expr {max($step, 5.0)}]
  set count [expr {min(int(floor(($target - $late) / $step)), int(ceil(($target - $window - $early) / $step)))}]
  if {$count >= 1} {
    for {set index 0} {$index < $count} {incr index} {
      if {$gate ne "NULL"} {
        lassign [$driver getLocation] x y
        insert_buffer -load_pins [get_pins [iterm_name $gate]] -buffer_cell $master \
          -location [list [expr {double($x) / $::units}] [expr {double($y) / $::units}]] \
          -buffer_name clock_balance
      } else {
        insert_buffer -net $name -buffer_cell $master -buffer_name clock_balance
      }
    }
    return $count
  }
  set added 0
  foreach child [dict get $node children] {
    incr added [pad_branches $tree $spans [$child getName] $target $window]
  }
  return $added
}

# Above the SRAMs only M5 and M6 are free, and a clock net there can
# run much longer than its placement estimate. A design can have each
# sink's arrival on a global route compared with its estimate once, and
# the difference is added to the estimate while the branches are padded.
set route_offsets {}
proc sink_arrivals {roots} {
  sta::worst_slack_cmd max
  set arrivals {}
  foreach root $roots {
    dict for {name node} [clock_tree $root] {
      foreach iterm [dict get $node sinks] {
        dict set arrivals [iterm_name $iterm] [clock_arrival [iterm_name $iterm]]
      }
    }
  }
  return $arrivals
}

# The clock input buffers have taken the port nets' loads, so the roots
# are found again
if {[info exists clock_balance_window]} {
  set_propagated_clock [all_clocks]
  set roots {}
  foreach port $clock_ports {
    lappend roots [[$block findBTerm $port] getNet]
  }
  if {[info exists clock_balance_routed] && $clock_balance_routed} {
    detailed_placement
    set_routing_layers -signal $signal_layers -clock $clock_layers
    foreach {layer adjustment} $route_adjustment {
      set_global_routing_layer_adjustment $layer $adjustment
    }
    global_route -congestion_iterations 50
    estimate_parasitics -global_routing
    set routed [sink_arrivals $roots]
    estimate_parasitics -placement
    set placed [sink_arrivals $roots]
    dict for {pin arrival} $routed {
      dict set route_offsets $pin [expr {$arrival - [dict get $placed $pin]}]
    }
    set offsets [lsort -real [dict values $route_offsets]]
    puts [format "cts: routed minus estimated arrival %.1f to %.1f ps over %d sinks" \
      [lindex $offsets 0] [lindex $offsets end] [llength $offsets]]
  }
  foreach port $clock_ports {
    set root [[$block findBTerm $port] getNet]
    for {set pass 1} {$pass <= 10} {incr pass} {
      estimate_parasitics -placement
      sta::worst_slack_cmd max
      set tree  [clock_tree $root]
      set spans [subtree_spans $tree]
      lassign [dict get $spans [$root getName]] early late
      set added [pad_branches $tree $spans [$root getName] $late $clock_balance_window]
      puts [format "cts: %s pass %d sinks %.1f to %.1f ps, %d buffers added" \
        [$root getName] $pass $early $late $added]
      if {!$added} break
    }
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
# A design can ask for its scan enable to be timed as a data input, so
# that hold repair sees it. Its setup is judged at the shift clock, in
# flat timing, so here it is held out of setup.
if {$repair_scan_enable} {
  unset_case_analysis [get_ports $scan_enable]
  set_false_path -setup -from [get_ports $scan_enable]
}

# Constraints that the design tightens for repair alone
eval $repair_constraints
estimate_parasitics -placement

report_slacks cts_built $out/reports/cts_built_slack.rpt
report_clock_sinks $out/reports/cts_clock.rpt
report_cts -out_file $out/reports/cts_tree.rpt

# ------------------------------------------------------------------
#  Repair
# ------------------------------------------------------------------

repair_design {*}$repair_options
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

# ------------------------------------------------------------------
#  scan.tcl    plain flops swapped for scan flops
# ------------------------------------------------------------------

# Every plain flop is rebuilt as its scan twin under the same name,
# with SE on the enable net. The twins differ in pins, so swapMaster
# refuses them. Until the chains are stitched, SI takes the flop's
# own QN, a chain of one bit, so no scan input is left floating.
proc swap_scan_flops {plain scan enable} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $scan]
  set net    [$block findNet $enable]
  if {$master eq "NULL" || $net eq "NULL"} {
    error "swap_scan_flops: no master $scan or no net $enable"
  }

  set flops {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $plain} {
      lappend flops $inst
    }
  }

  foreach inst $flops {
    set name [$inst getName]
    set pins {}
    foreach pin {D CLK QN} {
      dict set pins $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $master $name]
    dict for {pin pin_net} $pins {
      if {$pin_net ne "NULL"} {
        [$flop findITerm $pin] connect $pin_net
      }
    }
    [$flop findITerm SE] connect $net
    set chain [dict get $pins QN]
    if {$chain eq "NULL"} {
      set chain [dict get $pins D]
    }
    [$flop findITerm SI] connect $chain
  }
  return [llength $flops]
}

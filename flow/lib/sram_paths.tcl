# ------------------------------------------------------------------
#  sram_paths.tcl    worst paths into and out of the SRAMs
# ------------------------------------------------------------------

# LEVEL is slice (the routed slice alone), top (the routed top with the
# slice's timing views) or flat (both netlists and parasitics).
# CHECK_DERATE=0 takes the SRAMs' check derate out again, which gives
# the timing of the constraints before it was added.

set level $::env(LEVEL)
set mode  $::env(MODE)
set check_derate 1
if {[info exists ::env(CHECK_DERATE)]} {
  set check_derate $::env(CHECK_DERATE)
}
if {$level ni {slice top flat}} {
  error "sram_paths: LEVEL is slice, top or flat, not $level"
}

# ------------------------------------------------------------------
#  Design
# ------------------------------------------------------------------

if {$level eq "flat"} {
  set free_scan_enable 1
  source checks/flat_load.tcl
} else {
  source flow/lib/kit.tcl
  set corner $::env(CORNER)
  set slice_dir $::env(SLICE_DIR)
  set top_dir   $::env(TOP_DIR)
  set report_dir $::env(REPORT_DIR)
  file mkdir $report_dir
  suppress_msg 1212
  define_corners $corner
  foreach lib [concat $liberty($corner) $macro_liberty] {
    read_liberty -corner $corner $lib
  }
  if {$level eq "slice"} {
    read_verilog $slice_dir/final.v
    link_design kvg_slice
    read_spef $slice_dir/final.spef
    set sdc_file constraints/kvg_slice_$mode.sdc
  } else {
    array set view {slow slow fast fast}
    read_liberty -corner $corner $slice_dir/views/kvg_slice_$view($corner).lib
    read_verilog $top_dir/final.v
    link_design cooma_kvg
    read_spef $top_dir/final.spef
    set sdc_file constraints/cooma_kvg_$mode.sdc
  }
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
}

set srams [get_cells -hierarchical -filter "ref_name =~ fake*"]
set macros {}
foreach sram $srams {
  lappend macros [get_property $sram ref_name]
}

# The constraints before the check derate gave the checks none
if {!$check_derate} {
  foreach macro [lsort -unique $macros] {
    set_timing_derate -early -cell_check 1.0 [get_lib_cells */$macro]
    set_timing_derate -late  -cell_check 1.0 [get_lib_cells */$macro]
  }
}

# ------------------------------------------------------------------
#  Paths
# ------------------------------------------------------------------

set sram_inputs {}
set sram_clocks {}
foreach pin [get_pins -of_objects $srams] {
  if {[get_property $pin direction] ne "input"} continue
  if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
    lappend sram_clocks $pin
  } else {
    lappend sram_inputs $pin
  }
}

set stem $report_dir/sram_paths_${level}_${mode}_${corner}_derate$check_derate
set summary [open $stem.txt w]
puts $summary [format "%-6s %-5s %-6s %-5s %-7s %10s  %s" level mode corner check path slack_ps endpoint]
file delete $stem.rpt
foreach {check side} {setup max hold min} {
  foreach {path ends} [list into [list -to $sram_inputs] out_of [list -from $sram_clocks]] {
    set path_ends [find_timing_paths -path_delay $side {*}$ends -group_path_count 1]
    if {![llength $path_ends]} {
      error "sram_paths: no $check path $path the SRAMs"
    }
    set path_end [lindex $path_ends 0]
    puts $summary [format "%-6s %-5s %-6s %-5s %-7s %10.1f  %s" $level $mode $corner $check $path \
      [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
    report_checks -path_delay $side {*}$ends -format full_clock_expanded -digits 1 >> $stem.rpt
  }
}
close $summary
puts [exec cat $stem.txt]

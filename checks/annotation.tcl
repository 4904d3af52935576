# ------------------------------------------------------------------
#  annotation.tcl    drivers left without extracted parasitics
# ------------------------------------------------------------------

# The tree's dummy loads drive no net, and unused input ports and SRAM
# output bits drive a net without loads. Neither has a wire to extract.
proc load_count {net} {
  set count 0
  set pins [$net pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      incr count
    }
  }
  $pins finish
  return $count
}

# Writes the timer's annotation report to the file and returns the
# counts of drivers without parasitics, drivers partly annotated and
# drivers without loads. A line that is not understood ends the run.
proc annotation_counts {prefix annotation_file} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set file [open $annotation_file w]
  puts -nonewline $file $annotation
  close $file

  # Drivers are listed one to a line, and loads of a partly annotated
  # driver below it with a deeper indent
  set section ""
  set counts  {}
  set drivers {unannotated {} partial {}}
  foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {$line eq "" || ($section eq "partial" && [string match "  *" $line])} {
      continue
    } elseif {$section ne "" && [string match " *" $line]} {
      dict lappend drivers $section [string trim $line]
    } else {
      error "$prefix: line not understood in $annotation_file: $line"
    }
  }
  foreach section {unannotated partial} {
    if {![dict exists $counts $section] ||
        [dict get $counts $section] != [llength [dict get $drivers $section]]} {
      error "$prefix: $section drivers not counted in $annotation_file"
    }
  }

  set unannotated 0
  set dangling    0
  foreach name [dict get $drivers unannotated] {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "$prefix: driver $name of $annotation_file not found"
    }
    set net [$pin net]
    if {$net eq "NULL" && [$pin is_top_level_port]} {
      set net [sta::find_net $name]
    }
    if {$net ne "NULL" && [load_count $net]} {
      incr unannotated
    } else {
      incr dangling
    }
  }
  list $unannotated [dict get $counts partial] $dangling
}

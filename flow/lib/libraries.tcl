# ------------------------------------------------------------------
#  libraries.tcl    corners, Liberty and LEF for a session
# ------------------------------------------------------------------

if {[info exists ::env(CORNERS)]} {
  set session_corners $::env(CORNERS)
} else {
  set session_corners {slow fast}
}

# ------------------------------------------------------------------
#  Liberty
# ------------------------------------------------------------------

# The kit's own suppression, and LEF notes that fill the logs
suppress_message STA 1212
suppress_message ODB 227
suppress_message ODB 394

# Hardened blocks come from their own runs and only at the top
if {![info exists block_lef]} {
  set block_lef {}
}
foreach corner $session_corners {
  if {![info exists block_liberty($corner)]} {
    set block_liberty($corner) {}
  }
}

# Standard cells come first, so the session counts in ps and fF
define_corners {*}$session_corners
foreach corner $session_corners {
  foreach lib [concat $liberty($corner) $macro_liberty $block_liberty($corner)] {
    read_liberty -corner $corner $lib
  }
}

# ------------------------------------------------------------------
#  LEF
# ------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lef $macro_lef $block_lef] {
  read_lef $lef
}

set_thread_count $::env(NUM_THREADS)

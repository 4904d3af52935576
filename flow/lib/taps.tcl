# ------------------------------------------------------------------
#  taps.tcl    well taps and row cuts at macros
# ------------------------------------------------------------------

# The kit allows 30 um from a cell to its tap along each well, so a
# 25 um pitch with endcaps on every row end keeps every cell in reach.
tapcell \
  -distance       25 \
  -tapcell_master $tap_cell \
  -endcap_master  $tap_cell \
  -halo_width_x   $macro_halo \
  -halo_width_y   $macro_halo

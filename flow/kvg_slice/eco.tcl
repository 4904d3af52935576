# ------------------------------------------------------------------
#  eco.tcl    kvg_slice netlist edits on the database
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Scan flops
# ------------------------------------------------------------------

set swapped [swap_scan_flops $plain_flop $scan_flop $scan_enable]
puts "eco: $swapped flops swapped to $scan_flop"

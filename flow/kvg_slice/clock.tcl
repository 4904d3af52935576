# ------------------------------------------------------------------
#  clock.tcl    kvg_slice clock wiring and estimate
# ------------------------------------------------------------------

# ------------------------------------------------------------------
#  Clock wires
# ------------------------------------------------------------------

# The kit estimates clock wires at 51 ohm/um, but the tree runs on M5
# at 19 ohm/um, so the estimate is taken from that layer
set_wire_rc -clock -layer M5
set_routing_layers -clock $clock_layers

# ------------------------------------------------------------------
#  Latency before the tree
# ------------------------------------------------------------------

# Until the tree is built the clock is ideal at zero latency. Every
# budget counts from the mean register arrival, so a common estimate
# would cancel, and the slice's views must carry no estimate of their own.
set_clock_latency 0 [get_clocks $clock_ports]

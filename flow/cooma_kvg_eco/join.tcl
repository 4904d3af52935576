# ------------------------------------------------------------------
#  join.tcl    queue-empty counter pins on the 1.0 top
# ------------------------------------------------------------------

set join_prefix eco_queue_count

# ------------------------------------------------------------------
#  Inputs
# ------------------------------------------------------------------

# Each register of the released top is read at its QN pin, the only
# output of SDFHx1. rdata_next and rresp_next are the nets that drove
# the read registers' D pins before the patch takes those pins over.
set join_inputs [list \
  bridge_rst_n_qn {bridge_rst_n_reg QN} \
  core_reset_qn   {core_reset_reg QN} \
  start_seen_qn   {u_ctl_bridge.start_seen_q_reg QN} \
  busy_qn         {busy_reg QN} \
  walker_idle_qn  {u_walker.state_q[0]_reg QN} \
  page_active_qn  {u_read_issue.page_active_q_reg QN} \
  next_valid_qn   {u_read_issue.next_valid_q_reg QN} \
  start_toggle_qn {start_toggle_reg QN} \
  control_reset   {u_csr.aresetn_q_reg QN} \
  read_fire_qn    {u_csr.read_fire_reg QN} \
  rresp_next      {s_axil_rresp[1]_reg D}]

for {set bit 0} {$bit < 5} {incr bit} {
  lappend join_inputs key_pending_qn\[$bit\]   [list u_prefetch_queue.key_pending_q\[$bit\]_reg QN]
  lappend join_inputs value_pending_qn\[$bit\] [list u_prefetch_queue.value_pending_q\[$bit\]_reg QN]
}
for {set bit 0} {$bit < 10} {incr bit} {
  lappend join_inputs read_word_qn\[$bit\] [list u_csr.read_word\[$bit\]_reg QN]
}
for {set bit 0} {$bit < 32} {incr bit} {
  lappend join_inputs rdata_next\[$bit\] [list s_axil_rdata\[$bit\]_reg D]
}

# ------------------------------------------------------------------
#  Outputs
# ------------------------------------------------------------------

set join_outputs [list rresp_next_eco {s_axil_rresp[1]_reg D}]
for {set bit 0} {$bit < 32} {incr bit} {
  lappend join_outputs rdata_next_eco\[$bit\] [list s_axil_rdata\[$bit\]_reg D]
}

# ------------------------------------------------------------------
#  Clock and scan
# ------------------------------------------------------------------

# The new registers count on clk and hang on leaves of its register
# tree that already drive registers within reach
set join_clock        clk
set join_clock_port   clk
set join_leaf_pattern clknet_leaf_*_clk_regs
set join_leaf_reach   15.0
set join_leaf_fanout  12

# They join the nearest link of the top's core chains
set join_chains {16 17 18}

# New cells go only where held wires cover at most this share of the
# site's M2 and V1 or V2 area, where no wire of a net that the route
# stage keeps crosses the site, and this far from the slices and SRAMs
# (um). The route stage routes again nets whose pins lie within the
# span (um), and no others. A cell's search window grows by a micron
# a step, for at most the steps given.
set join_wire_share       0.25
set join_window_steps     60
set join_release_span     30.0
set join_macro_clearance  3.0

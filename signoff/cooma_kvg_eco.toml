# ------------------------------------------------------------------
#  cooma_kvg_eco.toml    sign-off of the top with the 1.1 ECO
# ------------------------------------------------------------------

include = ["signoff/cooma_kvg.limits.toml", "signoff/cooma_kvg.bumps.toml"]
design  = "designs/cooma_kvg_eco.json"

# the flat top holds four slices of about 24,000 cells each
patience = 4

# ctl_clk is divided from clk outside the block, and its rising edges
# coincide with every second edge of clk
related_clocks = [["clk", "ctl_clk"]]

[vars]
slice_views = "build/kvg_slice/views"

# synth is the 1.1 RTL synthesized whole, which the joined netlist is
# proved against
[files]
synth = "build/cooma_kvg_eco/synth.v"
odb   = "build/cooma_kvg_eco/final.odb"
gds   = "build/cooma_kvg_eco/final.gds"

# ------------------------------------------------------------------
#  ECO start
# ------------------------------------------------------------------

# The routed 1.0 top of the same build; the counter's cells go into
# free sites and nothing of the start moves
[frozen]
start  = "build/cooma_kvg/final.odb"
keep   = ["placement", "pins", "pin_order", "ports", "outline"]

# ------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/cooma_kvg_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/cooma_kvg_shift.sdc"]

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

# the kit's model ORs each write into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# the kit's model has the ports of a single-port RAM
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# the hardened slice, placed four times; its views come from the
# slice's own routed build, or for an early run from its placed one
# (-D slice_views=build/kvg_slice)
[[macro]]
name  = "kvg_slice"
lef   = "$slice_views/kvg_slice.lef"
gds   = "build/kvg_slice/final.gds"
lib   = { slow = "$slice_views/kvg_slice_slow.lib", typical = "$slice_views/kvg_slice_typical.lib", fast = "$slice_views/kvg_slice_fast.lib" }

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

# ------------------------------------------------------------------
#  Coverage
# ------------------------------------------------------------------

[[coverage.exclude]]
module = "kvg_walker"
text   = ["default: begin"]
reason = "state_q is reset to IDLE and every arm assigns one of the ten walk_state_t codes, so codes 10 to 15 are never held"

# ------------------------------------------------------------------
#  Ports held by the protocol
# ------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]",
          "m_axi_araddr[4]", "m_axi_araddr[5]", "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "every read is one aligned 64-byte line, so the low six address bits are 0, and the control port answers only OKAY or SLVERR, whose low bit is 0"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast", "m_axi_rresp[0]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "s_axil_awaddr[0]", "s_axil_awaddr[1]"]
reason = "each read is a single beat, so RLAST carries nothing; SLVERR and DECERR are both recorded as an error from RRESP[1]; the registers are 32-bit words, so the low two address bits are not decoded"

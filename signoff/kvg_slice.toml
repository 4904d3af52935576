# ------------------------------------------------------------------
#  kvg_slice.toml    sign-off configuration of the slice partition
# ------------------------------------------------------------------

include = "signoff/kvg_slice.limits.toml"
design  = "designs/kvg_slice.json"

[files]
synth = "build/kvg_slice/synth.v"
odb   = "build/kvg_slice/final.odb"
gds   = "build/kvg_slice/final.gds"

# ------------------------------------------------------------------
#  Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/kvg_slice_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kvg_slice_shift.sdc"]

# ------------------------------------------------------------------
#  Port budgets, one set for all four placements
# ------------------------------------------------------------------

# operand stream: 330 ps of the array plus the south channel
[[timing.port]]
name      = "op_*"
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# staging writes, tile commands, credits, reset and scan: the top's
# launching or capturing register and up to 300 um of north channel
[[timing.port]]
name      = "*"
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 4

# ------------------------------------------------------------------
#  Macros
# ------------------------------------------------------------------

# the kit's model ORs each write into the old word
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# in the rest of the design around the slice, which the bench needs
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
#  Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

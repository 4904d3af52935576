# ------------------------------------------------------------------
#  synth.tcl    Yosys synthesis of one level to ASAP7
# ------------------------------------------------------------------

yosys -import

source flow/lib/kit.tcl
source flow/$::env(DESIGN)/setup.tcl

set out     $::env(OUT_DIR)
set rtl     $::env(RTL)
set period  $::env(PERIOD)

# ------------------------------------------------------------------
#  Read
# ------------------------------------------------------------------

foreach lib [concat $liberty(slow) $macro_liberty] {
  read_liberty -lib $lib
}

set slang_args {-D SYNTHESIS --ignore-assertions}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
# A scratch run may override parameters, as NAME=VALUE in PARAMETERS
if {[info exists ::env(PARAMETERS)]} {
  lappend parameters {*}$::env(PARAMETERS)
}
foreach setting $parameters {
  lappend slang_args -G $setting
}
read_slang {*}$slang_args --top $design {*}$rtl

hierarchy -check -top $design

# ------------------------------------------------------------------
#  Generic synthesis
# ------------------------------------------------------------------

synth -top $design -flatten -noabc -run :fine
synth -top $design -noabc -run fine:
opt -purge

# Flops take the names of the registers they hold, so that timing
# reports can be read against the RTL
yosys rename -wire -suffix _reg {t:$_*DFF*}

# ------------------------------------------------------------------
#  Flops
# ------------------------------------------------------------------

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero

# ------------------------------------------------------------------
#  Logic
# ------------------------------------------------------------------

# ABC reads only plain Liberty, so the Makefile unpacks the kit's files
set liberty_args {}
foreach lib $liberty(slow) {
  if {[file extension $lib] eq ".gz"} {
    set lib [file join $::env(LIB_CACHE) [file rootname [file tail $lib]]]
  }
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell [lindex $buffer_cell 0]"
puts $constraints "set_load 3.9"
close $constraints

abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args \
  {*}$dont_use_args -constr $out/abc.constr -D $period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell

# ------------------------------------------------------------------
#  Reports and netlist
# ------------------------------------------------------------------

tee -o $out/reports/synth_check.txt check -assert -mapped
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

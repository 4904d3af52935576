# ------------------------------------------------------------------
#  eco_wire_copy.tcl    the ECO route's wire copy and its comparison
# ------------------------------------------------------------------

# The region route copies each routed wire from its scratch database
# into the full one and compares the two by their decoded opcodes. This
# check copies routed wires of DB (every net with a patch, up to a
# count, and some without) into a second copy of DB, where the
# comparison must find no difference, and then copies them with the
# patch offsets swapped, where it must find one on every patched net.

source flow/lib/eco_wires.tcl

read_db $::env(DB)
set block [ord::get_db_block]
set other [odb::dbDatabase_create]
odb::read_db $other $::env(DB)
set other_block [[$other getChip] getBlock]

proc has_patch {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    if {$opcode == $odb::dbWireDecoder_END_DECODE} {
      return 0
    }
    if {$opcode == $odb::dbWireDecoder_RECT} {
      return 1
    }
  }
}

set patched {}
set plain {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  if {[has_patch [$net getWire]]} {
    lappend patched $net
  } elseif {[llength $plain] < 200} {
    lappend plain $net
  }
  if {[llength $patched] >= 300 && [llength $plain] >= 200} break
}
if {[llength $patched] == 0} {
  error "eco_wire_copy: no routed net of $::env(DB) has a patch"
}

set differ 0
foreach net [concat $patched $plain] {
  set target [$other_block findNet [$net getName]]
  copy_wire [$net getWire] $target
  if {[wire_ops [$net getWire]] ne [wire_ops [$target getWire]]} {
    incr differ
  }
}
puts "eco_wire_copy: [llength $patched] nets with patches and [llength $plain] without copied, $differ differ"

# The bad copy: the same procedure with a patch's x and y offsets
# swapped
set body [info body copy_wire]
set bad [string map {{[$wire getData $index] [$wire getData [expr {$index + 1}]]}
                     {[$wire getData [expr {$index + 1}]] [$wire getData $index]}} $body]
if {$bad eq $body} {
  error "eco_wire_copy: the patch copy in copy_wire was not found"
}
proc copy_wire_bad {wire net} $bad
set caught 0
foreach net $patched {
  set target [$other_block findNet [$net getName]]
  copy_wire_bad [$net getWire] $target
  if {[wire_ops [$net getWire]] ne [wire_ops [$target getWire]]} {
    incr caught
  }
}
puts "eco_wire_copy: bad copy of [llength $patched] patched nets, $caught found to differ"

if {$differ != 0 || $caught != [llength $patched]} {
  puts "eco_wire_copy: FAIL"
  exit 1
}
puts "eco_wire_copy: pass"

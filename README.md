# Cooma-KVG

Cooma-KVG is the paged KV-cache gather unit of an LLM inference
accelerator. It walks a sequence's block table, reads the key and value
lines of each page over a 512-bit AXI4 read port with 256 reads
outstanding, converts FP8 (E4M3 with one E8M0 scale per 32 elements) to
BF16, transposes key tiles and streams skewed 256-bit operands to the
four column quarters of one systolic array. It is built in ASAP7 at
1.06 GHz as one hardened partition, `kvg_slice`, placed four times, and
the top level `cooma_kvg` with the walker, the read issuer, the return
path and the control registers: 36 SRAMs and about 129,000 cells at
synthesis.

![Routed top level: four slices and the centre region](doc/images/cooma_kvg_routed.png)

The picture is the routed top of run T2, drawn from its GDS by
`flow/lib/layout_picture.py`.

## Status

The design is **not signed off**, and release 1.0 has not been made.
The slice is signed off: run R4 (flow of commit f930b83) gave SIGNOFF
PASS in `signoff run signoff/kvg_slice.toml`, and SIGNOFF PASS again
with `--release`. Run R5 rebuilt it with `make` in a fresh clone, gave
R4's figures exactly, and gave SIGNOFF PASS with 29 checks passed. The top is not: run T2 (flow of commit acb9c60,
around R4's views) gave a setup miss, data slew misses and a static
drop over its share, and the flat checks of T2 with R4 miss by a few
picoseconds. Each miss stands in `signoff/pending` with its figure and
cause, and `runs/closure.rst` is the record. The RTL is frozen at
commit 9dea257.

R4 and T2 were built with `make` in one build folder, each level in one
invocation from its synthesis on, and `signoff run` and the own checks
were run on them by hand. `make signoff` from a clean checkout has not
yet run to its end, so no figure below is a release figure.

The top's flow has changed since T2 at each open item's cause, and no
routed top has been built with the changes yet: the top's SDC sets the
kit's transition limit on the whole design, because the slices' timing
views give their pins none; the ECO stage swaps threshold flavours on
the routed database for the last setup, hold and slew misses; the grid
reaches the north channel's lowest rows and the row ends beside the
centre SRAMs; and the control tree's padding stops 20 ps short of its
limit. `runs/closure.rst` gives the figures that each change was judged
on.

What passes: the bench with every figure at its goal, coverage,
mutants, equivalence, gate-level simulation, crossings, LVS, DRC,
routing and the power grid at both levels; every check of the slice;
the top's hold, clock and level checks; the layout targets, the scan
shift through all 20 chains and the four-state check on the RTL and the
final netlists; core skew and insertion over both levels.

What is open: the top's setup (-7.06 ps, one path into the walker's tag
clock gate) and data slew (150 pins in the north channel), because its
routed database is not repaired; the top's static drop on VSS (2.91%
against its 2.5% share); flat hold at FF (-1.7 ps in functional mode,
-1.1 ps in shift) and at SS in shift (-0.4 ps); the control-domain
insertion delay (420.4 ps against 420 ps).

## Targets and results

The table gives each target of the specification against its measured
figure, with the run that made it. R4 ran the flow of commit f930b83
and T2 that of commit acb9c60, both on the RTL of 9dea257.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate, R beats per cycle | 100% | 100% | bench `+test=workload` |
| Drain, BF16 elements per cycle | 64 | 64 | bench `+test=workload` |
| Read data to staging-bank write | at most 5 cycles | 5 | bench `+test=latency` |
| Tile request to lane 0, value tile | at most 8 cycles | 7 | bench `+test=latency` |
| Tile request to lane 0, key tile | at most 24 cycles | 23 | bench `+test=latency` |
| Coverage, lines and branches | at least 90% | 100% and 100%, slice | R5, sign-off |
| Mutants caught, all modules / control | at least 85% / 70% | 93.3% / 100%, slice | R5, sign-off |
| Slice cells | about 24,000 | 27,297 at synthesis | R4 |
| Top cells of its own | about 16,000 | 19,515 at synthesis (`PREFETCH_DEPTH` 16) | T2 |
| Slice outline | at most 20,300 um2 | 20,170 um2 (142.02 um square) | R4 |
| Top outline | at most 100,900 um2 | 100,293 um2 (640.44 x 156.60 um) | T2 |
| Slice utilization | 54% | 53.86% routed | R4, `checks/layout_targets.tcl` |
| Top channels | at most 10 um | 9.72 um widest (north channel) | T2 |
| Setup at SS, slice alone | slack at least 0 | +17.6 ps | R4, sign-off |
| Hold at SS and FF, slice alone | slack at least 0 | +5.5 ps at FF | R4, sign-off |
| Setup at SS, top with slice views | slack at least 0 | **-7.06 ps**, 1 endpoint | T2, sign-off |
| Hold at SS and FF, top with slice views | slack at least 0 | +1.7 ps | T2, sign-off |
| Flat setup at SS, func | slack at least 0 | **-7.1 ps**, 1 endpoint | T2 with R4, `checks/flat_timing.tcl` |
| Flat hold at FF, func / shift | slack at least 0 | **-1.7 ps** (1) / **-1.1 ps** (1) | T2 with R4 |
| Flat hold at SS, shift | slack at least 0 | **-0.4 ps** (2) | T2 with R4 |
| Worst cross-boundary hold | slack at least 0 | +22.6 ps top to slice, +52.3 ps slice to top (FF) | T2 with R4, `checks/clock_table.tcl` |
| Insertion delay, core / control | at most 595 / 420 ps | 527.5 / **420.4 ps** at SS | T2 with R4 |
| Skew, all core flops and SRAM clock pins | at most 100 ps | 83.7 ps at SS | T2 with R4 |
| Slice clock ports | within 15 ps (plan) | 179.5 to 193.2 ps at SS | T2 with R4 |
| Slice port-register skew | at most 47.15 ps | 33.6 ps | R4, sign-off |
| Clock-pin slew at TT | at most 60 ps | 43.4 ps slice; the top's check passed | R4, T2, sign-off |
| Data slew at SS | at most 320 ps | slice met; **150 pins** of the top, worst 0.566 ns | R4, T2, sign-off |
| Hold buffers | under 10% of cell area | slice 2.74%; the top's check passed | R4, T2 |
| Vt mix, SLVT share | at most 25% | slice 11.40%; the top's check passed | R4, T2 |
| Static IR drop, slice / top share | at most 0.5% / 2.5% per rail | 0.24% slice; top VDD within, **VSS 2.91%** | R4, T2, sign-off with the bumps |
| Power at TT | none | 65.8 mW a slice, 310.5 mW the top | R4, T2, sign-off |

Figures in bold miss their target. The top's slack above is its own
sign-off, which times the slices by their Liberty views, and the flat
rows read both levels' netlists and parasitics. Flat hold at SS in
functional mode and flat setup in shift met their targets. The slice clock ports are held by the plan's
clock budget, not by the specification. The figures for the top that
read "passed" were not kept when their build folder was lost with its
machine; the run record gives what was read.

The slice's port-register skew, clock-pin slew and static drop, which
missed in the first full pass (R3), are met in R4. The core skew has
come from 174.6 ps in T1 with R3 to 83.7 ps.

Mutants that survive the draws are unchanged from the earlier runs
(top: the destination-table write enable and one `current_position`
compare; slice: a position compare and the other `current_position`
compare). No test at the pins can catch them:

| Mutant | Why it survives |
|---|---|
| position compare bit 2 in the written-flag clear (slice draw) | adds a match only for position 7, which does not exist |
| destination-table write enable stuck at 1 (top draw) | the extra writes repeat the last entry into its own tag, which is rewritten before its next use |
| two `current_position` compares in the scale logic | whenever the current register is valid, the target is the position after it, so the compare never decides |

The cell counts are over plan at both levels with the function
complete; the specification's section on sizes says where the cells go.

## Repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file; `rtl/macros/` the project's models of the two SRAM macros |
| `tb/` | the self-checking top-level bench, which also tests the slice where it stands |
| `model/` | the Python reference model and the Murphi models of the tag, slot and credit protocol |
| `tests/` | tests of the reference model; `tests/cases/` inputs the project writes, some generated by `model/gen_vectors.py` |
| `constraints/` | SDC by level and mode |
| `flow/` | the Tcl flow: `flow/lib/` common steps, `flow/kvg_slice/` and `flow/cooma_kvg/` each level's setup, floorplan, clock, layout and ECO files |
| `checks/` | the project's own checks: layout targets, flat timing, clock table, scan shift and the four-state simulation |
| `signoff/` | sign-off configuration of each level, the specification's limits and the open items (`signoff/pending`) |
| `designs/` | the design description of each level for sign-off |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the table of runs, a record of each run that decided something, and `runs/signoff.csv`, the sign-off figures that later runs are compared with |

## Building

The flow needs the installed OpenROAD, OpenSTA, Yosys (with its
built-in `read_slang`), Verilator, Icarus Verilog, KLayout and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. Sign-off is the
installed `signoff` command, which the project needs and does not
contain.

| Command | Result |
|---|---|
| `make place-slice` | slice synthesis, floorplan and placement in `build/kvg_slice/` |
| `make abstract-slice` | the placed slice's LEF and Liberty views, for early top runs |
| `make gds-slice views-slice` | the slice through scan stitching, clock tree, routing, ECO, GDS and its hand-off views |
| `make gds-top views-top` | the top around the routed slice's views, to GDS and its hand-off views |
| `make signoff` | every level to GDS, `signoff run` at both levels, then the project's own checks; fails on any miss |
| `make own-checks` | the project's own checks alone, on the built levels |
| `make ci-flow` | the slice through placement with the constraint, macro and supply checks |
| `make check-floorplan` | the placed slice against the floorplan and scan targets |
| `make model` | the Murphi models (needs the Debian package rumur) |

`build/` is where every result goes, and nothing in it is committed.
Stages rerun when the content of their inputs changes. `NUM_THREADS`
sets the thread count (8 by default); the router's result depends on
it.

## Tests

CI runs `bash .ci/run`: the model's tests, the function checks of both
levels (lock, design, bench, mutants and coverage), the slice through
placement, the early sign-off of both levels and the floorplan check.

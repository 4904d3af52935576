# Cooma-KVG

Cooma-KVG is the paged KV-cache gather unit of an LLM inference
accelerator. It walks a sequence's block table, reads the key and value
lines of each page over a 512-bit AXI4 read port with 256 reads
outstanding, converts FP8 (E4M3 with one E8M0 scale per 32 elements) to
BF16, transposes key tiles and streams skewed 256-bit operands to the
four column quarters of one systolic array. It is built in ASAP7 at
1.06 GHz as one hardened partition, `kvg_slice`, placed four times, and
the top level `cooma_kvg` with the walker, the read issuer, the return
path and the control registers: 36 SRAMs and about 140,000 cells.

![Routed top level: four slices and the centre region](doc/images/cooma_kvg_routed.png)

The picture is the routed top of run T1 (flow of commit 7dca325, RTL
of 9dea257), drawn from its GDS by `flow/lib/layout_picture.py`.

## Status

The design is **not signed off**. Both levels have been taken from RTL
to GDS (slice run R3, top run T1), `signoff run` has been run on both,
and flat timing, the clock table and the project's own checks have run
on the routed levels. The misses are listed in `signoff/pending` and in
the table below. The RTL is frozen at commit 9dea257.

What passes: the bench with every figure at its goal, coverage (100% of
lines and branches at both levels), mutants, equivalence, gate-level
simulation, crossings, LVS, DRC, routing and the power grid at both
levels; the slice's setup and hold after extraction; insertion delay of
both domains; the layout targets (utilization, channels, hold buffers,
Vt mix); the scan shift through all 20 chains and the four-state
check on the RTL and the final netlists.

What is open, each with its cause in `signoff/pending`: the top's hold
(-20.7 ps at FF) and data slew, because the repair after its routing
could not be routed again; flat timing (setup -24.7 ps at SS on three
port and boundary paths, hold -21.0 ps at FF); core skew of 174.6 ps
against 100 ps; clock-pin slew at TT in both levels; the slice's port
skew (53.7 ps against 47.15 ps); static IR drop at both levels. The
records are in `runs/full-pass.rst`.

## Targets and results

The table gives each target of the specification against its measured
figure, with the run that made it. R3 and T1 ran the flow of commit
7dca325 on the RTL of 9dea257.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Line rate, R beats per cycle | 100% | 100% | bench `+test=workload` |
| Drain, BF16 elements per cycle | 64 | 64 | bench `+test=workload` |
| Read data to staging-bank write | at most 5 cycles | 5 | bench `+test=latency` |
| Tile request to lane 0, value tile | at most 8 cycles | 7 | bench `+test=latency` |
| Tile request to lane 0, key tile | at most 24 cycles | 23 | bench `+test=latency` |
| Coverage, lines and branches | 90% | 100% at both levels | CI, sign-off of R3 and T1 |
| Mutants, top / slice | 26 of 30 and 14 of 20 caught | top 30 and 18, slice 28 and 20 | sign-off of R3 and T1 |
| Slice cells | about 24,000 | 27,297 at synthesis | R3 |
| Top cells of its own | about 16,000 | 19,515 at synthesis (`PREFETCH_DEPTH` 16) | T1 |
| Slice utilization | 54% | 52.3% routed | R3, `checks/layout_targets.tcl` |
| Top channels | at most 10 um | 9.72 um widest | T1, `checks/layout_targets.tcl` |
| Setup at SS, slice alone | slack at least 0 | +15.7 ps | R3, sign-off |
| Hold at SS and FF, slice alone | slack at least 0 | +3.3 ps at FF | R3, sign-off |
| Setup at SS, top with slice views | slack at least 0 | +1.6 ps | T1, sign-off |
| Hold at FF, top with slice views | slack at least 0 | **-20.7 ps**, 196 endpoints | T1, sign-off |
| Flat setup at SS, func / shift | slack at least 0 | **-24.7 ps** (3) / +7,372.7 ps | T1 with R3, `checks/flat_timing.tcl` |
| Flat hold at SS, func / shift | slack at least 0 | **-1.7 ps** (1) / +9.1 ps | T1 with R3 |
| Flat hold at FF, func / shift | slack at least 0 | **-21.0 ps** (221) / **-10.2 ps** (12) | T1 with R3 |
| Worst cross-boundary hold | slack at least 0 | +61.3 ps top to slice, +32.8 ps slice to top (FF) | T1 with R3 |
| Insertion delay, core / control | at most 595 / 420 ps | 590.7 / 418.5 ps at SS | T1 with R3, `checks/clock_table.tcl` |
| Skew, all core flops and SRAM clock pins | at most 100 ps | **174.6 ps** at SS, 155.1 ps at FF | T1 with R3 |
| Slice port-register skew | at most 47.15 ps | **53.7 ps** at SS | R3, sign-off |
| Clock-pin slew at TT | at most 60 ps | **140.9 ps** slice (8 pins), **134.9 ps** top (1 pin) | R3, T1, sign-off |
| Hold buffers | under 10% of cell area | slice 3.5%, top 9.4% | R3, T1 |
| Vt mix, SLVT share | at most 25% | slice 10.8%, top 7.7% | R3, T1 |
| Static IR drop, slice / top share | at most 0.5% / 2.5% per rail | **0.70% / 1.12%** slice, **3.53% / 3.42%** top (VDD / VSS) | R3, T1, sign-off |

Figures in bold miss their target. The top's slack above is its own
sign-off, which times the slices by their Liberty views, and the flat
rows read both levels' netlists and parasitics. Clock-pin slew is not
limited in the SDC, so the project's own per-corner slew check does not
apply; the sign-off measures it at TT.

Mutants that survive the draws are unchanged from the earlier runs
(top: the destination-table write enable and one `current_position`
compare; slice: a position compare and the other `current_position`
compare). No test at the pins can catch them:

| Mutant | Why it survives |
|---|---|
| position compare bit 2 in the written-flag clear (slice draw) | adds a match only for position 7, which does not exist |
| destination-table write enable stuck at 1 (top draw) | the extra writes repeat the last entry into its own tag, which is rewritten before its next use |
| two `current_position` compares in the scale logic | whenever the current register is valid, the target is the position after it, so the compare never decides |

The review case on the AXI4 output path (S6 in the design review) is
measured by the flat run above: no AXI4 port is among its three setup
misses at SS, which are the array-edge output `tile_req_ready` and two
paths into slice 0.

The cell counts are over plan at both levels with the function
complete; the specification's section on sizes says where the cells go.
`make signoff` was not run from a clean checkout in this pass: R3 and
T1 were built stage by stage with `make` in one build folder, and the
checks and `signoff run` were run on them as listed in the run record.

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
